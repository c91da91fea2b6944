The 1.1 GHz grade: threshold swap on release 1.0
================================================

The grade's layouts are release 1.0's routed levels (slice route-3 and top spine-27) with cells swapped to their twins of a lower threshold voltage at 909 ps, by ``flow/grade_eco.tcl`` in ``make GRADE=1g1``. A twin has the same footprint and pins, so no cell and no wire moves. The layouts in this record are slice grade-1 and top grade-1, built from commit 573b630 with release 1.0's layouts of the fifth sign-off as their input. Times are in ps at SS in ``func`` unless a row says otherwise.

Swap
----

Each of three rounds is a session at SS alone on sign-off's extraction of release 1.0's routed DEF. The slice's outputs within 120 ps of their 609 ps budget go to SLVT first, every data cell of each worst path. Then the resizer's threshold moves take every endpoint to 10 ps of margin. Hold is then timed at FF in ``func`` and in ``shift``, and any swap on a path with less than 8 ps is given back, the one with the most setup slack first. A last session times setup and hold at SS on the result.

.. list-table::
   :header-rows: 1

   * - Level
     - Swaps
     - To SLVT
     - To LVT
     - Given back for hold
     - SLVT share (``make check-cells``)
   * - slice grade-1
     - 1,058
     - 1,046 (1,009 of them on output paths)
     - 12
     - 1
     - 2.1% of 49,530
   * - top grade-1
     - 1,084
     - 243 (194 from LVT, 49 from RVT)
     - 841 (from RVT)
     - 0
     - 0.7% of 37,341

At the top the resizer asked eight times, and in the slice once, for a cell of another size with the same outline (``BUFx5`` for ``BUFx4f`` and back). Such a cell can have its pins elsewhere, which the routed wires would miss, so the swap takes the old cell's SLVT twin there instead. No hold buffer was added or removed. ``make hold-classes`` counts 2,297 in the slice and 5,608 at the top, as in release 1.0, and at the top two of them move from the register class to the class between the levels because the worst path through them changed.

Classes before and after
------------------------

``make GRADE=1g1 timing-classes`` on the grade's final databases and their own extraction, against release 1.0 at 909 ps (``runs/grade_gap.rst``). The layout tool reads output ports up to 68 ps below sign-off's timer.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 at 909 ps
     - Grade-1
     - Endpoints that miss
   * - slice, filter decision
     - -22.6
     - +15.7
     - 0
   * - slice, way read, compare and select
     - -13.5
     - +11.8
     - 0
   * - slice, way SRAM write
     - -5.3
     - +22.5
     - 0
   * - slice, other registers
     - +2.4
     - +10.3
     - 0
   * - slice, input ports
     - +13.2
     - +11.5
     - 0
   * - slice, output ports
     - +33.7
     - +76.3
     - 0
   * - top, spine into the slices
     - -79.1
     - +10.2
     - 0
   * - top, output ports
     - -77.3
     - +7.9
     - 0
   * - top, input ports
     - -68.0
     - +9.7
     - 0
   * - top, slices to the top
     - -60.3
     - +13.3
     - 0
   * - top, own registers
     - +51.2
     - +51.2
     - 0

The slice's input ports lose 1.7 ps because their reference register, the one nearest the mean clock arrival, is another one after the swap.

Attempts that failed on the way
-------------------------------

