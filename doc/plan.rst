riversdale-bisf design plan
===========================

riversdale-bisf is the back-invalidate peer-write tracker and snoop filter of a CXL 3 fabric switch. Peers write to shared HDM-DB device memory through it. Before a write goes to the memory port, the unit looks its line up in an inclusive snoop filter. When no host may cache the line, the write commits at once. When hosts may hold it, a BISnpInv goes to every sharer, and the write commits only after every BIRsp has arrived and the filter entry has been invalidated. Host reads of the same memory are reported to the unit, which records the reading host in the filter and snoops other hosts first where the kind of read requires it.

The unit is built in ASAP7 at 1.0 GHz from eight identical slices (``bisf_slice``, instances ``u_slice_0`` to ``u_slice_7``) and a top (``bisf_top``) that sits in the spine between them. The ports, registers, resets, credit rules and the outcome of colliding requests are given in the interface specification.

Unit structure
--------------

Line addresses are 46 bits (byte address bits 51:6). A line belongs to the slice given by the XOR of the 3-bit groups of its address (bits 2:0, 5:3, and so on up to bit 45). Sequential, page-strided and power-of-two strided streams therefore spread over all eight slices. The top drops bits 2:0 on the way in and restores them from the slice number on commit and BISnp, so the slice works on bits 45:3 and needs no identity pins. The register ring addresses nodes by hop count for the same reason.

Every slice holds the filter and the trackers for its own lines. The top distributes requests and host reads, returns BIRsp, arbitrates the shared commit, BISnp and completion links, and contains the register ring master and the memory BIST controller.

Slice
-----

Units
~~~~~

The slice contains the following units, one module each. SRAMs, clock gates and synchronizers sit behind wrappers.

* Ingress queues for request beats (8 entries) and host reads (4 entries). BIRsp arrive on eight lanes without a queue.
* The tracker allocator, a bit-map allocator whose combinational tree finds a free tracker in one cycle ("DMMU: Dynamic Memory Management Unit", section 3).
* The tracker table, in flops, with the same-line compare against every active tracker and every victim line.
* The filter pipeline (L0 to L3) with SEC-DED encode, check and correction.
* Snoop issue and BIRsp collection.
* Victim handling for evictions.
* Commit and completion control, which also schedules the payload and tracker SRAM ports.
* The ring node with the slice's configuration and status registers.
* One BIST collar per macro, eleven in all.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Address
     - Contents
   * - Way SRAM
     - ``fakeram_256x64``
     - 8
     - set index
     - one filter word per set (below)
   * - Payload SRAM
     - ``fakeram7_64x256``
     - 1
     - ``{tracker[4:0], beat}``
     - one 256-bit beat of write data
   * - Tracker SRAM 0
     - ``fakeram_32x46``
     - 1
     - ``tracker[4:0]``
     - bits 31:0 byte mask of beat 0, bits 45:32 tag 13:0
   * - Tracker SRAM 1
     - ``fakeram_32x46``
     - 1
     - ``tracker[4:0]``
     - bits 31:0 byte mask of beat 1, bits 33:32 tag 15:14, bits 45:34 requester ID

The set index is line address bits 10:3 XOR bits 18:11. Since the tag holds bits 45:11, a victim's full line address is rebuilt from its word and its set (bits 10:3 are the set index XOR tag bits 7:0).

.. list-table:: Filter word
   :header-rows: 1

   * - Bits
     - Field
   * - 34:0
     - Tag, line address bits 45:11
   * - 50:35
     - Sharer vector, bit 35+h for host h
   * - 52:51
     - State: 0 I (invalid), 1 S, 2 E, 3 U (uncorrectable, see below)
   * - 59:53
     - SEC-DED check bits
   * - 63:60
     - Valid flag (state not I) as written, four copies, not covered by the code

The code is an extended Hamming code over word bits 52:0. Data bit i takes the i-th Hamming position from 3 upward that is not a power of two, so the 53 data bits fill positions 3 to 59. Check bit j (word bit 53+j, j from 0 to 5) is the XOR of the data bits whose position has bit j set. Check bit 6 (word bit 59) makes the parity of bits 59:0 even. The all-zero word is a codeword and means an invalid entry, so initialization writes zeros. The copies of the valid flag are read only when a word is uncorrectable (see below).

On a read, the 6-bit syndrome s is the stored check bits 5:0 XOR those recomputed, and p is the parity of bits 59:0. A word with s and p both zero is clean. With p set and s at most 59, one bit has flipped and is corrected. Its Hamming position is s, where a power of two names a check bit and zero names bit 59. With p clear and s nonzero, or with p set and s above 59, the word is uncorrectable.

The trackers keep their control state in flops.

.. list-table::
   :header-rows: 1

   * - Tracker
     - Count
     - Fields
   * - Write
     - ``TRACKERS`` (28, in the range 28 to 32)
     - line address 45:3, state, held (set, way), pending host vector, predecessor index, place in the arrival order
   * - Read
     - 8
     - line address 45:3, host, tag, kind, held (set, way), victim line address, pending host vector, predecessor index, place in the arrival order

