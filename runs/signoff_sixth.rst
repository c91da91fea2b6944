Sixth full sign-off: slice route-4, top spine-29, from a clean checkout
=======================================================================

The count of U ways
-------------------

Release 1.0's lookup that rewrote an uncorrectable way as U added one to ``VALID_COUNT`` only when the damaged word's state field read I. One of the two flipped bits can lie in that field, so a valid S or E entry whose flips made it read I counted twice, and an invalid word whose flips made it read S, E or U was not counted. The slice then read idle with a U way in its filter, and a memory BIST start ran and erased it. No tracked line was lost, because such a way held no entry.

Fix (commit fb23256): every filter word carries four copies of its valid flag in its uncoded bits 63:60, and the U rewrite counts the way as new unless three or more copies are set. The two flipped bits of a word that the code reports as uncorrectable lie in bits 59:0, so the copies are those that the slice last wrote. The errors run of the testbench gained a check of the count, the idle status and the refused start, with flips 51 and 10, 52 and 10, 51 and 52, and 59 and 51 in an invalidated word, and 51 and 10, 52 and 10, 59 and 51, and 53 and 52 in an allocated S or E word.

.. list-table::
   :header-rows: 1

   * - Errors run
     - RTL of commit a6196f1
     - RTL of commit fb23256
   * - U way made of an invalid word, flips 51 and 10
     - ``VALID_COUNT`` reads 0000, expected 0001; ``SLICE_STATUS`` idle; the BIST start runs and the U way is lost
     - passes
   * - S entry turned U, flips 51 and 10
     - ``VALID_COUNT`` reads 0002, expected 0001
     - passes
   * - the run's length
     - 53,725 cycles before the check
     - 65,805 cycles

The stand-in for the top's DRC
------------------------------

``make check-sram-bars`` judged only the M4.W.3 markers and skipped every other rule, so a marker of any other rule in the top's own wiring would have passed under the open DRC row. A first mend (commit 7d60c9e) failed on every marker of another rule. Sign-off's violations list also holds the markers of the rules that stock blocks break too, which sign-off leaves unjudged, 404,183 of them on spine-27, so that form failed on every layout. The form of commit d52f3b1 reads sign-off's report beside the list. It fails on any drc item other than M4.W.3's that did not pass, on any marker of another rule that sign-off judges, on any M4.W.3 marker off an SRAM's M4 pin shape, and when the markers of the unjudged rules differ in number from sign-off's own count. Its bad cases are a marker beside the SRAM's bar, one M4.W.3 marker on the bar beside an M2.S.1 and a V2.M2.EN.1 marker that sign-off judges, and two unjudged markers where sign-off counts none.

.. list-table::
   :header-rows: 1

   * - Top
     - Markers
     - M4.W.3, all on SRAM pins
     - Other judged rules
     - Unjudged, as sign-off counts
   * - spine-27 (release 1.0, rebuilt to its DEF digest de1f85ca, drc run alone)
     - 414,468
     - 10,285
     - 0
     - 404,183 in 15 rules
   * - spine-28 (first run below)
     - 425,644
     - 8,604
     - 0
     - 417,040 in 16 rules
   * - spine-29 (this run)
     - 425,655
     - 8,604
     - 0
     - 417,051 in 16 rules

The largest unjudged rules on spine-29 are V7.M8.AUX.2 (222,764), V4.M5.AUX.2 (65,574), V5.M6.AUX.2 (59,344) and V2.M3.AUX.2 (32,755). GATE.S.1 (11 markers) joined them on spine-28 and spine-29.

The first runs of the mended RTL
--------------------------------

``make signoff`` from a clean clone of commit b66fdf9 rebuilt the slice as route-4 (DEF md5 e55247a6) and the top with release 1.0's scripts as spine-28. The slice ended ``SIGNOFF PASS bisf_slice`` and the top ``SIGNOFF OPEN bisf_top`` on the DRC row alone, with setup +8.5 ps and hold +13.3 ps. ``make check-physical`` then failed: the top's registers on ``clk`` spread over 36.2 ps at SS against the project's own limit of 30 ps, and ``make check-sram-bars`` in its form of 7d60c9e failed on the unjudged markers. The run was stopped in the flat timing. A second clean run, of d52f3b1, was stopped in the top's sign-off, because its layouts were the same.

The routed clock ECO
--------------------

On spine-28 the 362 registers below ``clkbuf_4_2_0_clk`` arrived 17 to 28 ps after the registers' mean at SS. That buffer sat 67 um from its driver, ``clkbuf_leaf_0_clk``, which also drives clock gates of the write ingress and two other subtrees, and the wire into it took 29.8 ps. Resizing the buffers of the subtree, timed on the same wires without routing them again, brought the spread only to 33.3 ps at SS and made it worse at FF. The new stage ``flow/top_clock_eco.tcl``, ahead of the setup ECO, finds every subtree whose registers all arrive more than 10 ps after the mean, takes its clock from the repeater ahead of its driver, and puts ``BUFx4f`` delay buffers ahead of it one at a time, routing and extracting after each, while the spread narrows. The setup ECO, which follows, then repairs on the new clock.

