Release 1.0 at 0.909 ns
=======================

Release 1.0's layouts (slice route-3, DEF md5 04c96548, and top spine-27, DEF md5 de1f85ca) were timed with the core clock at 0.909 ns in ``func`` and ``bist``, the 1.1 GHz grade, before any work on the grade. Sign-off's timing ran with ``signoff/bisf_slice_1g1.toml`` and ``signoff/bisf_top_1g1.toml`` and ``-D flow=build/flow`` (``--only timing``). The classes come from ``scripts/timing_classes.tcl`` on the routed databases with sign-off's SS parasitics, one corner in the session as in sign-off, and ``scripts/timing_parts.py`` splits each class's worst path. Both read ``func`` at SS. A slice port keeps 300 ps of its cycle at the grade, as at 1.0 GHz, so its budget is 609 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Worst (ps)
     - Endpoints that miss
     - Worst path
   * - slice
     - setup, ``func`` and ``bist``, SS
     - -21.8
     - 5 of 19,153 (41.7 ps in all)
     - ``u_sf_decide.s3_valid_way[1]`` to ``u_write_trackers.g_slot[25]...picked``
   * - top
     - setup, ``func`` and ``bist``, SS
     - -79.0
     - 334 of 14,327 (6.04 ns in all)
     - ``u_write_ingress.head_q[3]`` to ``u_slice_3/req_valid``
   * - top
     - output setup, SS
     - -34.8
     - 9 of 506
     - ``u_commit.addr_q[5]`` to ``cmt_addr[2]``
   * - top
     - minimum period of the slice view
     - -22.8
     - 8 of 8
     - ``u_slice_0/clk`` to ``u_slice_7/clk``

Electrical, parasitics and corners passed at both levels. The slice view's minimum period is the slice's own worst register path, 931.8 ps, so it follows the slice.

Classes of the slice
--------------------

The path class follows from the start and end points. Times are in ps. For a register the cells include its clock to output, and for an input port the start is the clock at the reference register plus the input delay.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 300 ps
     - Miss
     - Worst
     - Launch clock
     - Cells (stages)
     - Wires
     - Capture clock
     - Worst path
   * - filter decision (``u_sf_*``)
     - 2,078
     - 2
     - -22.6
     - 242.0
     - 828.4 (22)
     - 15.6
     - 207.0
     - ``u_sf_decide.s3_valid_way[1]`` to a write tracker's ``picked``
   * - way read, compare and select
     - 65
     - 1
     - -13.5
     - 246.8
     - 818.2 (13)
     - 28.0
     - 210.6
     - ``u_way_1.u_mem/rd_out[50]`` to ``u_sf_decide.s3_error``
   * - way SRAM write
     - 592
     - 2
     - -5.3
     - 242.8
     - 778.4 (14)
     - 27.8
     - 201.8
     - ``u_sf_decide.s3_unfixed[5]`` to ``u_way_7.u_mem/wd_in[58]``
   * - other registers
     - 1,195
     - 0
     - +2.4
     - 245.7
     - 805.2 (14)
     - 32.1
     - 209.7
     - ``rsp_tracker_q[20]`` to ``u_snoop.error_q[3]``
   * - input ports
     - 548
     - 0
     - +13.2
     - 858.8 (609 budget)
     - 21.8 (1)
     - 4.9
     - 86.3
     - ``req_valid`` to the request queue's clock gate
   * - tracker SRAMs
     - 105
     - 0
     - +31.3
     - 245.4
     - 733.6 (15)
     - 36.0
     - 202.2
     - a request queue entry to ``u_tracker_0.u_mem/ce_in``
   * - output ports
     - 445
     - 0
     - +33.7
     - 243.6
     - 186.5 (4)
     - 18.4
     - 609 budget
     - ``u_snoop.snp_addr[35]`` to ``snp_addr[38]``
   * - payload SRAM
     - 263
     - 0
     - +48.2
     - 240.1
     - 705.6 (15)
     - 43.2
     - 200.6
     - ``bist_addr_q[0]`` to ``u_payload.u_mem/wd_in[100]``
   * - commit
     - 258
     - 0
     - +56.7
     - 239.8
     - 718.5 (12)
     - 63.7
     - 208.3
     - ``u_commit.slot[1]`` to ``u_commit.cmt_addr[12]``

The eight scan head latches read 0 ps, the time that they borrow, and are no miss. The slice misses by cell delay alone: its worst paths are 13 to 22 stages of logic with under 30 ps of wire, all in RVT and LVT.

Classes of the top
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 300 ps
     - Miss
     - Worst
     - Launch clock
     - Cells (stages)
     - Wires
     - Capture clock
     - Worst path
   * - top to slice, over the spine
     - 2,347
     - 4
     - -79.1
     - 693.7
     - 526.9 (12)
     - 130.4
     - 395.2 (slice pin)
     - ``u_write_ingress.head_q[3]`` to ``u_slice_3/req_valid``
   * - output ports
     - 489
     - 28
     - -77.3
     - 460.7 (slice pin)
     - 569.0 (6)
     - 48.3
     - 500 budget
     - ``u_slice_7/scan_out[7]`` to ``scan_out[7]``
   * - input ports
     - 830
     - 302
     - -68.0
     - 1,094.0 (400 budget)
     - 451.0 (15)
     - 3.0
     - 622.2
     - ``birsp_valid[1]`` to ``u_response.u_credit.owed_q[1][2]``
   * - slice to top
     - 564
     - 4
     - -60.3
     - 447.0 (slice pin)
     - 949.3 (11)
     - 129.7
     - 604.5
     - ``u_slice_3/idle`` to ``u_bist.idle_q[3]``
   * - the top's own registers
     - 689
     - 0
     - +51.2
     - 690.4
     - 674.5 (12)
     - 88.1
     - 604.3
     - ``u_reset.core_stage_q`` to ``u_response.rsp_valid_q[56]``

A slice's cells include the timing view's arc from its clock pin, which holds the slice's own clock tree. Over the spine the wire is 130 ps and the cells about 45 ps a stage, all LVT. The input ports carry the link partners' budgets in picoseconds, so their share of the shorter cycle falls by the whole 91 ps. At the output ports the layout tool reads up to 68 ps below sign-off's timer (see the flat timing record), which is why sign-off's worst output is ``cmt_addr[2]`` at -34.8 ps while the layout tool's is ``scan_out[7]``. The flat timing check reads output ports as the layout tool does, so the grade has to meet both.

What it means for the grade
---------------------------

No class misses by more than 10% of the period, and none by wire: the misses are cell delay in RVT and LVT, and the top's own register paths keep 51 ps. The grade's plan therefore starts from the cells' threshold voltage on the failing paths, with placement, routing and the clock trees of release 1.0 kept.
