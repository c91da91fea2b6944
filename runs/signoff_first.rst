First full sign-off of both levels
==================================

Both levels were taken through the whole of ``signoff run``, in every mode (``func``, ``shift``, ``bist``) and at every corner, with the BIST collars in place: the slice of route-2 (``make signoff-slice``, 30 minutes on 6 threads) and the top of spine-2 with the slice's routed views (``make signoff-top``, 76 minutes on 8 threads, most of it in DRC and the grid). Both runs were recorded (``runs/signoff.csv``). Three groups of the top were then run again on the same layout (``--only design,bench,gatesim,coverage,mutants,equiv,rtl``), after the fixes that the first run called for, and the slice's ``gatesim`` likewise.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, design, crossings, lvs, equiv, bench, grid, parasitics, corners, rtl, power, coverage, routing, macros, drc, exceptions, clocks, constrained, sdc, mutants
     - pass
   * - slack
     - pass, 54 of 54 items: setup and hold in every mode at SS and FF; the scan head latches borrow time, every flop meets setup
   * - coverage
     - 99.8% of lines, 99.5% of branches
   * - mutants
     - 29 of 30, and 20 of 20 in control logic
   * - ir
     - fail on VDD: 0.522% (3.65 mV at ``u_tracker_1.u_mem``) against the slice's 0.5%; VSS passes. Power 62.8 mW, 53 mW of it in the SRAMs
   * - electrical
     - fail: ``hrd_valid`` reaches logic with no port buffer
   * - gatesim
     - 14 of 16 in the recorded run: the new ``faults`` run could not find its stuck cells in the flattened slice netlist, whose SRAM names carry one more ``u_`` prefix. The SRAM models now match such names; see the run of ``--only gatesim`` below

Top
---

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, crossings, placement, power, grid, parasitics, corners, lvs, drc, ir, macros, exceptions, constrained, sdc, routing, goals
     - pass
   * - slack
     - fail at SS in ``func`` and ``bist``: setup -212 ps (552 of 13,607 endpoints, 34.9 ns in all), worst from ``u_slice_3/cmt_addr[34]`` through the north row merge and the address bit restore to ``u_commit.addr_q[1]``; output setup -31 ps on ``cpl_tag`` (4 endpoints). ``shift`` passes; hold passes in every mode and corner
   * - clocks
     - fail: port skew 83 ps (50 ps allowed) at the eight scan head latches, whose D is a ``scan_in`` port
   * - electrical
     - fail: slew at ``u_slice_4/scan_en`` 0.316 ns and ``u_slice_3/scan_en`` 0.313 ns against the slice view's 0.259 ns, in every mode at SS
   * - ir
     - pass in the recorded run, 1.64% on VDD and 1.56% on VSS from the bump source points, but that run took no power for the slices (21.9 mW, the top's cells alone): the slice's timing view states none. With ``bisf_slice = 62.8`` under ``[power.macro_mw]`` (the slice's own sign-off power) and a source under every bump pad of the die (``--only power,ir``): fail, 5.22% on VDD and 5.94% on VSS (524 mW), against 2.5%. The worst nodes are the slices' centres, where the analysis places each slice's current. The two levels together give 5.74% and 6.41% (``make check-ir-sum``), against 3%
   * - gatesim, equiv, rtl
     - failed in the recorded run, passed after the fixes below
   * - mutants
     - open: 25 of 30 over all modules (26 needed) and 15 of 20 in control; the five survivors change no port behaviour that the interface specification fixes (``signoff/pending``)

The signed-off setup of the top is about 100 ps worse than the flow's own figure on the same layout (-110 ps after the ECO). Sign-off puts slice 3's clock pin at 506 ps, where the flow put it at about 440 ps: the clock trunk's wires, which carry a rule of double width and spacing, come out slower in sign-off's extraction, which holds them to the LEF's spacing. The merge gates also read 107 to 119 ps each, against about 50 ps in the flow. The flow should be judged on sign-off's parasitics before the next closure attempt.

Fixes after the recorded runs
-----------------------------

- gatesim (top): every run failed in the first cycle on the slices' own RTL assertions (``completion grant with nothing to send``), which judged a random start state before any reset had acted. The testbench now switches the design's assertions on when the first core reset ends. Top ``gatesim`` then passed 16 of 16.
- equiv and rtl (top): the slices' ``scan_in`` pins, rewired when the chains are stitched through the slices, differed from the synthesized netlist and the RTL. They are now held at 0 under ``[[inserted]]``, as ``scan_en`` is, and both checks pass.
- gatesim (slice): the stuck-cell plusargs of the SRAM models now find their macro in a flattened netlist.

The first runs with the slices' power fed only the 105 and 98 pad columns of the earlier 745 um outline and read 9.67% on VSS at the east end, where no VSS source stood past x = 700 um. The source list now covers the whole die.

Not run
-------

The DRC deck ran on 57 of the slice's 285 windows and 607 of the top's 3,034; other windows were not drawn. ASAP7 has no LVS deck, so LVS traced metal to the cells' pins and extracted no devices.