Write trackers are numbered from 0 up to at most 31, and read trackers 32 to 39. This number is the tracker field of the BITag.

Filter pipeline
~~~~~~~~~~~~~~~

The filter takes at most one operation per cycle. An operation is either a lookup (of a write or a host read) or an update (a filter write decided earlier).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - Choose one operation: an update first, then a woken request, then a host read or the write at the head of its queue, in turn (see L0 order). Same-line compare against every active tracker and victim line. Set lock check.
   * - L1
     - Set index and enables to all eight ways through the collar input muxes. An update writes its word here.
   * - L2
     - Raw 35-bit tag compare in each way, hit select of sharers and state, registered. The syndrome of each way is computed in parallel and registered.
   * - L3
     - Decision (commit, snoop, allocate, evict, or wait) on the L2 result and the held-way mask of the tracker table, which by then holds every earlier decision on the set.

The read, compare and hit select of L2 are one cycle. The tag is compared without correction, because a correction in series would not fit the cycle (see Floorplan for the path). A lookup that needs to write the filter (an allocation, a new sharer, a corrected word) does not write from L3. Its write goes back to L0 as an update and is issued at L1, and the set stays locked until that write is done.

L0 order. Updates go first, then woken requests. When a host read and a write are both ready at the heads of their queues, L0 takes the one whose class it did not take last, and after a core reset it takes the write. A fixed priority would let a sustained stream of one class hold back the other. A stream of host reads, for example, would stall the writes and with them the commit rate. The turn also orders a host read and a write of one line that are ready together, because each takes its place in the arrival order as it leaves its queue (see Hazard rules).

ECC
~~~

When any way of the set shows a nonzero syndrome, L3 takes one extra cycle. In that cycle it corrects the words, compares the corrected tags again and decides on the corrected words. The extra cycle holds L0 to L2, and L1 reads its set again so that the way data are on ``rd_out`` when L2 can take them. The lookup's filter write, under the same set lock, writes back every corrected word of a way that no other tracker holds. A held way is left to its holder, which writes the whole word when it ends. There is no replay, so a stuck bit costs one cycle per lookup of its set and never blocks the set.

A word that is uncorrectable may have a wrong tag, so the slice cannot tell which line it tracked or which hosts hold that line. The slice then treats the way as an entry in state U: valid, with all 16 hosts as sharers, and matching every line of its set. This holds for the lookup that meets the word and for every later lookup of the set:

* A write snoops every host (BISnpInv to all 16) before it commits.
* An own read sends BISnpInv to every host but the reader, and a shared read sends BISnpData to every host but the reader.
* A host read needs no allocation, since the U entry already covers its line for every host. A valid way of its own line, if there is one, is updated as usual.

The lookup that meets the word rewrites it as a clean U word (state 3, sharers all ones, its tag as read, fresh check bits) with its filter write, unless another tracker holds the way. Later reads therefore see no error. A U way is never invalidated, never chosen as a victim and never allocated, until the filter is initialized after a core reset. The rewrite adds one to ``VALID_COUNT`` only when the way held no entry as last written. The state field of the damaged word cannot tell, because a flipped bit may lie in it, so the slice reads the four copies of the valid flag in bits 63:60 instead. A word that the code reports as uncorrectable has its two flipped bits in bits 59:0, which leaves the copies intact. The way counts as holding an entry when three or more copies are set. One more flipped copy then changes nothing, and with two of four set the U way is counted as new, so that the count can err only high and the slice never reads idle while it holds a U way.

This is safe because the filter stays inclusive. Whatever line the damaged word tracked, every host is still recorded as a possible holder of it, so no write to it can commit without a BISnpInv to every host, and no read can take ownership without the others being snooped. Invalidating the word, or keeping it only for the tag it shows, would not be safe. Two flipped tag bits make the word name another line, and the line it really tracked would then be written with no snoop. A holder's own write is also safe, because the holder read the word before it was damaged and writes its exact content. The cost is one way of capacity and a snoop of every host for writes to that set. A U entry counts as a valid entry, so memory BIST starts are refused until a core reset initializes the filter. The slice counts corrected words and every lookup that meets an uncorrectable word in its status registers.

Hazard rules
~~~~~~~~~~~~

The pipeline model checks these rules.

Set lock. An operation on a set leaves L0 only when no other operation on that set is between L0 and its end. A lookup ends when its L3 decision and any hold it takes are in the tracker table, or, when it writes the filter, when that write is done. An update ends when its SRAM write is done. A candidate whose set is locked stays at L0 and is tried again in the next cycle.

Arrival order. Every tracker takes its place in one arrival order of the slice when its request leaves the ingress queue, writes and host reads alike. The order is kept as an age matrix over the 40 trackers (one bit per pair), so it cannot wrap.

