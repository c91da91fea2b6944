Integration notes
=================

``bisf_top`` is handed to chip integration as one hard block of 815.3 x 366.4 um that contains its eight ``bisf_slice`` instances. Every external port is on its west edge, with the clock pin at the middle of that edge. Signals use metal up to M7, and M8 and M9 carry the supply grid. The ports, their protocols and the registers are given in the interface specification, and the floorplan and its derivation in the design plan.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from the final routed databases into ``build/handoff`` (the slice's under ``bisf_slice/``). Each Liberty model is written in a session with only its corner loaded, from constraints without driving cells, so that the fast model carries the fast corner's clock to output and no driver delay of the clock port.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The merged layout of ``bisf_slice``, and of ``bisf_top`` with the slices in place.
   * - LEF
     - The abstract of ``bisf_slice``, used by the top, and of ``bisf_top``, for the chip.
   * - Liberty
     - A timing model of each level at SS (0.63 V, 100 C) and FF for timing, and at TT for power.
   * - Netlist
     - The final Verilog netlist of each level, with scan chains and BIST collars.
   * - SPEF
     - The extracted parasitics of each level. The kit has one set of extraction rules, which serves every corner.
   * - SDC
     - The constraints of ``bisf_top`` in each mode (``func``, ``shift``, ``bist``), written as the timer reads them.

The SRAM views are typical only. Timing in the Liberty models therefore rests on those views with a 10% derate, and figures taken from it are estimates where an SRAM is on the path.

Spine pin order
---------------

The slice's ports all lie on its spine edge in one order, which every instance shares. The order is defined once, in the flow's pin list. The slice's pin placement, the top's floorplan check and the top's spine buses all read that list, and the table below is generated from it. Position 0 is at the west end of the spine edge in the slice's own coordinates. The south row is mirrored about the spine, so the order runs west to east in both rows.

.. include:: spine_order.rst

Slice port budgets
------------------

The top takes 700 ps of every core-clock path through a slice port at 1.0 GHz, for its register, the spine wire, the row merge and the buffers. The slice keeps the other 300 ps, which is 270 ps after the 30 ps uncertainty. The design plan derives this split. The budgets refer to the clock edge at the slice's port registers, because the top's clock tree balances its own registers against the slice's clock insertion delay, which it reads from the slice's Liberty model. The slice's clock pin is at the middle of its spine edge, and the port registers are clocked near the mean arrival of its tree.

At the slice, the budgets become port delays relative to ``clk`` or ``ring_clk``. L is the mean clock arrival at the slice's port registers. The slice's flow reads it from the built clock tree, and it is zero while the clock is ideal, before clock tree synthesis.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - ``set_input_delay``
     - ``set_output_delay``
   * - Core-domain ports (request, host read, BIRsp, commit, BISnp and completion buses, requests, grants and credits, BIST bus and controls, ``rst_n``)
     - ``func``, ``bist``
     - ``clk``
     - -max 0.70 + L, -min L
     - -max 0.70 - L, -min -L
   * - Ring ports and ``ring_rst_n``
     - ``func``, ``bist``
     - ``ring_clk``
     - -max 5.0 + L, -min L
     - -max 5.0 - L, -min -L
   * - Every port
     - ``shift``
     - ``clk`` and ``ring_clk``, 10 ns
     - -max 4.0 + L, -min L
     - -max 4.0 - L, -min -L

``scan_en`` and ``test_mode`` are held by case analysis in ``func`` and ``bist`` and take the core-domain delays there. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF, as at the top's ports. Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV, as at the top.

At the top's west edge, the specification's budgets apply: 500 ps on ``wreq_``, 450 ps on ``cmt_``, 400 ps on ``bisnp_`` and ``birsp_``, 450 ps on ``cpl_``, and 5 ns on the ring ports. Host reads on ``hrd_`` take 400 ps, as BIRsp does, since both come from the host side of the switch.

Supplies and bumps
------------------

The unit has one supply pair, VDD and VSS. The drop analysis assumes that each rail is fed at 16 um bump pads on a 50 um pitch. The two arrays are offset by 25 um along the west-to-east axis, so that VDD and VSS pad columns alternate every 25 um. With VDD columns at x = 25 + 50 i um and VSS columns at x = 50 + 50 i um, and rows at y = 20 + 50 j um, the block of 815.3 x 366.4 um has 16 x 7 = 112 pads for each rail. Two 4 um M9 straps run under the edges of every pad column, and the analysis takes four source points on each of them under each pad, so that the pad's current enters over its whole 16 um (the list in the top's sign-off configuration is written by ``scripts/bump_sources.py``).

The specification's static drop limit of 3% per rail is shared between the levels. The slice takes 0.5% and the top 2.5%, which are 3.5 mV and 17.5 mV at the 0.7 V typical supply. The slice is fed at its M6 supply pins, and the top at the source points above. The macro powers assumed are 2 mW per way SRAM, 4 mW per payload SRAM and 1 mW per tracker SRAM. A package whose pads lie elsewhere, or that feeds fewer points, changes the top's drop, and the analysis must be run again with its pad positions.

Resets
------

A core reset empties the snoop filter. No host may hold a line of the memory that this unit guards when ``rst_n`` is asserted, or a later peer write to that line will commit with no BISnp. The system must therefore flush or invalidate every host's copies of this memory before it asserts the core reset. After ``rst_n`` rises, each slice initializes its filter for 256 cycles before the unit returns credits. The minimum reset lengths, and what a reset of one clock domain alone does, are in the interface specification.

Link partners
-------------

Every link partner must keep to the following.

* A partner that sends to the unit (``wreq_``, ``hrd_``, ``birsp_``) starts with zero credits after every core reset of the unit, drops any credits that it held when the reset was asserted, and sends only on credits that the unit has returned since the reset ended.
* A partner that receives from the unit (``cmt_``, ``bisnp_``, ``cpl_``) returns its credits again after every core reset of the unit, because the unit's counters start from zero and it sends nothing before the first credit arrives.
* Every host named in a BISnp answers exactly once, with the BISnp's BITag.
* A BIRsp to a BISnp sent before a core reset must reach ``birsp_`` before the fourth core reset after that BISnp. The 2-bit epoch in the BITag drops responses from the three previous epochs only.
* A host uses its copy of a line only after the unit's read-tracked completion for its read.
