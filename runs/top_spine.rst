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
