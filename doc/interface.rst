Interface specification
=======================

riversdale-bisf holds peer writes to shared HDM-DB memory until no host may cache the line, then forwards them to the memory port. This document gives what is seen at the ports of ``bisf_top`` and ``bisf_slice`` and in the registers of the register ring, fully enough to verify the unit from it. The structure and the derivations are in the design plan.

Line addresses are 46 bits wide and name a 64-byte line (byte address bits 51:6). The unit contains eight slices. A line belongs to slice ``s = a[2:0] ^ a[5:3] ^ a[8:6] ^ ... ^ a[44:42] ^ {2'b0, a[45]}``, the XOR of the 3-bit groups of the line address ``a``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 1.0 GHz. Every link port is sampled and driven on its rising edge.
   * - ``ring_clk``
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low. Asserts asynchronously and is synchronized inside the unit.
   * - ``ring_rst_n``
     - Ring reset, active low. Asserts asynchronously and is synchronized inside the unit.

``rst_n`` must be held low for at least 64 cycles of ``clk`` with both clocks running. This covers the two-stage synchronizer, the reset pipeline to the slices, and the time that the ring side of each ring node needs to see the core reset and drop a pending access (three ``ring_clk`` cycles, 30 ns). ``ring_rst_n`` must be held low for at least 8 cycles of ``ring_clk`` with ``ring_clk`` running. The two resets may overlap in any way.

A core reset alone clears every tracker, queue, credit counter, arbiter, error counter and configuration register of the core domain, aborts a memory BIST run, and empties the filter. After ``rst_n`` rises, every slice writes all 256 sets of its filter invalid (256 cycles), and only then returns its credits to the top. A core reset does not clear the held read data of the ring nodes. It advances the BITag epoch by one, or sets it to 0 when the ring is in reset too (see BISnp below). Because the filter is emptied, no host may hold a line of this memory when ``rst_n`` is asserted. The link partners must treat a core reset as a reset of every link: they drop the credits that they hold and start from zero.

A ring reset alone clears the ring nodes and the ring master. Core operation and core registers are not affected. A ring access in progress is either performed in the core or not at all, and its response is lost.

No port accepts a transfer while the logic behind it is in reset. During a core reset, and until the unit returns credits after it, every credit output is low and every ``valid`` input is ignored. Valid outputs are low from the third cycle of a core reset, the cycle in which ``rst_n`` falls counted as the first. A transfer in the first two may be taken or dropped, and the memory port drops a commit whose beat 1 does not follow. During a ring reset, and for the first three ``ring_clk`` cycles after ``ring_rst_n`` rises, ``ring_out_valid`` is low and ``ring_in_valid`` is ignored. A flit sampled at the first three rising edges of ``ring_clk`` after ``ring_rst_n`` rises is ignored, one sampled at the fifth or later is accepted, and one at the fourth may be either.

Links
-----

Every link is credit based. The receiver returns one credit, as a one-cycle pulse on the credit wire, for each buffer entry that it frees. A sender starts with zero credits after a core reset, spends one credit for each transfer (a beat, a message or a response), and never sends without one. Credits of a lane are separate from those of other lanes. The unit returns its initial credits one per cycle after the reset, and never holds more credits outstanding than the table gives.

.. list-table:: Credits returned by the unit
   :header-rows: 1

   * - Link
     - Unit
     - Credits
   * - ``wreq_``
     - beat
     - 8
   * - ``hrd_``
     - request
     - 4
   * - ``birsp_``
     - response, per lane
     - 4

The unit spends credits that the memory port (``cmt_credit``, per beat), the BISnp receiver (``bisnp_credit``, per message) and the completion receiver (``cpl_credit``, per lane and completion) return. It sends nothing on a link before it has received a credit. After a core reset, a partner returns its first credit no earlier than the cycle in which the unit's first credit appears on ``wreq_credit``. Credits returned earlier may be lost. A partner never has more than 64 credits of one link or lane outstanding with the unit.

Write requests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wreq_valid``
     - in
     - A beat is present.
   * - ``wreq_beat``
     - in
     - 0 for the first beat (bytes 0 to 31 of the line), 1 for the second (bytes 32 to 63).
   * - ``wreq_addr[45:0]``
     - in
     - Line address. Read on beat 0 only.
   * - ``wreq_rqid[11:0]``
     - in
     - Requester ID, returned in the write's completion. Read on beat 0 only.
   * - ``wreq_tag[15:0]``
     - in
     - Request tag, returned in the write's completion. Read on beat 0 only.
   * - ``wreq_mask[31:0]``
     - in
     - Byte enables of this beat, bit ``i`` for byte ``i`` of the beat.
   * - ``wreq_data[255:0]``
     - in
     - Data of this beat, byte ``i`` in bits ``8i+7:8i``.
   * - ``wreq_credit``
     - out
     - One pulse per beat entry freed.

A write is two beats, beat 0 and then beat 1. Beat 1 is the next beat sent after beat 0, with any number of idle cycles between them. A write with an all-zero mask is still a write and still commits. The unit delivers each write to the memory port exactly once, with its data and masks unchanged.

Commits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cmt_valid``
     - out
     - A beat is present.
   * - ``cmt_beat``
     - out
     - 0 for the first beat, 1 for the second.
   * - ``cmt_addr[45:0]``
     - out
     - Line address, on both beats.
   * - ``cmt_mask[31:0]``
     - out
     - Byte enables of this beat, as received.
   * - ``cmt_data[255:0]``
     - out
     - Data of this beat, as received.
   * - ``cmt_credit``
     - in
     - One pulse per beat entry freed by the memory port.

The two beats of a commit leave in consecutive cycles, beat 0 first, and no other commit's beat comes between them. The unit starts a commit only with two credits in hand. A write is committed only after every host that may cache its line has answered a BISnpInv for it (see Transactions). When the memory port returns credits without delay, beat 0 of a write that misses the filter leaves on ``cmt_`` 12 cycles after its beat 0 was sampled on ``wreq_`` (beat 0 sampled at the end of cycle 0 leaves in cycle 12), provided that beat 1 followed in the next cycle and no other work contended for the slice or the commit port.

BISnp
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``bisnp_valid``
     - out
     - A message is present.
   * - ``bisnp_opcode``
     - out
     - 0 BISnpInv (the host must give up the line), 1 BISnpData (the host may keep a shared copy).
   * - ``bisnp_hosts[15:0]``
     - out
     - One bit per host that must answer. Never zero.
   * - ``bisnp_addr[45:0]``
     - out
     - Line address.
   * - ``bisnp_bitag[10:0]``
     - out
     - BITag: ``{epoch[1:0], slice[2:0], tracker[5:0]}``. Each host answers with this BITag.
   * - ``bisnp_credit``
     - in
     - One pulse per message freed.

One message goes to every host named in ``bisnp_hosts``. Each named host must answer with exactly one BIRsp carrying the message's BITag. The receiver may deliver the answers in any order, on any lanes, and with any delay.

A tracker has at most one BISnp outstanding. Trackers 0 to 27 are write trackers (``TRACKERS`` is 28), 32 to 39 read trackers.

The epoch is a 2-bit value. A core reset alone advances it by one. A core reset that overlaps a ring reset at any time (a reset of the whole unit, as at power-up) sets it to 0, and the link partners must then be reset too. Resets less than three cycles of ``clk`` apart may count as overlapping. A BIRsp whose epoch differs from the current one is dropped and counted in ``STALE_RESPONSES``. A response delayed over four or more core resets is not caught.

BIRsp
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``birsp_valid[7:0]``
     - in
     - A response is present on lane ``i``.
   * - ``birsp_opcode[7:0]``
     - in
     - Lane ``i``: 0 RspI (the host holds no copy), 1 RspS (the host keeps a shared copy).
   * - ``birsp_host[31:0]``
     - in
     - Lane ``i``: the answering host in bits ``4i+3:4i``.
   * - ``birsp_bitag[87:0]``
     - in
     - Lane ``i``: the BITag in bits ``11i+10:11i``.
   * - ``birsp_credit[7:0]``
     - out
     - One credit per lane.

The eight lanes are independent and equal. The unit accepts every response that a lane delivers, up to eight per cycle, in the cycle after it arrives, so a lane never backs up.

A response is a protocol error when its BITag names a tracker that is not waiting for BIRsp, or a host that the tracker is not waiting for. It is dropped and counted in the slice's ``PROTOCOL_ERRORS``. When two lanes deliver responses from the same host to the same tracker in one cycle, one of them is taken and the other counts as a protocol error. An RspS that answers a BISnpInv counts as a protocol error and is otherwise taken as RspI. A response to a tracker whose BISnp has not yet left the unit may be taken or counted as a protocol error.

Host reads
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``hrd_valid``
     - in
     - A host read is present.
   * - ``hrd_kind``
     - in
     - 0 shared (the host will hold a shared copy), 1 own (the host will hold the only copy).
   * - ``hrd_host[3:0]``
     - in
     - The reading host.
   * - ``hrd_addr[45:0]``
     - in
     - Line address.
   * - ``hrd_tag[15:0]``
     - in
     - Tag, returned in the completion.
   * - ``hrd_credit``
     - out
     - One pulse per request freed.

A host read tells the unit that a host is about to cache a line. The unit records the host in the filter, after snooping other hosts where the kind requires it, and then returns a read-tracked completion. The host may use its copy only after that completion.

Completions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cpl_valid[1:0]``
     - out
     - A completion is present on lane ``i``.
   * - ``cpl_kind[1:0]``
     - out
     - Lane ``i``: 0 write done, 1 read tracked.
   * - ``cpl_id[23:0]``
     - out
     - Lane ``i``, bits ``12i+11:12i``: the requester ID of a write, or the host of a read in bits 3:0 with bits 11:4 zero.
   * - ``cpl_tag[31:0]``
     - out
     - Lane ``i``, bits ``16i+15:16i``: the tag of the request.
   * - ``cpl_credit[1:0]``
     - in
     - One credit per lane.

Lane 0 carries the completions of slices 0 to 3, lane 1 those of slices 4 to 7. Every write gets exactly one write-done completion, sent after beat 1 of its commit has left on ``cmt_``. Every host read gets exactly one read-tracked completion, sent after its filter update is done. A BISnp for a line never leaves the unit before the read-tracked completion of an earlier host read of that line has left it. The switch must deliver a host's completions and BISnp in the order in which they leave the unit, because a host that receives a BISnpInv before the completion of its own read would answer RspI and then cache the line.

Transactions
------------

The filter holds, for each line that it tracks, a sharer vector (one bit per host) and a state: S (any number of sharers, all shared) or E (one sharer, which may hold the line exclusively). A third valid state, U, follows an uncorrectable error (see Errors). A host that the filter does not name holds no copy. The filter may name a host that has silently dropped its copy.

.. list-table::
   :header-rows: 1

   * - Request
     - Filter
     - Outcome
   * - write
     - miss
     - Commit. The filter is unchanged.
   * - write
     - hit
     - BISnpInv to every sharer. When every sharer has answered, the entry is invalidated and the write commits.
   * - shared read by host ``h``
     - miss
     - A way is allocated (evicting a victim if the set is full), the entry is written S with sharers ``{h}``, read tracked.
   * - shared read by ``h``
     - S, or E owned by ``h``
     - ``h`` is added to the sharers. The state is unchanged. Read tracked.
   * - shared read by ``h``
     - E owned by ``o`` other than ``h``
     - BISnpData to ``o``. On RspS the entry becomes S with sharers ``{o, h}``; on RspI, S with ``{h}``. Read tracked.
   * - own read by ``h``
     - miss
     - A way is allocated, the entry is written E with sharers ``{h}``, read tracked.
   * - own read by ``h``
     - hit
     - BISnpInv to every sharer other than ``h``, if any. When all have answered, the entry becomes E with sharers ``{h}``. Read tracked.

An eviction takes a valid way of a full set for a host read that misses. The victim line's sharers get one BISnpInv. When every one has answered, the new line is written into the way. Which valid way becomes the victim is not specified. A victim is never a way that another active request holds.

A BISnpData answered by RspS leaves the owner as a sharer; every other answer removes the host from the sharers.

Order and collisions
--------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two writes to one line
     - Commit in arrival order (the order of their beat 0 on ``wreq_``). The second waits until the first's tracker is freed.
   * - A write and a host read of one line, both outstanding
     - Served one after the other in the order in which the slice takes them from its queues. The ports fix that order only in the case given below the table, and otherwise it is free. If the read is tracked first, the write snoops the reading host before it commits. If the write commits first, the read is tracked after the commit.
   * - Two host reads of one line
     - Served in arrival order on ``hrd_``.
   * - Requests to different lines
     - Free order, including their commits and completions.
   * - Requests to different lines of one set
     - Free order. They never take the same way.
   * - A request to a line that is being evicted
     - Waits until the eviction's filter update is done, then looks the line up again (it misses).
   * - A host read to a set whose eight ways are all held
     - Waits until a hold on that set is released.
   * - Requests that need a tracker when none is free
     - Wait in the slice's queue in arrival order, and stop the top's ingress behind them once that queue is full. The top's ingress is in order over all slices.
   * - BIRsp to one tracker on several lanes in one cycle
     - All are taken in that cycle (see BIRsp for duplicates).
   * - Credits returned in the cycle of a transfer
     - Both count.
   * - A ring access and a core reset
     - See Register ring.
   * - A BIST start and traffic
     - See Memory BIST.

A slice takes host reads and writes from two queues, each in arrival order. When the first host read and the first write waiting in a slice can both be taken in one cycle, the slice takes the one whose class it did not take last, and after a core reset it takes the write. The ports fix such a cycle when the slices reopen after a memory BIST run, because the first host read and the first write that arrived for a slice during the run are then ready together. A write and a host read of one line that are the first of their kinds for their slice during a run are therefore served write first when the last request that the slice took before the run was a host read, or when it has taken none since a core reset, and read first when that request was a write.

Errors
------

Each filter word carries SEC-DED over its 60 used bits. A single-bit error is corrected, the lookup decides on the corrected word, the corrected word is written back, and ``ECC_CORRECTED`` counts it. A lookup that meets a single-bit error takes one extra cycle and never stalls the set beyond that. A word with a double-bit error may carry a wrong tag, so the line that it tracked and its holders are unknown. The lookup that meets it counts it in ``ECC_UNCORRECTABLE`` and rewrites the way, unless another request holds it, as a clean word in state U (state code 3): valid, with all 16 hosts as sharers, matching every line of its set. A U way stays until the filter is initialized after a core reset: it is never invalidated, evicted or allocated, and it counts in ``VALID_COUNT``. The rewrite raises ``VALID_COUNT`` by one when the way held no entry and leaves it when the way held one, whichever bits flipped, so every U way counts exactly once and a slice that holds one is never idle. While a set holds a U way, every write to a line of the set sends BISnpInv to all 16 hosts before it commits, an own read sends BISnpInv to every host but the reader, and a shared read sends BISnpData to every host but the reader. A host read then needs no way of its own. A valid way of its own line, if there is one, is updated as usual. Every lookup that meets an uncorrectable word counts.

``ERR_INJECT`` flips one or two chosen bits of the next word that a lookup or an update writes to any way of the filter (for test). The filter initialization and the memory BIST march write no such word and leave the register armed.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ring_in_valid``
     - in
     - A flit is present.
   * - ``ring_in_data[15:0]``
     - in
     - The flit.
   * - ``ring_out_valid``
     - out
     - A flit is present.
   * - ``ring_out_data[15:0]``
     - out
     - The flit.

All four are on ``ring_clk``. The ring is a chain of nodes: the top's own register node (hop 0), then slice 0 (hop 1) to slice 7 (hop 8), then back to ``ring_out_``. A packet is two flits on consecutive cycles, a header and a data flit. Only one packet may be in the ring at a time: the user sends a request and waits for its response on ``ring_out_`` before it sends the next.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - Kind: 00 read request, 01 write request, 10 read response, 11 write response.
   * - 13
     - Error (0 in a request).
   * - 12:9
     - Hop count: the number of nodes to pass before the target.
   * - 8
     - Zero.
   * - 7:0
     - Register address.

The data flit of a write request holds the data; that of a read request is ignored. A node passes a request with a nonzero hop count on with the count decremented, and passes responses unchanged, each with one ``ring_clk`` of delay. The target replaces the request with its response: the same header with kind 10 or 11, the error bit, and the same address, followed by the read data or the written data. The data flit of an error response is 0. The hop field of a response carries no meaning. A request that is still unanswered after slice 7 (a hop count of 9 or more) returns as an error response with data 0. An access to an unmapped address, or a write to a read-only register, returns an error response and changes nothing. Every register is 16 bits wide. A register reads 0 in the bits that it does not name and ignores them on a write.

A node performs the access in the core domain through a request and acknowledge handshake. The round trip of an access is about 10 ``ring_clk`` cycles plus one per node passed.

A ring access that meets a core reset is either performed before the reset or not at all; it is never performed after the reset ends. A read answered while the core of its node is in reset, or whose handshake the reset met, returns an error response with data 0; otherwise it returns the register's value from before the reset. A write met by a core reset may or may not have taken effect before the reset, which clears the register anyway. Its response then carries the error bit.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``BIST_CONTROL``
     - read, write
     - Write bit 0 = 1: request a memory BIST run. Read: bit 0 running (from the request until the slices reopen), bit 1 done (the last run finished), bit 2 refused (the last request was refused). Bits 1 and 2 clear when a new request is taken. The pass or fail result of each macro is read from the slices' ``BIST_RESULT``.
   * - 0x01
     - ``BIST_CYCLES``
     - read
     - Cycles of ``clk`` from the request to the end of the last compare of the last run, saturating at 0xFFFF.
   * - 0x02
     - ``STALE_RESPONSES``
     - read
     - BIRsp dropped for an old epoch, saturating at 0xFFFF.
   * - 0x03
     - ``EPOCH``
     - read
     - Bits 1:0: the current epoch.
   * - 0x04
     - ``UNIT_STATUS``
     - read
     - Bits 7:0: initialization done, one bit per slice. Bits 15:8: idle, one bit per slice.

Slice registers (hop 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``SLICE_STATUS``
     - read
     - Bit 0 initialization done, bit 1 idle (no active tracker, nothing accepted in the pipeline, no valid filter entry), bit 2 L0 closed for BIST, bits 15:8 active trackers (write and read).
   * - 0x01
     - ``VALID_COUNT``
     - read
     - Valid filter entries, 0 to 2048.
   * - 0x02
     - ``ECC_CORRECTED``
     - read
     - Single-bit errors corrected, saturating at 0xFFFF.
   * - 0x03
     - ``ECC_UNCORRECTABLE``
     - read
     - Double-bit errors met, saturating at 0xFFFF.
   * - 0x04
     - ``PROTOCOL_ERRORS``
     - read
     - BIRsp dropped as protocol errors, saturating at 0xFFFF.
   * - 0x05
     - ``ERR_INJECT``
     - read, write
     - Bit 0 armed (clears itself when the flip is applied), bits 6:1 first bit index, bits 12:7 second bit index, bit 13 flip both bits (otherwise only the first). With both indexes equal and bit 13 set, the bit is flipped once. Bits 63:60 of a word carry no code, so a flip there is not an error.
   * - 0x06
     - ``BIST_RESULT``
     - read
     - Sticky fail bits of the last run, one per macro: bits 7:0 way 0 to 7, bit 8 payload, bit 9 tracker SRAM 0, bit 10 tracker SRAM 1.
   * - 0x07
     - ``TRACKER_LIMIT``
     - read, write
     - Bits 5:0: write trackers in use, 1 to ``TRACKERS`` (28). Reset value 28. A value written to bits 5:0 outside that range is taken as 28. Lowering it does not free active trackers.

Memory BIST
-----------

A write of 1 to bit 0 of ``BIST_CONTROL`` requests a run. The top then closes L0 to new requests and stops payload writes in every slice, waits 32 cycles for accepted work to drain, and samples each slice's idle status. If any slice is not idle (an active tracker or a valid filter entry remains), the slices reopen and the request is refused (bit 2). Otherwise the march runs over every macro, the filter of every slice is initialized again (256 cycles), and the slices reopen (bit 1). Requests that arrive meanwhile wait in the ingress queues on the credits that their senders already hold, and are served after the slices reopen. Host read and write traffic therefore never meets a march. A request that arrives as the hold is set may make the start refused.

The march is March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over 256 addresses, once with a solid background and once with a checkerboard, which is 5,120 operations. A macro shallower than 256 words takes only the addresses below its depth. Each macro's fail bit in ``BIST_RESULT`` is set if any read returned a wrong word. The run takes under 5,600 cycles from the request.

A core reset aborts a run: the reset clears the BIST state and the filter is initialized as after any core reset. A request made while a run is in progress is ignored.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional use.
   * - ``test_mode``
     - in
     - 1 in scan test: bypasses the reset synchronizers. 0 in functional use.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs.

Top scan chain ``k`` runs from ``scan_in[k]`` through the top's segment ``k`` and then chain ``k`` of slices 0 to 7 to ``scan_out[k]``. Chains exist only after scan insertion; in the RTL ``scan_out`` is tied low.

Slice ports
-----------

The slice's ports are internal to the unit. Every slice port is registered inside the slice. Line addresses at the slice are bits 45:3; the top restores bits 2:0 from the slice number.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - Clocks.
   * - ``rst_n``, ``ring_rst_n``
     - in
     - Synchronous resets from the top, active low.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Test.
   * - ``req_valid``, ``req_beat``, ``req_addr[45:3]``, ``req_rqid[11:0]``, ``req_tag[15:0]``, ``req_mask[31:0]``, ``req_data[255:0]``
     - in
     - A request beat for this slice, broadcast by the top with one valid per slice.
   * - ``req_credit``
     - out
     - One pulse per request beat entry freed (8 entries).
   * - ``hrd_valid``, ``hrd_kind``, ``hrd_host[3:0]``, ``hrd_addr[45:3]``, ``hrd_tag[15:0]``
     - in
     - A host read for this slice.
   * - ``hrd_credit``
     - out
     - One pulse per host-read entry freed (4 entries).
   * - ``rsp_valid[7:0]``, ``rsp_opcode[7:0]``, ``rsp_host[31:0]``, ``rsp_tracker[47:0]``
     - in
     - The eight BIRsp lanes, broadcast to every slice. ``rsp_valid[i]`` is set only where lane ``i`` names this slice with the current epoch. Lane ``i`` uses ``rsp_host[4i+3:4i]`` and ``rsp_tracker[6i+5:6i]``.
   * - ``cmt_req``, ``cmt_grant``
     - out, in
     - Commit request and grant.
   * - ``cmt_valid``, ``cmt_beat``, ``cmt_addr[45:3]``, ``cmt_mask[31:0]``, ``cmt_data[255:0]``
     - out
     - Commit bus, all zero when the slice does not drive it.
   * - ``snp_req``, ``snp_grant``
     - out, in
     - BISnp request and grant.
   * - ``snp_valid``, ``snp_opcode``, ``snp_hosts[15:0]``, ``snp_addr[45:3]``, ``snp_tracker[5:0]``
     - out
     - BISnp bus, all zero when not driven.
   * - ``cpl_req``, ``cpl_grant``
     - out, in
     - Completion request and grant.
   * - ``cpl_valid``, ``cpl_kind``, ``cpl_id[11:0]``, ``cpl_tag[15:0]``
     - out
     - Completion bus, all zero when not driven.
   * - ``bist_hold``
     - in
     - Close L0 to new requests and stop payload writes.
   * - ``idle``
     - out
     - No active tracker, no accepted work in the pipeline, no valid filter entry, initialization done.
   * - ``init_done``
     - out
     - The filter initialization has finished.
   * - ``init_req``
     - in
     - One-cycle pulse: initialize the filter again.
   * - ``bist_sel``
     - in
     - Collar select: 1 connects every macro to the BIST command bus.
   * - ``bist_en``, ``bist_we``, ``bist_addr[7:0]``, ``bist_bg``, ``bist_data``, ``bist_cmp``, ``bist_clear``
     - in
     - BIST command: enable, write, address, background (0 solid, 1 checkerboard), data polarity, compare the read, clear the fail bits.
   * - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``
     - in, out
     - Ring flits from the previous node and to the next.

A request wire (``cmt_req``, ``snp_req``, ``cpl_req``) comes from a register and stays high while the slice has an item that has not been granted. The top's grant register samples the requests at the end of cycle ``g`` and drives the grant in cycle ``g+1``, and the slice registers it at the end of ``g+1``. For BISnp and completions the slice loads its bus register at the end of ``g+2``. For a commit it presents the payload SRAM address of beat 0 at the end of ``g+2`` and of beat 1 at the end of ``g+3``, and loads its commit bus register with beat 0 at the end of ``g+3`` and beat 1 at the end of ``g+4``. The slice lowers its request in the cycle after the grant pin rises, unless it has a second item, so the request that the top samples is at most one cycle stale. This use of the grant pin ahead of the request register is the one exception to the rule that every slice port is registered within one buffer of its pin. No arbiter grants one slice in two consecutive cycles, and the commit arbiter grants at most once every two cycles, so a request never draws a grant for nothing.
