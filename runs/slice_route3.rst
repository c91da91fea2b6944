Slice route-3: drop at the tracker SRAMs and the hrd_valid port buffer
======================================================================

Route-2 missed two sign-off items of the slice. The static drop on VDD was 0.522% against the slice's 0.5% share, and ``port_buffers`` found ``hrd_valid`` meeting logic with no buffer.

Drop at the tracker SRAMs
-------------------------

The worst nodes of both rails were the two tracker SRAMs (``fakeram_32x46``) on the west edge::

   fail drop/VDD: 0.52157 % (at most 0.5), 3.65 mV at u_tracker_1.u_mem (3.256, 67.776)
   pass drop/VSS: 0.47271 % (at most 0.5), 3.31 mV at u_tracker_0.u_mem (3.256, 55.488)

Each tracker SRAM draws 2.82 mW from its Liberty view plus the 1 mW that the limits assume, on 6.08 x 11.2 um. That is 0.056 mW/um2, about eight times the density of a way SRAM (4.82 mW on 16.72 x 42 um). The analysis feeds each rail at its M6 straps, which are the slice's supply pins and span the whole width. The M6 wires therefore add nothing, and the drop lies between an SRAM's M4 supply bars and the nearest M6 strap. The current files of route-2 show the 5.46 mA of ``u_tracker_1`` entering the grid through 42 vias from its 14 VDD bars to three M5 straps (x = 0.708, 3.408 and 6.108 um), most of it through the strap at x = 3.408. On the worst path the drop splits into about 1.98 mV in the V4 via of the bar (0.34 mA through two single cuts), 0.77 mV along 0.3 um of the 0.12 um strap, and 0.90 mV in the V5 via to the M6 strap at y = 67.857 um, which carried 1.22 mA, the largest current on the net. The single cuts are forced by the strap width: a 0.12 um strap on a 0.096 um bar gets two 24 x 24 nm cuts, while the kit's wide via rule from M4 to M5 gives a 0.216 um strap two 216 nm bar cuts on the same bar.

The SRAMs now have M5 straps of their own, 0.216 um wide, at the core grid's pitch and offset, joined to the M4 bars below and to the M6 straps above. The core grid's straps are cut back over each SRAM and its halo, and stay 0.12 um wide elsewhere. Widening every M5 strap gave about the same drop (0.32% and 0.35%), but it moved 34 spine pins from M5 to M3, because the pins on M5 keep clear of the straps. With the SRAM straps alone, every LEF pin is unchanged.

Port buffers
------------

The clock tree stage buffers every input that meets logic. In route-2 a repair in that same stage took the buffer of ``hrd_valid`` out again, so the port drove a clock gate enable and a repair buffer directly. The slice's repairs now keep port buffers (``port_buffers`` in ``tools/flow.mk``, set in the clock tree and global routing stages and stored in the database). The routed slice has 30 input port buffers, and ``hrd_valid`` drives only its own.

The first build with the SRAM straps failed hold in ``shift`` at FF by 0.9 ps, from ``u_ring.hold_write`` to ``u_regs.inject_armed``. The scan shift stage had put two hold buffers on that path, and the setup repair of the global routing stage took them out, because in ``func`` the ring to core paths are asynchronous and the buffers bought nothing there. That repair now removes no buffers.

Results
-------

Both layouts were judged with ``signoff run signoff/bisf_slice.toml --only power,ir``, ``--only slack,electrical`` and ``--only placement,macros,grid,routing,drc,lvs,clocks,equiv,parasitics,corners``, each with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Static drop, VDD
     - 0.522% (3.65 mV, ``u_tracker_1``)
     - 0.334% (2.34 mV, ``u_tracker_1``)
   * - Static drop, VSS
     - 0.473% (3.31 mV, ``u_tracker_0``)
     - 0.414% (2.90 mV, ``clkbuf_leaf_15_clk`` beside ``u_tracker_1``)
   * - Drop of the tracker SRAMs, VSS
     - 3.31 mV
     - 1.87 mV
   * - Power
     - 62.81 mW
     - 62.53 mW
   * - Setup slack
     - 0 (scan head latches borrow)
     - 0 (scan head latches borrow)
   * - Hold slack
     - +10.0 ps (FF)
     - +6.1 ps (FF)
   * - Cells
     - 50,068
     - 49,530
   * - Cell area
     - 7,803.8 um2
     - 7,746.1 um2
   * - Router violations
     - 0
     - 0
   * - Input port buffers
     - 28, ``hrd_valid`` without
     - 30, every input that meets logic

The worst VSS node is now a pair of clock leaf buffers at the west end of a row beside ``u_tracker_1``, 1.8 um of rail from the nearest strap. Route-2 had 2.89 mV at the same place, so it is not new. The drop remains an estimate, because the SRAM power is that of the typical-only Liberty views and the assumed figures of the limits.
