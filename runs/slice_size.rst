Slice size at the first synthesis
=================================

The first synthesis of the full slice RTL (commit d0a1aed, ``make synth-slice``) gave 45,324 cells and 9,295 registers with ``TRACKERS`` at its planned 32, against the planned 27,000 cells and 6,400 flops.

::

   cells 45324
   registers 9295
   area 13904.306

Most of the excess follows from the design as specified, not from synthesis settings. By the module counts of an open-tool synthesis of the same RTL, BIRsp collection and BISnp issue take about 14,000 cells, because every slice accepts all eight BIRsp lanes in one cycle and checks each response against the tracker's pending hosts. The request queue holds 8 entries of 361 bits in flops (2,900 flops). The write tracker table takes about 7,500 cells, the L2 and L3 decision about 5,000, the same-line compare 4,400.

``TRACKERS`` was set to 28, the lowest value that the snooped rate allows, which comes nearest to the planned size. The resynthesis (``make synth-slice`` at commit b4d84c6) gave 42,961 cells and 9,070 registers, 1.59 times the planned 27,000. No function was cut to reach it. The specification's planned slice size is corrected to about 43,000 cells, and the slice outline is derived from this synthesis (185.8 x 143.1 um at 53%, 1.30:1), so the top grows from 745 x 340 um to 815.3 x 366.4 um.

.. list-table::
   :header-rows: 1

   * - ``TRACKERS``
     - Cells
     - Registers
     - Area (um2, cells and macros)
   * - 32
     - 45,324
     - 9,295
     - 13,904
   * - 28
     - 42,961
     - 9,070
     - 13,584

The sign-off size check allows 1.5 times its ``cells`` setting of 54,000, so 42,961 passes it. The worst slack that synthesis estimates (-188 ps, ideal clocks, no repair) was left to placement.