Predecessors. A request may pass L0 several times, once when it first becomes ready and again each time it is woken. At every pass it records as its predecessor the youngest active tracker on its line that arrived before it, if there is one, and then waits until that tracker is freed. A request never waits on a younger one, so the waits on a line form a chain in arrival order and cannot close into a loop. Order on one line is arrival order.

Victims. At every pass through L0, a request whose line equals the victim line of an eviction in progress waits until that eviction's filter update is done. It then passes L0 again and looks the line up afresh.

Held ways. Every active tracker holds the (set, way) that its lookup decided on: the way it hit, the way it allocated, or the victim it is evicting. Only the holder writes a held way, and every holder ends by writing it. Allocation takes an invalid unheld way, else an unheld valid way that is not in state U, chosen by a round-robin pointer of the slice. If every way of the set is held, the request waits and passes L0 again when a hold on that set is released.

BIRsp checks. A BIRsp whose BITag names a tracker that is not waiting for responses, or a host that the tracker is not waiting for, is dropped and counted as a protocol error. Responses whose epoch is not the current one never reach the slice (see Top).

Commit. A write tracker requests its commit only when both beats and both byte masks are stored and its lookup has decided commit, either on a miss or after all BIRsp have arrived and its held way has been invalidated.

Transaction flows
~~~~~~~~~~~~~~~~~

Write miss. Beat 0 allocates a write tracker at the slice input, the payload SRAM and tracker SRAM 0 take beat 0 and its mask, and the lookup enters L0. Beat 1 follows into the payload SRAM and tracker SRAM 1. L3 finds no hit and decides commit, and the filter is not changed. The tracker requests the commit, and after the grant the slice reads both beats and both tracker SRAM words and drives the commit bus. The requester ID and tag read with them go to the completion queue, and the write-done completion is sent after beat 1 has left. The tracker is freed when its completion is granted.

Write hit. L3 finds the line valid in a way, holds that way, and sends one BISnpInv with the sharer vector as its host vector. Each BIRsp clears its host in the pending vector. When the vector is empty, the tracker issues an update that invalidates its held way, and when that write is done it requests its commit as for a miss.

Shared read against S. A shared read that hits a line in state S, or in state E owned by the reader, adds the reader to the sharers with a filter write. A shared read that misses allocates a way and writes the line in state S with the reader as the only sharer. The read-tracked completion is sent when the filter write is done.

Shared read against an E owner. When the line is in state E owned by another host, the read sends BISnpData to that owner first. On RspS the entry becomes S with the owner and the reader as sharers, and on RspI it becomes S with the reader alone. The read-tracked completion follows the filter write.

Own read. An own read that hits sends BISnpInv to every sharer other than the reader, if there is one, and then writes the entry E with the reader alone. An own read that misses allocates a way and writes the entry E with the reader alone.

Eviction. A host read that misses in a set with no invalid unheld way takes an unheld valid way as its victim. The read tracker records the victim's line address and sends one BISnpInv to the victim's sharers. Requests to the victim line wait on the victim compare. When every BIRsp has arrived, the read's update writes its own line into the way, and the read completes as above.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Ingress
     - Registers every ``wreq_`` input at the port, with no logic ahead of the port register, and computes the slice hash from the registered address in the next cycle. Keeps a credit counter per slice (8 request beats). Broadcasts one beat per cycle on the request bus with one valid per slice, in arrival order. Beat 1 goes to the slice of its beat 0. A beat whose slice has no credit stops the ingress. The 8 ``wreq_`` credits stand for the head register and seven stored beats. A beat in the port register was sent on one of them, so it always finds room. A credit is back on ``wreq_credit`` three cycles after its beat was sampled and can carry a beat in the fourth, so 8 credits carry one beat per cycle with four to spare.
   * - Host read routing
     - Registers ``hrd_`` and sends each read to its slice by the same hash, with a credit counter per slice (4 host reads).
   * - Response routing
     - Registers the eight ``birsp_`` lanes, drops and counts a response whose epoch is not the current one, and broadcasts all eight lanes to every slice as shared lane data with one valid per slice and lane.
   * - Commit arbiter
     - Grants one slice every two cycles, back to back, when it holds two ``cmt_`` credits. The granted slice drives its row's commit bus and the others drive zero. Each row's bus is OR-merged toward the west, where the two rows are merged into the ``cmt_`` output register. Line bits 2:0 are restored behind that register, from its address bits and the registered slice number, because the far slices' merged address leaves no time in its cycle for the hash (layout spine-5 in the runs); the cycle in which beat 0 leaves is unchanged.
   * - BISnp arbiter
     - Grants one slice per cycle over the whole unit, with the same OR-merge. Adds the epoch and slice number to the BITag and restores line bits 2:0.
   * - Completion arbiters
     - One per row, each granting one slice per cycle. Lane 0 of ``cpl_`` carries the north row (slices 0 to 3), lane 1 the south row (slices 4 to 7).
   * - Epoch
     - A 2-bit register that every core reset advances by one and that no reset clears.
   * - Ring master
     - The start and end of the register ring, with the top's own registers as the first node and slices 0 to 7 after it in placement order.
   * - BIST controller
     - Runs the drain, the march and the filter initialization, over a pipelined command bus to every collar.
   * - Reset
     - Synchronizes ``rst_n`` and ``ring_rst_n`` and pipelines a synchronous reset to each slice.

