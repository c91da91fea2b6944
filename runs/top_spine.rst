Top: spine buses and the routed ECO
===================================

The first routed top (``runs/top_backend_trial.rst``, commit f40c5d4) missed setup at SS by 167 ps, all of it on the buses between the top's west band and the two far slice columns (slices 3 and 4). These runs found why and changed the top's back end. Figures are the flow's own, at SS in ``func`` on extracted wires, against the routed slice views.

Cause
-----

The worst paths of the first trial ran at about 1,000 ps/mm, against the 365 ps/mm that the best wires and repeaters of the kit give on the same distance (the layout tool's report of failing paths). Two things made them slow:

- The repairs built the buses out of small repeaters of mixed sizes (``BUFx2`` to ``BUFx16f``) at uneven spacing, chosen on the placement estimate, and the row merges ran their ``OR2x2`` gates into 196 um of wire each.
- The global router gave the long nets to M2 and M4 and hopped between layers every few microns. Global routing saw 1.7 times the wire capacitance of the placement estimate, and the paths lost about 350 ps between the tree and global routing (-352 ps at global routing, before repair).

Forcing the long nets onto upper layers made global routing worse (-376 to -451 ps with ``M4``-``M7``, ``M5``-``M7`` or ``M6``-``M7``), because they then detoured in the spine. Taking M5 and M6 straps out of the spine changed nothing (-325 and -357 ps), so the power grid was not the cause.

One request bit rebuilt by hand as a chain of ``BUFx12f`` repeaters, one in each slice column on the spine's middle line, went from -207 ps to +175 ps at global routing. One commit merge rebuilt as an ``OR2x2`` and a ``BUFx12f`` in each column went to +32 ps with the gates beside the slice pins and to +356 ps with them 10 um from the spine's middle, clear of the pin strips.

Changes
-------

- ``flow/top_prepare.tcl`` lays out the plan's spine buses. Every net from the top's logic into the slices loses the buffers that placement put on it and gets a ``BUFx12f`` in each slice column that it passes, at the place of the bit's pins, driving that column's two slice pins and the next column. Every row merge gets an ``OR2x2`` and a ``BUFx12f`` in each column, and a repeater at the row's east end. The chains stand in three bands across the spine (south merges, buses into the slices, north merges), on levels two rows apart. With all chains on one line, global routing read -539 ps.
- ``flow/views.tcl`` now times the routed slice views on the extracted wires (``-for_timing``). The views had left the slice's wires out and put its registers about 100 ps early.
- ``flow/top_eco.tcl`` is a scripted ECO on the routed database. It rebalances the top's registers against the slices on extracted wires, routes the change, and repairs setup and hold on extracted wires (``tools/routed_repair.tcl``). After routing, the slices' registers were 142 to 158 ps later than the top's on ``clk``, and 154 to 173 ps on ``ring_clk``, against about 0 at the tree. Six or seven ``BUFx4`` delay buffers ahead of the top's register trees bring them back within 12 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
   * - route-1 (trial, commit f40c5d4)
     - detailed routing
     - -0.167
     - -19.1
     - +0.005
     - 33,834
   * - spine-1 (commit ab07629, slice of commit 7c66ba2)
     - global routing, before repair
     - -0.183
     - -6.6
     -
     - 29,328
   * - spine-1
     - detailed routing
     - -0.208
     - -30.3
     - -0.044
     - 31,778
   * - spine-1
     - ECO
     - -0.083
     - -1.6
     - +0.005
     - 31,798
   * - spine-2 (slice with the M5 straps 2.7 um apart)
     - detailed routing
     - -0.219
     - -32.9
     - -0.045
     - 31,513
   * - spine-2
     - ECO, final
     - -0.110
     - -20.0
     - +0.012
     - 35,088

After spine-2's ECO, 651 endpoints miss setup. The worst are the buses into slices 3 and 4 (``hrd_addr``, ``req_data``, ``rsp_opcode``, -110 to -80 ps) and the commit address bits that the top restores from the slice number after the merge (``u_commit.addr_q[2:0]``, -92 ps, eight gates behind the merge). Hold is met everywhere. The chains of spine-2 run at about 0.4 ps/um of wire, but the repairs add buffers between the column repeaters (up to 13 on a path with 4 planned).

A variant that held the nets between the column repeaters as they were laid out (dont_touch) gave -113 ps and -12.9 ns after the ECO. It was not kept, because the run signed off (below) was made without it and the difference in WNS is within the noise of the repair.

Spine-2 is the layout that the first full sign-off of the top read. The remaining miss is a budget matter: the two directions trade the clock offset between the levels against each other, and each is about 100 ps short at the far column. The next step is to clock the slices' port registers apart from their cores, so that the slices' outputs leave earlier and their inputs are taken later.

Spine-3 trials: timing as sign-off's extractor reads it
-------------------------------------------------------

The top's sign-off read setup about 100 ps worse than the flow on the same layout (spine-2). Reading sign-off's own SPEF into the flow's timer gave sign-off's figures exactly, so the difference lies in the extraction, not in the timer. OpenROAD's extractor, which sign-off runs, gives a long straight wire few nodes and puts its coupling capacitance at one end. The layout tool's extractor gives the same total resistance and capacitance (clk_trunk_1_429_out: 5,212 against 5,234 ohm, 99.2 against 99.9 fF) but spreads them over 114 resistors rather than 28. The trunk to slice 3 then arrives 59 ps later in sign-off (506 against 447 ps), and each column of a row merge takes 15 to 40 ps more. The trunk's double-width rule is not drawn: 746 of its 800 wire pieces are tapered to the default width.

Three changes followed, and each ran in a trial build of the top:

- The ECO stage balances the top's registers against the slices on a SPEF from OpenROAD's extractor (``flow/extract_rcx.tcl`` on the routed DEF), not on the layout tool's own.
- The clock delay chains use BUFx4f, whose falling edge lags its rising edge by about 1 ps a stage against 3.4 with BUFx4. The scan head latches open on the low phase, so the 20 or so stages of spine-2's chain had put them 83 ps after the port registers' mean, which sign-off's port skew check failed.
- ``scan_en`` reaches the slices over a spine bus of its own, while the top's own scan flops keep their tree.

The top grid changed too (two 4 um M9 straps under the edges of each pad column, M8 at 2 um on a 10 um pitch), for the drop. A third strap at the pad's centre was asked for, but the grid generator left it out, and the first drop analysis of trial 2 stopped on the source points that lay on it.

Figures at SS in func, with OpenROAD's SPEF of each final layout read into the flow's timer (not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Layout
     - Slices after top (ps)
     - Slice to top (ps, endpoints)
     - Top to slice (ps, endpoints)
     - Outputs (ps)
     - Inputs (ps)
   * - spine-2 (signed off)
     - +26
     - -212 (458)
     - -76 (89)
     - -64
     - -83
   * - trial 1, new grid only
     - +42
     - -204 (155)
     - -25 (18)
     - -80
     - -60
   * - trial 2, balance on OpenROAD's SPEF, scan_en bus
     - -14
     - -113 (97)
     - met
     - -77
     - -12

Trials 2 and 3 rebuilt the slice from slice flow settings that were then being changed and are not part of this record, so their figures do not rebuild from the committed files. Trial 3 added BUFx4f to the chains and came out worse in this reading (top to slice -113 ps over 152 endpoints, slice to top -131 ps), within the spread that the rebuilt slice and a new placement give, so it shows only that the change does no clear harm; the scan head latch it was made for was not measured. In trial 2 the worst paths left are the commit address bits restored after the merge (-113 ps), the completion tags and IDs (-95 ps) and the commit data (-76 ps). A setup repair on OpenROAD's SPEF found no further gain on them: they are wire and merge-chain limited. The next step is a register stage in the row merges, which adds a cycle to commit, completion and BISnp and needs the plan's review before it goes in.

The drop of trial 1's layout, with eight source points under each pad (``signoff run --only power,ir``), read VDD 2.78% and VSS 3.26% against the top's 2.5%, worst at the slices' centres (VSS 22.8 mV at ``u_slice_2``). Spine-2 had read 5.22% and 5.94% with one point a pad on one 4 um strap.

Spine-3 to spine-9: repeaters on every long wire, hold on sign-off's extraction
-------------------------------------------------------------------------------

Spine-3 is the top rebuilt from the committed files of the previous record (commit e4a5a08) on slice route-3, which was rebuilt too. Each later run changed the flow as below and was rebuilt from synthesis; spine-9 is the layout that the second full sign-off of the top read. The figures are at SS in ``func``, with OpenROAD's SPEF of each final DEF read into the flow's timer, which gives sign-off's figures (see above); they are not sign-off runs, except where a sign-off check is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top to slice
     - Slice to top
     - Outputs
     - Inputs
     - Failing endpoints
   * - spine-3
     - none (committed flow)
     - -113 ps (152)
     - -131 ps (38)
     - -94 ps
     - -39 ps
     - 225
   * - spine-4
     - a repeater between columns (at most 110 um of spine between repeaters); the repairs leave the repeaters' nets alone
     - -66 ps (418)
     - -85 ps (13)
     - -71 ps
     - -8 ps
     - 448
   * - spine-5
     - each column's slice pins hang on a tap buffer of their own, so hold buffers for the near column stand on the tap net and not on the chain; repeaters between the merge columns
     - met
     - -154 ps (43)
     - -96 ps
     - -19 ps
     - 64
   * - spine-6
     - commit line bits 2:0 restored behind the output register (RTL); repeaters from each row's end to the rows gate
     - met
     - -61 ps (14)
     - -61 ps
     - -17 ps
     - 28
   * - spine-7
     - slice 7's scan outputs run over a chain of repeaters to their ports; no hold repair at the tree or at global routing, and one on OpenROAD's SPEF after the ECO
     - met
     - -37 ps (7)
     - -37 ps
     - -2 ps
     - 22
   * - spine-8
     - a second hold stage in shift on OpenROAD's SPEF in place of the estimate's shift hold at the tree; M8 at a 6 um pitch
     - -63 ps (19)
     - -52 ps (17)
     - -52 ps
     - -27 ps
     - 75
   * - spine-9
     - the estimate's shift hold at the tree back, ahead of both hold stages
     - -40 ps (43)
     - -41 ps (9)
     - -41 ps
     - -49 ps
     - 95

Why the long wires were slow. The spine chains of spine-3 took 165 to 190 ps a column (196 um), against about 90 ps planned. Between the column repeaters, the repairs had put BUFx2 and BUFx3 cells in series (slew repair at the tree on the estimate, and rebuffering), each driving tens of microns; on one request bit the far column's path held 13 cells where 4 were planned. The row merges lost 50 to 70 ps a column the same way, and the commit address restore after the merge took about 180 ps in three full-adder stages. With the repeaters' nets held (spine-4 onward), a column takes 120 to 140 ps on this extraction (two stretches of 98 um at 45 to 75 ps each).

Why hold cost setup. On spine-6 the capture registers of the merges carried four or five hold buffers each (150 to 190 ps at SS) and the roots of the spine buses up to four, though OpenROAD's SPEF gives those paths 140 to 340 ps of hold slack at FF. They came from the hold repairs at the tree (2,275 buffers on the placement estimate), in the shift-mode stage, and in the ECO, whose own extraction puts the slices' trunks about 60 ps early, so that hold into the top's registers looks short and hold into the slices long. Spine-7 repaired hold only after routing, on OpenROAD's SPEF (``flow/top_hold.tcl``), and had hold met in ``func`` at both corners; but the shift-mode stage still ran on the estimate, and shift hold failed on OpenROAD's SPEF (``rst_n`` to the core synchronizer's reset pin -108 ps at SS, the ring acknowledge synchronizer -24 ps at FF). Spine-8 moved shift hold to OpenROAD's SPEF as well and left out the estimate's stage; the func stage then met 4,181 endpoints short by up to 125 ps (the scan head latches' inputs, the inputs from the ports and the bus into the near column) and put in 7,950 hold buffers, after which the buses into the far column missed by up to 63 ps where spine-7 had met them. Spine-9 keeps the estimate's shift stage ahead of the two stages on OpenROAD's SPEF: hold is met in ``func`` and in ``shift`` at SS and FF on OpenROAD's SPEF.

The drop. Sign-off's solver draws a slice's current from one point in the middle of each of its 27 supply straps, and the strap then carries it on M6 to the nearest via into the top's M7: 2.3 mA over 4.7 um of a 0.288 um strap gave about 15 of the 22.8 mV of VSS drop on trial 1's layout. Spine-4 onward put an M7 strap of each rail over each slice's middle line (VSS over it, VDD 0.67 um beside it, ``flow/top_pdn.tcl``), which read VDD 2.34% and VSS 3.10% on spine-5 (``signoff run --only power,ir``). The rest of the VSS drop then lay on M8, where the current of a slice's middle ran up to 20 um to the nearest VSS strap on M9 (the pads of the two rails alternate every 25 um). M8 at a 6 um pitch (2 um wide, 1 um apart, the deck's wide-metal spacing) read VDD 1.96% and VSS 2.16% on spine-8, whose grid spine-9 shares, against the top's 2.5%.

Spine-10 to spine-18: the clock trunk, the scan head latches and the port paths
-------------------------------------------------------------------------------

Spine-10 is spine-9's flow with one change: the trunk's repeaters are spaced over the whole way from the clock pin, up the west band and along the spine, so that the ``ring_clk`` trunk, whose pin lies at y = 7.8 um, no longer runs 350 um to its first repeater. It was rebuilt from the committed files on slice route-3 (the slice flow rebuilt to the same layout). ``signoff run --only clocks,electrical,slack`` on spine-10 (39 minutes on 8 threads): electrical passes (the trunk's slew is mended); setup misses by 135 ps at SS in ``func`` and ``bist`` (55 of 13,609 endpoints, 1.62 ns in all), output setup by 17 ps (27 of 506 outputs); hold is met (+8.6 ps); port skew fails at 86.8 ps, the scan head latches at 830 ps against the registers' mean of 743.

Reading its paths showed three causes.

- The clock trunk. With 220 um between repeaters the routed trunk took about 100 ps of wire a stretch with 0.31 ns of slew, and reached the slices' clock pins 622 ps after the clock port at SS on OpenROAD's SPEF (late derate). The ECO stage then put 15 more delay buffers ahead of the top's register tree to meet the slices (29 in all), and the top's registers were clocked 740 ps after the port. Every port path counts from a reference register's late arrival to a capture register's early one, so the 5% derates took about 100 ps of each port path's budget, and the hold repairs, which must cover the same spread, put 7 or 8 buffers (up to 280 ps at SS) on ``rst_n`` and the ``scan_in`` inputs.
- The scan head latches. They open on the falling edge, which sign-off's port skew check takes for a latch; in spine-10's tree the falling edges arrived 69 ps after the rising ones, and the latches hung on a branch of their own at the west edge. Their late closing edge also asked for hold buffers on ``scan_in``, which in ``func`` pushed the latches' output into the first flops' scan inputs 97 ps late.
- The port buffers. BUFx4 in RVT took 58 ps at SS on a request input's 11 fF, and hold buffers between a port and its buffer delayed every load, the address hash into the ingress head as much as the short path they were meant for.

The later runs, each from the placement of spine-10 with the flow of the row, read at SS in ``func`` with OpenROAD's SPEF of the final DEF in the flow's timer (worst slack, total, failing endpoints, and the worst of each kind of path; not sign-off runs):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst, total (endpoints)
     - Inputs
     - Outputs and ``scan_out``
     - Top and slices
     - Scan head latches
   * - spine-10
     - repeaters over the port's leg (above)
     - -138 ps, 4.27 ns (163)
     - -138 ps (``rst_n`` behind 8 hold buffers)
     - -46 ps; ``scan_out`` -71 ps
     - -35 ps
     - -100 ps
   * - spine-11
     - trunk repeaters at most 110 um apart, in the split's legs too; BUFx6f in LVT at the ports
     - -78 ps, 1.42 ns (51)
     - -69 ps
     - -10 ps; -28 ps
     - -49 ps
     - -78 ps
   * - spine-12
     - the latches on the nearest leaf that leads the registers' mean by 30 ps
     - same layout as spine-11: no leaf near them leads the mean
     -
     -
     -
     -
   * - spine-13
     - no hold buffers between an input port and its port buffer
     - stopped: ``test_mode``'s port wire was held too, and its trunk could not be joined
     -
     -
     -
     -
   * - spine-14
     - the rule of spine-13 without the trunk ports; the latches on a buffer of their own, fed from the tree net that brings them 30 ps ahead of the mean (22.6 ps reached)
     - -122 ps, 3.66 ns (117)
     - -122 ps
     - -29 ps; -55 ps
     - -76 ps
     - met
   * - spine-15
     - the latches 45 ps ahead of the mean (37.5 ps reached)
     - -35 ps, 0.39 ns (18)
     - -35 ps
     - met; -22 ps
     - met
     - met
   * - spine-16
     - spine-15 without the rule of spine-13
     - -56 ps, 0.42 ns (27)
     - -56 ps
     - -3 ps; -17 ps
     - met
     - met
   * - spine-17
     - spine-16 with the row merges' OR gates in LVT
     - -81 ps, 1.74 ns (40)
     - -81 ps
     - -41 ps; -34 ps
     - -10 ps
     - met
   * - spine-18
     - spine-15 with the row merges' OR gates in LVT
     - -81 ps, 0.98 ns (37)
     - -81 ps
     - met; -20 ps
     - -30 ps
     - met

With the shorter stretches the trunk reached the slices' pins 509 ps after the clock port (spine-11, late derate), the ECO stage put 8 or 9 delay buffers ahead of the top's tree rather than 15, and the top's registers were clocked about 660 ps after the port. On spine-15 the latches' falling edge lies 6.5 ps after the registers' mean at SS and 4.6 ps before it at FF, and hold is met in ``func`` and ``shift`` at SS and FF (+14.1 ps) in the same reading.

From one run to the next the worst paths moved by up to 45 ps on paths that the change did not touch: the row merges' OR gates in LVT, each 20 ps faster on its own, came out 45 ps worse than spine-15 on the request inputs in spine-18. Such a spread follows from new placements, trees and repairs around any change, so spine-15's figures hold for its layout alone, and each change was judged over several paths rather than on the worst one. Spine-15 is the layout kept: its flow is committed and rebuilds it exactly (the same final DEF, byte for byte, in the build folder and in the trial folder). What is left: the request inputs through the address hash into the ingress head (15 endpoints, -35 ps), where the hash takes a full adder and three XOR stages after the port buffer and hold buffers for the short paths still sit on the shared part of the hash on some bits, and slice 7's scan outputs to their ports (3 endpoints, -22 ps).

Spine-15's full sign-off (``runs/signoff_third.rst``) missed setup on one input only: ``wreq_addr[9]`` into the ingress head and the tracker's slice fields, -20.2 ps over 13 endpoints, where the flow's reading gave -35.3 ps; hold, clocks and electrical passed. On that path two hold buffers (59 ps at SS) sat behind the hash's last XOR and behind the select mux, serving short paths from other address bits and ``wreq_beat`` that kept 28 ps of hold at FF. Spine-19 adds a scripted ECO on the routed database after the hold stages (``flow/top_setup_eco.tcl``): for each endpoint that misses setup at SS it walks the worst path, and takes out a hold buffer on it where every path through the buffer keeps 5 ps of hold at SS and FF without it, one buffer at a time; the database is then routed again and hold is checked in ``func`` and ``shift`` on OpenROAD's SPEF of the result (``flow/top_hold_check.tcl``, which stops the flow on a miss; on a copy with a needed hold buffer taken out it stopped at -10.1 ps). On spine-15 it took out 8 of the 27 hold buffers that it found on failing paths. In the flow's reading the worst setup went from -35.3 ps to -23.4 ps and the total from 0.391 ns to 0.086 ns (17 endpoints, 8 of them the scan head latches at 0, which borrow); hold is +6.3 ps in both modes. A second round found nothing more to take out. The worst path left, ``wreq_addr[41]`` into ``head_q[7]``, holds no hold buffer: a full adder, two XORs, the select mux (59 ps of slew into the head's eight decoders) and an RVT NOR gate.

Spine-19's full sign-off (``runs/signoff_third.rst``) missed setup at one endpoint, ``wreq_addr[41]`` into ``head_q[7]``, by 7.9 ps, and met hold (+1.1 ps, ``scan_in[6]`` into its head latch at FF); every other timing check passed.
