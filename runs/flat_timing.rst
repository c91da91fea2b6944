Flat timing across both levels
==============================

The whole unit is timed flat, ``bisf_top`` with its eight ``bisf_slice`` instances down to the cells, in ``func``, ``shift`` and ``bist`` at SS, FF and TT. ``make flat-timing`` runs two sessions of ``scripts/flat_timing.tcl`` for each mode and corner. The first times the top alone, as its sign-off does, and writes the registers that the port budgets count from. The second links the layout netlists of both levels with the slice hierarchy kept, reads the top's parasitics and the slice's under each of ``u_slice_0`` to ``u_slice_7``, and reads ``constraints/bisf_top.sdc`` in its mode with those registers in ``PORT_REFERENCE_CLK`` and ``PORT_REFERENCE_RING_CLK``, every clock propagated through both levels. The SDC brings sign-off's uncertainty (30 ps setup, 8 ps hold) and 5% derates, and the session adds 10% on the three typical-only SRAM views, as the slice's constraints do. Every figure that touches an SRAM is therefore an estimate. Setup and hold are judged at SS and FF, and TT is reported only.

Inputs
------

A session stops on any input that is missing or empty.

.. list-table::
   :header-rows: 1

   * - Input
     - Read from
   * - top netlist and parasitics
     - ``FLAT_TOP/layout/final.v`` and ``FLAT_TOP/parasitics/CORNER.spef``, by default ``build/signoff/bisf_top`` as ``make signoff`` writes it
   * - slice netlist and parasitics
     - ``FLAT_SLICE/layout/final.v`` and ``FLAT_SLICE/parasitics/CORNER.spef``, by default ``build/signoff/bisf_slice``
   * - slice abstract and Liberty view, for the top alone
     - ``FLAT_SLICE_VIEWS`` (``build/flow/bisf_slice/views``), the views that the top's sign-off reads
   * - the kit's sequential cells
     - sign-off's copy under ``FLAT_SLICE/liberty``, in which the clock gates have no conditions on their falling arcs
   * - reference registers
     - ``FLAT_BUILD/MODE_CORNER.reference``, written by the top alone

Since the SDC is handed its reference registers, it measures no clock arrivals before it sets the output loads, and the top's parasitics are read once.

Reference registers of the port budgets
---------------------------------------

The SDC counts every port budget from the clock pin that sign-off's ``at_mean_arrival`` picks, the register nearest the mean arrival of its clock. The top alone has 4,791 registers on ``clk`` (spine-24). Flat, 72,008 more are the slices', so the pick would be a slice register with no clock path in common with the port registers. The top alone session reads the top's netlist and parasitics, the slice's abstract and its Liberty view of the corner, and the SDC behind the built trees, and writes the two pins that ``at_mean_arrival`` chose. The flat session stops when a name is not a pin of the flat netlist or when the SDC did not count from it. Where the top's sign-off timing of the mode and corner is at hand (``FLAT_TOP/timing/MODE/CORNER/effective.sdc``), the top alone session compares its pins with the ones that sign-off used and stops on a difference.

The top alone runs in OpenROAD, sign-off's own timer. Three timers were tried on spine-19 at SS in ``func``, where sign-off took ``u_write_ingress.g_entry[3].entry_data_q[192]`` and ``u_regs.u_node.out_data[11]``.

.. list-table:: Reference registers on spine-19, SS, ``func``
   :header-rows: 1

   * - Timer
     - ``clk``
     - ``ring_clk``
     - Note
   * - OpenROAD with the abstract
     - ``u_write_ingress.g_entry[3].entry_data_q[192]``
     - ``u_regs.u_node.out_data[11]``
     - sign-off's choice in all nine modes and corners
   * - layout tool
     - ``u_commit.u_arbiter.credits_q[4]``
     - ``u_ring_end.data_q[13]``
     - its own ``at_mean_arrival`` measures the arrivals another way
   * - sta 3.1.0
     - ``u_response.bitag_q[30]``
     - ``scan_lockup_1_1``
     - without an abstract the slices' clock pins count as registers, 8 beside 92 on ``ring_clk``

With the kit's own Liberty, OpenROAD took ``u_commit.data_q[33]`` in ``shift`` at SS. There the case analysis stops the clock at each clock gate through the conditions on its falling arc, and 1,269 of the 4,435 registers on ``clk`` get a clock. With sign-off's copy all 4,435 do, and the pins match sign-off's. The layout tool's flat figures are the same with either Liberty (spine-19, ``shift``, FF).

