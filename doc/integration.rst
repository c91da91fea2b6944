Integration notes
=================

``bisf_top`` is delivered as one hard block of 815.292 x 366.39 um that contains eight instances of the hard block ``bisf_slice`` (185.814 x 143.1 um). Every external signal port of ``bisf_top`` is on its west edge, and the core clock pin ``clk`` is at the middle of that edge. Signals use M2 to M7, and M8 and M9 carry the supply grid. The ports, their protocols and the registers are specified in the interface specification, and the floorplan and its derivation in the design plan.

This is release 1.0.1 (commit 78db8db): release 1.0 (commit b203c59) with the count of U ways in ``VALID_COUNT`` mended and both levels laid out again. The slice passes sign-off. The top passes every sign-off check except its DRC, which stays open on abstract SRAMs (see Open items). The figures in this document come from the slice layout route-4 and the top layout spine-29 of the seventh full sign-off (``runs/signoff_seventh.rst``). Each table names the runs that it comes from. The 1.1 GHz grade, made from release 1.0's layouts, is described in its own section.

Hand-off views
--------------

``make views`` writes the views of both levels from the routed databases into ``build/handoff``, with the slice's views in ``build/handoff/bisf_slice``. It runs after ``make gds-slice`` and ``make gds-top``, and ``make signoff`` runs it first.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - GDS
     - ``bisf_top.gds``, ``bisf_slice/bisf_slice.gds``
     - The merged layout of each level. The top's GDS contains the slice's. The kit has no layout of its SRAM macros, so both hold the SRAMs as empty cells, which a chip's SRAM layout must fill.
   * - LEF
     - ``bisf_top.lef``, ``bisf_slice/bisf_slice.lef``
     - The abstract of each level for placement and routing above it: outline, signal and supply pins, and an obstruction over the whole outline on every layer that the level uses (M1 to M9 for the top, M1 to M6 for the slice).
   * - Liberty
     - ``bisf_top_CORNER.lib``, ``bisf_slice/bisf_slice_CORNER.lib``, for ``slow`` (SS, 0.63 V, 100 C), ``fast`` (FF) and ``typical`` (TT)
     - A timing model of each level in ``func`` at each corner, for timing above the level (SS and FF) and for power (TT).
   * - Netlist
     - ``bisf_top.v``, ``bisf_slice/bisf_slice.v``
     - The routed netlist of each level, with scan chains, BIST collars, fill and tap cells. The top's netlist instantiates ``bisf_slice`` as a cell.
   * - SPEF
     - ``bisf_top_CORNER.spef``, ``bisf_slice/bisf_slice_CORNER.spef``
     - The parasitics of each level for flat timing, from the extraction that sign-off runs (OpenROAD's extractor with the kit's rules and via resistances). The kit has one set of rules, so the three corners carry the same values, as in sign-off.
   * - SDC
     - ``bisf_top_MODE.sdc``, ``bisf_slice/bisf_slice_MODE.sdc``, for ``func``, ``shift`` and ``bist``
     - The constraints of each level in each mode, written as the timer reads them on the routed level, with the reference pins of the port delays resolved.

Each Liberty model is written in a session with only its corner loaded, from the level's constraints without driving cells and on the parasitics above. The setup and hold arcs at the inputs contain the level's own OCV (5%, and 10% on the SRAMs), since a user derates no check. The clock-to-output arcs and the clock tree arcs are nominal, and a user applies its own OCV to them as to any cell. The wire from an output's last cell to its pin is given as the output pin's capacitance, and a timer adds it to the load outside. The models are written in ``func``. Their arcs from ``scan_in`` pass through the transparent head latches of the chains. The top's model also holds the paths of its reset ports that the unit's constraints treat as exceptions. The combinational arcs from ``rst_n`` to ``wreq_credit``, ``hrd_credit`` and ``birsp_credit`` and from ``ring_rst_n`` to ``ring_out_valid`` are false paths there, and a chip must declare them false too. The setup and hold arcs of both resets stand for paths that the constraints bound by a maximum delay of 1 ns to the reset synchronizers.

