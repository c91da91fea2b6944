Top back end, first trials
==========================

The top was taken from placement through scan stitching, the clock tree, global and detailed routing, fill and GDS with the stages of ``flow/top.mk`` (``make gds-top``). The last run reached a routed database with no router violation and hold met, but setup misses by 167 ps at SS. It was balanced against routed slice views written in a scratch session, because the committed ``views-slice`` target writes its views from the placed slice with ideal clocks (zero clock insertion), with which sign-off read hold at -2.38 ns at the trunk leaves.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS at SS (ns)
     - Hold at FF (ns)
     - Cells
     - Cell area (um2)
   * - top_cts
     - 0.000 / 0.000
     - +0.010
     - 31,682
     - 4,571
   * - scan_hold (shift)
     - +0.777 / 0
     - +0.010
     - 32,770
     - 4,662
   * - top_global_route
     - -0.241 / -68.0
     - +0.006
     - 33,834
     - 5,260
   * - top_route, finish
     - -0.167 / -19.1
     - +0.005
     - 33,834
     - 5,260

Scan: eight chains of 9,634 or 9,635 flops (562 to 571 at the top, 1,133 or 1,134 in each slice), longest over shortest 1.000, with 11 lockup latches at the top.

Clock: a buffered trunk from the middle of the west edge along the spine, splitting over the four slice columns. Routed at SS, the top's registers sit at 439 ps (16.7 ps skew) and the slices' registers 22.8 ps later; the tree is built on estimates and not rebalanced after routing.

Causes found on the way: the slices were placed off the 0.144 um grid where the M3 and M5 tracks meet (7,352 pins unreachable; ``top_prepare.tcl`` moves them onto it); synthesis built each merged slice output as one OR tree over all eight slices, running the length of the spine (rebuilt as per-row OR chains beside each slice, proved equal to the RTL); a 3 um strip in front of the slice pins is kept free of cells (17,153 router violations to none); the global-route slew repair of nets into the slices inserted 26,000 to 29,000 buffers and lost 100 to 400 ps, so slew is repaired at the tree with a margin instead. Global routing first overflowed 575,992 tracks and ended at 0 after the router's extra passes; detailed routing ended with 0 violations. An earlier run, before these fixes, had stopped with 4,649 layout faults at extraction.

Sign-off (``--only slack,clocks,electrical,placement,routing``, 52 minutes, on the layout one change before the last): placement, routing and clocks pass; electrical fails on slew (27 pins at SS, worst 367 ps against 320) and on 35 ports without a buffer (the last change keeps the port buffers); slack fails setup in ``func`` and ``bist`` at SS by -0.222 ns (723 endpoints) and output setup by -46 ps on ``cpl_tag``. Hold passes everywhere. Sign-off was not run on the final layout.

The worst paths run from slice 3's commit address through the row merge and the bit restore into ``u_commit.addr_q[2:0]``, and along the request bus from the west band to slices 3 and 4. Routed wires carry about 1.7 times the capacitance per um that placement estimated. Fixes still to make: a register or a cheaper bit restore after the commit merge, keeping the top's logic in the west band, and views written from the routed slice by ``views-slice``.
