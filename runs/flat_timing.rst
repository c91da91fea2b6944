Flat timing across both levels
==============================

The whole unit was timed flat, ``bisf_top`` with its eight ``bisf_slice`` instances down to the cells, with extracted parasitics of both levels, in ``func``, ``shift`` and ``bist`` at SS, FF and TT. Each session of ``scripts/flat_timing.tcl`` links the routed top netlist with the slice hierarchy kept, reads the top's SPEF once and the routed slice's SPEF once under each of ``u_slice_0`` to ``u_slice_7``, then reads ``constraints/bisf_top.sdc`` in one mode behind the built trees, with propagated clocks. The top's constraints hold no derate for the typical-only SRAM views, because the top has no SRAM of its own, so the session adds the slice's 10% on the three SRAM masters. Every figure that touches an SRAM is therefore an estimate.

The top database is the first routed trial of the top (the record "Top back end, first trials"), which misses setup at SS by 167 ps in the flow's own figures. The top will be rebuilt, and every figure below will change with it.

Run
---

``make -f scripts/flat_timing.mk flat-timing`` (the same recipe as ``make flat-timing`` once the Makefile includes the file) was run on commit 5f69497 with the flat timing files added, on these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - top netlist and parasitics
     - ``build/flow/bisf_top/final.v``, ``final.spef`` (routed top, fill included)
   * - slice netlist and parasitics
     - ``build/flow/bisf_slice/views/bisf_slice.v``, ``bisf_slice.spef`` (route-1 slice)
   * - constraints
     - ``constraints/bisf_top.sdc``, ``SDC_MODE`` per session

ASAP7 has one set of extraction rules, so every corner reads the same parasitics. The nine sessions ran four at a time on one thread each in the layout tool. A session takes about 70 s and 3.5 GB, and the target took 3 min 5 s. Every loaded driver has parasitics at both levels (0 of 38,186 top nets and 0 of 52,148 nets in each slice). The only drivers without parasitics are unused carry outputs of adders, 47 at the top and 702 in each slice, which have no load. A net that crosses the boundary is joined at the slice pin. The driver of slice 3's ``cpl_tag[4]``, for example, sees 13.4 fF, which is the 4.7 fF inside the slice, the 6.5 fF at the top and the pin of its load. The top's case analysis reaches the slices. It holds ``scan_en`` of every slice in ``func`` and ``shift``, and ``bist_sel`` as well in ``bist``.

``make -f scripts/flat_timing.mk flat-timing-cases`` passed. It ran one session with slice parasitics that hold a single net, which was refused for 96.7% of a slice's nets without parasitics, one with the slice parasitics absent, which stopped at the read and left no figures, and the table on a figures line with a hold miss of 6 ps at FF, which was refused.

Results
-------

Setup is judged at SS and FF and hold at SS and FF; TT is reported only. ``make flat-timing`` fails, on setup at SS in ``func`` and ``bist`` and on hold at SS and FF in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Setup endpoints
     - Worst hold (ns)
     - Hold endpoints
   * - func
     - SS
     - -0.286
     - -64.583
     - 678
     - -0.009
     - 4
   * - func
     - FF
     - 0.000
     - 0.000
     - 0
     - -0.062
     - 65
   * - func
     - TT
     - -0.026
     - -0.141
     - 9
     - -0.040
     - 10
   * - shift
     - SS
     - +0.681
     - 0.000
     - 0
     - -0.009
     - 4
   * - shift
     - FF
     - +0.765
     - 0.000
     - 0
     - -0.062
     - 209
   * - shift
     - TT
     - +0.735
     - 0.000
     - 0
     - -0.040
     - 26
   * - bist
     - SS
     - -0.286
     - -64.583
     - 678
     - -0.009
     - 4
   * - bist
     - FF
     - 0.000
     - 0.000
     - 0
     - -0.062
     - 65
   * - bist
     - TT
     - -0.026
     - -0.141
     - 9
     - -0.040
     - 10

``bist`` gives the figures of ``func`` at every corner, because none of the paths behind them runs through the collar muxes that its case analysis closes. The 0.000 at FF is the scan head latches, which borrow time. The worst path of each kind in ``func``:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ns)
     - Hold at SS (ns)
     - Hold at FF (ns)
   * - top to slice
     - -0.198
     - +0.104
     - -0.010
   * - slice to top
     - -0.286
     - +0.218
     - +0.152
   * - slice through the top to a slice
     - 0.000 (head latch)
     - +0.206
     - +0.098
   * - between registers of one slice
     - +0.057
     - +0.038
     - +0.012
   * - from inputs and to outputs
     - -0.117
     - -0.009
     - -0.062

