First testbench and mutant runs
===============================

The top-level testbench was first run on the full RTL with ``signoff run signoff/bisf_top.toml --only bench``. Five of seven runs passed. Two failed.

* ``+test=resets``: a ring read whose header was in the fourth ``ring_clk`` cycle after a ring reset came back as an error response with data 0, although the core was not in reset.

  ::

     BENCH FAIL [resets cycle 4729] ring reset in mid-access: a ring read in the fourth ring_clk cycle after the ring reset returned 0000 (error 1, lost 0)

  The ring node's synchronizer of the core reset was cleared by the ring reset, so the node took the core to be in reset for two ``ring_clk`` edges after its own reset ended. The synchronizer now keeps sampling the core reset through a ring reset. The run passes since commit d0a1aed.

* ``+test=errors``: the bench expected a ``TRACKER_LIMIT`` reset value of 32, written before ``TRACKERS`` was set to 28. The bench follows the specification's new value.

At commit d0a1aed all seven runs pass (64 s for the whole check, build included).

::

   PASS  bench        11 of 11 items passed, 64 s
   figures: bench_miss_latency_cycles=11 bench_miss_write_gbps=32 bench_seq_write_gbps=32 bench_stride4k_write_gbps=32
   bench_one_slice_write_gbps=16 bench_snoop_write_gbps=32 bench_snoop_round_trip_cycles=249 bench_bist_cycles=5155
   bench_bist_macros_passed=88

Throughput on uniform random lines depends on the seed. The workload at ``+seed=1`` gives 32.000 GB/s for misses and snooped lines. Seeds 2 to 5 give 31.977 to 32.000 GB/s on misses and 31.894 to 31.973 GB/s on snooped lines. The offered load equals the commit port's capacity, so a cycle that the commit port loses when two consecutive lines fall into one slice is never recovered. An earlier arbiter that kept a slice out for two cycles after each grant made this worse, and was withdrawn.

The first mutant run (``--only mutants``, 8 minutes) caught 19 of 30 mutants over all modules (85% needed) and 11 of 20 in control logic (70% needed). Most survivors sit in slice instances whose traffic the bench does not vary enough: error correction in one way, protocol-error counts, retries at L0.
