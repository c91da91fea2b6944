Design review
=============

Each row gives a case that failed on an earlier form of the plan, its severity, the rule that now covers it or the reason for none, and the test or run that must show it. Bench runs are named by their ``+test=`` argument. The status names the run that showed the case covered, or says that it has not been run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 17 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Host reads of lines X and Y in one set enter L0 one cycle apart. Both see way 7 free, because the first one's hold reaches the tracker table only after the second has read it, so both install in way 7 and X is lost from the filter. A later peer write to X commits with no BISnp.
     - serious
     - Set lock, one operation per set from L0 to its end, and the held-way mask read at L3.
     - ``make model`` (pipeline, two lines in one set), ``+test=collisions``
     - passed (``make model``, bench)
   * - 2
     - A stuck bit in one way is corrected, written back and read wrong again on every replay. Every request to the set keeps its tracker until all trackers are stuck. A replay's write-back can also restore a word that an update has since changed.
     - serious
     - No replay. L3 takes one extra cycle, decides on the corrected words and writes them back under the set lock.
     - ``+test=errors`` (repeated single-bit errors in one entry, double-bit errors)
     - passed (bench at commit d0a1aed and later)
   * - 3
     - Writes W2 and W3 to line X wait behind W1, which is snooping. Each waits on the other, or both wake when W1 ends and W3 wins, so the older data reach memory last.
     - serious
     - Each request records one predecessor on its line and waits for that tracker alone.
     - ``make -C model protocol_three_writes`` (protocol, three writes and a host read on one line, about 7 minutes), ``+test=collisions`` (order at the memory port)
     - passed (``protocol_three_writes``, 431 s; bench)
   * - 4
     - The completion and BISnp arbiters granted once every two cycles. Write completions alone fill that at 32 GB/s, so a producer and consumer stream runs at 16 GB/s.
     - serious
     - Both arbiters grant every cycle, and completions leave on two lanes.
     - ``+test=workload`` (snooped phase, hosts read each line before it is written)
     - passed (bench at commit d0a1aed and later)
   * - 5
     - One BIRsp per cycle holds the snooped rate to two sharers per line. Four sharers per line at 0.5 lines per cycle already give 16 GB/s.
     - serious
     - Eight BIRsp lanes, enough for 16 sharers per line. Their delivery to the slices is row 23.
     - ``+test=workload`` (up to 16 sharers per line)
     - passed (bench at commit d0a1aed and later)
   * - 6
     - With a low-bit interleave, lines of a 512 B stride and the first line of every 4 KiB page all go to slice 0, and page-strided lines use 32 of its 256 sets. The single payload port then holds the stream to 16 GB/s.
     - serious
     - Slice is the XOR of the 3-bit groups of the line address, set is bits 10:3 XOR 18:11. A stream aimed at one slice by the hash stays bounded at 16 GB/s by the single-port payload SRAM that the requirements fix, and the plan states that bound.
     - ``+test=workload`` (sequential, 4 KiB stride, uniform random and single-slice phases)
     - passed at seed 1; 31.977 to 32.000 GB/s at seeds 2 to 5 (``runs/bench_first.rst``)
   * - 7
     - Trackers were sized for the pool of all slices. A snooped tracker is held about 270 cycles, the ingress is in order, and with 20 trackers per slice about 8% of uniform random arrivals find their slice full and stop the whole unit.
     - serious
     - Sized per slice by the Erlang loss formula, at least 28; the design uses 28.
     - ``+test=workload`` (snooped phase, uniform random lines, ``snoop_write_gbps`` and ``snoop_round_trip_cycles`` at least 249)
     - passed at seed 1; 31.894 to 31.973 GB/s at seeds 2 to 5 (``runs/bench_first.rst``)
   * - 8
     - Four pairs of 16.72 + 8 + 16.72 um make 165.76 um against an outline of 166 um, with no halo. An outline from a slightly smaller synthesis no longer holds the row.
     - serious
     - Width set by the way row with 7 um channels, 1.5 um between pairs and 1 um at the ends (168.26 um), height from 53% utilization.
     - CI floorplan check, first placement, routing and sign-off of the slice
     - passed (place-1; floorplan check of the way row; route-2 routes with no overflow and no router violation, and sign-off placement and routing pass)
   * - 9
     - The miss latency table left out L0 and the slice grant register. Counted with both, and with the spine register that the far slices would need on the grant and commit paths, beat 0 leaves after 15 cycles.
     - serious
     - No spine register, spine buses on M6, a 700 ps top share of every slice port path, 11 cycles, and 12 with the write request port register (row 27).
     - ``+test=workload`` (``miss_latency_cycles`` at most 14), placed timing of the spine paths at SS
     - latency passed (12 cycles, bench at commit 92cfee9); with a repeater at most 110 um apart on every spine bus and merge, every path between the top and the slices meets setup and hold in sign-off (spine-19, ``runs/signoff_third.rst``, the fourth and the fifth sign-off, ``runs/signoff_fourth.rst``, ``runs/signoff_fifth.rst``); flat timing: row 28
   * - 10
     - The split of the 3% drop limit gave the top too little. The way row alone draws about 2.3 W/mm2, and a single source point per bump leaves the top grid above its share.
     - serious
     - 0.5% in the slice and 2.5% in the top, fed at source points on the M9 straps under 16 um pads.
     - Sign-off ir check at both levels, and the sum of the two (``make check-ir-sum``)
     - passed: slice 0.334% and 0.414% (route-3), top 1.96% and 2.16% with the slices' power (spine-19), sum 2.29% and 2.57% (``runs/signoff_third.rst``)
   * - 11
     - Host 3 caches line A, the links go idle, BIST erases the filter, and the next peer write to A commits with no BISnp. A write sent during the run on credits already held loses its beats at the collars and commits march data. A core reset during the start's handshake launches the run after the reset, while credits are being returned.
     - serious
     - A start is refused unless no tracker is active and no filter entry is valid. L0 and payload writes stay closed from the start until the filter is initialized again. A core reset aborts the run.
     - ``+test=bist`` (refused start, traffic during a run, core reset in mid-run)
     - passed (bench at commit d0a1aed and later)
   * - 12
     - A core reset during a ring read clears the core's held read data and acknowledge while the ring's synchronizer samples them, so the ring captures a mix of old and reset values.
     - serious
     - The held read data are not cleared by the core reset. The interface specification gives the outcome of an access met by a core reset in each cycle of the handshake.
     - ``+test=resets`` (core reset in each cycle of a ring transfer)
     - passed (bench at commit d0a1aed and later)
   * - 13
     - The collar select was held constant in both functional modes, but it switches at 1 GHz when a run starts and ends, so its path to every SRAM input mux was never timed.
     - serious
     - ``func`` leaves the select free, so both legs and the select are timed. ``bist`` holds it at 1.
     - Sign-off timing in ``func`` and ``bist``
     - passed at the slice (sign-off slack in every mode and corner, route-1 and route-2)
   * - 14
     - The flop count was underestimated (about 6,400 per slice, not 5,200).
     - lesser
     - Cell area estimate raised to 4,200 to 4,700 um2. The outline is derived from the first synthesis.
     - First synthesis, CI floorplan check
     - done (synth-1, synth-2: ``runs/slice_size.rst``)
   * - 15
     - A request that finds every way of its set held had no stated action.
     - lesser
     - It waits and passes L0 again when a hold on that set is released.
     - ``make model``, ``+test=collisions``
     - passed (``make model``, bench)
   * - 16
     - The split of a slice port path left nothing for clock skew and OCV between the levels.
     - lesser
     - Top share 700 ps, slice share about 240 ps, of which a registered port needs about 100 ps.
     - Placed timing, flat timing across both levels
     - placed timing run (place-1, place-2); flat timing: row 28
   * - 17
     - The snooped-rate target had no round-trip condition, so a short round trip in the bench could pass it.
     - lesser
     - ``snoop_round_trip_cycles`` at least 249 is a sign-off goal.
     - ``+test=workload``
     - passed (bench at commit d0a1aed and later)
   * - 18
     - The size check allows twice each level's cell estimate, so it passes up to three times the plan.
     - lesser
     - No change, since synthesis settings alone move the count by half. The count is reported against the planned 27,000 and 15,000 cells.
     - Sign-off size check
     - not run
   * - 19
     - Allocation skips a way that a finishing write still holds, and may evict a valid line instead.
     - lesser
     - No change. The cost is measured.
     - ``+test=workload``
     - passed (bench at commit d0a1aed and later)
   * - 20
     - A write to line V passes its first L0 before a host read in the same set chooses V as its victim. The write then waits on a predecessor, passes L0 again without a victim check, hits the old tag of V in the way that the read now holds, and its invalidation erases the read's new entry.
     - serious
     - The victim compare is made at every pass through L0, not only the first.
     - ``make model`` (pipeline), ``+test=collisions``
     - passed (``make model``, bench)
   * - 21
     - Two requests on one line each record the other as predecessor, so both wait forever.
     - serious
     - One arrival order across writes and host reads. A request records as predecessor only the youngest active tracker on its line that arrived before it.
     - ``make model`` (pipeline), ``+test=collisions``
     - passed (``make model``, bench)
   * - 22
     - A write that misses the filter decides commit before its beat 1 reaches the slice, and the commit reads a payload row that has not been written.
     - serious
     - A write requests its commit only when both beats and both masks are stored and its lookup has decided commit.
     - ``make model`` (pipeline), ``+test=collisions`` (beat 1 held back on ``wreq_``)
     - passed (``make model``, bench)
   * - 23
     - BIRsp were routed through per-lane queues at two per slice per cycle. Eight random lane heads name one slice three or more times in about half of the cycles, so the lanes back up and 16 sharers at 32 GB/s cannot be sustained.
     - serious
     - The top registers the eight lanes and broadcasts all of them to every slice, with one valid per slice and lane. A slice accepts up to eight responses per cycle.
     - ``+test=workload`` (16 sharers per line)
     - passed (bench at commit d0a1aed and later)
   * - 24
     - A BIRsp to a BISnp sent before a core reset arrives after it and names a tracker that now holds a new write, which then commits without the answer to its own snoop.
     - serious
     - The BITag carries a 2-bit epoch that every core reset advances. A response from another epoch is dropped and counted.
     - ``+test=resets``
     - passed (bench ``+test=errors``)
   * - 25
     - A BIST start samples idle status that is stale, just after a slice has accepted a write, and the march overwrites that write's payload and the filter.
     - serious
     - The start holds every slice, waits 32 cycles for accepted work to drain, and only then samples idle status. The filter is initialized again before the hold is released.
     - ``+test=bist``
     - passed (bench at commit d0a1aed and later)
   * - 26
     - A double-bit error flips two tag bits of the entry for line Y, held by host 3, so that the word names line Z. If the word is kept for the tag it shows, or invalidated after a write to it, the next peer write to Y commits with no BISnp.
     - serious
     - The word becomes a U entry that matches every line of its set with all 16 hosts as sharers, and stays until the filter is initialized after a core reset.
     - ``+test=errors`` (double-bit error in a tag, then writes to other lines of the set)
     - passed (bench at commit d0a1aed and later)
   * - 27
     - The request input ``wreq_addr[41]`` reached the ingress head through the slice hash and its select mux behind the 500 ps input budget, and missed setup by 7.9 ps at SS (spine-19). A buffer swap would leave the path on the edge in the next layout, where runs differ by up to 45 ps.
     - serious
     - Every ``wreq_`` input is registered at the port and hashed in the next cycle. The miss latency rises from 11 to 12 cycles (14 allowed), and the 8 credits still carry one beat per cycle.
     - sign-off slack of the top, ``+test=workload`` (``miss_latency_cycles``)
     - passed: the path is gone; the top's sign-off meets setup by 12.0 ps and hold by 14.1 ps on spine-26 and spine-27 (``runs/signoff_fourth.rst``, ``runs/signoff_fifth.rst``), and the bench measures 12 cycles (bench at commit 92cfee9)
   * - 28
     - Flat timing read the layout tool's SPEF and the slice's views, not what sign-off read, and missed setup by 110 ps at the ports where the top's sign-off missed by 7.9 ps.
     - serious
     - ``make flat-timing`` reads each level's sign-off netlist and parasitics, the slice's for each instance, and counts the port budgets from the register that the top alone takes as reference. The gap was taken apart path by path (``runs/flat_timing.rst``).
     - ``make flat-timing`` in every mode at SS, FF and TT
     - passed: ``make flat-timing`` on route-3 and spine-26, and again on spine-27, passes in all 9 sessions, hold +11 ps at FF (``runs/signoff_fourth.rst``, ``runs/signoff_fifth.rst``, ``runs/flat_timing.rst``)
   * - 29
     - The clock between the levels was long and unshared: the top's registers hung from the port behind 25 delay buffers, so 5% derates applied to 0.6 to 0.7 ns on both sides, the delay buffers scaled with the corner, and hold took 1,257 buffers on the paths between the levels (``clock_levels`` 86.3 ps against 72.6, top skew 31.2 ps).
     - serious
     - The top's register trees hang from the trunk's second repeater with a return leg, the routed balance takes the mean of both corners, and the tree's skew is bounded at 20 ps (``runs/clock_plan.rst``).
     - ``make check-clock``, ``make hold-classes``
     - passed: ``clock_levels`` 55.8 ps against 73.4 ps allowed, top skew 27.3 ps; 5,608 hold buffers at the top, 29 of them between the levels (spine-26, ``runs/clock_plan.rst``); the same clock figures on spine-27 in the fifth sign-off
   * - 30
     - The write rate was read at one seed. At seeds 2 to 5 the commit port's window gave 31.894 to 32.000 GB/s.
     - serious
     - A cycle trace found no lost commit slot while a slice held a ready commit. The slots are lost to the slices' readiness (payload SRAM port, set lock, snoop answers), and the unit never held back a credit. The figure is the sustained rate taken on ``wreq_`` at the lowest of five seeds, with the commit port's window rate beside it (``doc/verification.rst``, Rates over seeds).
     - ``+test=workload`` at seeds 1 to 5
     - passed: 32.000 GB/s on misses and snooped lines at every seed, no credit stall; commit window 31.886 to 32.000 (misses) and 31.471 to 32.000 (snooped) (bench at commit 92cfee9)
   * - 31
     - The RTL took host reads and writes at L0 in turn, while the plan put host reads first, so a test written from the specification failed the RTL and mutant 94 (slice 5's reset turn) survived.
     - lesser
     - The specification takes the RTL's turn, write first after a core reset, because a fixed order lets a stream of host reads hold back writes. The turn orders a read and a write of one line that are ready together.
     - ``+test=bist`` (a write and a host read of one line meet at L0 in every slice after a BIST run, in both orders)
     - passed: mutant 94 caught by ``+test=bist`` (``signoff run --only design,bench,mutants``, 26 of 30 and 17 of 20 in control)
   * - 32
     - The top's DRC reads the SRAMs inside the slice's GDS as empty cells, so the slice's vias onto their M4 supply bars stand alone and break M4.W.3.
     - lesser
     - None in the design: a ``tool:`` row in ``signoff/pending``. ``make check-sram-bars`` stands in. It reads sign-off's drc items and violations list and fails on any drc item but M4.W.3's that did not pass, on any marker of another rule that sign-off judges, on an M4.W.3 marker off an SRAM's M4 pin shape, and on a count of markers in the rules that sign-off leaves unjudged (those that stock blocks break too) that differs from sign-off's.
     - sign-off drc of the top, ``make check-sram-bars`` and its bad cases
     - open (``tool:`` row): on spine-27 rebuilt to its DEF digest, 10,285 M4.W.3 markers all on SRAM pins, no marker of another judged rule and 404,183 unjudged markers in 15 rules, as sign-off counts them; on spine-28, 8,604, none and 417,040 in 16 rules; on spine-29 in the sixth and seventh sign-offs, 8,604, none and 417,051 in 16 rules. ``make check-sram-bars`` passes on all three, and its three bad cases are refused (``runs/signoff_sixth.rst``, ``runs/signoff_seventh.rst``)
   * - 33
     - The 1.1 GHz grade's top swap timed release 1.0's top on parasitics extracted before its last slew repair, with ten nets and their new buffers missing. The swap read +7.9 ps, and sign-off read ``wreq_tag[8]`` -32.7 ps, ``u_bist.idle_q[3]`` -25.0 ps and ``cpl_tag[1]`` -13.7 ps at SS.
     - serious
     - The grade extracts release 1.0's routed DEF itself before the swap, and the layout log check stops on parasitics that do not match the netlist (STA-1647, 1654, 3192, 3366).
     - the log check on the first swap's log, the grade top's sign-off timing at SS
     - passed: the layout log check stops on the first swap's log (STA-1654, STA-3366); sign-off of top grade-1 at 909 ps, setup +6.2 ps at SS in ``func`` (``runs/grade_1g1.rst``)
   * - 34
     - The grade's sign-off ran the bench and the power workload at 1.0 ns, because both grades shared the design file. The write rates then read 32.000 GB/s against 35.2, and the workload's clock did not match the constraints' 909 ps.
     - serious
     - Each grade has design files of its own, generated by ``scripts/grade_designs.py`` with the core clock at 909 ps and checked by ``make check-configs``. The top counts each slice at the power of the grade slice's sign-off.
     - the grade's sign-off bench and power, ``make check-configs``
     - passed: the bench at 909 ps gives 35.204 GB/s on both rates, and power passes, in the sign-off of slice grade-1 and of top grade-1; ``make check-configs`` passes and refuses the 0.91 ns case
   * - 35
     - Flat timing read no SLVT views, so the grade's swapped cells were empty boxes and their paths were cut: ``u_bist.idle_q[3]`` read +396.3 ps flat where it is -24.3 ps with the views.
     - serious
     - Flat timing reads the SLVT views, and a cell without a library view (STA-0198, 9702) stops it.
     - ``make flat-timing`` on the grade at 909 ps and at 1000 ps
     - passed: ``make flat-timing`` on grade-1, 9 of 9 sessions at 909 ps (setup 0.0 ps at SS, the head latches; hold +6 ps at FF) and at 1000 ps
   * - 36
     - The equivalence of the routed netlists refused the grade's SLVT cells, and the grade had no synthesis folder to start from.
     - serious
     - The equivalence job reads the SLVT views, and the grade imports release 1.0's synthesis folders.
     - ``make equiv-views`` on the grade
     - passed: ``make equiv-views`` on grade-1, both levels equivalent
   * - 37
     - The scan shift run through the whole unit found no chain report of the top in the grade's folder.
     - lesser
     - The grade imports the top's chain report with its synthesis and placement.
     - ``make scan-shift-unit`` on the grade
     - passed: ``make scan-shift-unit`` on grade-1, 8 of 8 chains, and the cut chain failed alone
   * - 38
     - The grade's layouts judged at 1.0 GHz ran under release 1.0's names and were compared with release 1.0's recorded figures, which they cannot match.
     - lesser
     - They record under names of their own (``bisf_slice_1g1_spec``, ``bisf_top_1g1_spec``).
     - sign-off record of the grade's runs
     - passed: slice grade-1 at 1.0 GHz recorded as ``bisf_slice_1g1_spec`` (SIGNOFF PASS)
   * - 39
     - The exception on the scan hops into the slices cited the top's equivalence, which holds the slices' ``scan_in`` pins low and so proves nothing about them. The slice view that asks for it depends on the period at which it is written: ``scan_in[2]`` to ``scan_in[7]`` get 602.7 ps of setup at SS from a view written at 909 ps and 148.2 ps from one written at 1000 ps.
     - lesser
     - The constraint cites the slice's own equivalence, which holds ``scan_en`` at 0 and leaves ``scan_in`` free, so no functional output of the slice depends on it, and it gives the hops from ``clk`` to ``clk`` a second cycle, with hold on the first edge. A false path on every hop left the hops that cross to ``ring_clk`` without their one-cycle bound (sign-off's constrained check failed on top grade-1), and one ending on the pins matched no path (its exceptions check failed). The integration notes give the view's period dependence.
     - ``make equiv-views`` (slice), the constraint's reason
     - passed: ``make equiv-views`` on grade-1 (the slice with ``scan_en`` at 0 and ``scan_in`` free); the view's period dependence is in the integration notes, 1.1 GHz grade
   * - 40
     - The swap's hold step ran in ``func`` at FF only, with 5 ps of margin, the same as the 4 to 6 ps that flat timing reads below a slice alone, and no setup was timed after it gave swaps back.
     - lesser
     - 8 ps of margin, hold at FF in ``func`` and ``shift``, then setup and hold at SS on the result, which stops the flow on a setup miss.
     - the grade's flow logs, ``make flat-timing`` on the grade
     - passed: the grade's flow logs (the slice gave one swap back at FF in ``func``, none in ``shift``; setup at SS after the hold steps +7.9 ps at the top in the layout tool's reading), flat hold +6 ps at FF at 909 ps
   * - 41
     - A clean build of the grade rebuilt release 1.0's top under the scan-hop exception that the grade had added to the top's constraints. The repair after the clock tree took another course, and the top had 39,281 cells in place of 37,341. The swap on that top left ``hrd_valid`` to the read head's clock gate 1.5 ps short at 909 ps in sign-off.
     - serious
     - The second cycle applies only with a grade's slice views (``SCAN_HOP_CYCLES`` 2), and release 1.0's build keeps its one-cycle bound. ``make check-release-layouts`` holds release 1.0's DEFs to their digests before the swap.
     - ``make check-release-layouts``, ``make signoff GRADE=1g1`` from a clean checkout
     - passed: build of 2bb220d from an empty folder and its run from a clean checkout (``make check-release-layouts`` passed, and grade-1's DEFs and sign-off figures came out as signed off); the check fails on the clean build of 098eebd (``runs/grade_clean_build.rst``, ``runs/grade_release_run.rst``)
   * - 42
     - A double-bit error that includes a state bit. The lookup that rewrote the way as U took the way's former state from the damaged word's state field, which a flipped bit can change. A valid entry whose flips made the field read I counted twice in ``VALID_COUNT``, and an invalid word whose flips made it read S, E or U was not counted, so the slice read idle and a memory BIST start ran and erased the U way. No tracked line was lost.
     - lesser
     - Every filter word carries four copies of its valid flag in the uncoded bits 63:60, which the two flipped bits of an uncorrectable word never reach. The U rewrite counts the way as new unless three or more copies are set.
     - ``+test=errors`` (U ways made of an invalid word with flips 51 and 10, 52 and 10, 51 and 52, and 59 and 51, and of S and E entries with flips 51 and 10, 52 and 10, 59 and 51, and 53 and 52)
     - passed: bench in the seventh sign-off (release 1.0.1, commit 78db8db); on the RTL of commit a6196f1 the same run fails (``VALID_COUNT`` 0 where 1 is expected, and 2 where 1)
   * - 43
     - The top rebuilt on the slice of row 42 (spine-28) routed one subtree of its register tree late: the 362 registers below ``clkbuf_4_2_0_clk`` arrived 17 to 28 ps after the registers' mean at SS, 30 ps of it on the wire into that buffer, and the top's registers spread over 36.2 ps against the 30 ps allowed.
     - lesser
     - A routed clock ECO ahead of the setup ECO takes a late subtree's clock one level up the tree and puts delay buffers ahead of it while the spread narrows (``flow/top_clock_eco.tcl``).
     - ``make check-clock`` in ``make signoff``
     - passed: ``make check-clock`` on spine-29 in the seventh sign-off, 28.5 ps at SS and 20.8 ps at FF against 30 ps, where spine-28 read 36.2 ps (``runs/signoff_sixth.rst``, ``runs/signoff_seventh.rst``)
