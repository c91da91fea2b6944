Trial placement of both levels
==============================

Both levels were placed on the designed floorplans (``make place-slice``, ``make views-slice``, ``make place-top`` at commit b4d84c6). The slice meets the core clock at placement with 55 ps to spare. The top misses by 33 ps on the request broadcast to the far slice of the north row, within the 50 ps (5% of the period) allowed at this stage.

Slice
-----

Outline 185.8 x 143.1 um, 55.4% utilization, the way row along the far edge in four mirrored pairs, the payload SRAM on the spine edge and every port on the spine edge in the spine bit order. The worst path runs from the ``ERR_INJECT`` register through the SEC-DED encoder and the collar's input mux to ``wd_in`` of ``u_way_0``, the way at the far end of the row (865 ps). The encoder sits in the same cycle as the write data, and the wire to the end of the row adds the rest. Hold at the fast corner is -8 ps on inputs whose minimum delay of 0 ps reaches a port register directly; hold repair after the clock tree is expected to mend them.

Top
---

Outline 815.3 x 366.4 um, the slices in two rows of four around an 80 um spine, the south row mirrored, 10 um channels. The worst paths:

::

   Startpoint: u_write_ingress.head_data_q[133]$_DFF_P_
   Endpoint: u_slice_3 (rising edge-triggered flip-flop clocked by clk)
                                940.2   data arrival time
                                -32.5   slack (VIOLATED)

The request bus runs from the ingress head register in the west band to all eight slices, and repair built chains of buffers on nets that feed eight slice pins. Its delay (870 ps to ``u_slice_3``) exceeds the top's planned share of 700 ps. The placement estimate takes M6 wire values, so routing must keep the bus on M4 and M6. The next paths are ``u_slice_4`` to the commit address register (+18 ps) and the ``wreq_`` inputs to the ingress (+24 ps).

Not yet run: global routing (so no overflow figure), the clock trees, scan stitching and IR drop.

A later placement of the top (place-3, with the views of the slice whose scan chains were stitched, at commit 4a44be9 and the working files of that time) met the clock with 7 ps to spare, its worst path now the ``wreq_`` inputs into the ingress entries. The request broadcast that missed in place-2 passed in this run; the difference between the two runs was not analysed, so the spine paths stay open until routed timing confirms them.
