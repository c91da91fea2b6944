Gate-level BIST run
===================

The memory BIST was run on the routed netlists of both levels with the testbench's BIST run (``+test=bist``), unchanged. The testbench drives the top netlist at its ports, and the top's instances ``u_slice_0`` to ``u_slice_7`` are bound to the routed slice netlist, so all 88 macros are reached through their collars and the command bus as they were built. The run is started by a ring write to ``BIST_CONTROL`` and read back from each slice's ``BIST_RESULT``, as on the RTL. The testbench holds ``scan_en``, ``test_mode`` and ``scan_in`` low.

``make gate-bist`` runs it, after the two bad inputs of ``make gate-bist-cases``. The netlists are given by ``GATE_BIST_TOP_NETLIST`` and ``GATE_BIST_SLICE_NETLIST`` and are read as they stand, so the target never starts the flow. The seed is ``GATE_BIST_SEED`` (1).

Set-up
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Run
     - Cells (no fill or tap)
     - Macros
     - MD5
   * - top
     - ``build/flow/bisf_top/final.v``
     - the routed trial of commit f40c5d4 (setup 167 ps short at SS)
     - 33,834
     - 8 slices
     - ``bf1ebf52``
   * - slice
     - ``build/flow/bisf_slice/final.v``
     - route-1
     - 49,967
     - 11 SRAMs
     - ``81ab86ee``
   * - unit
     -
     -
     - 433,570
     - 88 SRAMs
     -

The simulation has zero delay and four states, and every register and SRAM word starts unknown. Cells are the PDK's Verilog models. These exist for RVT cells only, so a copy of each netlist reads its LVT cells as their RVT twins, which have the same functions. Fill and tap cells stay in the copies. The SRAMs are the testbench's behavioural models.

The testbench is wrapped by ``tests/gate_bist/gate_bist_tb.sv``, which adds two things. First, the testbench counts the fail bits of ``BIST_RESULT`` by a cast to ``int``, which turns an unknown bit into a pass, and its other comparisons let unknown values through as well. The wrapper therefore ends the run with an error at the first unknown ring flit, valid or credit output, or field carried by a valid, outside the reset of its clock domain. Second, it decodes the ring flits and prints each slice's ``BIST_RESULT``, which the testbench only counts.

The target passes only when the run exits without error and prints ``FIGURE bist_macros_passed 88``, a ``bist_cycles`` figure and ``BENCH PASS``, when the wrapper reports ring flits checked with none unknown, and when every slice's ``BIST_RESULT`` read 0000.

Results
-------

Wall times are on two threads, on a machine loaded by other jobs. Building the simulation takes about 3.3 s of each netlist run, and it holds 2.4 GB. ``make gate-bist`` took 36 s with both cases.

.. list-table::
   :header-rows: 1

   * - View
     - Seed
     - ``bist_cycles``
     - Macros passed
     - Testbench cycles
     - Ring flits checked
     - Wall time
   * - RTL, same wrapper
     - 1
     - 5,155
     - 88 of 88
     - 27,641
     - 212
     - 3.6 s
   * - routed netlists
     - 1
     - 5,155
     - 88 of 88
     - 27,641
     - 212
     - 13 to 17 s
   * - routed netlists
     - 2
     - 5,155
     - 88 of 88
     - 27,673
     - 212
     - 15 s
   * - routed netlists
     - 3
     - 5,155
     - 88 of 88
     - 27,686
     - 212
     - 15 s

The netlists simulate about 2,300 testbench cycles per second (about 140,000 a minute). The whole BIST run, which also covers the refused starts, traffic during a run and a core reset in mid-run, therefore ends well within the hour, and no shorter intermediate run was needed. Every slice read ``BIST_RESULT`` 0000 after the measured run and again after the run with traffic waiting. The log of the pass ends with these lines::

   FIGURE bist_cycles 5155
   FIGURE bist_macros_passed 88
   GATE BIST BIST_RESULT of slice 0 reads 0000 in cycle 20668
   ...
   GATE BIST BIST_RESULT of slice 7 reads 0000 in cycle 22278
   BENCH PASS
   GATE BIST checked 212 ring flits in 2756 ring_clk cycles and 27513 core cycles, 0 unknown

Bad inputs
----------

``tests/gate_bist/stuck_bit.sed`` makes a copy of the way SRAM model in which read data bit 17 of ``u_slice_3.u_way_5.u_mem`` is held at one. A second copy holds the same bit unknown. Both cases run on the same netlists, and ``tests/gate_bist/verdict.sh`` judges them and the pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Exit
   * - bit 17 held at 1
     - ``BIST_RESULT`` of slice 3 reads 0020 (way 5) and the other seven read 0000. ``FIGURE bist_macros_passed 87``, then ``BENCH FAIL [bist cycle 8399] 1 macros failed the march``. The RTL with the same model gives the same result in the same cycle.
     - 1
   * - bit 17 unknown
     - ``GATE BIST FAIL unknown ring_out_data 00X0 in cycle 7458``, the read of slice 3's ``BIST_RESULT``
     - 1

An earlier form of the wrapper counted unknowns without ending the run, and the unknown case then ran to its end. The testbench printed ``FIGURE bist_macros_passed 88`` for it. Its valid outputs were unknown from cycle 10,481 on, and it failed only in cycle 50,470, on no progress for 40,000 cycles. That is the reason for the wrapper's check.

Other testbench runs
--------------------

The other six runs of the testbench were also run once on the same netlists, with the wrapper's checks for unknowns. They are not part of ``gate-bist``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Testbench cycles
     - Wall time
   * - ``+test=workload``
     - pass, ``miss_write_gbps`` 32.000, ``snoop_write_gbps`` 32.000, ``miss_latency_cycles`` 11
     - 22,255
     - 14 s
   * - ``+test=collisions``
     - pass
     - 15,855
     - 11 s
   * - ``+test=errors``
     - pass
     - 51,255
     - 23 s
   * - ``+test=resets``
     - pass, 38 core resets
     - 33,039
     - 15 s
   * - ``+test=random +seed=1``
     - pass
     - 10,679
     - 11 s
   * - ``+test=random +seed=2``
     - pass
     - 11,287
     - 11 s

Not run
-------

- Timing. The run has zero delay and reads no SDF, so the top's setup miss of 167 ps at SS is not visible in it.
- The SRAM macros themselves. Their behavioural models return the old word on a read and take a whole word on a write. The stuck bit is a fault of a model's read data, not of a bit cell.
- The LVT cells' own models, which the PDK does not have.
- These figures hold for the netlists listed above, which are from the first routed trials. Both levels are to be rebuilt, and the run must then be repeated.
