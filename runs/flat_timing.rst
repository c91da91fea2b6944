Flat timing across both levels
==============================

The whole unit was timed flat, ``bisf_top`` with its eight ``bisf_slice`` instances down to the cells, with extracted parasitics of both levels, in ``func``, ``shift`` and ``bist`` at SS, FF and TT. Each session of ``scripts/flat_timing.tcl`` links the routed top netlist with the slice hierarchy kept, reads the top's SPEF once and the routed slice's SPEF once under each of ``u_slice_0`` to ``u_slice_7``, then reads ``constraints/bisf_top.sdc`` in one mode behind the built trees, with propagated clocks. The top's constraints hold no derate for the typical-only SRAM views, because the top has no SRAM of its own, so the session adds the slice's 10% on the three SRAM masters. Every figure that touches an SRAM is therefore an estimate.

The layouts are the final ones of this session: the top of run spine-2 (spine buses and the routed ECO, ``runs/top_spine.rst``) and the slice of route-2, with the slice's views timed on its extracted wires. The first run of this script, on the first routed trial of the top, found that the routed slice views had been written without wires (``flow/views.tcl`` now extracts with ``-for_timing``); that run gave -0.286 ns at SS.

Run
---

``make flat-timing`` on commit 0e196cb and later, which changed no input of it, with these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - top netlist and parasitics
     - ``build/flow/bisf_top/final.v``, ``final.spef`` (spine-2, fill included)
   * - slice netlist and parasitics
     - ``build/flow/bisf_slice/views/bisf_slice.v``, ``bisf_slice.spef`` (route-2)
   * - constraints
     - ``constraints/bisf_top.sdc``, ``SDC_MODE`` per session

ASAP7 has one set of extraction rules, so every corner reads the same parasitics. The nine sessions ran four at a time on one thread each in the layout tool, and the target took 2 min 38 s. Every loaded driver has parasitics at both levels. The only drivers without them are unused carry outputs of adders, which have no load. The top's case analysis reaches the slices. It holds ``scan_en`` of every slice in ``func`` and ``shift``, and ``bist_sel`` as well in ``bist``.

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
     - -0.117
     - -22.980
     - 731
     - -0.005
     - 7
   * - func
     - FF
     - 0.000
     - 0.000
     - 0
     - -0.029
     - 12
   * - func
     - TT
     - 0.000
     - 0.000
     - 0
     - +0.016
     - 0
   * - shift
     - SS
     - +0.793
     - 0.000
     - 0
     - -0.005
     - 7
   * - shift
     - FF
     - +0.802
     - 0.000
     - 0
     - -0.035
     - 159
   * - shift
     - TT
     - +0.798
     - 0.000
     - 0
     - -0.022
     - 98
   * - bist
     - SS
     - -0.117
     - -22.980
     - 731
     - -0.005
     - 7
   * - bist
     - FF
     - 0.000
     - 0.000
     - 0
     - -0.029
     - 12
   * - bist
     - TT
     - 0.000
     - 0.000
     - 0
     - +0.016
     - 0

By kind of path at SS in ``func``: register to register -0.108 ns, from the top into a slice -0.108, from a slice to the top -0.091, inside a slice +0.057, between slices 0.000 (the scan head latches, which borrow), and at the ports -0.117.

Worst paths
-----------

The worst setup path at SS (-117 ps in ``func`` and ``bist``) runs from ``u_completion_north.tag_q[5]`` to the output ``cpl_tag[5]``: the flat mean clock arrival, which takes in the slices' registers, is later than the top's own, so the 450 ps output budget counts from a later edge. The next are the buses into the far slices, ``u_read_ingress.head_data_q[20]`` to ``u_slice_4/u_hrd_queue.input_data[20]`` (-108 ps) and ``u_write_ingress.head_data_q[144]`` to ``u_slice_3/u_req_queue.input_data[144]`` (-105 ps), the paths that the top's own timing names.

At FF in ``func``, the 12 hold misses are credit outputs (``wreq_credit``, ``birsp_credit[6]`` and their like, up to -29 ps). They pass in the top's own timing, and miss here for the same reason as the worst setup path: port budgets count from the mean arrival at the registers, which flat lies later than the top's registers alone. Whether flat timing should count the ports from the top's registers alone is left open.

In ``shift`` at FF, 159 endpoints miss hold by up to 35 ps, about 18 in every slice. They run from ``rst_n_q`` on ``clk`` to ``u_ring.u_core_reset_sync.sync_q[0]`` on ``ring_clk``. In scan shift both clocks come from one tester edge and are timed together, and the top's trunks bring ``ring_clk`` to the slices later than ``clk``. The slice's own timing, with both clocks at its pins, cannot see this skew.

Against each level's own timing
-------------------------------

The top's flow reads -110 ps at SS after its ECO, with the slices as timing views, and flat timing -108 ps on the paths between the levels, so the views hold to within a few picoseconds of the flat netlist. Inside the slices flat timing reads +57 ps for flops, where the slice alone passes sign-off with every flop met.

Not checked
-----------

Sign-off's own timing check is a separate run (``runs/signoff_first.rst``). Couplings are read as grounded capacitance, so crosstalk is not timed. Every slice instance takes the same slice parasitics, which the south row's mirroring does not change.