.. list-table::
   :header-rows: 1

   * - Figure (layout tool, own extraction unless named)
     - spine-28
     - spine-29
   * - spread of the top's registers at SS: before, after the move, with one, two and three delay buffers
     - 36.2 ps
     - 60.8, 42.8, 28.2 and 28.8 ps; two kept
   * - spread at SS and FF on sign-off's extraction (``make check-clock``)
     - 36.2 and 34.0 ps
     - 28.5 and 20.8 ps
   * - hold buffers that the setup ECO took out
     - 4
     - 71
   * - setup and hold in sign-off
     - +8.5 ps, +13.3 ps
     - +12.6 ps, +5.5 ps
   * - cells
     - 38,659
     - 38,594

The run
-------

``make signoff`` (``SIGNOFF_JOBS`` 8) ran once to the end on a clean clone of commit 5b56ae6 with an empty build folder and an empty HOME. It rebuilt both levels from synthesis to GDS (slice route-4, DEF md5 e55247a6; top spine-29, DEF md5 fe41f171, the same as ``make gds-top`` in ``build/``), wrote the hand-off views, ran ``signoff run --record`` on each level and then every own check. It ended ``make signoff: failed: flat-timing``. Every other step passed.

Slice: ``SIGNOFF PASS bisf_slice`` (27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record).

Top: ``SIGNOFF OPEN bisf_top (not signed off)`` (26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record). The drc item is the ``tool:`` row of ``signoff/pending`` and nothing else is open.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, route-4
     - Top, spine-29
   * - slack
     - pass (54 of 54): setup met at SS, hold +4.8 ps (FF)
     - pass (66 of 66): setup +12.6 ps at SS in ``func`` and ``bist`` (``wreq_data[1]`` into its port register), +682 ps in ``shift``; hold +5.5 ps (FF) in every mode
   * - electrical
     - pass (19 of 19)
     - pass (19 of 19): worst slew 0.189 ns against 0.32
   * - clocks
     - pass: skew 22.2 ps
     - pass (24 of 24): port skew 14.4 ps at SS, clock slew 38.0 ps
   * - ir
     - pass: VDD 0.334%, VSS 0.266%
     - pass: VDD 1.957%, VSS 2.156% (15.1 mV), against 2.5%
   * - drc
     - pass, 0 markers judged (41,733 unjudged)
     - open (``tool:`` row): M4.W.3, 8,604 markers in the 607 windows drawn, all on the SRAMs' M4 supply bars (``make check-sram-bars``)
   * - power
     - 62.4 mW
     - 526.7 mW with the slices
   * - bench, coverage, mutants
     - miss latency 12, both write rates 32.0, 99.8% lines, 99.5% branches, 29 of 30 and 20 of 20
     - the same bench figures, 99.7% lines, 99.0% branches, 26 of 30 and 17 of 20, the same survivors as in the fifth sign-off
   * - rtl
     - pass: 88 of 28,661 compare points undecided and covered by 64 random runs (Verification, Equivalence)
     - pass
   * - cells
     - 49,359
     - 38,594

The own checks of the run: scan shift through every chain of the slice (1,134 to 1,135 flops) and of the whole unit (9,687 to 9,688), the cut chain failing alone; the four-state reset runs on the RTL and on both netlists; the floorplan (55.9%); SLVT 0% of 49,359 and 38,594 cells; the outline (1.298:1, 52.8%); channels of 9.882 to 10.026 um with no cell; ``make check-clock`` (slice 22.2 ps, top 28.5 ps, offset 45.9 ps against 68.5 ps allowed); the drop of both levels together (2.292% VDD, 2.423% VSS); ``check-sram-bars`` as above; the gate-level BIST run (both bad cases refused, 88 of 88 macros in 5,155 cycles); the views against the layouts (Liberty within 1.55 ps, SPEF equal to sign-off's at every corner) and the routed netlists' equivalence with the RTL. Each passed.

Flat timing failed in all 9 sessions without figures. The annotation check asks every pin that the timer lists as unannotated for its net, and route-4 has a full adder whose carry output is left open (``_59632_/CON`` in each slice), which has none. The check now takes a pin without a net as unloaded (commit 18d7e87). Run again in the same build, with its six bad cases refused first, flat timing passed in all 9 sessions: setup 0.000 ns at SS (the head latches) and +0.161 ns at FF, hold +0.022 ns at SS and +0.005 ns at FF. That repeat was made outside the run, so the run does not pass as a whole.

Report excerpt
--------------

The top's check lines from the run (``signoff run signoff/bisf_top.toml --record``)::

    PASS  bench        13 of 13 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 648 s
    PASS  lvs          7 of 7 items passed, 1250 s
    PASS  crossings    14 of 14 items passed, 2039 s
    PASS  electrical   19 of 19 items passed, 2553 s
    PASS  slack        66 of 66 items passed, 2553 s
    OPEN  drc          3 of 4 items passed, 2939 s
    PASS  ir           2 of 2 items passed, 3352 s
    PASS  clocks       24 of 24 items passed, 3751 s
    PASS  routing      6 of 6 items passed, 4116 s
    SIGNOFF OPEN bisf_top (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Not run
-------

``signoff run --release`` was not run on either level. The grade-1 layouts were not rebuilt, since they start from release 1.0's, and the present form of ``check-sram-bars`` was not run on top grade-1's violations. The clone had no lock beside it, so the lock item was not applicable; ``signoff lock`` on the checkout passes. The slice's carry output left open is as synthesis wrote it and was not changed.
