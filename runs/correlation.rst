RC fit and correlation
======================

The unit R and C of each layer were fitted to extraction of a routed block
for the first time, and the delay and slack correlation ran against a full
sign-off. Every figure here comes from the first routed layout on the
enlarged core of 3,000 by 1,875 um (First full pass), made with

::

    make final NUM_CORES=8 CORE_WIDTH=3000 CORE_HEIGHT=1875 \
        "GRT_ADJUST=met1 0.05 met2 0 met3-met4 0"

and from the sign-off run on its ``6_eco`` layout. The fit, the correlation
and its bad-input run were run on a copy of that build with 4 threads
(``make fit-rc``, ``make correlation``, ``make correlation-bad``, with
``FIT_RESULTS``, ``CORRELATION_RESULTS``, ``CORRELATION_SIGNOFF`` and ``KIT``
pointing at the copy). The layout was not built again with the fitted values.

Fit
---

The kit's first guess took each layer's capacitance from the rules' table for
a minimum-width wire between two neighbours. On the routed block that put
22% more wire capacitance into the global-route estimate than extraction at
the nominal rules found, and the estimated delay of the 500 worst setup
paths came out up to 14% long. From the fit report:

::

    layer  length_share kit_ohm_um fit_ohm_um  kit_fF_um  fit_fF_um
    met1          0.306     0.8929     1.0125     0.2010     0.1544
    met2          0.331     0.8929     0.8589     0.1572     0.1364
    met3          0.267     0.1567     0.5922     0.2141     0.1669
    met4          0.097     0.1567     0.1570     0.1651     0.1441
    extracted: total 808.6 pF, 7.598 Mohm
    kit: total 986.2 pF, 6.854 Mohm; C error of 11261 nets over 20 fF mean +0.230 sd 0.151; ...
    fit: total 797.3 pF, 7.505 Mohm; C error of 11261 nets over 20 fF mean -0.005 sd 0.114; ...
    placement estimate of 67996 signal nets: horizontal 1.1072 ohm/um 0.1845 fF/um,
        vertical 1.1742 ohm/um 0.1659 fF/um; C error of nets over 20 fF mean -0.020 sd 0.163

The signal wires of the placement estimate no longer take the met2 and met3
values. Those left the clock-tree slack 0.22 ns optimistic on average when
the placement estimate timed the final netlist, because a placed net's
routed wire is longer than its Steiner tree. The fitted horizontal and
vertical values take that in, and the same timing is then 0.09 ns
optimistic on average. Clock wires keep met3 and met4.

Two other fits were tried on the same layout: one to extraction at the
maximum rules, and one to sign-off's own extraction at the slow corner. Both
left global-route slack pessimistic against sign-off (by 0.13 and 0.11 ns on
average, 36 and 44 endpoints over 0.3 ns), so the nominal fit stands.

Correlation
-----------

.. list-table::
   :header-rows: 1

   * - Check (limit)
     - First guess: over, worst, mean
     - Fitted: over, worst, mean
   * - delay, global-route estimate against extraction (5%)
     - 55 of 500, +14.2%, +2.35%
     - 0 of 500, -2.46%, -0.20%
   * - slack after the clock tree against sign-off (0.3 ns)
     - 138 of 500, -1.157 ns, -0.079 ns
     - 135 of 500, -1.098 ns, -0.034 ns
   * - slack after global routing against sign-off (0.3 ns)
     - 142 of 500, -0.698 ns, -0.239 ns
     - 5 of 500, +0.434 ns, +0.006 ns

The 500 endpoints have 0.96 to 2.44 ns of slack at the nominal rules. With
every unit capacitance scaled by 1.5, ``make correlation-bad`` saw the delay
check fail as it must:

::

    delay, estimate        500  +21.995   +5.329    5.329   187  5 %     FAIL

The delay limit is met. Both slack limits are missed, so the correlation
stays open.

Slack after the clock tree
--------------------------

Most of the clock-tree misses are not an estimate error. The repair on global
routes sized 1,714 cells (1,393 of them up), most on paths that already met,
and so moved these endpoints' slack after the clock tree was timed. Lane 4's
``detect`` flop, for example, has 0.657 ns at the clock tree and 1.597 ns at
sign-off. Between the two, six full adders of its carry chain went from fa_1
to fa_2, and its first gate from and2_1 to and2_4. Timed on
the final netlist with the same placement estimate, only 17 endpoints are
over (worst +0.400 ns, mean +0.086 ns), so the estimate alone accounts for a
small part. Of the 135 misses, 88 are on the pessimistic side.