BITag is 11 bits, ``{epoch[1:0], slice[2:0], tracker[5:0]}``. The epoch protects a new write from a response to a BISnp that was sent before a core reset. Its value after power-up is arbitrary, since only equality with the current value matters.

No arbiter grants one slice in two consecutive cycles. A slice's request wire comes from a register, and the slice clears it with the grant that it receives, so the request that the top sees in the cycle after a grant is one cycle stale. The grant inputs are the only slice inputs that drive logic ahead of a register. Each passes through one gate into the request register, as well as into its grant register, and the slice budget below covers that gate. The commit arbiter grants at most once every two cycles in any case. Every arbiter is round robin over the requesting slices and must not leave a slot idle while a slice that it may grant is waiting.

Throughput and latency
----------------------

The figures in this section are arithmetic on the plan. The workload run measures them as ``miss_write_gbps``, ``snoop_write_gbps``, ``snoop_round_trip_cycles`` and ``miss_latency_cycles``.

Miss latency
~~~~~~~~~~~~

Beat 0 of a write that misses the filter leaves on ``cmt_`` 12 cycles after it is sampled, without contention, against the specification's limit of 14 cycles. One of the 12 is the write request port register. Without it, the slice hash behind the port missed setup by 7.9 ps at SS after the 500 ps input budget (``wreq_addr[41]`` into the ingress head, spine-19). There is no spine register. The request broadcast crosses about 700 um of spine within the top's 700 ps share of the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registers loaded at the end of the cycle
   * - 0
     - Top write request port register (beat 0 is on ``wreq_`` in cycle 0)
   * - 1
     - Top ingress head and the slice hash
   * - 2
     - Slice input, write tracker allocated
   * - 3
     - L0, payload SRAM takes beat 0
   * - 4
     - L1, way SRAMs take the set index, payload SRAM takes beat 1
   * - 5
     - L2
   * - 6
     - L3 and the commit request
   * - 7
     - Top grant
   * - 8
     - Slice grant
   * - 9
     - Payload SRAM takes the read address of beat 0
   * - 10
     - Slice commit bus register (beat 0)
   * - 11
     - Row merge into the top output register. Beat 0 is on ``cmt_`` in cycle 12 and beat 1 in cycle 13.

Rates
~~~~~

The commit port carries 32 bytes per beat and a line in two beats, so it moves one line every two cycles, 64 bytes per 2 ns or 32 GB/s. This equals the target, so the commit arbiter must never leave a cycle idle while a slice waits.

The payload SRAM is single-ported and sees four accesses per line (two beat writes and two beat reads). One slice therefore sustains one line per four cycles, 16 GB/s. Commit reads take the port at the fixed time after their grant, and an arriving beat waits in the slice's request queue while the port is busy. With the hash, the 32 GB/s of the unit fall on eight slices that can take 16 GB/s each, so sequential, strided and uniform random lines are served at the full rate. A stream aimed at one slice by the hash is bounded at 16 GB/s by that slice's payload port. Lines 0, 9, 18, 27, 36, 45, 54 and 63 are an example, since their 3-bit groups cancel and all of them belong to slice 0.

Trackers
~~~~~~~~

A snooped write holds its tracker for about 270 cycles (estimate). This is the 249-cycle round trip from BISnp to last BIRsp, about 10 cycles from arrival to the BISnp on ``bisnp_``, and about 13 cycles from the last BIRsp through the invalidating update, the commit and the completion. At 0.5 lines per cycle spread over eight slices, one slice receives a line every 16 cycles. By Little's law a slice then has 270 / 16 = 16.9 trackers busy on average.

The ingress is in order, so a slice that runs out of trackers stops every slice. The share of arrivals that find their slice's trackers all busy is estimated by the Erlang loss formula for an offered load of 16.9 and N trackers.

.. list-table::
   :header-rows: 1

   * - Trackers per slice
     - Arrivals that find none free
   * - 20
     - 8.3%
   * - 24
     - 2.2%
   * - 27
     - 0.59%
   * - 28
     - 0.36%
   * - 32
     - 0.03%

Keeping blocking under 0.5% needs at least 28 trackers per slice. ``TRACKERS`` may therefore be set from 28 to 32. The design uses 28, which brings the slice nearest its planned size (see Floorplan). Values from 20 to 27 are inside the range that the requirements accept but miss the snooped rate on uniform random lines.

The eight read trackers bound the reads that need a snoop. A host read that evicts, or that snoops an owner, holds its tracker for about 270 cycles, so one slice completes at most about 8 / 270 such reads per cycle. Reads that hit, or that allocate an invalid way, hold a tracker for about 10 cycles.

