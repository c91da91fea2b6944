Seventh full sign-off: release 1.0.1, slice route-4, top spine-29, from a clean checkout
========================================================================================

The run
-------

``make signoff`` (``SIGNOFF_JOBS`` 8) ran once to the end on a clean clone of commit 78db8db, with an empty build folder and an empty HOME, in 1 h 48 min. It rebuilt both levels from synthesis to GDS, wrote the hand-off views, ran ``signoff run --record`` on each level and then every own check, and it ended ``make signoff: every step passed``. This run makes commit 78db8db release 1.0.1.

The layouts are those of the sixth full sign-off (``signoff_sixth.rst``): slice route-4 (final DEF md5 e55247a6) and top spine-29 (fe41f171). From that run's commit 5b56ae6 to 78db8db, flat timing learnt to take a pin without a net as unloaded (commit 18d7e87), the integration tables took the names of route-4 and spine-29, and the rest changed documents, records and comments only. Every one of the 127 figures in each level's sign-off report equals the sixth run's, except the bench's own run time, so ``runs/signoff.csv`` was rewritten unchanged.

Slice: ``SIGNOFF PASS bisf_slice`` (27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record).

Top: ``SIGNOFF OPEN bisf_top (not signed off)`` (26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record). The drc item is the ``tool:`` row of ``signoff/pending``, tried again with sign-off 1.6d, and nothing else is open.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, route-4
     - Top, spine-29
   * - slack
     - pass (54 of 54): setup met at SS (the head latches borrow), hold +4.8 ps (FF)
     - pass (66 of 66): setup +12.6 ps at SS in ``func`` and ``bist``, +682 ps in ``shift``; hold +5.5 ps (FF) in every mode
   * - clocks
     - pass: skew 22.2 ps
     - pass (24 of 24): port skew 14.4 ps at SS
   * - ir
     - pass: VDD 0.334%, VSS 0.266%
     - pass: VDD 1.957%, VSS 2.156%, against 2.5%
   * - drc
     - pass, 0 markers judged (41,733 unjudged in 11 rules)
     - open (``tool:`` row): M4.W.3, 8,604 markers in the 607 windows drawn; 417,051 unjudged markers in 16 rules
   * - power
     - 62.43 mW
     - 526.73 mW with the slices at 62.8 mW each
   * - bench, coverage, mutants
     - miss latency 12 cycles, both write rates 32.0 GB/s, BIST 5,155 cycles; 99.8% lines, 99.5% branches; 29 of 30 and 20 of 20
     - the same bench figures; 99.7% lines, 99.0% branches; 26 of 30 and 17 of 20, survivors 15, 23, 99, 100 and 107 as in the sixth run
   * - rtl
     - pass: 88 of 28,661 compare points rest on 20,000 random cycles (Verification, Equivalence)
     - pass
   * - cells
     - 49,359 (42,774 synthesized)
     - 38,594 (11,447 synthesized)

The own checks
--------------

Each of them ran after the two sign-off runs, and each passed. Every check that has bad cases refused them first.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-slice``, ``scan-shift-unit``
     - every chain shifts: 8 of 1,134 to 1,135 flops in the slice, 8 of 9,687 to 9,688 across the unit; the cut chain failed alone
   * - ``reset-x``, ``reset-x-netlist``
     - no unknown control output in 800 cycles after reset on the RTL and on both netlists; the short reset was caught
   * - ``check-floorplan-slice``
     - 7 of 7: 55.9% utilization, chains within 1.001
   * - ``check-cells-slice``, ``check-cells-top``
     - SLVT 0% of 49,359 and of 38,594 cells
   * - ``check-physical``
     - outline 1.298:1 at 52.8%; channels 9.882 to 10.026 um with no cell; clock: slice 22.2 ps, top 28.5 ps, offset between the levels 45.9 ps against 68.5 ps allowed; drop of both levels together 2.292% on VDD and 2.423% on VSS
   * - ``check-sram-bars``
     - 425,655 markers: 8,604 of M4.W.3, all on SRAM M4 pin shapes, none of another judged rule, 417,051 unjudged as sign-off counts them
   * - ``flat-timing``
     - 9 of 9 sessions: setup 0.000 ns at SS (the head latches) and +0.161 ns at FF, hold +0.022 ns at SS and +0.005 ns at FF
   * - ``gate-bist``
     - 88 of 88 macros pass in 5,155 cycles on the routed netlists of the whole unit
   * - ``check-views``
     - Liberty within 0.85 ps (slice) and 1.55 ps (top) of the layouts at every corner, against 3.0 ps; SPEF equal to sign-off's extraction at every corner
   * - ``equiv-views``
     - the routed netlists of both levels equivalent to the RTL

Report excerpt
--------------

The top's check lines from the run (``signoff run signoff/bisf_top.toml --record``)::

    PASS  mutants      2 of 2 items passed, 657 s
    PASS  lvs          7 of 7 items passed, 1019 s
    PASS  electrical   19 of 19 items passed, 1961 s
    PASS  slack        66 of 66 items passed, 1962 s
    PASS  clocks       24 of 24 items passed, 2846 s
    OPEN  drc          3 of 4 items passed, 2884 s
    PASS  ir           2 of 2 items passed, 3389 s
    PASS  routing      6 of 6 items passed, 3748 s
    SIGNOFF OPEN bisf_top (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release bars
------------

After the run, ``signoff run --release`` judged both levels in the run's build, side by side (``-j 4`` for the slice, ``-j 8`` for the top, each with its own output folder). Under the release bars nothing may be open, and the record item compares the figures with ``runs/signoff.csv``.

- Slice: ``SIGNOFF PASS bisf_slice`` (28 passed, the record's 24 figures among them; not applicable: lock, frozen, antenna, rebuilt, levels, faults), in 36 min.
- Top: ``SIGNOFF FAIL bisf_top (not signed off)`` (27 passed, the record's 24 figures among them; failed: drc). The one failure is the M4.W.3 item of the ``tool:`` row, 8,604 markers as in the run, which the release bars do not leave open. Every other check passed, in 63 min.

Not run
-------

The grade-1 layouts were not rebuilt: they start from release 1.0's layouts and keep release 1.0's count of U ways, and the present form of ``check-sram-bars`` was not run on top grade-1's violations. The clone had no lock beside it, so the lock item was not applicable; ``signoff lock`` on the checkout passes. The test gap on the valid flag's copies (Verification) and the slice's mutant survivor were not closed.