The views described here were written by the view writers of this revision (``flow/views.tcl``, ``flow/top_views.tcl``) from route-4 and spine-29 in the seventh sign-off, and ``make check-views`` and ``make equiv-views`` passed on them.

View checks
-----------

Sign-off does not judge a block's views against its layout, so the project checks them itself. ``make check-views`` runs the bad inputs first and then the checks below. ``make equiv-views`` proves the routed netlists equal to the RTL, and ``make equiv-views-cases`` shows that a changed gate fails it.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Bad inputs that it refuses
   * - ``check-abstract``
     - ``scripts/check_abstract.py`` compares each LEF with the routed DEF: outline, pin names and count, each pin's direction and use, and every pin shape's layer, position and side. On every metal layer that the DEF's wiring uses, the obstructions must cover the bounding box of that wiring.
     - ``views_pin_moved.lef`` (a pin 48 nm off), ``views_obstruction_missing.lef`` (no obstruction on M4), ``views_outline.lef`` (0.8 um too high), each against ``views_block.def``
   * - ``check-liberty``
     - ``scripts/port_timing.tcl`` times each routed level at one corner in ``func`` on sign-off's parasitics of that corner, and ``scripts/check_liberty.py`` compares every setup, hold and clock-to-output arc of the level's view with it, at zero slew and a 10 fF load. An arc without a path, or a path without an arc, fails.
     - ``views_arc_shifted.lib`` (one setup arc 12 ps late), ``views_arc_missing.lib`` (no hold arc), ``views_port_timing_cut.figures`` (a timing session that stopped early)
   * - ``check-spef``
     - ``scripts/check_spef.py`` requires each view's SPEF to equal sign-off's of the same corner, line by line, except for the header's date and program lines.
     - ``views_extraction_changed.spef`` (one capacitance changed)
   * - ``equiv-views``
     - The equivalence checker proves the synthesized netlist equal to the RTL and the routed netlist equal to the synthesized one, for each level, as for the placed netlist in continuous integration. Fill and tap cells are ignored. The scan connections are not compared (``scan_out`` is removed, and at the top the slices' ``scan_in`` pins are held low), and the scan shift runs cover them.
     - the routed slice netlist with its first AND2 turned into an OR2 (exit 1 after 15 s)

The tolerance of ``check-liberty`` is 3 ps. A view's output tables hold a few loads, and a timer interpolates linearly between them. On route-4 and spine-29 this put the arcs up to 1.55 ps from the layout, and the setup and hold arcs within 0.2 ps. A view written on the layout tool's own extraction, which the flow used before this revision, was up to 10 ps off, and a view of the wrong corner 237 ps. The inputs whose paths pass a transparent latch (``scan_in``, into its head latch) and those whose paths the constraints bound by an exception (``rst_n`` and ``ring_rst_n`` at the top) are listed and not compared, because the session's path search ends at the latch or the exception.

.. list-table:: View checks on route-4 and spine-29 (seventh sign-off)
   :header-rows: 1

   * - Check
     - ``bisf_slice``
     - ``bisf_top``
   * - Abstract
     - pass: 1,037 pins, 1,035 signal pins on the south (spine) edge, 626 on M3 and 409 on M5, supply pins on M6; obstructions on M1 to M6
     - pass: 1,111 pins, 1,109 signal pins on the west edge, 555 on M4 and 554 on M6, supply pins on M7 and M9; obstructions on M1 to M9
   * - Liberty, SS, FF, TT
     - pass: 4,092 arcs each, largest difference 0.85, 0.60 and 0.61 ps
     - pass: 4,396 arcs each, largest difference 1.48, 1.22 and 1.55 ps
   * - SPEF, SS, FF, TT
     - pass: 4,254,209 lines equal to sign-off's
     - pass: 4,706,222 lines equal to sign-off's
   * - Equivalence of the routed netlist
     - pass: 9 s for the synthesized netlist against the RTL, 5 s for the routed against the synthesized
     - pass: 3 s and 4 s, with the slice as a box compared at its pins

The GDS is not checked here, because sign-off's DRC and LVS read it, and the SDC files are not checked beyond the timing session, which reads the committed constraints.

Spine pin order
---------------

The slice's signal pins all lie on its spine edge in one order, which every instance shares. The order is defined once, in the flow's pin list (``flow/spine_order.tcl``), which the slice's pin placement and the top's spine buses read. The table below gives each pin's position in that list, its side, layer and offset along the edge. The offset is the x coordinate of the pin's centre from the slice's west corner, in the slice's own coordinates with the spine edge at y = 0. The north row is placed R0, and the south row MX, which keeps the west-to-east order, so the table holds for every instance.

The table is generated by ``make integration-tables`` (``tclsh scripts/spine_table.tcl``) from the pin list and the pins of the routed slice, here route-4. The generator stops if the layout's pins and the list differ or if an offset does not rise with the position.

.. include:: spine_order.rst

Slice port budgets
------------------

The top takes 700 ps of every core-clock path through a slice port at 1.0 GHz, for its register, the spine wire, the row merge and the buffers. The slice keeps the other 300 ps, which is 270 ps after the 30 ps uncertainty. The design plan derives this split. The budgets count from the mean clock arrival at the slice's port registers, because the top's clock tree balances its own registers against the slice's clock insertion delay, which it reads from the slice's Liberty model.

At the slice, the budgets become port delays relative to ``clk`` or ``ring_clk``. L is the mean clock arrival at the slice's port registers, which the constraints take from the built clock tree (``at_mean_arrival`` of sign-off's SDC helper). It is zero while the clock is ideal, before clock tree synthesis.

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

