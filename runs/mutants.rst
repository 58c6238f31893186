Mutants
=======

The sign-off's mutants check on the frozen RTL catches 27 of the 30 mutants
drawn over all modules and 20 of the 20 drawn in control logic, both over
their bars (26 and 14). Three mutants survive every bench run:

::

    PASS  mutants      2 of 2 items passed, 198 s
    note: survivor 5 (all): rtl/wcd_sidelobe.v:75: u_range_gate.gate_data[8] stuck at 0
          in 'gate_data[7:0] > gate_data[15:8]', in the logic of u_sidelobe.pair_max0
    note: survivor 11 (all): rtl/wcd_region.v:199: u_region.busy_in1 is never reset
    note: survivor 12 (all): rtl/wcd_sram_512x32.v:37: '~p0_we' stuck at 1 in
          'p0_en & ~p0_we', in the logic of u_assoc.p0_read_q

The reset and crossing runs were then extended (shortest resets, a random
start state, resets in every cycle of the first transfers after ``rst_n``).
The check was run again with them and drew the same mutants:

::

    PASS  bench        16 of 16 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 271 s
    mutants all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The same three survived. We looked for a test at the ports for each of them
and found none, because none of them changes an output. The sidelobe compare is proved equal to the
RTL. For the other two the equivalence checker ended with no answer, and we
give the argument instead. Each edit is kept as a patch in ``tests/mutants/``,
and ``make mutant-proofs`` repeats the proof that holds.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Survivor
     - Edit
     - Why no port shows it
     - Evidence
   * - 5, ``u_sidelobe.pair_max0``
     - bit 0 of beam 1 read as 0 in the compare that picks the larger of
       beams 0 and 1
     - the selected maximum is the same for every pair of values
     - proof, ``sidelobe_pair_compare.patch``, 15 s
   * - 11, ``u_region.busy_in1``
     - the flop loses its asynchronous reset and keeps loading
       ``label_valid``
     - it differs only while the close engine is held in reset
     - argument; proof inconclusive after 1,256 s
   * - 12, ``u_assoc.p0_read_q``
     - ASSOC's port 0 read register also loads after a write
     - the extra loads fall in cycles where no logic reads ``p0_rdata``
     - argument; proof inconclusive after 1,303 s

Sidelobe compare
----------------

With ``b'`` the value of beam 1 with bit 0 cleared, the mutant picks beam 0
when ``a > b'`` instead of ``a > b``. The two tests differ only when
``a = b'`` + 1 = ``b`` with ``b`` odd, and there ``a`` and ``b`` are the
same value, so ``pair_max0`` is unchanged for every input. The mutant's
netlist was proved equal to the RTL from reset:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset,
    with registers free (not paired one to one), assuming inputs held at constants:
    scan_en=0, test_mode=0; the run starts from a reset ...

``make mutant-proofs-bad`` runs the same proof on a mutant with bit 0 of the
block identifier inverted, and ends in about two minutes with
``NOT-EQUIVALENT (exit 1)``. A mutant that clears bit 1 of beam 1 instead,
which does change the peak, was also tried as the bad input, but the
checker was still searching for a trace after 15 minutes, because the
difference needs a header and a whole line before it reaches the mask
stream.

Unreset busy_in1
----------------

``busy_in1`` tells the close engine that the live ping writes the record
memories in the next cycle. Without its reset the flop keeps its value from
the instant ``rst_n`` falls until the next ``clk`` edge, where it loads
``label_valid``. That flop is cleared by the same reset, so from that edge on
both designs hold 0. The core reset is released two ``clk`` edges after the
pin, so the two designs are equal again before any logic leaves reset. In
the short window where they differ, ``close_active`` is already 0, and the
close engine reads ``close_rgn_busy`` only while a close is active. A close
can only start after a header token has passed the labeler, many cycles after
the release. The same holds in test mode, where the tester drives the reset
directly.

The checker cannot follow this, because it compares the flop's clear as a
point of its own:

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _8522_[0]:clear
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
    its share at 1256 s; no-proof no relation between the registers was found

Treating clears as edge resets (``clears: at_edge``) would state the case,
but the checker refuses that key together with the word-level reference.

ASSOC read register
-------------------

ASSOC's port 0 is read by the compare of regions and written by the summary
of each region. ``p0_rdata`` is used only two cycles after a compare read,
to load a region's own summary or to compare with a summary of the previous
ping. Both designs load ``p0_rdata`` at the edge before that use, from the
same read, so they agree in every cycle in which it is used. A write can make
the mutant load other data only in the cycles between uses. Summaries are
written only in the summary phase and compares read only in the groups phase
of a close, and the next close starts only after the last record beat of
the one before has moved, so a write never falls between a compare read and
its use. The checker found the changed flop but no relation that proves the
rest:

::

    diagnosis: suspect: u_assoc.p0_read_q$_DFF_P_ (sky130_fd_sc_hd__dfxtp_1) net at its data
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... at 1303 s

What is open
------------

The two arguments rest on reading the RTL and are not proved. The sign-off's
own proof of each survivor also ran out of time, so both stay survivors in
its count, which is still over the bar.