The fix is in the flow rather than in the wire values. Either the repair on
global routes must leave paths that meet as they are, or the clock-tree
stage must size them as that repair would.

Slack after global routing
--------------------------

The five misses are the run queue's ``head_entry[33]``, ``head_entry[37]``,
``head_entry[38]``, ``next_entry[37]`` and ``next_entry[38]``. Their paths
start at ``read_pointer[3]`` and go through the read pointer's decode, an
inv_12 and nine buffers and inverters in a row with 0.04 to 0.14 pF on each
net. These are the most heavily wired paths of the set. The estimate is
already about 2% short of their extracted delay at the nominal rules (the
five worst delay errors of the table are all on this decode), and sign-off
extracts them at the maximum rules with about 10% more capacitance on those
nets. Timed with sign-off's own parasitics, ``next_entry[37]`` reads

::

     8    0.142    0.174    0.260    6.672 v _052740_/Y (sky130_fd_sc_hd__inv_12)
     ...
                                    13.948   data arrival time
                                     2.148   slack (MET)

where global routing gives 13.445 ns and 2.582 ns. Over all 500 endpoints
the global-route error averages +0.006 ns, so the fit has no bias. The
misses are the nets with the most wire, where the difference between the
nominal and the maximum rules shows.

On the routed layout of 36.1%
-----------------------------

The flow then ran with the fitted values, with setup repair on global
routes limited to failing paths, and the correlation ran again after the
whole sign-off of the routed layout on 2,544 by 1,590 um (run record
Outline and routing).

::

    check                count    worst     mean mean_abs  over  limit   verdict
    delay, estimate        500  +12.014   +0.258    0.670     3  5 %     FAIL
    slack, clock tree      500   +0.858   +0.219    0.244   183  0.3 ns  FAIL
    slack, global route    500   -1.238   +0.023    0.094    26  0.3 ns  FAIL

The three delay misses are two write data bits into RGN1 (+9.1% and
+12.0%) and ``region_ready`` into the close engine (+9.1%). On this layout
the global routes of the crowded channel ends carry detours that the
detailed router did not take, and those nets come out shorter once routed.
The same detours make global-route slack up to 1.24 ns pessimistic, mostly
on run queue and labeler endpoints. After the tree the estimate is 0.22 ns
optimistic on average, most of all in the close engine and the CFAR, whose
wires run along the channels.

Refitted to this layout's extraction, the unit values moved by up to 20%
(met3 resistance 0.59 to 0.69 ohm/um, placement estimate 0.184 to
0.211 fF/um horizontally). Timed again with those values on the same stage
databases, post-tree misses fell to 83 and global-route misses rose to 40,
and the delay check still missed 4 paths. The refit is therefore not taken
into the kit, and the correlation stays open with the figures above.

Placement estimate refitted alone
---------------------------------

The post-tree misses of the 36.1% layout came from the placement estimate,
since the repair after the tree changed few cells. ``make fit-rc
FIT_PLACEMENT_ONLY=1`` fitted only the estimate's horizontal and vertical
values on that layout and kept the layer values. Built again with them on
the same outline, the misses fell to 1 for delay (+5.9%), 18 after the tree
and 5 after global routing, and setup at sign-off rose to +0.733 ns. The
routed layout then moved to the flow's outline of 42%, where the detours
come back:

::

    check                count    worst     mean mean_abs  over  limit   verdict
    delay, estimate        500   +8.334   +0.410    0.715     1  5 %     FAIL
    slack, clock tree      500   +1.859   +0.162    0.200    96  0.3 ns  FAIL
    slack, global route    500   -1.055   +0.046    0.099    29  0.3 ns  FAIL

A fit to the 42% layout itself left its global route 212 gcells over, so it
was not taken (run record Routed layout on the flow's outline).

What failed or went unchecked
-----------------------------

- On the first layout, slack after the clock tree missed on 135 of 500
  endpoints and slack after global routing on 5. On the routed layout of
  36.1% the misses were 183 and 26, with 3 delay misses, and 18, 5 and 1
  with the refitted estimate. On the 42% layout they are 96, 29 and 1. The
  correlation is not met.
- Only setup at the slow corner is correlated. Hold at the fast corner is
  not.
- The flow's extraction and sign-off's differ for the same rules: 809
  against 781 pF of wire at the nominal rules, and 905 against 854 pF at
  the maximum ones.