``scan_en`` and ``test_mode`` are held by case analysis in ``func`` and ``bist``. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF, as at the top's ports. Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV, as at the top.

The table below gives the worst slack that the signed-off slice has at its ports against these budgets. It is generated by ``make integration-tables`` (``scripts/integration_tables.py``) from sign-off's endpoint report (``timing/MODE/CORNER/sta.tsv``). For an input group it is the worst slack of the endpoints whose worst path starts at a port of the group, and for an output group the worst slack at its ports. Setup is read at SS in ``func`` and ``bist``, hold at SS and FF in both, and shift at SS and FF.

.. include:: integration_figures.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

At the top's west edge the specification's budgets apply: 500 ps on ``wreq_``, 450 ps on ``cmt_``, 400 ps on ``bisnp_`` and ``birsp_``, 450 ps on ``cpl_``, and 5 ns on the ring ports. Host reads on ``hrd_`` take 400 ps, as BIRsp does, since both come from the host side of the switch. These budgets count from the mean clock arrival at the top's port registers.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Place
     - Clock
   * - ``bisf_top``
     - ``clk``
     - west edge, y = 183.18 um, M4
     - Core clock, 1.0 GHz (10 ns in ``shift``)
   * - ``bisf_top``
     - ``ring_clk``
     - west edge, y = 7.82 um, M6
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``bisf_slice``
     - ``clk``
     - spine edge, position 378, 92.925 um, M3
     - From the top's trunk
   * - ``bisf_slice``
     - ``ring_clk``
     - spine edge, position 999, 179.868 um, M5
     - From the top's ring clock trunk

The top's clock runs from its pin as a buffered trunk along the spine, with a repeater at most 150 um apart, to the clock pin of each slice. The top's own registers hang from trees fed from the trunk's second repeater through a return leg, so that the levels share the trunk up to it, and a few delay buffers balance them against the slices' insertion delay, which the top's flow reads from the slice's Liberty model, at the mean of the slow and fast corners. The table gives the insertion delay of each level from its clock pin. The least and most are the view's clock tree arcs at zero slew, which are nominal. The mean at the port registers and the spread of the port registers are sign-off's, with 5% OCV. The table is generated by ``make integration-tables`` from the hand-off views and the sign-off reports of route-4 and spine-29.

