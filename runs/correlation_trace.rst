Correlation delay misses traced to their nets
=============================================

The layouts of 1b1773e and 0ca9750 miss the correlation's 5% delay limit at
two of 500 paths each, where release 1.3 (ee2adb3) held it. We traced the
four paths on the builds from empty of those commits that gave their
sign-off records. The extracted side of every figure below is sign-off's
slow-corner SPEF of the same build.
The estimated side is the global-route estimate with the kit's unit values,
as the correlation times it. On both layouts the estimate read from
``5_1_grt.odb`` and the one read from ``6_eco.odb`` give byte-identical
SPEF files. The correlation therefore sees exactly the estimate that the
routing stage repaired on. The traces were one-off scripts on those builds
and are not part of the flow.

The error sits in different places on each path:

.. list-table::
   :header-rows: 1

   * - Layout, path
     - Delay, estimated / extracted (ns)
     - Error
     - Estimate less extraction, nets over 50 fF
     - Same, shorter nets
   * - 0ca9750, ``u_rgn1.u_macro/dout0[4]`` to ``u_rgn1.p0_rdata[4]``
     - 4.123 / 3.897
     - +5.78%
     - +168 ps (``net20160`` +98, ``net20161`` +68 through the slew of ``net20160``)
     - +57 ps
   * - 0ca9750, ``region_ready`` to ``u_ping_close.region_data[54]``
     - 5.386 / 5.117
     - +5.25%
     - +10 ps
     - +257 ps over 18 nets
   * - 1b1773e, ``u_rgn0.u_macro/dout0[0]`` to ``u_rgn0.p0_rdata[0]``
     - 3.515 / 3.739
     - -5.99%
     - -230 ps (``net16388`` -126, ``net21581`` -53 through its slew, ``net16387`` -38)
     - +8 ps
   * - 1b1773e, ``region_ready`` to ``u_ping_close.region_data[34]``
     - 5.684 / 5.390
     - +5.47%
     - +133 ps over 4 nets
     - +162 ps over 16 nets

So each SRAM read path misses because of one or two long repeater nets.
Each ``region_ready`` path misses because of many short nets, each read a
little heavy. The ``region_ready`` paths are the ones that sit close to the
limit. They are 18 of the 19 paths over 4% on 0ca9750 and 6 of the 7 on
1b1773e.

Segments of the long nets
-------------------------

The global-route lengths below come from the resistances of the estimated
SPEF, which follow the guides gcell centre to gcell centre. The detailed-route
lengths come from the wires in ``6_eco.def``, which are the same as those in
``5_route.def`` for these nets. The column "unit values" prices the same
route with the kit's per-layer capacitance and nothing else. Capacitance is
wire only.

.. list-table::
   :header-rows: 1

   * - Net (layout)
     - Stage
     - Layers, in order along the route (um)
     - Length (um)
     - Unit values (fF)
     - Estimated (fF)
     - Extracted (fF)
   * - ``net20160`` (0ca9750)
     - global route
     - met2 36, met1 221 along the die margin above the core (y 1532 to 1542), met2 29, met3 8, met4 214 down the die margin east of the core (x 2443 to 2452), met2 14, met1 29
     - 552
     - 84.6
     - 120.1
     -
   * -
     - detailed route
     - met1 217 along the north edge channel (y 1491 to 1503), met2 220 down the strip east of RGN1 (x 2407 to 2415), met3 6, met4 6
     - 450
     - 69.6
     -
     - 89.5
   * - ``net16387`` (1b1773e)
     - global route
     - met2 7, met3 186 (x 431 to 617), met1 124 (x 617 to 742), met3 41
     - 359
     - 60.0
     - 62.6
     -
   * -
     - detailed route
     - met1 316 (x 428 to 724, on the row band just above RGN0), met2 22, met3 37
     - 376
     - 60.6
     -
     - 84.1 (layout tool: 81.0)
   * -
     - trial: routed again without met1
     - met2 18, met3 351, met4 22
     - 391
     - 64.1
     -
     - layout tool: 101.9
   * - ``net16388`` (1b1773e)
     - global route
     - met4 297 down the gap between RGN0 and LBL_EQ, met3 28, met2 124, met1 221 along the bottom edge of RGN0, met2 69
     - 738
     - 110.9
     - 138.0
     -
   * -
     - detailed route
     - met1 98, met2 303, met3 159, met4 269
     - 829
     - 124.3
     -
     - 177.1 (layout tool: 170.4)
   * -
     - trial: routed again without met1
     - met2 271, met3 248, met4 281
     - 799
     - 120.2
     -
     - layout tool: 169.8

The trials rerouted only these two nets in a copy of 1b1773e's ``6_eco``
with ``set_net_routing -layers met2-met4`` and the flow's router options.
They were extracted by the layout tool with the maximum rules and the
flow's extraction engine, and they ended with no violations.