BIRsp, BISnp and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 16 sharers on every line at 0.5 lines per cycle, 8 BIRsp arrive per cycle, which the eight lanes carry. Because the top broadcasts every lane to every slice and a slice accepts up to eight responses per cycle, no lane can be blocked by another. Routing each lane to its slice instead, at two responses per slice per cycle, would not be enough, because eight random lane heads name one slice three or more times in 50% of the cycles.

Snooped writes need 0.5 BISnp per cycle, against one per cycle for the unit. The remainder serves evictions and read snoops.

A producer and consumer stream needs one write done and one read tracked per line, one completion per cycle at 0.5 lines per cycle. The two completion lanes carry two per cycle, one per row, and each row receives half of the lines on average. One slice can be granted every other cycle, which covers the two completions per four cycles of a stream aimed at one slice.

Clocks, resets and modes
------------------------

The core clock ``clk`` runs at 1.0 GHz and the ring clock ``ring_clk`` at 100 MHz, asynchronous to it. Each slice's ring node crosses into the core domain by a request and acknowledge handshake with held data, through two-flop synchronizers. The core side acts only on a rising edge of the request that it sees after having seen the request low at least once since its reset ended. An access is therefore never performed after a core reset that it met. The held read data are not cleared by the core reset and stay stable while the ring side samples them.

Every register with a reset resets synchronously from the synchronized reset of its domain, because ASAP7 has no scan flop with an asynchronous reset. Only the reset synchronizers at the top assert asynchronously, and they stay off the scan chains. With ``test_mode`` at 1 the synchronized resets take ``rst_n`` and ``ring_rst_n`` directly, so that scan controls them. The top pipelines each synchronized reset to every slice through one register at the top and the slice's input register. After the core reset ends, every slice writes all 256 sets invalid (256 cycles) before it returns its credits to the top. The minimum reset lengths, and what a reset of one domain alone does, are in the interface specification.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 1.0 ns, ``ring_clk`` 10 ns, asynchronous
     - ``scan_en`` 0, ``test_mode`` 0. The collar select is left free, so both mux legs and the select path are timed.
   * - ``bist``
     - as ``func``
     - ``scan_en`` 0, ``test_mode`` 0, collar select 1
   * - ``shift``
     - both 10 ns from the same tester edge, timed together
     - ``scan_en`` 1, ``test_mode`` 1

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV and 10% on the typical-only SRAM views. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

Memory BIST
-----------

Every macro has a collar that muxes its inputs between the pipeline and the BIST command bus. Read data go straight to the functional compare with nothing in series. The collar's comparator is a second load on ``rd_out``. It compares the word against the expected one in the cycle it arrives and keeps a sticky fail bit per macro. A collar acts only on addresses below its macro's depth (256 for a way, 64 for the payload, 32 for a tracker SRAM), so one command stream serves all 88 macros at once.

The command bus carries enable, write, address (8 bits), background (solid or checkerboard), data polarity, compare enable and a clear of the fail bits. It is registered at the top and at each slice's input. The checkerboard is logical, with data bit b of address a equal to the XOR of the lowest bits of b and a. The write data and the expected word are the background XOR the polarity, repeated to the macro's width.

The run is March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), ten operations per address, once with each background. A ring write starts it in this order:

1. The top asserts a hold to every slice. It closes L0 to new requests and stops payload writes. Updates and woken requests still pass, so that accepted work can finish.
2. The top waits 32 cycles. The hold reaches L0 two cycles after it is set, a request that the top had already accepted has a tracker two cycles later, and the slice's idle status takes two more cycles to reach the top. The remaining 26 cycles let a filter miss already in the pipeline commit and complete (about 16 cycles without contention), so that a start right behind a burst of misses is not refused without need.
3. The top samples each slice's idle status (no active tracker, pipeline empty, no valid filter entry). If any slice is not idle, the hold is released and the start is reported as refused. A write waiting for BIRsp, or a U entry, makes the start refused.
4. The march runs on every macro.
5. Every slice initializes its filter again (256 cycles), and the hold is released.

While the hold is set, arriving requests wait in the ingress queues on the credits that their senders already hold. A core reset aborts the run.

.. list-table:: Run length in cycles of ``clk``
   :header-rows: 1

   * - Step
     - Cycles
   * - Drain, with the idle sample (slice register, top register) in its last two cycles
     - 32
   * - March C-, 10 operations x 256 addresses x 2 backgrounds
     - 5,120
   * - Last read to its compare (top register, slice register, read)
     - 3
   * - To the last compare (``BIST_CYCLES``)
     - 5,155
   * - Filter initialization and release
     - 263
   * - To the slices reopening
     - 5,418

The run reaches every address of all 88 macros in 5,155 cycles and reopens the slices after 5,418, against the specification's limit of 20,000.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by placement after the first global placement. Each slice has eight chains. With about 6,400 flops per slice (estimate), a chain holds about 800. Chains are balanced so that the longest is at most 10% longer than the shortest. A lockup latch sits at each chain head and at every change of clock domain on a chain (``clk`` to ``ring_clk``). Clock gates take ``scan_en`` on their test enable.