.. include:: integration_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The slice's registers spread over 22.2 ps at SS (sign-off's ``clock_skew_ns`` of route-4). Between the levels, ``make check-clock`` on spine-29 gives the top's registers on ``clk`` a spread of 28.5 ps at SS against the project's own limit of 30 ps, and the widest gap between a top register and a slice register 45.9 ps at SS against the 68.5 ps that the port budgets leave for it (``runs/clock_plan.rst``). The top's spread holds only with the routed clock ECO (``flow/top_clock_eco.tcl``), which moves a late subtree of the register tree one level up and puts two delay buffers ahead of it.

A chip's clock tree must treat each clock pin of ``bisf_top`` as a sink whose insertion delay is the mean arrival at the port registers in the table (699.1 ps for ``clk`` at SS), because the budgets at the west edge count from that arrival. Sign-off timed every input of the unit, the clock pins included, as driven by a ``BUFx4_ASAP7_75t_R``. ``ring_clk`` is asynchronous to ``clk`` in ``func`` and ``bist``, and the unit crosses between them only through its own synchronizers and handshakes. In ``shift`` both clocks run at 100 MHz and were timed together from one tester edge at the unit's pins, so a chip that delivers them with different delays must time the shift with that difference.

Resets
------

Both reset ports are active low and assert asynchronously. The top synchronizes each in two stages and pipelines the synchronized core reset to every slice, and every other register resets synchronously. With ``test_mode`` at 1 the synchronized resets take the ports directly, so that scan controls them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - A reset of this domain alone
     - After release
   * - ``rst_n``
     - 64 cycles of ``clk``, with both clocks running
     - Clears every tracker, queue, credit counter, arbiter, error counter and configuration register of the core domain, aborts a memory BIST run and empties the filter. It leaves the held read data of the ring nodes, and advances the BITag epoch by one (to 0 if it overlaps a ring reset).
     - The unit returns its ``wreq_``, ``hrd_`` and ``birsp_`` credits one per cycle from the fourth cycle after ``rst_n`` rises. Every slice writes its 256 sets invalid (256 cycles), and requests sent on those credits wait in the ingress until then.
   * - ``ring_rst_n``
     - 8 cycles of ``ring_clk``, with ``ring_clk`` running
     - Clears the ring nodes and the ring master. Core operation and core registers are not affected. A ring access in progress is performed in the core or not at all, and its response is lost.
     - ``ring_out_valid`` is low for three cycles of ``ring_clk``. A flit sampled at the first three rising edges of ``ring_clk`` after ``ring_rst_n`` rises is ignored, one sampled at the fifth or later is accepted, and one at the fourth may be either.

The two resets may overlap in any way, so the chip need keep no order of assertion or release between them. No port accepts a transfer while the logic behind it is in reset: during a core reset and until the credits return, every credit output is low and every ``valid`` input is ignored. A core reset empties the filter, so no host may hold a line of the memory that this unit guards when ``rst_n`` is asserted. The system must flush or invalidate every host's copies first, or a later peer write to such a line commits with no BISnp.

Link partners
~~~~~~~~~~~~~

* A partner that sends to the unit (``wreq_``, ``hrd_``, ``birsp_``) starts with zero credits after every core reset of the unit, drops any credits that it held when the reset was asserted, and sends only on credits that the unit has returned since the reset ended.
* A partner that receives from the unit (``cmt_``, ``bisnp_``, ``cpl_``) returns its credits again after every core reset of the unit, because the unit's counters start from zero and it sends nothing before the first credit arrives. After a core reset, a partner returns its first credit no earlier than the cycle in which the unit's first credit appears on ``wreq_credit``. Credits returned earlier may be lost.
* Every host named in a BISnp answers exactly once, with the BISnp's BITag.
* A BIRsp to a BISnp sent before a core reset must reach ``birsp_`` before the fourth core reset after that BISnp. The 2-bit epoch in the BITag drops responses from the three previous epochs only.
* A host uses its copy of a line only after the unit's read-tracked completion for its read.

Power
-----

The unit has one supply pair, VDD and VSS. At the top they are pins on M9 (32 straps of 4 um each, running south to north) and on M7 at the north and south edges. At the slice they are the M6 straps.

