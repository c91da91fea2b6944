Slice back end
==============

The slice was taken from placement to GDS with ``make gds-slice`` and checked with ``signoff run signoff/bisf_slice.toml --only slack,clocks,electrical,placement,routing -j 4`` (layout of commit 567f2ed). The whole chain from synthesis to GDS takes about two minutes. Figures are at SS for setup and FF for hold in ``func``, with 5% OCV and 10% on the typical-only SRAM views, so every figure that touches an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (s)
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Notes
   * - place
     - 43
     - 0 (ideal clocks)
     - -8 (ideal clocks)
     - 46,738
     - 7,410
     - eight chains stitched after global placement
   * - cts
     - 22
     - 0 (head latches)
     - +10.0
     - 49,210
     - 7,715
     - 585 clock buffers, 2,053 hold buffers
   * - scan_hold
     - 3
     - +819 (shift)
     - +10 (shift)
     - 49,311
     - 7,724
     - 101 hold buffers in shift mode
   * - global_route
     - 13
     - 0 (head latches)
     - +10
     - 49,967
     - 7,810
     - overflow 0
   * - route
     - 16
     - +12.1 on flops
     - +7.95
     - 49,967
     - 7,810
     - router violations 0
   * - finish
     - 7
     - as route
     - as route
     - 49,967
     - 7,810
     - fill, GDS merge

The only endpoints at 0 ps are the eight scan head latches, which borrow time from the scan_in paths; every flop endpoint has slack.

Clock tree (routed, extracted): ``clk`` reaches 9,012 sinks at 241 ps mean at SS (spread 18.8 ps) and 140 ps at FF (12.5 ps); ``ring_clk`` 69 sinks at 100 ps (3.4 ps). Port registers lie within 4.3 ps of the mean arrival.

Global routing first overflowed 2,101 tracks on 1,498 gcell edges; the router's own extra rounds cleared them on every layer (M2 17.7%, M3 23.9%, M4 32.8%, M5 17.8%, M6 27.7% used). The tightest gcells lie over the way SRAMs, where the macros leave only M5 and M6. Detailed routing first stopped with DRT-0073 (721 SRAM pins without access): the payload and tracker SRAM origins were off the 0.048 um M4 pitch that their pins need. The floorplan now puts them on the pitch.

Scan: 9,070 scan flops in eight chains of 1,133 or 1,134 (longest over shortest 1.001), each with a DLLx1 head latch, and a lockup latch where a chain passes from its ``ring_clk`` flops to its ``clk`` flops. With the chains in location order, 5,588 shifts crossed from one clock leaf to another and needed 4,513 hold buffers. Regrouping each chain by clock leaf behind the tree cut that to 772 crossings and 2,763 hold buffers (51,622 cells to 49,967). The shift simulation (``make scan-shift-slice``, zero delay, 1,390 cycles) passed on all eight chains of the placed and the routed netlist, and failed on exactly one chain of a copy with one scan input cut.

Sign-off, three runs of about 24 minutes each:

* Run 1: ``electrical`` failed on 25 input ports that fed logic with no buffer, and ``slack`` failed hold in ``shift`` at FF (-48 ps, ``u_ring.request_n_q/QN`` to ``u_ring.u_request_sync.sync_q[0]/D``). In ``func`` the two clocks have no hold relation, so repair never saw the paths from ``ring_clk`` to ``clk``; in ``shift`` they share the tester edge. A stage now repairs hold in ``shift`` behind the tree, and the clock-tree stage buffers every input that meets logic.
* Run 2: ``electrical`` failed on ``hrd_valid`` and ``req_valid``, whose buffers setup repair had removed again. Those nets are now held.
* Run 3:

  ::

     PASS  placement 4 of 4, routing 6 of 6, electrical 19 of 19, slack 54 of 54, clocks 24 of 24
     setup 0.000 ns (head latches), hold +24.3 ps at SS and +8.8 ps at FF in func and shift,
     clock latency 239 ps, skew 17.4 ps, port skew 5.5 ps, clock slew 33.2 ps (at most 60)
     router_violations 0, wire 504,281 um, 646,804 vias

Not run on the slice: the rest of the sign-off (DRC, LVS, power, IR drop, structure, crossings, gate-level simulation, equivalence by sign-off). ASAP7's technology LEF has no antenna rules, so the antenna count of 0 holds by construction. The platform has no layout of the fakeram macros, so the GDS keeps them as empty cells.
