Protocol models
===============

The coherence and ordering rules of a slice are checked by two Murphi models
before the slice RTL is written. The message model (``model/protocol.m``)
follows requests, BISnp, BIRsp and completions through one slice with atomic
filter lookups. The pipeline model (``model/pipeline.m``) follows the snoop
filter pipeline one clock edge at a time, with the tracker table, the set lock,
predecessors, held ways and the victim compare. Both are checked with Rumur,
which explores every reachable state of the model.

Each model has boolean switch constants that select a rule. All switches are
true in the models as written. Setting one false restores a rule that the
checker shows to be wrong, and ``make -C model faults`` runs every such copy and
requires its counterexample.


Message model
-------------

The model holds one slice with one set of one way, so a host read of the
second line must evict the first.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - hosts
     - 2, each caching either line in I, S or E
   * - lines
     - 2, both in the one set
   * - filter
     - 1 way (tag, state S or E, sharer vector)
   * - write trackers
     - 2
   * - read trackers
     - 1
   * - core resets
     - 1 (epoch 0 and 1)
   * - BIST starts
     - 1

A peer write takes a free write tracker and records as predecessor the youngest
active tracker on its line. When the predecessor is freed and no eviction of the
line is in progress, the write looks up the filter. A miss commits. A hit holds
the way, sends BISnpInv to every sharer, and once every BIRsp is in, invalidates
the way and commits.

A host read (shared or own) takes the read tracker in the same arrival order. A
shared read of a line held E by another host sends BISnpData to the owner. An
own read sends BISnpInv to the other sharers. A miss installs the line in a free
way, or evicts the line in the way with BISnpInv to all its sharers. The filter
is written when every BIRsp is in, and the completion then goes to the host.

Hosts take their messages in order, answer BISnpInv with RspI and BISnpData with
RspS or RspI, and may drop a clean line at any time. BIRsp reach the unit in any
order. A core reset is allowed only while no host holds a line of this memory or
has a completion in flight to it. It frees every tracker, empties the filter and
advances the epoch. BISnp and BIRsp already sent stay in flight. A BIST start
raises the hold, which stops tracker allocation, then samples the idle status
and erases the filter only when the slice is idle.


Pipeline model
--------------

The model has the same two hosts, two lines in one set, one way, two write
trackers and one read tracker, without resets or BIST. One ``clock`` rule moves
every stage by one edge, reading every register as it was at the start of the
cycle. Arrivals, beat 1 of a write, BIRsp, host actions and the commit and
completion grants are separate rules that can fire any number of times between
two edges.

