Verification
============

Top-level testbench
-------------------

The testbench ``bisf_tb`` drives ``bisf_top`` at its ports only and checks every output against a transaction-level reference model of the interface specification. It is written from the specification alone. The simulator builds it with ``--binary --timing``, and each run is selected by plusargs. The files are:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/bisf_tb_pkg.sv``
     - Types, register addresses, the slice and set hashes, a seeded random source and the failure report
   * - ``tb/bisf_ref_model.sv``
     - Class ``bisf_ref_model``: the scoreboard, the host caches and the set of hosts that the filter may name for each line
   * - ``tb/bisf_tb.sv``
     - Clocks, resets, the link senders and receivers, the 16 host models, the ring master and the runs
   * - ``tb/sram/*.sv``
     - Simulation models of the three SRAM macros

``clk`` runs at the period given by ``+period_ns``. ``ring_clk`` runs at 10 ns, offset by 3.3 ns from the core clock, and the reset run moves its phase by 0.37 ns for every access that it places a core reset in. ``+seed=N`` selects the random stream (default 1). Every run has a watchdog of 2,000,000 cycles and a progress limit on every wait. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason, followed by ``$error``. The design's own assertions are switched on when the first core reset ends, because the gate-level runs of sign-off start from random states that no reset has cleared yet.

Link partners
~~~~~~~~~~~~~

The senders start with zero credits after every core reset and never send without one. A write's beat 1 follows beat 0 after zero to a few idle cycles, and carries random address, requester ID and tag, which the unit must ignore. Write masks are all ones, random or all zero. The receivers return their credits one per cycle once the unit has returned its first credit after a reset: 16 beats for the memory port, 16 messages for the BISnp receiver and 8 per completion lane. The memory port needs more than 8 beats, because its credit loop through the unit's commit arbiter spans 9 cycles. With 8 beats the workload run measured 28.4 GB/s, 8 beats in 9 cycles. Each freed entry is returned after a delay that a run may set, to apply back-pressure.

Each of the 16 host models answers every BISnp that names it with one BIRsp carrying the message's BITag, on a free lane with a credit. It answers BISnpInv with RspI, and BISnpData with RspS or RspI as the run chooses (RspI when it has dropped the line). A run sets the answer delay, a range or the exact round trip of the workload, or holds a line's answers until it releases them. A host issues a shared or own read only when it has no read of the line outstanding, and may drop a clean line without telling the unit. Before every core reset the hosts drop every line, as the specification requires.

Checks
~~~~~~

The scoreboard keeps every write from its beat 0 on ``wreq_`` and every host read from ``hrd_``. It checks the following.

* Commits. Both beats leave in consecutive cycles with the same address, and beat 0 starts with two memory credits in hand. Data and masks equal those of the oldest outstanding write of the line, and a match with a younger write is reported as an order fault. Every write commits exactly once, and never before its beat 1 has arrived.
* Coherence. At every commit no host that the model knows may cache the line. A host gets the line at its read-tracked completion and loses it when it sends RspI.
* Completions. There is exactly one per write and per host read, on the lane of the line's row, with the right ID, tag and kind. A write done leaves only after beat 1 of the commit, and the read-tracked completions of one line keep their order on ``hrd_``.
* Exclusivity. An own read is tracked only when no other host holds the line, and a shared read only when no other host holds it exclusive.
* BISnp. The host vector is not zero, the tracker is a write tracker (0 to 27) or a read tracker (32 to 39), and the BITag carries the line's slice and the current epoch. A BITag has at most one BISnp outstanding. BISnpData comes only from a read tracker and names one owner, and a write tracker snoops only a line with an outstanding write. Every host named must be one that the filter may name: from its read-tracked completion until it answers a BISnpInv of the line, or a BISnpData with RspI, or until a write of the line commits. A host whose read of the line is still outstanding may not be named before that read's completion has left. After a double-bit error every host may be named for every line of the set.
* Credits. The unit never holds more than 8 write, 4 host read and 4 BIRsp credits per lane outstanding, and returns all of them when idle. It never sends on ``cmt_``, ``bisnp_`` or ``cpl_`` without a credit.
* Resets. No valid or credit output is high from the ninth cycle of a core reset until its end, which leaves the valid outputs of cycles three to eight, low by the interface specification (Clocks and resets), unchecked. ``ring_out_valid`` stays low from the third ``ring_clk`` cycle of a ring reset until three cycles after it. The epoch is one higher after a core reset alone and 0 after one that overlaps a ring reset.
* Ring responses. The data flit follows the header, and the header has the response kind and the request's address. An error response carries data 0, a write response echoes the written data, and exactly one response arrives per request.
* Error counters. After the workload and at the end of the errors run, ``STALE_RESPONSES`` and the ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and ``PROTOCOL_ERRORS`` of every slice equal the errors that the run caused since the last core reset, which is zero unless it injected them.

``+inject_bench_error`` flips one bit of the first expected commit data, so that the scoreboard's comparison is seen to fail.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - What it checks
     - Cases
   * - ``+test=workload``
     - Uncontended miss latency in every slice, which must be 12 cycles. Uniform random misses on five seeds of 400 lines each, then sequential lines, a 4 KiB stride and a stream aimed at one slice, each at the full input rate. Then five seeds of 160 random lines, each line read by 1 to 16 hosts (own reads for some single sharers), are written seed by seed with every BISnp answered so that its last BIRsp comes exactly 249 cycles after it, while a host reads each line again as soon as its commit has left. Every BISnp must name exactly the line's sharers. Every error counter of the unit must then read zero.
     - Figures ``miss_latency_cycles``, ``miss_write_gbps``, ``seq_write_gbps``, ``stride4k_write_gbps``, ``one_slice_write_gbps``, ``snoop_write_gbps`` and ``snoop_round_trip_cycles`` (mean cycles from a BISnp to its last BIRsp). The two rates on random lines are the lowest over the five seeds, and each seed's rate is printed. Review rows 4, 5, 6, 7, 9, 17, 19 and 23. This run is the activity for power.
   * - ``+test=bist``
     - A march over all 88 macros started from the ring. ``BIST_CYCLES`` read over the ring is the figure, and must be at least 5,120 and under 5,600. Every ``BIST_RESULT`` must be clear and L0 closed during the run. Starts are refused with a valid filter entry and with a write waiting for BIRsp, and the filter keeps its entries. Writes and host reads sent during a run, with a second request, are served only after the run and the filter initialization. A stream of host reads meets a start, and one more read is sent at the cycle where the hold closed. A core reset in mid-run clears the run, and the unit then works. In every slice a write and a host read of one line wait out the first run after the reset and must be served write first: the write commits with no BISnp, and the read is tracked after it. The same pair waits out the run with traffic, after every slice has taken a write last, and must be served read first: the read is tracked, and the write then snoops exactly the reader before it commits. The slice of a read sent at the start of that run is not judged, because that read may wait out the run too and meet the pair.
     - Figures ``bist_cycles`` and ``bist_macros_passed``. ``model_bist_start_on_accepted_read``. The order in which L0 takes a host read and a write. Review rows 11 and 25.
   * - ``+test=collisions``
     - Beat 1 held back by up to 37 cycles. Three writes and a host read of one line, with and without a sharer that holds the first write. Host reads and write misses of one set back to back, then write hits while two more lines of the set are read, with exact BISnp vectors and ``VALID_COUNT``. A ninth read into a full set evicts one line with BISnpInv to exactly its sharers, the evicted line's next write does not snoop, and a write to a line being evicted waits for the eviction's BIRsp and does not snoop. Eight writes waiting for BIRsp hold every way of a set in every slice, and a ninth read waits until one commits and takes its way without an eviction, while write misses to other sets of the slice each leave on ``cmt_`` exactly 12 cycles after ``wreq_``, and so do four misses beside a waiting eviction. BISnpData to an E owner answered RspS and RspI, own reads against sharers and by the only sharer, reads by the owner of an E line. Writes that wait for BIRsp fill every write tracker of every slice, with ``TRACKER_LIMIT`` at 23 in the even slices, while ``SLICE_STATUS`` counts exactly that many active trackers and two more writes to lines already being written queue behind them. The answers then return youngest first. Every read tracker of every slice sends BISnpData to an E owner at once, every second owner answers RspS and the others RspI, and a write to each line then snoops exactly the hosts that remain. In every slice two write misses to one set, sent back to back, leave on ``cmt_`` 12 and 14 cycles after their beat 0, because the set lock keeps the second at L0 until the first has decided at L3.
     - ``model_completion_before_bisnp``, ``model_victim_after_first_pass``, ``model_read_overtakes_write_at_l0``, ``model_same_set_back_to_back``, ``model_line_order_after_wake``. Review rows 1, 3, 15, 20, 21 and 22.
   * - ``+test=errors``
     - First, each slice takes a double-bit error that includes a state bit, in slices 0 to 3 in the word that invalidates an S entry and in slices 4 to 7 in the word that allocates an S or E entry. Each U way made of these words must count exactly once in ``VALID_COUNT``, and those of slices 0 to 3 must keep their slices from idle and have a memory BIST start refused until a core reset clears them. Four single-bit errors injected one after another into one entry: each costs a miss in the set exactly one extra cycle (13), ``ECC_CORRECTED`` counts each, the next miss takes 12 again, and the entry keeps its sharers. A double-bit error in two tag bits: the write that meets it and every later write to a line of the set send BISnpInv to all 16 hosts, a shared read sends BISnpData and an own read BISnpInv to every other host, ``ECC_UNCORRECTABLE`` counts once and the U way stays valid. BIRsp to idle trackers, from hosts not pending, twice in one cycle and RspS to BISnpInv count in ``PROTOCOL_ERRORS`` and release nothing. Unmapped addresses, writes to read-only registers and hop counts of 9 and 15 return errors. ``TRACKER_LIMIT`` range and a limit of one. A BIRsp from before a core reset, with the old BITag and with the new write's tracker, counts in ``STALE_RESPONSES`` and does not release the write, and one stale response on every lane in one cycle counts eight more. Every slice gets eight responses to idle trackers in one cycle, one on each lane, which count in its ``PROTOCOL_ERRORS``. Single-bit errors through ``ERR_INJECT`` then flip every fifth bit of the code word in each slice, starting at the slice number, so that the slices together cover all 60 coded bits, and each slice ends with a flip of an uncoded bit (63:60), which is no error. The write that meets each flip comes right behind a host read's decision in the slice or right ahead of two more host reads, it snoops exactly the line's sharer, and the entries written around it keep theirs. A shared read of a line that keeps its own way in a U set sends BISnpData to every host but the reader, and an update reaches L0 as a lookup that met a single-bit error leaves L1, at a different gap in each slice. Every error counter is then checked. No run checks that the write-back of a corrected word, or a copy flipped by ``ERR_INJECT``, leaves the four copies of the valid flag as the next uncorrectable word needs them.
     - ``model_stale_birsp_after_reset``. Review rows 2, 24 and 26.
   * - ``+test=resets``
     - Random traffic throughout. Both resets at their minimum lengths from time zero. A core reset alone with random valid inputs during it: all traffic is dropped, and a write beat and a host read are sent in the cycle after the first credit. A ring reset alone during an access: the response is lost, flits in the three ignored cycles change nothing, a read in the fourth cycle is answered, and core traffic goes on. Both resets at their minimum lengths together, with the ring reset inside the core reset and the core reset inside the ring reset. Reads during a core reset return errors. A core reset placed in each of the first 16 ``ring_clk`` cycles of a read and of a write of ``TRACKER_LIMIT``: a read returns the old value or an error, and the register holds its reset value afterwards. A write header to slice 0 is cut by a ring reset where its data flit would come: no response returns and ``TRACKER_LIMIT`` keeps its value.
     - Review row 12.
   * - ``+test=faults``
     - Three SRAM cells whose value no function depends on are stuck at one by plusargs of the SRAM models (``+stuck_way``, ``+stuck_payload``, ``+stuck_tracker`` with an instance path): bit 63 of a way word, which is uncoded and one of four copies of the valid flag that only an uncorrectable word's vote reads, payload word 63 and tracker word 31, which ``TRACKERS`` = 28 leaves unused. A march must then set exactly those macros' bits in ``BIST_RESULT``. Meanwhile 65,600 BIRsp to trackers that wait for nothing flood slice 2 on all eight lanes, after which its ``PROTOCOL_ERRORS`` reads FFFF (saturated), the next slice 0 and ``STALE_RESPONSES`` 0. Then every write tracker of each slice with a stuck payload or tracker cell holds a write waiting for BIRsp, with data bit 255 of beat 1 and requester ID bit 11 clear, and each must commit and complete unchanged. The run is made twice: with the cells in slice 3's way 5, slice 6's payload and slice 0's tracker SRAM 1, and at ``+seed=2`` in slice 1's way 0, slice 5's payload and slice 5's tracker SRAM 0.
     - The march's fail path, the counters' saturation and the payload and tracker SRAM address of every write tracker. The run fails if it names no stuck cell.
   * - ``+test=random +seed=N``
     - Shared and own reads, writes and silent drops on 32 lines, ten of them in one set, with answer delays from 0 to 300 cycles, back-pressure on every receiver and idle cycles between beats. An even seed also limits two slices to one to four write trackers.
     - Full sets, evictions, same-line chains and tracker limits under random timing.

Rates over seeds
~~~~~~~~~~~~~~~~

The five seeds of the workload (1 to 5 at ``+seed=1``) hold as many lines together as the single stream that they replace, 2,000 misses and 800 snooped lines. Five seeds at that stream's length would add about 39,000 cycles, about 8 s, which the bench's budget of 40 s for all runs does not hold.

The figures ``miss_write_gbps`` and ``snoop_write_gbps`` are the sustained rate: the lines that the unit took on ``wreq_``, from the first line's beat 0 to the last line's beat 1, at the lowest of the five seeds. The bench offers every line as soon as it holds a credit, and the unit holds back credits whenever its ingress, its slices or its trackers cannot keep up, so a unit that cannot sustain the rate stalls the stream and the figure falls. Every line must still commit with its own data, which the scoreboard checks. Each seed's line also gives the commit port's rate between 25% and 95% (20% and 95% for snooped lines) of the stream's commits, and the cycles in which a due beat waited for a credit.

The commit port's window rate falls short of 32 GB/s at some seeds, while the unit took every line at full rate. The commit port runs at exactly the offered rate, so a commit that becomes ready a cycle late leaves an empty slot that is never made up, and the stream's last commits leave that much later. A cycle trace of seeds 2 to 10 found 88 such slots and, in every one, no slice held a ready commit that was not granted. The late commits come from the slices: a slice whose payload SRAM is read by a commit cannot store new beats in that cycle, so it handles one line every four cycles while a run of lines falls into it; two lines of one set wait on the set lock; and a snooped line is ready when its last BIRsp arrives, which the snoop's place in L0 and the hosts' answers spread over 264 to 281 cycles. The loss is latency, not rate: the slots lost stay bounded, because no credit was ever held back.

The rates below come from ``signoff run --only design,bench`` on the RTL with the write request port register (12-cycle miss latency) at commit 92cfee9, 41 s for all runs.

.. list-table::
   :header-rows: 1

   * - Seed
     - Misses, taken
     - Misses, commit window
     - Snooped, taken
     - Snooped, commit window
   * - 1
     - 32.000
     - 32.000
     - 32.000
     - 31.733
   * - 2
     - 32.000
     - 32.000
     - 32.000
     - 31.471
   * - 3
     - 32.000
     - 32.000
     - 32.000
     - 32.000
   * - 4
     - 32.000
     - 32.000
     - 32.000
     - 31.866
   * - 5
     - 32.000
     - 31.886
     - 32.000
     - 31.733

No seed had a cycle without a credit. A run with 2,000 misses and 800 snooped lines per seed, made once outside sign-off on the same RTL, gave commit window rates of 31.977 to 32.000 GB/s on misses and 31.578 to 32.000 GB/s on snooped lines. At 4,000 snooped lines some sets overflow, and the BISnp of the evictions then fail the run's rule that every BISnp names exactly the readers of a written line.

Surviving mutants
~~~~~~~~~~~~~~~~~

The last mutant run (``signoff run --only design,bench,mutants`` on the RTL with the write request port register, 12 minutes) caught 26 of the top's 30 mutants over all modules (85% needed) and 17 of its 20 in control logic (70% needed). The command's own proof of the survivors did not finish at this size, so each verdict below is a reading of the RTL, not a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - ``commit_free_index[4]`` stuck at 0 in the free compare of a write tracker
     - Equivalent: it adds a match for index 29, which no tracker has with 28 trackers.
   * - The snoop round-robin pointer inverted or stuck (two mutants)
     - Equivalent at the ports: the pointer orders BISnp only among trackers of one slice that are ready at once, which always hold different lines, and the interface specification leaves that order free.
   * - The tail bit of write slot 0 stuck at 1 in the predecessor match
     - Equivalent: an active slot 0 that is not its line's tail always has the tail active on the same line, so the predecessor index and its valid flag do not change.
   * - The ring node's ``state <= IDLE`` condition on ``in_data`` stuck at 1
     - Equivalent: the held write data is reloaded by every complete access before it is used.
   * - The beat-1 flag of write slot 2 set by any write's beat 1
     - Equivalent: beats arrive in order from one queue, and the flag is cleared at allocation.
   * - A constant bit inverted in the ``unknown_any`` branch of the decision
     - Equivalent: that branch always snoops, so the flag is never read.

The reset value of the L0 read preference inverted in slice 5, which survived the earlier mutant runs, is caught by ``+test=bist``, whose first run after the reset then finds the host read served first in that slice. The same mutant, applied by hand to a copy of the RTL, fails that check, and a copy whose L0 always prefers the write fails the check of the second run. The enable of the filter write's way register in slice 5 stuck at 1 was caught by the errors run until the write port register moved every write one cycle later against host reads and BIRsp. The errors run and the same-set case of the collisions run now send their timed writes ``WRITE_PORT_CYCLES`` earlier, and catch it again.

The fifth, sixth and seventh full sign-offs gave the top the same figures and the same seven survivors. Their slice runs caught 29 of the slice's 30 mutants and all 20 in control logic. The survivor, mutant 5, holds the compare ``i > int'(last)`` of ``bisf_round_robin`` at 0 in the commit pick (``u_commit.u_pick.upper``). In the mutant netlist this is the compare of bit 9 alone, so write tracker 9 never joins the requests above the last grant. It is then picked only by the lower search, which takes the lowest ready tracker, that is, only when no other tracker above the last grant and none of trackers 0 to 8 is ready. For that tracker the round robin becomes a fixed priority. The command's own proof of the survivor stopped at its conflict limit.

The survivor is not equivalent at the ports. When tracker 9 and a tracker above the last grant are ready together, the two writes leave on ``cmt_`` in the other order. The interface specification leaves the order of different lines free, so that alone is allowed. Under sustained load, however, trackers 0 to 8 can be ready again each time the pick wraps, and tracker 9 then waits with its write and its completion for as long as the load lasts. No run measures how long a ready write waits for the commit port, and every run drains its traffic, so the held write commits late but commits, and the scoreboard passes. It is a test gap. A test that keeps one slice's trackers busy behind a held commit port and bounds every write's wait would catch it. No run of the testbench has that test yet, so the survivor stays listed here as a test gap.

Equivalence
-----------

In the seventh full sign-off, sign-off proved the routed netlist of the slice (route-4) equal to its synthesized netlist at every compare point. Its comparison of the synthesized netlist with the RTL passed but is not a full proof. Of its 28,661 compare points (454 outputs, the next state, clock and reset of each of 9,078 registers, and 973 macro inputs), 88 were left undecided and rest on random simulation alone, 64 runs of 20,000 cycles that found no difference. Both comparisons hold ``scan_en`` and ``test_mode`` at 0 and leave out the eight ``scan_out`` bits.

.. list-table::
   :header-rows: 1

   * - Undecided points
     - Count
   * - Bits 53, 54 and 55 of the write data (``wd_in``) of each way SRAM, ``u_way_0.u_mem`` to ``u_way_7.u_mem``, and bit 59 of ``u_way_4.u_mem`` to ``u_way_7.u_mem``
     - 28
   * - Next state of ``u_sf_decide.s3_syndrome`` (51 of its 56 bits), ``u_sf_decide.s3_unfixed`` (8 bits) and ``u_sf_decide.s3_error``
     - 60

Every one of these points is SEC-DED logic. Bits 53 to 59 of a way word are its check bits, and the three registers hold the syndromes of the eight words read at L2 and the error flags derived from them. The log of the comparison shows only that the solver left these points undecided at its conflict limit, so the reason is not known.

The project's own equivalence job of the same run (``make equiv-views``, Integration notes, View checks) proved the synthesized netlist equal to the synthesis tool's own reading of the RTL at every output and every macro input pin, these 28 SRAM bits included, from a reset and with ``scan_en`` at 0, and left no point open. It does not pair registers, so the syndrome registers are covered there only through the outputs and SRAM inputs that they drive.