The top has eight chains of its own. Top chain k runs from ``scan_in[k]`` through the top's segment k and then chain k of slices 0 to 7, in ring order, to ``scan_out[k]``. Every slice contributes the same length to every top chain, since the slices are one netlist. The top chains are therefore balanced within 10% when the top's own segments are. The lockup latch at each slice chain head absorbs the clock skew between slices on the hop along the spine.

Floorplan
---------

Slice
~~~~~

The slice is drawn with its spine edge at y = 0. Cell area is estimated at 4,200 to 4,700 um2 (about 6,400 scan flops and 21,000 other cells). Macro area is 8 x 16.72 x 42 + 33.25 x 46.8 + 2 x 6.08 x 11.2 = 7,310 um2.

The width is set by the way row. The eight way SRAMs (16.72 x 42 um, pins on their left edge on M4) form one row along the far edge in four mirrored pairs. In a pair the left macro is placed MY and the right one R0, so both pin edges face a 7 um channel between them. There is 1.5 um between pairs and 1 um at each end:

  8 x 16.72 + 4 x 7 + 3 x 1.5 + 2 x 1 = 133.76 + 28 + 4.5 + 2 = 168.26 um.

The height follows from 53% utilization, counted as cell and macro area over the outline. For 4,240 um2 of cells, (4,240 + 7,310) / 0.53 = 21,793 um2, and 21,793 / 168.26 = 129.5 um, which rounds up to 480 rows of 0.27 um, 129.6 um. The outline is 168.26 x 129.6 um, 1.30:1, with the long edge on the spine. It is recomputed the same way from the cell area of the first synthesis. At 4,700 um2 it would be 134.7 um high (1.25:1). Outside the macros the cells fill about 29% of the area, which leaves room for the wide buses.

The first synthesis of the RTL gave 45,324 cells with ``TRACKERS`` at 32 and 42,961 cells (9,070 registers) at 28, about 6,760 um2 of cells in the synthesis that fixed the outline. The planned size of a slice is corrected to about 43,000 cells. Most of the difference from the estimate comes from features that the estimate left out: the eight-lane BIRsp collection with its per-response checks (about 14,000 cells), the request queue of 8 x 361 bits in flops, and the per-entry compares of 36 trackers. With 6,760 um2 of cells, the width rule above would give (6,760 + 7,310) / 0.53 / 168.26 = 157.8 um of height, 1.07:1. The outline instead keeps the specification's 1.3:1 at 53%: 26,547 um2 at 1.3:1 is 185.8 x 143.1 um. The way row, 168.26 um wide, is centred on the far edge with about 8.8 um spare at each end.

Macro placement:

* The way row lies against the far edge. Pair p (0 to 3) starts at x = 1 + 41.94 p um. Macro origins are placed on the M4 track pitch (0.048 um), so that their pins meet the tracks. A pair's collars, tag compares and syndrome trees sit in its channel, about 130 um2 of cells in 294 um2. The hit select and L3 sit in the middle of the slice below the row.
* The payload SRAM (33.25 x 46.8 um) sits on the spine edge at the west end (x = 0), placed MY so that its pin edge faces the middle.
* The two tracker SRAMs (6.08 x 11.2 um) sit just beyond the payload SRAM, further from the spine edge, by the commit and completion logic.

Every port is on the spine edge, in the one spine bit order that the flow defines. The slice has about 1,035 ports (interface specification). On M5 at one pin per two tracks (0.096 um), they need 1,035 x 0.096 = 99 um of the 168.26 um edge, which leaves the 35 um in front of the payload SRAM free. The request and commit data pins lie next to the payload SRAM. The clock pin is at the middle of the edge. Every slice port is registered within one buffer of its pin, with the exception of the grant inputs described under Top.

The critical path is the L2 read, compare and select. The SRAM's read takes 218 ps in its typical-only view, 240 ps with the 10% derate (estimate). That leaves 1,000 - 30 - 240 = 730 ps for the tag compare, the hit select, the wire from the pair's channel to the middle of the slice, and the setup.

Top
~~~

The top is 815.3 x 366.4 um with the slice outline of the first synthesis (745 x 340 um with the estimated one).

* The north row holds ``u_slice_0`` to ``u_slice_3``, west to east, placed R0 with the spine edge down. The south row holds ``u_slice_4`` to ``u_slice_7``, east to west, placed MX. MX keeps the west-to-east order of the pins, so one spine order serves both rows.
* The channels between slices are 10 um and hold no cells.
* The west band holds the ingress, egress, arbiters, the BIST controller and the ring master, and carries every external port on the west edge. The clock pin is at the middle of the west edge.

