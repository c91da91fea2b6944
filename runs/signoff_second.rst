Second full sign-off: slice route-3, top spine-9
================================================

Both levels were rebuilt from the committed files and taken through the whole of ``signoff run``, in every mode (``func``, ``shift``, ``bist``) and at every corner, with the BIST collars in place, and both runs were recorded (``runs/signoff.csv``):

- the slice of route-3 (``signoff run signoff/bisf_slice.toml --record``, 33 minutes on 6 threads), from the flow of commit e4a5a08, whose slice files are unchanged since;
- the top of spine-9 (``runs/top_spine.rst``) with the slice's routed views (``signoff run signoff/bisf_top.toml --record``, 77 minutes on 8 threads), from the flow of commit c91816a and the commit port's RTL of commit 9469316.

Slice: ``SIGNOFF PASS bisf_slice`` (27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record). Setup 0 (the scan head latches borrow, every flop met), hold +6.1 ps, 49,530 cells, 7,746 um2 of cells, drop 0.334% on VDD and 0.414% on VSS, power 62.5 mW.

Top: ``SIGNOFF FAIL bisf_top`` (22 passed; failed: crossings, ir, drc; open: slack, clocks, electrical).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What it said
   * - lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants, lvs, placement, grid, parasitics, corners, macros, power, exceptions, constrained, sdc, routing, goals
     - pass
     - bench figures as before (32 GB/s miss and snooped, round trip 249, latency 11, BIST 5,155 cycles, 88 of 88); mutants 26 of 30 and the control bar met; power 528 mW
   * - slack
     - open (pending)
     - setup -51.9 ps at SS in ``func`` and ``bist``, 78 of 13,609 endpoints, 1.62 ns in all; worst ``wreq_addr[45]`` to ``u_write_ingress.head_q[7]``; hold met everywhere (+13.3 ps)
   * - clocks
     - open (pending)
     - ``port_skew`` in ``func`` and ``bist`` at SS: the eight scan head latches 69.8 ps after the port registers' mean (50 ps allowed)
   * - electrical
     - open (pending)
     - slew at the input of ``ring_clk_trunk_repeater_1``: 0.446 ns at SS, 0.441 at TT, 0.440 at FF, in every mode, against 0.32 ns
   * - crossings
     - fail, mended
     - the configuration named the top chains' last flops of spine-2; the stitch by location chose others on spine-9. The entry now names them by pattern, and ``--only crossings`` on the same layout passes (13 of 13)
   * - ir
     - fail on the pending row alone
     - VDD 1.96%, VSS 2.16% against 2.5%; the check failed only because ``signoff/pending`` still held the row ``bisf_top:ir``, which has since been removed
   * - drc
     - fail (pending, ``tool:``)
     - M4.W.3, 9,382 markers in the 607 windows drawn; see below

The DRC markers. Each marker is a vertical edge 0.096 um long of the M4 enclosure of a via (``VIA_via4_5_216_96_2_1_250_58``) that the slice's grid draws from its 0.216 um M5 straps onto an SRAM's 0.096 um M4 supply bar (route-3). The SRAMs have no layout, so in the GDS the via's enclosure stands alone, and a 0.096 um wide M4 shape is an even multiple of the minimum width. The slice's own sign-off takes black-box SRAMs as their LEF pins, so the bar covers the enclosure there and drc passes; the top's sign-off reads the SRAMs inside the slice's GDS as empty cells and does not. ``make check-sram-bars`` (``scripts/check_sram_bars.py``) stands in: it places the SRAMs' LEF pin shapes as the top's GDS places their cells, and passes only when every marker of M4.W.3 lies on one. On spine-9 every one of the 9,382 markers does (5 minutes). Its bad case (a marker beside the SRAM's bar) fails as it must.

Own checks on the same layouts (``make signoff``'s list, run one by one): scan shift of the slice and of the whole unit, the four-state reset runs on RTL and netlists, the floorplan, cell, outline and channel checks, the drop of both levels added together (2.292% on VDD, 2.570% on VSS, at most 3%) and the gate-level BIST run pass. ``make check-clock`` passes the slice's skew (17.6 ps) and the top's (27.0 ps, which leaves ``signoff/pending``), and fails ``clock_levels``: 95.1 ps between a top register and a slice register on ``clk`` against 68.9 ps allowed, by the views' figures. ``make flat-timing`` fails: setup -128 ps at SS in ``func`` and ``bist`` (628 endpoints), hold -26 ps at FF in ``func`` at the ports and, in ``shift``, -43 ps at SS and -73 ps at FF inside the slices. The flat sessions read the layout tool's SPEF of both levels. A probe with OpenROAD's SPEF of both levels in their place gave setup -82 ps (183 endpoints) and hold -93 ps at FF in ``func`` at the ports and -112 ps at FF in ``shift`` inside the slices; it is not part of the check, and the hold misses inside the slices in ``shift`` were not traced.

The DRC deck ran on 57 of the slice's 285 windows and 607 of the top's 3,034; other windows were not drawn. ASAP7 has no LVS deck, so LVS traced metal to the cells' pins and extracted no devices.