The drop analysis assumes that each rail is fed at 16 um bump pads on a 50 um pitch, with VDD columns at x = 25 + 50 i um, VSS columns at x = 50 + 50 i um and rows at y = 20 + 50 j um. The block then has 16 x 7 = 112 pads for each rail. Two 4 um M9 straps run under the edges of every pad column, and the analysis feeds each of them at four points under each pad, 896 points for each rail, so that a pad's current enters over its whole 16 um. ``scripts/bump_sources.py`` writes these points into the ``[power.sources]`` table of ``signoff/bisf_top_common.toml``, which both speed grades share. A package whose pads lie elsewhere, or that feeds fewer points, changes the top's drop, and the analysis must be run again with its pad positions.

The specification's static drop limit of 3% per rail is shared between the levels, because their drops add. The slice takes 0.5% and the top 2.5%, which are 3.5 mV and 17.5 mV of the 0.7 V typical supply. The slice is fed at its M6 pins and the top at the points above. The table is generated by ``make integration-tables`` from the sign-off reports.

.. include:: integration_figures.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The analysis assumes 2 mW for each way SRAM (256x64), 4 mW for the payload SRAM (64x256) and 1 mW for each tracker SRAM (32x46), which is 22 mW a slice and 176 mW for the 88 macros (``[power.macro_mw]`` of ``signoff/bisf_slice.limits.toml``). The top's analysis counts each slice at 62.8 mW, the power of the route-2 sign-off (``[power.macro_mw]`` of ``signoff/bisf_top.toml``).

Power by class
~~~~~~~~~~~~~~

Sign-off reports power at TT in ``func`` on the routed layout and its extracted parasitics, with the switching activity of the testbench's workload run (``+test=workload``, 23,574.5 ns at 1 GHz). That simulation has no cell delays, so glitch power is left out. In the seventh full sign-off (run record "Seventh full sign-off: release 1.0.1, slice route-4, top spine-29, from a clean checkout") the slice route-4 draws 62.43 mW and the unit on spine-29 draws 526.73 mW, which the run record rounds to 62.4 mW and 526.7 mW. Both totals rest on the SRAMs' typical-only views and on the allowances above, and are estimates.

The tables below split these totals by class of instance. SRAMs are the ``fakeram`` cells, flops are the ``DFF``, ``SDF``, ``DLL`` and ``DHL`` cells (flip-flops and latches), the clock tree is every clock gate (``ICG``) and every instance whose name begins with ``clkbuf_``, ``clk_`` or ``ring_clk_`` or ends in ``_clock``, hold buffers are the instances named ``hold`` with a number, other buffers are the remaining ``BUF`` cells, and every other cell, inverters included, is logic. Fill and tap cells draw nothing and are not counted. The tables are generated by ``scripts/power_table.py`` from sign-off's power of each instance and the totals of the same run. The generator stops unless its classes add up, within 0.01 mW, to sign-off's own totals for the level, the macros, the flops, the clock and the remaining cells::

    scripts/power_table.py build/signoff/bisf_slice/power/instances.tsv --macro-mw signoff/bisf_slice.limits.toml --run "route-4, seventh sign-off"
    scripts/power_table.py build/signoff/bisf_top/power/instances.tsv --macro-mw signoff/bisf_top.toml --run "spine-29, seventh sign-off"

.. list-table:: Power of bisf_slice (route-4, seventh sign-off) by class, ``+test=workload`` in ``func`` at TT (mW)
   :header-rows: 1

   * - Class
     - Instances
     - Power
     - Share
   * - SRAMs, from their Liberty views (estimate)
     - 11
     - 31.09
     - 49.8%
   * - SRAMs, allowance of the limits (estimate)
     - 11
     - 22.00
     - 35.2%
   * - Flops and latches
     - 9,092
     - 4.87
     - 7.8%
   * - Clock tree and clock gates
     - 588
     - 2.45
     - 3.9%
   * - Hold buffers
     - 2,335
     - 0.41
     - 0.7%
   * - Other buffers
     - 2,029
     - 0.38
     - 0.6%
   * - Logic
     - 35,315
     - 1.23
     - 2.0%
   * - Total
     -
     - 62.43
     - 100.0%

