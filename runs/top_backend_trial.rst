Top back end, first trial
=========================

The top was taken from placement through scan stitching, the clock tree, global routing and a first detailed routing with the stages of ``flow/top.mk`` (``make cts-top route-top``, layout of commit that adds ``flow/top.mk``). The run did not reach a usable routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Cell area (um2)
   * - top_cts
     - -0.000
     - 0.000
     - +0.010
     - 28,133
     - 4,000
   * - scan_hold (shift)
     - +0.795
     - 0.000
     - +0.010
     - 29,154
     - 4,085
   * - top_global_route
     - -0.316
     - -64.0
     - +0.009
     - 30,660
     - 5,533

Scan: top chain k runs through the top's segment k and chain k of slices 0 to 7. Eight chains of 9,634 or 9,635 flops (562 to 571 at the top and 1,133 or 1,134 in each slice), longest over shortest 1.000, with lockup latches where a chain changes clock.

Clock tree: the slice clock pins are reached at 291 to 309 ps at SS (18.2 ps spread); with the slices' own insertion the registers inside the slices sit at 458 ps mean with 19.0 ps spread, 7.6 ps ahead of the top's registers.

Global routing left overflow (the last reports read 485 and then 326 tracks, and an incremental pass started from 8,983), and setup fell from 0 to -316 ps once routed wires replaced the placement estimate, as the spine buses became longer than their M6 estimate. Detailed routing ended with faults that stopped extraction:

::

   [ERROR RCX-0577] 4649 faults of the layout; no parasitics are kept.

The cause was not analysed in this run. The congestion at the west end of the spine, where about 1,600 signals meet the west band, is the first suspect, with the row merge buses. The top back end stays open.