Width: 4 x 168.26 + 3 x 10 = 703.04 um for the rows, plus a west band of 41.96 um, gives 745.0 um. Height: 2 x 129.6 = 259.2 um for the rows, plus 80.8 um of spine, gives 340.0 um. With the slice outline of the first synthesis (185.8 x 143.1 um), the same rule gives 4 x 185.8 + 3 x 10 + 42 = 815.3 um and 2 x 143.1 + 80.2 = 366.4 um. About 1,110 external ports enter on the west edge. On M4 at one pin per two tracks (0.096 um) they take about 107 um of its 340 um.

At the west end about 1,600 signals run along the spine.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
   * - Request bus (shared fields and 8 valids)
     - 368
   * - Commit buses, two rows of 333
     - 666
   * - BIRsp lanes (88 shared, 64 valids)
     - 152
   * - BISnp buses, two rows of 67
     - 134
   * - Host read bus
     - 72
   * - Completion buses, two rows of 30
     - 60
   * - Requests, grants and credits
     - 64
   * - BIST, hold, idle and initialization
     - 33
   * - Ring, scan, resets and clocks
     - 58
   * - Total
     - 1,607

The spine runs east to west on M4 (0.048 um pitch) and M6 (0.064 um pitch), 20.8 + 15.6 = 36.5 tracks per um. At an estimated 60% of them usable, about 22 per um, the buses need 1,607 / 22 = 73 um of the 80.8 um spine. The long buses use M6, about 360 ps over 700 um at SS (estimate). Each bus into the slices has a ``BUFx12f`` repeater in every slice column that it passes, at the place of its pins, and each row merge an OR gate and a repeater in every column. The chains stand in three bands across the spine: the south row's merges, the buses into the slices and the north row's merges. Routed, they take about 0.4 ps a micron of wire, and the far column's paths still miss by about 100 to 200 ps at SS (``runs/top_spine.rst``, ``runs/signoff_first.rst``).

The clock runs from the west edge as a buffered trunk along the spine to each slice's clock pin, with ``BUFx16f`` repeaters at most 150 um apart and a binary split over the four slice columns. At SS a trunk stage is mostly its buffer's own delay, so the trunk reaches the slice pins about 380 ps after the port and the slices' registers about 200 ps later. The top's register trees hang from the trunk's second repeater, about 150 ps from the port, with a return leg of trunk repeaters to their root. Launch and capture between the levels then share the trunk up to that repeater, and trunk stages, which scale with the corner as the slices' path does, make up most of the balance. A few delay buffers ahead of the top's trees finish it, on the routed database, against the mean of the slow and fast gaps. The top's registers and the slices' then lie within about 60 ps of each other at SS and FF (``runs/clock_plan.rst``).

Power grid
----------

The slice has M1 and M2 rails on every row, and M5 and M6 straps over the whole outline, including the macros. The M5 straps connect to the macros' M4 supply straps. The M6 straps are the slice's supply pins. The top joins them with M7 straps and feeds M7 from M8 and M9. The top is fed at 16 um bump pads on a 50 um pitch for each rail, with its source points on the M9 straps under each pad (see the integration notes).

The static drop limit of 3% per rail is shared between the levels, because their drops add. The slice takes 0.5% (3.5 mV at the 0.7 V typical supply) and the top 2.5% (17.5 mV). The top takes the larger share because it carries the current of all eight slices to the bumps. The slice's grid is short and dense, so its share can be small. Its densest load is the way row, whose eight SRAMs draw 8 x 2 mW = 16 mW in 168.26 x 42 um, about 2.3 W/mm2. The drop analysis assumes 2 mW per way SRAM, 4 mW per payload SRAM and 1 mW per tracker SRAM, which is 22 mW of macro power per slice and 176 mW for the 88 macros.

Routing and cells
-----------------

Signals use M2 to M6 in the slice and M2 to M7 at the top. M8 and M9 carry power only. The slice's signal pins are on M5 along the spine edge, and its supply pins on M6.

Synthesis maps to RVT and LVT cells. SLVT cells are used only where setup at SS needs them, chiefly on the L2 path and the port paths, and are held to 32% of cells or less.

Slice port budgets
------------------

Every slice port that carries a core-clock path gets a share of the 1.0 ns cycle. The top takes 700 ps of an input or output path, for its register, the spine wire, the row merge and the buffers. That leaves the slice 1,000 - 700 - 30 = 270 ps after uncertainty, and about 240 ps after the setup of its port register (estimate). A registered port needs about 100 ps of that for its pin buffer and wire, or for clock to output. The rest, about 140 ps, covers the skew between the clock at the top's registers and at the slice's, and 5% OCV on the parts of the two clock paths below their common point. The integration notes give the resulting constraints at the slice.

1.1 GHz speed grade
-------------------