Timer of the flat sessions
--------------------------

The flat sessions were tried in sta, which reads a reference-pin budget as sign-off's timer does. On spine-19 at SS in ``func``, with the top's reference registers, it gave sign-off's worst setup slack (-7.917 ps at ``wreq_addr[41]``, sign-off -7.9 ps) and every loaded driver had parasitics. It took 135 s for the parasitics and 395 s to its first figures on three threads (8.1 GB), and then crashed (signal 11) in its second path report, a path into a scan head latch. A first session on one thread took 11 min 48 s, 314 s of it in the SDC, while ``at_mean_arrival`` measured 76,435 registers. The earlier stop at the annotation check came after a second read of the top's parasitics, which left 6,560 drivers partly annotated (none without it). The check then walked the timing graph from every listed pin, and sta stopped on an assertion in its table of graph vertices. The check now follows each net's connected pins. OpenROAD itself, linked with the hierarchy kept, left 89.6% of the top's nets without parasitics. The flat sessions stay in the layout tool, 43 to 47 s each on one thread and about 3.5 GB.

The layout tool reads an input budget as sign-off does. For an output budget it takes the reference register's clock as a capture clock (early for setup, late for hold, with the credit of the common clock path), where sign-off's timer takes it as a launch clock (late for setup, early for hold, no credit). The table sets flat paths beside the same paths of the top alone in sign-off's timer, run by hand on spine-24 with the same reference registers.

.. list-table:: Port paths, spine-24, ``func`` (ps)
   :header-rows: 1

   * - Path
     - Check
     - Sign-off's timer, top alone
     - Layout tool, flat
     - Difference
   * - ``birsp_valid[3]`` to ``u_response.u_credit.owed_q[3][2]``
     - setup, SS
     - -4.2
     - -4.7
     - 0.5
   * - ``wreq_tag[5]`` to ``wreq_tag_q[5]``
     - hold, FF
     - +25.2
     - +25.1
     - 0.1
   * - ``u_commit.addr_q[11]`` to ``cmt_addr[2]``
     - setup, SS
     - +66.7
     - +30.5
     - 36.2
   * - ``u_snoop.out_addr_q[9]`` to ``bisnp_addr[9]``
     - hold, FF
     - +71.5
     - +54.4
     - 17.1
   * - ``u_slice_7`` (``u_ring.valid_q``) to ``scan_out[7]``
     - setup, SS
     - +74.1
     - +6.4
     - 67.7