The SRAMs take 85% of the slice's power. Their Liberty views give 31.09 mW, and sign-off adds the 22 mW that the limits assume, so the slice's total counts the SRAMs at 53.09 mW. The other 9.34 mW are the slice's standard cells, about half of it in the scan flops.

.. list-table:: Power of bisf_top (spine-29, seventh sign-off) by class, ``+test=workload`` in ``func`` at TT (mW)
   :header-rows: 1

   * - Class
     - Instances
     - Power
     - Share
   * - Slices as macros, 62.8 mW each (estimate)
     - 8
     - 502.40
     - 95.4%
   * - Flops and latches
     - 4,896
     - 3.41
     - 0.6%
   * - Clock tree and clock gates
     - 427
     - 2.14
     - 0.4%
   * - Hold buffers
     - 6,602
     - 0.88
     - 0.2%
   * - Other buffers
     - 17,941
     - 16.67
     - 3.2%
   * - Logic
     - 8,728
     - 1.23
     - 0.2%
   * - Total
     -
     - 526.73
     - 100.0%

At the top each slice is a macro at a fixed 62.8 mW, which does not follow the top's activity. The top's own cells draw 24.33 mW, and the 12,698 repeaters of the spine buses (the ``spine_`` and ``merge_`` buffers) take 13.92 mW of the other buffers. The seventh sign-off gives the slice 0.37 mW less than the 62.8 mW that the top counts, so the unit's 526.73 mW is 2.96 mW above the 523.77 mW that the slice's own figure from that run would give.

Scan and memory BIST
--------------------

Each slice has eight chains and the top eight segments of its own. Top chain ``k`` runs from ``scan_in[k]`` through the top's segment ``k`` and then chain ``k`` of slices 0 to 7, in ring order, to ``scan_out[k]``. Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1. A lockup latch, open while its clock is low, sits at the head of every chain at each level and where a chain changes from ``ring_clk`` to ``clk``. The table is generated by ``make integration-tables`` from the flow's scan reports.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The unit's chains are balanced within 0.01%, and the top's segments within 1.6%. ``make scan-shift-slice`` and ``make scan-shift-unit`` shift through every chain of route-4 and of the whole unit on spine-29, and both pass (``runs/signoff_seventh.rst``).

A memory BIST run is started over the register ring by a write of 1 to bit 0 of ``BIST_CONTROL`` (hop 0, address 0x00). The top first closes every slice to new requests and waits 32 cycles for accepted work to drain. It refuses the start if a slice still has an active tracker or a valid filter entry. Otherwise it runs March C- with a solid and a checkerboard background over every address of all 88 macros, initializes every filter again and reopens the slices. Bit 0 of ``BIST_CONTROL`` reads 1 while the run lasts, bit 1 reports that it finished and bit 2 that it was refused. ``BIST_CYCLES`` (hop 0, address 0x01) gives the cycles from the request to the last compare. Each slice's ``BIST_RESULT`` (hops 1 to 8, address 0x06) holds a sticky fail bit for each of its macros: bits 7:0 the ways, bit 8 the payload SRAM and bits 9 and 10 the tracker SRAMs. A run takes 5,418 cycles from the request until the slices reopen, against the specification's 20,000, and the gate-level BIST run on route-4 and spine-29 reports a pass for all 88 macros. A core reset aborts a run.

1.1 GHz grade
-------------

The 1.1 GHz grade runs the core clock at 909 ps in ``func`` and ``bist``. Its layouts, slice grade-1 and top grade-1, are release 1.0's with cells swapped to their twins of a lower threshold voltage (``runs/grade_1g1.rst``), so the outlines, pins, supply pins, routing and clock trees are release 1.0's and the abstracts are the same. Grade-1 keeps release 1.0's count of U ways in ``VALID_COUNT`` and is not made from route-4 and spine-29. Its build starts from release 1.0's layouts and holds them to their DEF digests, so ``make GRADE=1g1`` runs at commit a6196f1 and stops at that check on later commits. There, ``make GRADE=1g1 views`` writes the grade's hand-off views into ``build/1g1/handoff``. Their netlists hold SLVT cells, 1,046 in each slice and 243 at the top, so a chip must read the kit's SLVT views as well. The top's link budgets at the west edge are the same in picoseconds as at 1.0 GHz, and the slice keeps 300 ps of each core-clock port path, which at 909 ps leaves the top 609 ps.