The 1.1 GHz grade runs the core clock at 909 ps in ``func`` and ``bist``. Scan shift and the ring stay at 100 MHz, and the top's link budgets stay the same in picoseconds, because the link partners' delays do not scale with this unit's clock. The RTL, the outlines, the floorplan, the spine pin order, the clock trees and the routing are those of release 1.0. The grade's layouts are release 1.0's routed levels in which cells on the paths that miss at 909 ps are swapped to their twins of a lower threshold voltage. A twin has the same footprint and pins, so no cell and no wire moves, and the hold buffers, the trees and the balance between the levels stay as they are. ``make GRADE=1g1`` builds the grade in ``build/1g1`` from release 1.0's layouts in ``build/flow``.

Gap and budget by class
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's layouts at 909 ps (``runs/grade_gap.rst``) miss by cell delay alone. No class misses by more than 10% of the period, and no worst path has more than 130 ps of wire. The plan therefore takes each class back to at least 10 ps of setup at SS by threshold voltage on its worst paths.

.. list-table:: Worst setup at SS in ``func`` (ps), layout tool with sign-off's parasitics
   :header-rows: 1

   * - Class
     - Release 1.0 at 909 ps
     - Planned at 909 ps
   * - slice, filter decision
     - -22.6
     - 10 or more
   * - slice, way read, compare and select
     - -13.5
     - 10 or more
   * - slice, way SRAM write
     - -5.3
     - 10 or more
   * - slice, other registers, tracker and payload SRAMs, commit
     - +2.4 to +56.7
     - 10 or more
   * - slice, output ports at the 609 ps budget
     - +33.7
     - 120 or more
   * - top, spine into the slices
     - -79.1
     - 10 or more
   * - top, output ports
     - -77.3
     - 10 or more
   * - top, input ports
     - -68.0
     - 10 or more
   * - top, slices to the top
     - -60.3
     - 10 or more
   * - top, own registers
     - +51.2
     - unchanged

The slice's outputs keep 120 ps at their budget because the top reads their real delay through the slice's timing view, and because the layout tool, which the flat timing check uses, reads output ports up to 68 ps below sign-off's timer. The worst of them, ``scan_out[7]`` from ``u_slice_7``, runs the spine to the west edge, and with the top's own cells swapped it was still 42.4 ps short at the top in that reading.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice keeps the same 300 ps of each core-clock port path as at 1.0 GHz, because its side is a register and a buffer that no period shortens. The top's side takes the rest of the cycle, 609 ps. The slice's constraints and its sign-off configuration give 609 ps.

Threshold voltage
~~~~~~~~~~~~~~~~~

The swap runs at SS on sign-off's extraction of the routed wires, in three rounds. Each round is a session of its own with one corner, because sign-off counts the port budgets from the register nearest the mean clock arrival of the corner, and after swaps or with two corners loaded another register was taken and the top's ports read 20 ps off. In each round the slice's output paths within 120 ps of their budget are swapped to SLVT first, every data cell of each worst path, flops included. Then the resizer's threshold moves take every endpoint to 10 ps of margin, RVT to LVT where that is enough and SLVT where it is not. A move to another cell of the same outline but another name is taken back to the old cell's SLVT twin, because its pins can lie elsewhere. The scan head and lockup latches keep their threshold. The SLVT share is measured by ``make check-cells-slice`` and ``make check-cells-top`` and is held to 32% of cells. About 1,050 SLVT cells in the slice (2% of 49,530) and 250 at the top (under 1% of 37,341) are expected from the trial swaps.

Clock
~~~~~

The trees are not touched, so insertion, the shared trunk path and the offset between the levels stay as measured on release 1.0 (55.8 ps against 73.4 ps allowed). No useful skew is planned: the misses are cell delay on paths in both directions between the levels, so moving a clock would take from one direction what it gives the other. The SRAMs' clock pins stay on the macro tree, as in release 1.0.

Spine
~~~~~

The spine's repeaters keep their places, sizes and layers (M6 and M7 at the top). The resizer takes those on paths that miss to LVT or SLVT. They are marked dont_touch against the repairs of release 1.0's flow, and the mark is lifted for the swap only.

Hold
~~~~

A faster cell also shortens the hold paths through it. The swap keeps 5 ps of hold at SS and FF, the margin that the flat unit reads below a slice alone. Where a path keeps less, the swapped cell on it with the most setup slack goes back to its old threshold, one a round. No hold buffer is added or removed, so ``make hold-classes`` counts release 1.0's buffers.

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock, about 10%: the slice from 62.4 mW to about 69 mW and the unit from 524.9 mW to about 577 mW (estimates). An SLVT cell leaks about ten times its LVT twin and a hundred times its RVT twin (``BUFx12f`` at TT: 0.84, 8.2 and 82 nW), so 1,300 SLVT cells add about 0.1 mW at TT. The static drop scales with the current. From release 1.0's 0.334% and 0.414% in the slice and 1.957% and 2.156% at the top it becomes about 0.37% and 0.46% (limit 0.5%) and about 2.15% and 2.37% (limit 2.5%), 2.52% and 2.83% together (limit 3%). The slice's VSS and the top's VSS are the tightest. The top's analysis counts each slice at the power of the grade slice's own sign-off run.