At ``scan_out[7]`` the data arrives within 0.9 ps in both (1,052.2 ps through the slice's view, 1,051.3 ps flat). The path leaves the top's tree at the trunk, so the layout tool's credit is 19.1 ps only. The flat figures at the output ports therefore lie 17 to 68 ps below sign-off's reading.

Spine-26
--------

Spine-26 is the layout of the fourth full sign-off (``runs/signoff_fourth.rst``): spine-24's flow with the setup ECO's 10 ps margin, and in shift no hold from ``clk`` to the D pins of ``ring_clk`` scan flops. Every scan flop of both levels is a ``SDFHx1`` whose SE is held at 1 in shift, so those D pins take no data there, while ``ring_clk`` reaches the slices 100 to 130 ps after ``clk``. ``make flat-timing``, run by ``make signoff`` on the sign-off folders of route-3 and spine-26, passes in all 9 sessions, with the top's reference registers read from a session of the top alone and checked against sign-off's effective constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``, ``bist``
     - SS
     - 0.000, no endpoint below
     - +0.033
   * - ``func``, ``bist``
     - FF
     - +0.185
     - +0.011
   * - ``func``, ``bist``
     - TT
     - +0.118
     - +0.021
   * - ``shift``
     - SS
     - +0.613
     - +0.033
   * - ``shift``
     - FF
     - +0.827
     - +0.011
   * - ``shift``
     - TT
     - +0.753
     - +0.021

Spine-24
--------

Spine-24 is the first layout with the clock plan of commit 34f8e39 and the write request port register. Its top was taken from ``build/flow/bisf_top`` (``final.def`` of 04:01) into a folder laid out like sign-off's: the routed netlist without its fill and tap cells, which sign-off's export leaves out too, and ``final.rcx.spef`` (sign-off's extraction with one rules set) for all three corners. The slice is route-3 from its sign-off folder. The top has no sign-off run yet, so its reference registers were not compared with sign-off's. ``make flat-timing``, with ``FLAT_TOP`` naming that folder, took 3 min 21 s and fails. Every loaded driver of both levels has parasitics. ``make -f scripts/flat_timing.mk flat-timing-cases`` passed in 59 s: slice parasitics of one net (96.6% of a slice's nets without parasitics), absent slice parasitics, a reference register absent from the flat netlist, a reference other than sign-off's, a log line of a constraint that names nothing and a figures line with a hold miss at FF were each refused.

.. list-table:: Reference registers of spine-24, the same in all three modes
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``ring_clk``
   * - SS
     - ``u_write_ingress.g_entry[2].entry_data_q[247]``
     - ``u_ring_end.data_q[1]``
   * - FF
     - ``u_regs.u_node.held_rdata[4]``
     - ``u_regs.u_node.state[0]``
   * - TT
     - ``u_completion_south.id_q[0]``
     - ``u_regs.u_node.state[0]``

.. list-table:: Flat timing of spine-24 and route-3
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Endpoints
     - Worst hold (ns)
     - Endpoints
     - Worst paths
   * - func, bist
     - SS
     - -0.005
     - 1
     - +0.033
     - 0
     - setup from ``birsp_valid[3]``
   * - func, bist
     - FF
     - +0.178
     - 0
     - +0.011
     - 0
     - hold inside a slice, ``u_req_queue.g_entry[6].entry_data[171]`` into an SI pin (+10.9 ps in the slice alone)
   * - func, bist
     - TT
     - +0.117
     - 0
     - +0.021
     - 0
     -
   * - shift
     - SS
     - +0.623
     - 0
     - -0.033
     - 12
     - hold inside the slices, ``rst_n_q`` into ``u_ring.u_core_reset_sync.sync_q[0]``
   * - shift
     - FF
     - +0.831
     - 0
     - -0.058
     - 152
     - hold inside the slices, 19 endpoints in each
   * - shift
     - TT
     - +0.761
     - 0
     - -0.051
     - 144
     - hold inside the slices

Paths between the levels meet setup and hold everywhere. At SS in ``func`` the worst from a slice to the top has +6 ps and from the top into a slice 0.0 ps at a latch that borrows. Hold has +41 ps from the top into a slice and +63 ps from a slice to the top at FF. The two levels now meet at every corner.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Spine-19, SDC's own reference (earlier run)
     - Spine-19, the top's reference
     - Spine-24, the top's reference
   * - setup, SS, ``func`` and ``bist``
     - -0.060 ns, 63 endpoints
     - -0.037 ns, 7 endpoints (``scan_out`` from ``u_slice_7``, and ``wreq_addr[41]`` at -8 ps)
     - -0.005 ns, 1 endpoint (``birsp_valid[3]``)
   * - hold, FF, ``func``
     - -0.054 ns, 20 endpoints
     - +0.001 ns
     - +0.011 ns
   * - hold, SS, ``shift``
     - -0.040 ns, 45 endpoints
     - -0.040 ns, 45 endpoints
     - -0.033 ns, 12 endpoints
   * - hold, FF, ``shift``
     - -0.054 ns, 168 endpoints
     - -0.054 ns, 148 endpoints
     - -0.058 ns, 152 endpoints
   * - mean arrival on ``clk``, top and slice registers, SS
     - 675.9 and 682.7 ps
     - the same
     - 612.4 and 606.5 ps
   * - the same, FF
     - 393.0 and 463.9 ps
     - the same
     - 397.1 and 405.4 ps
   * - the same, TT
     - 496.8 and 544.4 ps
     - the same
     - 476.2 and 478.8 ps

Sign-off gave the spine-19 top +63.7 ps at ``scan_out[7]`` where the layout tool reads -37 ps flat, the output budget's reading above.

Setup at the ports
~~~~~~~~~~~~~~~~~~

The one setup miss, ``birsp_valid[3]`` into ``u_response.u_credit.owed_q[3][2]/D`` at SS, is the top's own. The top alone in sign-off's timer has the same path at -4.2 ps, and the flat path has the same launch, cells and wires. The 400 ps input budget leaves 477 ps to the flop, and nine hold buffers take 295 ps of it at SS (``hold27455`` to ``hold27458`` behind the port buffer, ``hold26553`` to ``hold26557`` ahead of the flop). The path keeps +46.2 ps of hold at FF and +146.5 ps at SS. Without ``hold26553`` (``BUFx2``, 28.1 ps at SS, 11.5 ps at FF) setup would be about +24 ps and hold at FF about +35 ps. The top's routed setup ECO takes such buffers out by rule, and needs to run on sign-off's extraction of spine-24.

Hold inside the slices in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold miss in ``shift`` is a path from ``clk`` into ``ring_clk`` inside one slice, 19 endpoints in each slice at FF. The endpoints are the D pins of ``u_ring.u_core_reset_sync.sync_q[0]`` (from ``rst_n_q``), ``u_ring.u_ack_sync.sync_q[0]`` (from ``u_ring.ack_q``), ``u_ring.response_error`` (from ``u_ring.held_error``) and ``u_ring.response_data[0]`` to ``[15]`` (from ``u_ring.held_rdata``). At SS the eight ``sync_q[0]`` and four ``response_data[15]`` miss. All nineteen are ``SDFHx1_ASAP7_75t_R`` scan flops in the slice's netlist, as are all 9,070 flops of the slice, and the flat session holds SE at 1 on all 152 endpoints in ``shift``. Their D pins take no data there, while the kit's model of the scan flop checks hold at D all the same. The shift paths into their SI pins keep +19.6 ps at FF.

.. list-table:: ``rst_n_q`` to ``u_ring.u_core_reset_sync.sync_q[0]``, hold, FF, ``shift`` (ps)
   :header-rows: 1

   * - Item
     - Slice's sign-off (route-3)
     - Flat, ``u_slice_3``
   * - ``clk`` at ``clkbuf_0_clk`` output (early)
     - 26.4
     - 274.1
   * - slice tree to ``rst_n_q/CLK``
     - 94.7
     - 94.8
   * - clock to output, one inverter, wires
     - 36.2
     - 36.2
   * - ``ring_clk`` at ``clkbuf_0_ring_clk`` output (late)
     - 34.6
     - 423.6
   * - slice tree to ``sync_q[0]/CLK``
     - 28.2
     - 28.3
   * - uncertainty, library hold
     - 8.0, 2.9
     - 8.0, 2.9
   * - slack
     - +83.6
     - -57.8

Inside the slice the two agree. The 141.4 ps gap is the top's two trunks. Midway between early and late, ``ring_clk`` reaches the pins of ``u_slice_0``, ``u_slice_3`` and ``u_slice_6`` 98 to 105 ps after ``clk`` at FF and 129 to 137 ps after it at SS, because the top balances the slices' registers on both clocks and the slice's ``ring_clk`` tree is 72 ps shorter than its ``clk`` tree. The derates on the two trunks, which share no path, add the rest.

The constraint below makes the miss go away soundly, because it removes only checks at D pins that take no data in ``shift``. It goes into the ``shift`` branch of the clock crossings in ``constraints/bisf_top.sdc``. It names scan flops only, so the four reset synchronizer flops of the top (``DFFASRHQNx1``), which take D in every cycle, and the lockup latches, which carry the chains, keep their checks.

.. code-block:: tcl

   } else {
     # in shift scan_en holds SE at 1 on every scan flop, so no D pin takes data. the kit's scan flop
     # checks hold at D all the same, and ring_clk reaches the slices 100 to 130 ps after clk
     set ring_scan_flops [get_cells -filter "ref_name =~ SDFH*" [all_registers -clock ring_clk -edge_triggered -cells]]
     set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects $ring_scan_flops -filter "lib_pin_name == D"]
   }

Added by hand after the SDC on spine-24, it matched 642 D pins flat and 90 in the top alone. Flat hold in ``shift`` then passes with +10.9 ps at FF and +32.8 ps at SS, at SI pins between ``clk`` flops of one slice, and the top alone in sign-off's timer keeps +14.3 ps at FF. A clock plan that brought ``ring_clk`` to the slices' pins at most about 45 ps after ``clk`` at FF and 100 ps at SS would meet these paths too. It would take the same margin from the crossings the other way, of which the worst (``u_regs.u_node.request_n_q`` into ``u_regs.u_node.u_request_sync.sync_q[0]``) has +57.6 ps at FF, and it would no longer balance the ``ring_clk`` registers of the two levels, so it is not proposed.

.. list-table:: Causes, spine-24
   :header-rows: 1

   * - Miss
     - Class
     - Figure
     - Fix
   * - setup at ``birsp_valid[3]``, SS, ``func`` and ``bist``
     - ports (the top's own path)
     - -4.7 ps flat, -4.2 ps in the top alone
     - one hold buffer out (``hold26553``), about +24 ps setup and +35 ps hold at FF
   * - hold into ``ring_clk`` scan flops, ``shift``
     - inside the slices
     - -57.8 ps at FF (152 endpoints), -32.7 ps at SS (12)
     - the false path above, then +10.9 ps at FF and +32.8 ps at SS
   * - the layout tool's reading of output budgets
     - ports
     - 17 ps of hold at FF, 36 to 68 ps of setup at SS
     - none in the check. No output port misses on spine-24

Spine-19
--------

Results
~~~~~~~

This run took the slice of route-3 (``SIGNOFF PASS``) and the top of spine-19 from its own sign-off folder (``FLAT_TOP=build/signoff/s19``), on commit 14113aa with the working tree's ``constraints/bisf_top.sdc``, which adds the false path from ``scan_in`` outside ``shift``. The SDC then took its reference registers among the registers of both levels, and the top's parasitics were read a second time after the SDC. ``make flat-timing`` took 3 min 3 s and failed. Every loaded driver of both levels had parasitics. A run of the present sessions on the same layouts (3 min 53 s) stands in the before-and-after table of Spine-24.

.. list-table:: Flat timing of spine-19 and route-3 on sign-off's netlists and parasitics
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - TNS (ns)
     - Endpoints
     - Worst hold (ns)
     - Endpoints
     - Worst paths
   * - func, bist
     - SS
     - -0.060
     - -1.505
     - 63
     - +0.032
     - 0
     - setup at the commit outputs (``cmt_addr[0]`` from ``u_commit.addr_q[6]``)
   * - func, bist
     - FF
     - +0.143
     - 0.000
     - 0
     - -0.054
     - 20
     - hold at the credit outputs (``birsp_credit[0]``)
   * - func, bist
     - TT
     - +0.088
     - 0.000
     - 0
     - -0.017
     - 9
     - hold at the credit outputs
   * - shift
     - SS
     - +0.750
     - 0.000
     - 0
     - -0.040
     - 45
     - hold inside the slices, ``rst_n_q`` into ``u_ring.u_core_reset_sync.sync_q[0]``
   * - shift
     - FF
     - +0.784
     - 0.000
     - 0
     - -0.054
     - 168
     - hold inside the slices (19 endpoints in ``u_slice_0``) and at the credit outputs
   * - shift
     - TT
     - +0.771
     - 0.000
     - 0
     - -0.051
     - 132
     - hold inside the slices

Paths between registers of the two levels meet setup and hold in every mode and corner. At SS in ``func`` the worst from a top flop into a slice flop has +8.1 ps (``u_slice_4/rsp_host_q[17]``), from a slice to the top +20.3 ps and inside a slice +68 ps, and the scan head latches borrow. Hold at FF has +42 ps from the top into a slice and +11 ps inside a slice.

.. list-table:: Before and after, the same layouts
   :header-rows: 1

   * - Figure
     - Layout tool's parasitics, views' slice (run of the third full sign-off)
     - Sign-off's netlists and parasitics (this run)
   * - setup, SS, ``func`` and ``bist``
     - -0.110 ns, 164 endpoints (ports)
     - -0.060 ns, 63 endpoints (ports)
   * - hold, SS, ``func``
     - -0.017 ns, 69 endpoints (ports)
     - +0.032 ns
   * - hold, FF, ``func``
     - -0.001 ns, 4 endpoints (ports)
     - -0.054 ns, 20 endpoints (ports)
   * - hold, SS, ``shift``
     - -0.017 ns, 73 endpoints
     - -0.040 ns, 45 endpoints (slices)
   * - hold, FF, ``shift``
     - -0.027 ns, 124 endpoints
     - -0.054 ns, 168 endpoints (slices, ports)
   * - mean clock arrival on ``clk`` at SS, top and slice registers
     - 675.4 ps and 629.6 ps
     - 675.9 ps and 682.7 ps

The slices' registers moved 53 ps later, mostly because the layout tool's SPEF gives the cuts no resistance: on it the clock trunk reached ``clk_trunk_2_233`` 43.9 ps earlier at SS.

Worst setup path against the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparisons in this and the next section come from sessions of the layout tool and of sta on the same netlists, parasitics and constraints, run by hand beside the target. The worst flat path, ``u_commit.addr_q[6]`` to ``cmt_addr[0]`` at SS in ``func``, has +33.8 ps in the top's sign-off of spine-19. Its launch clock, cells and wires are the same in both. The two part at the output budget's reference register, which the SDC takes as the register nearest the mean clock arrival. Sign-off's figures name its reference register, and its report of ``wreq_addr[41]`` gives that register's clock. Its launch and data rows are from sta on the same inputs, which reads the reference as sign-off does. The middle column is the top alone with the slices' views in the layout tool, with sign-off's reference register given by hand.

.. list-table:: ``cmt_addr[0]``, setup, SS, ``func`` (ps)
   :header-rows: 1

   * - Item
     - Top's sign-off
     - Top alone, layout tool
     - Flat
   * - launch clock at ``u_commit.addr_q[6]`` (late, 1.05)
     - 722.1
     - 722.2
     - 722.2
   * - the flop, 10 cells and their wires to the port
     - 491.3
     - 491.6
     - 491.6
   * - reference register
     - ``u_write_ingress.g_entry[3].entry_data_q[192]``
     - the same
     - ``u_slice_7/u_req_queue.g_entry[5].entry_data[278]``
   * - reference clock arrival
     - 727.2 (late, 1.05)
     - 624.6 (early, 0.95)
     - 633.6 (early, 0.95)
   * - reconvergence credit
     - 0
     - 66.6 (common to ``clkbuf_1_0_0_clk``)
     - 0 (the trunk leaves the top's tree at the ``clk`` port)
   * - uncertainty, output budget
     - 30, 450
     - 30, 450
     - 30, 450
   * - slack
     - +33.8
     - -2.5
     - -60.2

Of the 94.0 ps between sign-off and flat, 36.3 ps come from the timers: sign-off's timer and sta take the reference register's clock as a launch (late for setup, early for hold, no credit), and the layout tool as a capture (early for setup, late for hold, with the credit of the common clock path). The other 57.7 ps come from the reference being a slice register in flat, because 72,008 of the 76,435 registers on ``clk`` are the slices'. It shares no clock path with any top register, so the 66.6 ps credit is lost, and it lies 9.0 ps later.

The worst hold, ``u_response.u_credit.credit_q[0]`` to ``birsp_credit[0]`` at FF in ``func``, parts in the same place. Sign-off reads +71.6 ps, the top alone in the layout tool with sign-off's reference +54.4 ps (17.2 ps from the timers), and flat -54.3 ps. In flat the reference ``u_slice_7/u_write_trackers.g_slot[7].g_entry.u_entry.line[40]`` arrives at 491.3 ps (late) against 420.7 ps for sign-off's reference register, and the 38.1 ps credit is lost, 108.7 ps in all.

Worst hold inside a slice against the slice's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` both clocks run from one tester edge and are timed together. The worst hold inside a slice is ``rst_n_q`` (``clk``) into ``u_ring.u_core_reset_sync.sync_q[0]/D`` (``ring_clk``). The slice alone reproduces its sign-off's +83.6 ps at FF.

.. list-table:: ``rst_n_q`` to ``u_ring.u_core_reset_sync.sync_q[0]``, hold, FF, ``shift`` (ps)
   :header-rows: 1

   * - Item
     - Slice's sign-off (route-3)
     - Flat, ``u_slice_0``
   * - ``clk`` at ``clkbuf_0_clk`` output (early)
     - 26.4
     - 338.1
   * - slice tree to ``rst_n_q/CLK``
     - 94.7
     - 94.8
   * - clock to output, one inverter, wires
     - 36.2
     - 36.2
   * - ``ring_clk`` at ``clkbuf_0_ring_clk`` output (late)
     - 34.6
     - 483.9
   * - slice tree to ``sync_q[0]/CLK``
     - 28.2
     - 28.4
   * - uncertainty, library hold
     - 8.0, 2.9
     - 8.0, 2.9
   * - slack
     - +83.6
     - -54.1

Inside the slice the two agree to 0.2 ps. The 137.7 ps gap is the top's two trunks: at FF ``ring_clk`` reaches ``u_slice_0``'s pin 94.3 ps after ``clk`` (midway between early and late), and the derates on the two trunks, which share no path, add 43.4 ps. At SS the gap is 194.2 ps (+154.2 alone, -40.0 flat). The top balances the slices' registers on the two clocks, not their pins, and the slice's ``ring_clk`` tree is 72 ps shorter than its ``clk`` tree. ``u_slice_0`` has 19 such endpoints at FF, all D pins of the crossings from ``clk`` to ``ring_clk`` (``rst_n_q``, ``u_ring.ack_q``, ``u_ring.held_rdata`` and ``u_ring.held_error``). Scan enable deselects D in ``shift``, but the kit's SDFH model checks its hold regardless.

For paths on one clock, the slice's 200 worst hold endpoints at FF in ``func`` are never worse in flat (-0.02 to +76.9 ps, the port-fed ones being better), and the worst flat one, ``u_req_queue.g_entry[6].entry_data[171]`` into ``g_entry[3].entry_data[230]/SI``, has +10.9 ps in both. The largest loss in context at any endpoint of ``u_slice_0`` is 19.6 ps, on ``u_commit.cmt_valid`` with 54.4 ps left.

Causes
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Figure
     - Fix
   * - The levels meet only at the slow corner. The top's own tree hangs behind 25 ``BUFx4f`` delay cells (443 ps at SS) at the ``clk`` port, which scale with the cells, while the trunk to the slices is long wire.
     - slice registers against top registers: +6.8 ps at SS, +47.6 ps at TT, +70.9 ps at FF (means 675.9/682.7, 496.8/544.4, 393.0/463.9)
     - Clock plan. The plan of commit 34f8e39 hangs the top's trees from the trunk's second repeater, so that both levels share the trunk's first 150 ps and are balanced by trunk stages, which track across corners. Spine-24 has it (see Spine-24).
   * - The output and input budgets count from a slice register in flat, with no clock path in common with the top's register.
     - 57.7 ps of setup at SS (``cmt_*``), 108.7 ps of hold at FF (credit outputs)
     - The flat sessions now take the reference registers of the top alone (see Reference registers of the port budgets).
   * - The layout tool takes a budget's reference register as a capture clock, sign-off's timer as a launch clock.
     - 36.3 ps of setup at SS, 17.2 ps of hold at FF, on the same reference register
     - Not removed. sta reads the reference as sign-off does, but was too slow and crashed (see Timer of the flat sessions). The difference stands at the output ports.
   * - ``ring_clk`` reaches the slices' pins 69 to 94 ps (FF) and 103 to 135 ps (SS) after ``clk``, which the slice's own timing does not see.
     - -54.1 ps at FF and -40.0 ps at SS in ``shift``, 19 endpoints in ``u_slice_0``
     - Every endpoint is the D pin of a scan flop, which takes no data in ``shift``. See Spine-24 for the constraint.
   * - The derate on the slice's own clock tree, which a view could leave out
     - 1.6 ps on the worst path into a slice (+9.8 ps in the top alone, +8.1 ps flat). The view's setup at ``rsp_host[17]`` is 13.2 ps against 14.8 ps derated in flat.
     - None. The views carry the derate.
   * - The views' clock latency against the routed slice's
     - the view's clock tree path, midway between its minimum and maximum at the pin's slew, against the routed slice's registers in context: 208.2 and 203.7 ps at SS (+4.5 ps), +4.8 ps at FF, +3.9 ps at TT
     - None
   * - A view written with the clock driver in its arcs
     - the view's clock to ``snp_addr[26]`` and the first top cell is 3.5 ps above flat, so no driver (about 25 ps) is in it. The slice's own sign-off latency (223.8 ps at SS) counts from its clock port behind the port's driving cell, and lies 20 ps above the in-context 203.7 ps, which counts from the pin.
     - None
   * - Hold inside a block worse in context than alone
     - not seen on one clock (0.0 ps at the worst endpoints, 19.6 ps at most where 54.4 ps are left)
     - None

Not checked
-----------

Couplings are read as grounded capacitance, so crosstalk is not timed. Every slice instance takes the same parasitics, which the south row's mirroring does not change. The spine-24 top was timed on the flow's copy of sign-off's extraction with one rules set for all three corners, and its own sign-off has not run. The constraint proposed for ``shift`` was tried by hand and is not in ``constraints/bisf_top.sdc``, and the hold buffer was not taken out.