The estimate adds its own factor per net on top of the unit values. The
layout tool's default global-route estimate (taut routes) priced
``net20160`` at 1.42 times its unit values, ``net16388`` at 1.24 and
``net16387`` at 1.04. Over the 5,090 nets above 50 fF it averages about
1.32. Extraction of the routed wires gives 1.29, 1.42 and 1.39 times their
unit values on these three nets. The errors follow from lengths and
factors together. ``net20160`` is 23% longer on its global route and
priced 10% heavier per micron than it extracts (+34% in wire capacitance).
``net16387`` and ``net16388`` are 5% and 11% shorter on their global routes
and priced 22% and 13% lighter per micron (-26% and -22% in wire
capacitance, -22% each with the pins).

Why 316 um of ``net16387`` is on met1
-------------------------------------

Global routing gives the net met3 from the driver to x = 617 um, then met1
to x = 742 um over the top edge of RGN0 and the gap, then met3 to the load.
Its guides carry met1 only in the driver's gcell and from x = 614 um on.
The detailed router stays on met1 from the driver pin to x = 724 um. About
186 um of that lies under a met3-only guide, and 110 um where global routing
chose met1 itself. We measure 316 um on met1 in ``5_route`` and ``6_eco``
alike, and could not reproduce the earlier figure of 174 um. The router
holds clock nets to their guides' layers (``-first_nets``), but it may
change the layer of any other net within its guide's gcells. On that
stretch met3 held 7 other wires on the 10 tracks of the guide's band, while
met1 on the row band above RGN0 had room. The choice did not cause the
light estimate. Routed on met3 the net extracts 101.9 fF against 81.0 fF on
met1, and the estimate is 62.6 fF either way.

Why ``net20160`` reads 33% heavy on 0ca9750
-------------------------------------------

The net runs from the first buffer after ``u_rgn1.u_macro``
(``max_cap20168``, (2216, 1503)) in the north edge channel to
``max_cap20169`` at (2416, 1277) in the strip east of RGN1. Global routing
takes it out of the core into the 10 um ring between the core and the die
edge. It runs on met1 above the core and on met4 east of it, a U-shaped
detour of 552 um. The detailed router takes the direct L of 450 um inside the
core, on met1 in the channel and met2 in the strip. In the routed layout
the channel held 53 met3 wires at x = 2300 um and the strip 34 met4 wires at
y = 1400 um, close to their track counts. The estimate then prices the
detour at 1.42 times its unit values, against 1.29 for the routed wire.
Global routes in that ring are common. 517 of the 5,090 nets over 50 fF
have more than 20 um of guide there, and they read +6.1% on average against
-5.6% for the others. They do not bias the paths, though. The 112 of 500
paths that carry such a net read +0.89% on average against +1.00%, and only
``rdata[4]`` is over 4%.

Can the flow hold it?
---------------------

Not with one change, and so nothing was changed or rebuilt.

- 1b1773e, ``rdata[0]``: the light nets are light because of where they
  run, on the row band above RGN0's top edge and down the 156 um gap
  between RGN0 and LBL_EQ. They are not light because of their layers.
  Holding them to the global route's layers leaves ``net16388`` the same
  (169.8 against 170.4 fF) and makes ``net16387`` heavier. A unit value
  per layer cannot express this per-net geometry.
- 0ca9750, ``rdata[4]``: about half the error is the detour through the
  ring outside the core. A global routing setting could hold that in
  principle. We tried the layout tool's
  ``set_global_routing_region_adjustment`` with 100% on the along-edge
  layers, and then on all four layers, of the ring. In a global route run
  again on 0ca9750's ``5_1_grt`` it did not move ``net20160``. That route
  ended with no overflow and still ran through the ring at 120.9 fF. The
  other half is the estimate's own factor for the net.
- The ``region_ready`` paths: estimated against extracted wire capacitance
  runs with net size on both layouts. The totals are +15% for nets under
  5 fF, +7% for 5 to 20 fF, 0% for 20 to 50 fF and -5% above 50 fF. These
  paths pass through many short nets, and a net of a few microns can get
  up to a gcell (6.9 um) more wire in the estimate (``_004593_`` on
  0ca9750: 21 um of guide, 3 um routed, 2.9 against 0.8 fF). So they read
  4 to 5% heavy. A refit of the
  unit values moves every net alike and cannot remove a bias that depends
  on length. ``net1651`` (about 1 mm, behind ``rebuffer1651``) adds a
  further difference. Global routing puts 152 um (0ca9750) and 310 um
  (1b1773e) of it on met1, and the detailed router none. Its wire delay
  reads 105 to 112 ps estimated against 41 to 42 ps extracted, which its
  lower estimated capacitance (-19%) mostly offsets.

So release 1.4 is named on the layout of 0ca9750 with the delay limit
missed at these two paths, and the correlation row of ``signoff/pending``
keeps release 1.3's figure (worst +4.7%) as the best.

Not run or not checked: a rebuild with any flow change, and so no slack
counts. Smaller gcells for the short nets were not tried. We did not
extract the global-route shape of ``net20160`` (the router cannot be made
to follow the ring).