The slice's Liberty model depends on the period at which it is written where a path passes a latch. Written at 909 ps, it gives ``scan_in[2]`` to ``scan_in[7]`` 602.7 ps of setup at SS against the head latch's opening edge, and written at 1000 ps it gives 148.2 ps against its closing edge. Only scan data cross these pins, and outside shift no functional output of the slice depends on them (the slice's equivalence check leaves ``scan_in`` free with ``scan_en`` at 0). With the grade's slice model, the top's constraints therefore give each scan hop from ``clk`` into a slice a second cycle in ``func`` and ``bist``, with hold on the first edge (``SCAN_HOP_CYCLES`` 2, which the grade's build and sign-off set), and a chip that times the unit from that model must do the same. Hops that cross to ``ring_clk`` keep their one-cycle bound. Release 1.0's model, written at 1000 ps, meets the hops in one cycle, and release 1.0's constraints keep that bound.

.. list-table:: The grade against the specification's 1.0 GHz (sign-off of slice and top grade-1)
   :header-rows: 1

   * - Figure
     - At 909 ps
     - At 1.0 GHz
   * - slice setup and hold (ps)
     - 0.0 (the head latches, +10.3 on registers), +6.3 at FF
     - 0.0, +6.3 at FF
   * - top setup and hold (ps)
     - +6.2 at SS, +14.1 at FF
     - setup +97.2 ps, hold +14.1 ps
   * - slice power (mW, TT, ``+test=workload``)
     - 66.4
     - 62.6
   * - unit power (mW)
     - 555.6
     - 525.0
   * - slice drop, VDD and VSS (%)
     - 0.358 and 0.455
     - 0.334 and 0.414
   * - top drop (%)
     - 2.069 and 2.280
     - 1.957 and 2.156

The top's analysis counts each slice at the power of the slice's own sign-off at the same period, 66.4 mW at 909 ps. The SRAM figures are estimates, as at 1.0 GHz.

Open items
----------

The top's DRC on abstract SRAMs fails in sign-off. The top's run reads the SRAMs inside the slice's GDS as empty cells, so the slice's vias onto the SRAMs' 0.096 um M4 supply bars stand alone and break M4.W.3 (8,604 markers in the 607 windows drawn on spine-29). The slice's own run, which reads the SRAMs' pins, passes. ``make check-sram-bars`` stands in for the top's DRC. It reads sign-off's drc items and violations list and fails on any drc item other than M4.W.3's that did not pass, on any marker of another rule that sign-off judges, on any M4.W.3 marker off an SRAM's M4 pin shape (placed as the GDS places the SRAM), and on a count of markers in the rules that sign-off leaves unjudged, because stock blocks break them too, that differs from sign-off's. On spine-29 every M4.W.3 marker lies on an SRAM pin, no other judged rule has a marker, and the 417,051 unjudged markers in 16 rules match sign-off's count. The DRC deck ran on 57 of the slice's 285 windows and 607 of the top's 3,034, and ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins and extracted no devices.

Under ``signoff run --release``, which allows nothing open, this item failed release 1.0's top run, and every other check passed (``runs/signoff_fifth.rst``). The release run was not made on spine-29. ``signoff/pending`` lists every open item with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on route-4 and spine-29
   * - ``bisf_top:drc``
     - The DRC on abstract SRAMs above, a fault of the sign-off tool.

Every timing figure whose path passes an SRAM rests on the SRAMs' typical-only views, which are derated by 10% at every corner, and is an estimate. This covers the slice's internal paths (the L2 read, compare and select among them) and the unit's power. The Liberty arcs at the ports come from registered paths and hold no SRAM delay.
