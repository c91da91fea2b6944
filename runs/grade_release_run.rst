Grade-1 release run
===================

``make signoff GRADE=1g1 SIGNOFF_JOBS=10 SIGNOFF_BOTH_JOBS=7`` ran on a clean clone of commit 2bb220d, with an empty build folder and an empty HOME. The job counts only set how many of sign-off's tools run side by side. The run rebuilt release 1.0's layouts, and ``make check-release-layouts`` found them equal to release 1.0's own (slice route-3 04c96548, top spine-27 de1f85ca). The swap at 909 ps then gave grade-1's signed-off DEFs again (slice 1eaa3b0c, top ab5c2e38). Every sign-off figure below equals that of grade-1's earlier runs (``grade_1g1.rst``), and ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold (ps)
     - Power (mW)
     - Drop, VDD and VSS (%)
   * - ``bisf_slice_1g1``
     - SIGNOFF PASS, 27 passed
     - 0.0 (the head latches)
     - +6.3
     - 66.4
     - 0.358, 0.455
   * - ``bisf_slice_1g1_spec``
     - SIGNOFF PASS, 27 passed
     - 0.0
     - +6.3
     - 62.6
     - 0.334, 0.414
   * - ``bisf_top_1g1``
     - SIGNOFF OPEN on the DRC ``tool:`` row alone, 26 passed
     - +6.2
     - +14.1
     - 555.6
     - 2.069, 2.280
   * - ``bisf_top_1g1_spec``
     - SIGNOFF OPEN on the DRC ``tool:`` row alone, 26 passed
     - +97.2
     - +14.1
     - 525.0
     - 1.957, 2.156

The clone had no lock beside it, so the lock item of each run was not applicable. ``signoff lock`` on the checkout passes. The top's DRC marked 10,285 M4.W.3 markers on the SRAM bars, as before.

Own checks of the run, each with its bad cases refused first:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-slice``, ``scan-shift-unit``
     - every chain of the slice and of the unit shifts, and the cut chain is the one failure
   * - ``reset-x``, ``reset-x-netlist``
     - passed
   * - ``check-floorplan-slice``, ``check-cells-slice``, ``check-cells-top``
     - passed; SLVT 2.1% and 0.7%
   * - ``check-physical``
     - outline and channels passed; clock skew 16.8 ps (slice) and 27.3 ps (top), offset 55.8 ps against 73.4 ps; drop together 2.427% (VDD) and 2.735% (VSS)
   * - ``check-sram-bars``
     - every M4.W.3 marker lies on an SRAM's M4 pin shape
   * - ``flat-timing`` at 909 ps
     - 9 sessions passed; setup 0.000 ns at SS (the head latches), hold +6 ps at FF
   * - ``gate-bist`` at 909 ps
     - 88 of 88 macros passed
   * - ``check-views``
     - abstracts, Liberty within 1.44 ps at every corner, and SPEF equal to sign-off's extraction
   * - ``equiv-views``
     - slice equivalent; the top stopped with ``OSError: [Errno 28] No space left on device``
   * - ``flat-timing-spec``, ``check-physical-spec`` at 1000 ps
     - not finished: the run stopped in ``flat-timing-spec``; run again in the same build folder, 9 sessions passed (ports +94 ps at SS) and the drop together was 2.292% (VDD) and 2.570% (VSS)

The disk filled during ``equiv-views``, because three earlier build folders were still on the machine. The top's equivalence therefore did not run. The run then stopped in ``flat-timing-spec``, so ``check-physical-spec`` did not run either, and the run did not pass as a whole. Once the folders were removed, ``make GRADE=1g1 equiv-views``, ``flat-timing-spec`` and ``check-physical-spec`` were run again in the same build folder, and each passed. The hand-off netlists of both levels are equivalent to the RTL with ``scan_en`` at 0. Steps repeated outside the run do not make the release, so release 1.1 still needs one run that passes as a whole.