A request takes its tracker when it arrives, and until it first passes L0 that
tracker stands for its entry in the write queue or the read queue. Its place in
the arrival order of the slice is taken when it first passes L0, as in the RTL,
where the tracker is allocated there. L0 takes one operation per cycle in this
order: a filter update, then a woken request (the lowest tracker index first,
as the tracker table's priority tree picks), then the head of the read queue or
of the write queue. When both heads are ready, L0 takes the one whose class it
did not take last, and the write at the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - L0
     - arbitration, same-line compare against the trackers that have passed L0, victim compare, set lock
   * - L1
     - the way SRAM takes the set index at the end of the cycle; a lookup reads the word, an update writes it
   * - L2
     - the word read is registered
   * - L3
     - decision (commit, snoop, allocate, evict or wait) on the word read and the held-way mask of the table; the table takes the decision at the end of the cycle

Each tracker holds its line, phase, arrival order, predecessor, held way,
pending host vector and, for a read, host, kind and victim line. A second
configuration with two ways and three lines (``pipeline_ways``) checks way
selection among free, unheld and held ways. It fits in time only with one host
and without the liveness pass. A third configuration with two read trackers
(``pipeline_two_reads``) lets a host read pass L0 while another host read is
active, and also runs without the liveness pass.


Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check in both models
   * - ownership
     - the filter tracks every line that a host holds or has a completion in flight for; no write commits while a host may hold the line; an E line has one holder
   * - data
     - a commit carries the next write of its line in arrival order; a host read is completed when memory holds exactly the writes ahead of it in the arrival order, which in the pipeline model is the order in which requests first pass L0
   * - order
     - no write commits ahead of an earlier host read of its line
   * - messages
     - a BIRsp of the current epoch names a waiting tracker and a pending host, with RspS only for BISnpData; a completion meets an outstanding read; no second BIRsp for one BITag
   * - ways (pipeline)
     - two trackers never hold the same way; a line sits in one way at most
   * - deadlock
     - no state without a successor, and from every state a state with no active tracker and no outstanding read can be reached (Rumur liveness)


Runs
----

The results below were obtained with ``make -C model`` (correct rules),
``make -C model pipeline_two_reads``, ``make -C model protocol_three_writes``
and ``make -C model faults`` on Rumur v2025.02.02, with the verifier generated
for 4 threads and compiled with ``cc -O2 -mcx16``. Each run must finish within
300 s, or the target fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time (s)
   * - ``protocol``
     - 2 hosts, 2 lines, 1 way, 2 + 1 trackers
     - 1,275,813
     - 5,759,415
     - 44
   * - ``pipeline``
     - 2 hosts, 2 lines, 1 way, 2 + 1 trackers
     - 838,070
     - 3,072,038
     - 35
   * - ``pipeline_ways``
     - 1 host, 3 lines, 2 ways, 2 + 1 trackers, no liveness
     - 7,003,724
     - 26,873,969
     - 60
   * - ``pipeline_two_reads``
     - 2 hosts, 2 lines, 1 way, 2 + 2 trackers, no liveness (``make -C model pipeline_two_reads``, not in ``check``)
     - 13,614,258
     - 50,985,300
     - 161
   * - ``protocol_three_writes``
     - as ``protocol`` with 3 write trackers (``make -C model protocol_three_writes``, not in ``check``)
     - 9,025,548
     - 42,667,969
     - 422

Times are wall-clock seconds on a shared machine and vary by a few seconds
between runs. The run with three write trackers covers three writes and a host
read queued on one line. It takes longer than 300 s, so the default target does
not run it. The run with two read trackers is the correct model under the
configuration of the ``VictimCompareEveryPass`` fault. It is kept out of the
default target to hold that target near two and a half minutes. With the
liveness pass it does not finish within 300 s, so liveness with two read
trackers is not checked.

Every faulty copy in ``make -C model faults`` stops on its counterexample
within 2 s, except ``PredecessorEarlierOnly``, whose liveness pass takes 56 s.
With four threads the checker may report a different trace for the same fault
from one run to the next, so each fault is accepted on any of the checks that it
can break. The traces below are the shortest ones, found with one thread
(``rumur --threads 1`` on the same edited copies).


Counterexamples
---------------

Each row is a rule that the checker showed to be wrong, found by setting the
switch false. The rule in the last column is the one in force.

.. list-table::
   :header-rows: 1

   * - Switch
     - Faulty rule and trace
     - Rule in force
   * - ``CheckEpoch``
     - BIRsp matched by tracker index alone. A write snoops host 0 and the core is reset while the RspI is in flight. After the reset host 0 reads the line again, a new write on the same tracker snoops it, and the old RspI releases the write, which commits while host 0 holds the line.
     - A BIRsp whose epoch differs from the current one is dropped and counted before it is matched.
   * - ``DrainBeforeBist``
     - BIST started on a status sampled without the hold. The status shows idle, a host read is then accepted and installed, and the march erases its entry while the host holds the line.
     - The hold is raised first, stops allocation and L0, and the status is sampled after the drain wait.
   * - ``OrderedHostPath``
     - Completion and BISnp delivered to a host in either order. A write that follows a host read reaches the host with BISnpInv ahead of the read completion. The host answers RspI, the write commits, and the host then caches the line.
     - A read tracker is freed only when its completion is granted, and the switch delivers a completion and a later BISnp to one host in the order they leave the unit.
   * - ``VictimCompareEveryPass``
     - Victim compare at the first L0 pass only, checked with two read trackers. A read of A installs A and still holds the way. A read of B passes L0, and a write to A then records the read of A as predecessor. The read of A is freed while the read of B is in the pipeline, so the read of B decides to evict A. The woken write passes L0 again, hits A and takes the way that the eviction holds, so its later invalidation erases the entry of B. With one read tracker the read of B can only arrive after the read of A is freed, and the woken write then goes ahead of it at L0. The faulty copy with one read tracker reports no error over the same 838,070 states as ``pipeline`` (``verify.sh`` run by hand with the switch edit alone), so the fault needs the second read tracker.
     - At every L0 pass a request waits for any eviction of its line until that eviction's filter write is done.
   * - ``PredecessorEarlierOnly``
     - Predecessor is the youngest active tracker on the line. A is in the filter for host 0, and a write of A, a host read of A and a second write of A pass L0 in that order, the read ahead of the second write by the turn. Each records the one before it. When the first write is freed, the read passes L0 again and records the second write, which waits on the read, so neither is ever woken (liveness violated).
     - A request records only the youngest active tracker on its line that arrived before it.
   * - ``SetLock``
     - No set lock. A read of B enters L0 one cycle before a write to A in the same set. Both read the way holding A, the read decides to evict A and the write decides a hit, and both hold the way.
     - An operation leaves L0 only when no other operation on its set is between L0 and its end.
   * - ``PredecessorChain``
     - No predecessor. A request waits only while another request on its line is past L0, and every waiter retries when that one is freed. A write of A is in progress when a host read of A and then a second write of A pass L0 and wait, the read first by the turn. When the first write is freed both retry, the write goes first by its lower tracker index, and it commits before the earlier read completes.
     - Each request waits for its own predecessor and is woken only by that predecessor's free.

With every switch true, ``protocol``, ``pipeline``, ``pipeline_ways`` and
``pipeline_two_reads`` report no error.


Rules taken in the models
-------------------------

The hazard rules of the slice leave the following points open. The models assume them, and the
specification adopts them as rules.

#. L0 grants a filter update ahead of any lookup and a woken request ahead of the queues, each by lowest tracker index. When the heads of the read and write queues are both ready, L0 takes the class that it did not take last, and the write after a reset (the design plan, Filter pipeline, L0 order). The pipeline model checks this order. The message model makes each lookup one atomic step and has no L0.
#. A request takes its place in the arrival order when it first passes L0, and a host read then counts the uncommitted writes of its line ahead of it. Two requests in one queue keep their arrival order.
#. The same-line and victim compares are made before the set lock check, against the trackers that have passed L0. A request that is held off by the set lock has not passed L0, keeps its place in its queue or its wait, and retries in the next cycle.
#. The held-way mask is formed in L3 from the tracker table, and the table takes the L3 decision and its hold at the end of L3.
#. A way SRAM is written at the end of the L1 cycle of an update. A lookup that writes the filter at once (a host read that installs into a free way, or a host read hit that needs no snoop) forms the word in L3, keeps it in its tracker, passes L0 again as an update ahead of other requests, and keeps the set lock until that write.
#. A hit never takes a way held by another tracker. The hazard rules make this impossible, and the RTL asserts it.
#. A tracker keeps its held way until it is freed.
#. A waiting request is woken in the cycle its predecessor is freed. It does not test the predecessor's index again later, because that index can already belong to a younger request.
#. A request that waits for an eviction or for a fully held set tests its condition again every cycle and then arbitrates for L0 again.
#. A write requests its commit only when beat 1 is stored. A tracker is freed when its completion (write done or read tracked) is granted, so the next request on the line looks up after the commit has left.
#. An eviction snoops every sharer of the victim, including the requesting host.
#. After BISnpData, RspS leaves the owner in the entry as a sharer and RspI removes it, and the entry becomes S. A shared read hit that needs no snoop adds the reader and leaves the state unchanged, so an entry held E by the reader alone stays E. An own read hit with no other sharer sends no BISnp.
#. Because a read tracker is freed only when its completion is granted on ``cpl_``, any later BISnp for the line leaves ``bisnp_`` after that completion. The switch must deliver a read-tracked completion and a later BISnp to the same host in the order in which they leave the unit.
#. While the BIST hold is asserted no tracker is allocated, and arrivals wait in the ingress queues. The drain wait is at least the number of cycles from a request leaving the top ingress to its tracker showing in the idle status at the top.
#. A core reset drops every accepted request. BISnp sent before the reset can still reach hosts, and the BIRsp to them are dropped by the epoch check.


Not covered
-----------

* One set only. With the set lock, one operation of the set is in the pipeline at a time, so L0 contention and pipelining between sets are not exercised.
* One way in the main runs. Two ways are checked with one host and without the liveness pass. The model takes the lowest-numbered eligible way, not the round-robin victim pointer.
* Two write trackers and one read tracker against 32 and 8. Two read trackers are checked without the liveness pass. Tracker exhaustion beyond this size and the allocator are not covered.
* The model offers an update or a woken request to L0 in the cycle it becomes ready. The RTL picks one of them two cycles ahead of L0 and holds the pick until L0 takes it. The queue heads can therefore be taken in those two cycles, and a woken request that is already picked goes ahead of an update that became ready after it. Neither order is checked.
* A write whose beat 1 is still missing does not hold up the next write of the write queue in the model, while in the RTL beat 1 sits in the queue ahead of it.
* Hosts hold clean lines only. Dirty data, host write-backs and the host's own memory read are outside the models, and a host is taken to hold the line from the arrival of its completion.
* Hosts are correct. The unit's handling of RspS to BISnpInv and of other faulty responses is not checked.
* The ECC check and correction cycle, state U after an uncorrectable word, error injection, the payload SRAM, credits, ingress queues and the commit, BISnp and completion arbiters are not modeled. Arrivals, BIRsp and grants may fire any number of times per cycle.
* The message model frees a write tracker at its commit and makes each lookup one atomic step. The pipeline model has no core reset and no BIST.
* The message model has one core reset, so the wrap of the 2-bit epoch after four resets is not covered. The BIST run is one atomic step, and a core reset during a run is not covered.
* The liveness check requires that a quiet state stays reachable. It does not assume fairness, so starvation of one request under a repeated arrival pattern is not checked.


Testbench cases
---------------

Each counterexample is a case that the testbench must cover.

* ``model_stale_birsp_after_reset``: a BIRsp sent before a core reset arrives while a new write on the same tracker waits for that host; it is dropped and counted, and the write waits for the new response.
* ``model_bist_start_on_accepted_read``: a BIST start is requested while a host read is being accepted; the start is refused or the read is held in the ingress queue until the filter is initialized again.
* ``model_completion_before_bisnp``: a host read and then a write to the same line; the read completion leaves ``cpl_`` before the write's BISnpInv leaves ``bisnp_``.
* ``model_victim_after_first_pass``: a write to A waits behind a read of A, and a read of B in the same set evicts A before the write passes L0 again; the write waits for the eviction, then misses and commits without BISnp, and B stays in the filter.
* ``model_read_overtakes_write_at_l0``: a write of X snoops a host while a host read of X and then a second write of X wait; when the first write is freed the read passes L0 again, waits for nothing, and completes before the second write commits.
* ``model_same_set_back_to_back``: a host read of B and a write to A in the same set enter L0 in consecutive cycles; the write waits for the set lock and the two never hold one way.
* ``model_line_order_after_wake``: a write snoops line X while a host read and then a second write of X wait; both are woken when the first write is freed, and the read completes before the second write commits.

In the testbench, the task ``model_read_overtakes_write_at_l0`` sends a write and
a host read of one line together, and ``model_line_order_after_wake`` queues the
second write ahead of the read. Neither yet covers a host read that is woken
ahead of a later write of its line.