Worst paths
-----------

The worst setup path at SS (-286 ps in ``func`` and ``bist``) starts at slice 3's ``u_completion.cpl_tag[4]`` and runs through the north row merge (``merge_11_u_slice_2``, ``_1`` and ``_0``) to ``u_completion_north.tag_q[4]``. The slice register is clocked at 571 ps and the top register at 405 ps, so 166 ps of the cycle go to the clock before any logic. The next four are commit addresses and data of slices 3 and 4 into ``u_commit.addr_q`` and ``data_q`` (-279 to -250 ps), the paths that the top's own timing also names.

The worst path from the top into a slice at SS (-198 ps) runs from ``u_write_ingress.head_data_q[289]`` along the spine, through an inverter and 12 buffers, to ``u_slice_4/u_req_queue.input_data[289]``. It arrives at 1,631 ps against 1,433 ps required.

At FF, 60 of the 65 hold misses in ``func`` are credit outputs (``birsp_credit[0]`` to ``[4]``, ``wreq_credit`` and their like) at up to -62 ps. The other five run from the top into a slice, the worst from ``u_write_ingress.head_data_q[62]`` to ``u_slice_7/u_req_queue.input_data[62]`` at -10 ps.

In ``shift`` at FF, 144 more endpoints miss hold by up to 37 ps, 18 in every slice. They run from ``rst_n_q`` on ``clk`` to ``u_ring.u_core_reset_sync.sync_q[0]`` on ``ring_clk``. In scan shift both clocks come from one tester edge and are timed together, and the top's trunks bring ``ring_clk`` to the root buffer of slice 5 at 365 ps against ``clk`` at 232 ps. The slice's own timing, with both clocks at its pins, cannot see this skew.

Against each level's own timing
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, ``func``
     - Top, routed flow
     - Slice, finish
     - Flat
   * - WNS at SS (ns)
     - -0.167
     - 0.000 (head latches)
     - -0.286
   * - TNS at SS (ns)
     - -19.1
     - 0.000
     - -64.6
   * - Hold at FF (ns)
     - +0.005
     - +0.008
     - -0.062 (-0.010 between registers)
   * - Mean ``clk`` arrival at SS, top registers (ps)
     - 439.0
     - none
     - 439.0
   * - Slice registers after top registers, ``clk`` at SS (ps)
     - 22.8
     - none
     - 96.6

The top's own registers are clocked as the flow reported, but the slices' registers are clocked 74 ps later than the top's flow assumed. The top is timed, and its tree balanced, against the slice's routed timing views, and those views were written without wires. The routed stage of ``flow/views.tcl`` writes the timing model right after ``extract_parasitics``, and the layout tool times without wires until the parasitics are written and read back, which that stage does only after the model. In a session on the slice's final database, the clock reached ``u_completion.cpl_tag[4]`` at 151.6 ps with the extraction alone and at 230.2 ps once the SPEF was read back, and ``clk`` to the port ``cpl_tag[4]`` took 262.4 ps against 365.7 ps. So the views put every slice output about 100 ps early. Flat timing with the slice's parasitics left out (the single-net case above) gives -0.160 ns at SS, close to the flow's -0.167 ns. The fix is to write the SPEF and read it back ahead of ``write_timing_model`` in the routed views, then to balance the top's tree against the new views. Neither has been done here.

Port budgets count from the mean clock arrival at the registers. Flat, that mean takes in the slices' 72,000 registers as well, and it lies at 530 ps at SS and 352 ps at FF, against the top's own 439 ps and about 260 ps. An output port's hold and an input port's setup are tighter by that difference than in the top's own timing, which leaves the slices out of the mean as macros. The credit outputs pass hold there (its worst hold is +5 ps), so their misses here come from the later reference, and the worst input (``hrd_addr[8]``, -117 ps) loses the same amount. The target fails on them all the same. Whether flat timing should count the ports from the top's registers alone is left open.

Not checked
-----------

Sign-off's own timing check was not run in this record. Couplings are read as grounded capacitance, so crosstalk is not timed. Every slice instance takes the same slice parasitics, which the south row's mirroring does not change. The views were not written with wires and the top was not rebuilt, so the 74 ps clock offset and the hold misses from the top into the slices stand until both are done. The flow wrote the slice views again between two runs of the target, with the same netlist (equal checksum) and a SPEF of the same size, and the run on the new views gave the same figures.
