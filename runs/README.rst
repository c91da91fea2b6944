Runs
====

Each run below was made from the commit named in its record. Timing is at the slow corner (SS, 0.63 V, 100 C) in ``func``, with ideal clocks before the clock tree, 5% OCV and 10% on the SRAMs' typical-only views, and rests on those typical SRAM views, so it is an estimate. Overflow and DRC counts need routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - synth-1
     - slice, ``TRACKERS`` 32
     - synthesis
     - -0.246 (ideal, unrepaired)
     - -25.4
     - not run
     - not run
     - not run
     - 6,594
     - 45,324
   * - synth-2
     - slice, ``TRACKERS`` 28
     - synthesis
     - -0.188 (ideal, unrepaired)
     - -11.1
     - not run
     - not run
     - not run
     - 6,274
     - 42,961
   * - place-1
     - slice
     - detailed placement
     - +0.055
     - 0.000
     - -0.008 (fast)
     - not run
     - not run
     - 7,411
     - 42,945 (46,791 with taps)
   * - synth-3
     - top, slice as a view
     - synthesis
     - -0.653 (ideal, unrepaired)
     - -257
     - not run
     - not run
     - not run
     - not recorded
     - 10,735
   * - place-2
     - top
     - detailed placement
     - -0.033
     - -0.136
     - +0.019 (fast)
     - not run
     - not run
     - 3,845
     - 19,030 (26,924 with taps)
   * - place-3
     - top, slice views of the scan-stitched slice
     - detailed placement
     - +0.007
     - 0.000
     - +0.003 (fast)
     - not run
     - not run
     - 3,772
     - 26,565 with taps
   * - route-1
     - slice, scan stitched
     - GDS
     - +0.012 on flops (routed, extracted)
     - 0.000
     - +0.008 (fast)
     - 0
     - 0 (router)
     - 7,810
     - 49,967
   * - top-route-1
     - top, routed slice views without wires
     - GDS
     - -0.167
     - -19.1
     - +0.005 (fast)
     - 0
     - 0 (router)
     - 5,260
     - 33,834
   * - route-2
     - slice, M5 straps 2.7 um apart (commit 0e196cb)
     - GDS
     - 0.000 (latches borrow; flops met)
     - 0.000
     - +0.006 (fast)
     - 0
     - 0 (router)
     - 7,804
     - 50,068
   * - route-3
     - slice, own M5 straps over the SRAMs, port buffers kept
     - GDS
     - 0.000 (latches borrow; flops met)
     - 0.000
     - +0.006 (fast)
     - 0
     - 0 (router)
     - 7,746
     - 49,530
   * - spine-1
     - top, spine buses and routed ECO (commit ab07629), route-1's slice
     - GDS
     - -0.083
     - -1.6
     - +0.005 (fast)
     - 0
     - 0 (router)
     - 5,512
     - 31,798
   * - spine-2
     - top, spine buses and routed ECO, route-2's slice
     - GDS
     - -0.110
     - -20.0
     - +0.012 (fast)
     - 0
     - 0 (router)
     - 5,738
     - 35,088
   * - spine-9
     - top, repeaters on every long wire, hold on sign-off's extraction, M7 over the slices' middles and M8 at 6 um (commit c91816a), route-3's slice
     - GDS
     - -0.052 (sign-off, SS)
     - -1.621
     - +0.013 (sign-off)
     - 2 edges after repair
     - 0 (router); 9,382 M4.W.3 on the SRAM bars in sign-off (``signoff_second.rst``)
     - 6,903
     - 40,517
   * - spine-15
     - top, trunk repeaters at most 110 um apart, the scan head latches on a buffer of their own ahead of the registers' mean, LVT port buffers, no hold buffers between a port and its port buffer (commit e3bcc77), route-3's slice
     - GDS
     - -0.020 (sign-off, SS)
     - -0.144
     - +0.009 (sign-off)
     - 1 edge after repair
     - 0 (router); 9,117 M4.W.3 on the SRAM bars in sign-off (``signoff_third.rst``)
     - 6,761
     - 38,719
   * - spine-19
     - top, spine-15 with the routed setup ECO that takes out hold buffers on failing paths (commit 3acd063), route-3's slice
     - GDS
     - -0.008 (sign-off, SS)
     - -0.008
     - +0.001 (sign-off)
     - 1 edge after repair
     - 0 (router); 9,117 M4.W.3 on the SRAM bars in sign-off (``signoff_third.rst``)
     - 6,760
     - 38,711
   * - spine-20
     - top, the clock plan of ``clock_plan.rst`` on spine-19's netlist without the skew bound (commit 34f8e39 less ``cts_max_skew``), route-3's slice
     - GDS
     - -0.006 (flow)
     - -0.006
     - +0.011 (flow)
     - not read
     - 0 (router)
     - 6,606
     - 36,909
   * - spine-21
     - top, spine-20 with the tree's skew bounded at 20 ps (commit 34f8e39)
     - GDS
     - -0.000 (flow)
     - 0.000
     - +0.013 (flow)
     - not read
     - 0 (router)
     - 6,682
     - 37,632
   * - spine-22
     - top, the write request port register (commit 14113aa) and the slice views on sign-off's extraction, route-3's slice
     - GDS
     - -0.044 (OpenROAD's extraction, scan head latches into SI)
     - -0.125
     - +0.014 (flow)
     - 1 edge after repair
     - 0 (router)
     - 6,542
     - 37,510
   * - spine-23
     - top, spine-22 with the setup ECO's repair on sign-off's extraction and a first form of the ``scan_in`` exception
     - GDS
     - -0.033 (OpenROAD's extraction, scan head latches into SI)
     - -0.074
     - +0.014 (flow)
     - 1 edge after repair
     - 0 (router)
     - 6,545
     - 37,520
   * - spine-24
     - top, setup from ``scan_in`` left out outside shift (commit ed56f38)
     - GDS
     - -0.004 (sign-off, SS, ``birsp_valid[3]``)
     - -0.004
     - +0.014 (flow)
     - 1 edge after repair
     - 0 (router)
     - 6,532
     - 37,420
   * - spine-25
     - top, the setup ECO keeps 10 ps in hand (commit 7809d9f)
     - GDS
     - +0.011 (sign-off slack group, SS)
     - 0.000
     - +0.014 (sign-off)
     - 1 edge after repair
     - 0 (router)
     - 6,531
     - 37,422
   * - spine-26
     - top, in shift no hold from ``clk`` to the D pins of ``ring_clk`` scan flops (commit db722f0)
     - GDS
     - +0.012 (sign-off, SS)
     - 0.000
     - +0.014 (sign-off)
     - 10 edges after repair
     - 0 (router); 10,285 M4.W.3 on the SRAM bars in sign-off (``signoff_fourth.rst``)
     - 6,530
     - 37,331
   * - spine-27
     - top, slew repaired in the setup ECO with the constant ports lifted (commit 2f8a778)
     - GDS
     - +0.012 (sign-off, SS)
     - 0.000
     - +0.014 (sign-off)
     - 10 edges after repair
     - 0 (router); 10,285 M4.W.3 on the SRAM bars in sign-off (``signoff_fifth.rst``)
     - 6,530
     - 37,341
   * - route-4
     - slice, four copies of the valid flag in bits 63:60 of each filter word (commit b66fdf9), route-3's scripts
     - GDS
     - 0.000 (sign-off, SS; latches borrow, flops met)
     - 0.000
     - +0.005 (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 7,747
     - 49,359
   * - spine-28
     - top, spine-27's scripts on route-4 (commit b66fdf9); the top's registers spread over 36.2 ps at SS
     - GDS
     - +0.008 (sign-off, SS)
     - 0.000
     - +0.013 (sign-off)
     - 1 edge after repair
     - 0 (router); 8,604 M4.W.3 on the SRAM bars in sign-off (``signoff_sixth.rst``)
     - 6,842
     - 38,659
   * - spine-29
     - top, spine-28 with the routed clock ECO ahead of the setup ECO (commit 5b56ae6)
     - GDS
     - +0.013 (sign-off, SS)
     - 0.000
     - +0.005 (sign-off)
     - 1 edge after repair
     - 0 (router); 8,604 M4.W.3 on the SRAM bars in sign-off (``signoff_sixth.rst``)
     - 6,836
     - 38,594
   * - grade-1
     - slice at 909 ps: route-3 with 1,058 cells swapped to LVT and SLVT (commit 73f1205)
     - GDS
     - 0.000 (sign-off, SS; the head latches, +0.010 on registers)
     - 0.000
     - +0.006 (sign-off)
     - as route-3
     - 0 (sign-off drc passes)
     - 7,746
     - 49,530
   * - grade-1
     - top at 909 ps: spine-27 with 1,084 cells swapped, on slice grade-1 (commit 73f1205)
     - GDS
     - +0.006 (sign-off, SS)
     - 0.000
     - +0.014 (sign-off)
     - as spine-27
     - 0 (router); the SRAM bar markers in sign-off, as spine-27
     - 6,530
     - 37,341
   * - grade-1 clean
     - top at 909 ps from a clean checkout of 098eebd: release 1.0's top rebuilt under the scan-hop exception (39,281 cells, not spine-27), 1,413 cells swapped
     - GDS
     - -0.0015 (sign-off, SS; ``hrd_valid`` to the read head's clock gate)
     - -0.0015
     - +0.014 (sign-off)
     - not recorded
     - 9,708 M4.W.3 on the SRAM bars in sign-off
     - 6,721
     - 39,281

Records: ``slice_size.rst`` (synth-1, synth-2), ``placement_trial.rst`` (place-1, place-2), ``bench_first.rst`` (the first testbench and mutant runs), ``slice_backend.rst`` (route-1 and its sign-off runs), ``top_backend_trial.rst`` (the top's first clock tree and routing, which failed), ``top_spine.rst`` (spine-1 to spine-19: the spine buses, the clock rebalance after routing, the routed ECO, the repeaters on every long wire, hold on sign-off's extraction, the clock trunk, the scan head latches, the port paths and the setup ECO), ``signoff_first.rst`` (the first full sign-off of both levels), ``signoff_second.rst`` (the second, of route-3 and spine-9), ``signoff_third.rst`` (the third, of route-3, spine-15 and spine-19), ``clock_plan.rst`` (spine-20 to spine-26: the clock between the levels), ``signoff_fourth.rst`` (the fourth full sign-off, of route-3 and spine-26, from a clean checkout), ``signoff_fifth.rst`` (spine-27: the slew behind ``test_mode``, and the fifth full sign-off, of route-3 and spine-27, the release run), ``flat_timing.rst`` (timing across both levels), ``gate_bist.rst`` (the gate-level BIST run), ``slice_route3.rst`` (route-3: the drop at the tracker SRAMs and the port buffers), ``grade_gap.rst`` (release 1.0's layouts timed at 909 ps, by path class), ``grade_1g1.rst`` (grade-1: the threshold swap for 1.1 GHz and its sign-off), ``grade_clean_build.rst`` (grade-1 from a clean checkout of 098eebd, whose release top was not release 1.0's), ``grade_release_run.rst`` (grade-1 from a clean checkout of 2bb220d), ``signoff_sixth.rst`` (route-4, spine-28 and spine-29: the count of U ways, the stand-in for the top's DRC, the routed clock ECO and the sixth full sign-off), ``signoff_seventh.rst`` (the seventh full sign-off, of route-4 and spine-29, the run of release 1.0.1). Layout pictures: ``bisf_slice_place.png`` and ``bisf_top_place.png``, made by ``flow/picture.tcl`` from the placed DEFs of place-1 and place-3, and ``bisf_slice_route.png`` and ``bisf_top_route.png`` from the final DEFs of route-4 and spine-29, ``bisf_slice_1g1.png`` and ``bisf_top_1g1.png`` from the final DEFs of grade-1 (``make GRADE=1g1 pictures``), and ``bisf_unit.png``, the whole unit with the SRAMs inside the slices, drawn by ``flow/unit_picture.py`` from the same DEFs (``make pictures``).