* The resizer's threshold moves alone took 7 cells and left the slice 21.6 ps short. The database held only release 1.0's RVT and LVT masters, so the SLVT views had no masters and were dont_use. With the SLVT LEF read after the database and the mark lifted, it closed the slice with 58 moves. The slice's outputs are swapped by path first because the resizer leaves them at their budget.
* With both corners in one session, and also after swaps within a session, the port budgets counted from another register than a fresh one-corner session takes, and the top's ports read 20 ps off (``scan_out[7]`` -63.2 ps in the session, -42.5 ps fresh). Each round is now a fresh session with one corner.
* Giving back the swapped cell nearest a hold path's start gave back the input ports' buffers, which the ports' long paths share, and ``hrd_tag[11]`` stayed 9.5 ps short. The swap now gives back the cell with the most setup slack.
* The first top swap read parasitics that had been extracted before release 1.0's last slew repair, with ten nets missing. It read +7.9 ps, and sign-off read ``wreq_tag[8]`` -32.7 ps, ``u_bist.idle_q[3]`` -25.0 ps and ``cpl_tag[1]`` -13.7 ps. The grade now extracts release 1.0's DEF itself, and the layout log check stops on parasitics that do not match the netlist (design review row 33).
* A slice view written at 909 ps gives ``scan_in[2]`` to ``scan_in[7]`` 602.7 ps of setup at SS, the head latch's opening edge, where the view written at 1000 ps gives 148.2 ps. The scan hops between the slices then read up to 250 ps short in ``func``. The top's constraints give the hops from ``clk`` a second cycle outside shift, with hold on the first edge, and the slice's own equivalence (``scan_en`` at 0, ``scan_in`` free) as the proof that no functional output depends on them (design review row 39). Swapping the head latches had been suspected first and changed nothing. A false path on every hop, the first form, took the hops that cross to ``ring_clk`` out of their one-cycle bound, and sign-off's constrained check failed on 48 paths; a false path from ``clk`` to ``clk`` through the pins matched no path in sign-off's timer, and its exceptions check failed. Each cost a sign-off run of the top.

Checks of the grade
-------------------

Sign-off of slice grade-1 and top grade-1 at 909 ps against the grade's limits (``signoff/bisf_slice_1g1.toml``, ``signoff/bisf_top_1g1.toml``) and at 1.0 GHz against the specification's (``signoff/bisf_slice.toml`` and ``signoff/bisf_top.toml`` with ``-D flow=build/1g1/flow``), recorded in ``runs/signoff.csv`` under the names below. The top's runs were made twice more after the first: the scan-hop exception first unbounded the crossings to ``ring_clk`` and then matched no path (see above).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold (ps)
     - Power (mW)
     - Drop, VDD and VSS (%)
   * - ``bisf_slice_1g1``
     - PASS, 28 checks
     - 0.0 (the head latches; +10.3 on registers)
     - +6.3
     - 66.4
     - 0.358, 0.455
   * - ``bisf_slice_1g1_spec``
     - PASS, 28 checks
     - 0.0
     - +6.3
     - 62.6
     - 0.334, 0.414
   * - ``bisf_top_1g1``
     - OPEN on the DRC ``tool:`` row alone, 27 checks
     - +6.2
     - +14.1
     - 555.6
     - 2.069 and 2.280
   * - ``bisf_top_1g1_spec``
     - OPEN on the DRC ``tool:`` row alone, 27 checks
     - +97.2
     - +14.1
     - 525.0
     - 1.957 and 2.156

The bench at 909 ps takes 35.204 GB/s on filter misses and on snooped lines, against 35.2, and one line every two cycles. The slice view's minimum period is 898.9 ps against 909 ps at the top.

Own checks on grade-1, all passed: flat timing in all 9 sessions at 909 ps and at 1000 ps (setup 0.0 ps at SS, the head latches; ports +3 ps and +94 ps; hold +6 ps at FF), ``make check-clock`` (top skew 27.3 ps, offset 55.8 ps against 73.4 ps), ``make check-cells-slice`` and ``check-cells-top`` (2.1% and 0.7% SLVT), ``make check-outline``, ``make check-channels``, ``make check-floorplan-slice``, ``make scan-shift-slice`` and ``make scan-shift-unit``, ``make reset-x-netlist``, ``make gate-bist`` at 909 ps (88 of 88 macros in 5,155 cycles), ``make check-views`` and ``make equiv-views`` on the grade's hand-off views, ``make check-ir-sum`` (the slice and the top together: 2.427% on VDD and 2.735% on VSS at 909 ps, 2.292% and 2.570% at 1.0 GHz) and ``make check-sram-bars`` (every one of the 10,285 markers of each top run on an SRAM bar). The RTL's own checks (``make reset-x``, the models) do not depend on the layout and were not run again.

Not run on the grade in this record: the full ``make signoff GRADE=1g1`` from a clean checkout, which rebuilds release 1.0 first. Its first run, of 098eebd, rebuilt another release top, because the scan-hop exception applied to release 1.0's build as well. Since 2bb220d the exception applies only with a grade's slice views, and a build from an empty folder gives the layouts above (``grade_clean_build.rst``).
