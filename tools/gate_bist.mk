# options of the bench run on the netlists: the bench's time unit for the
# netlists, which have none, and the thread counts pinned so that runs repeat
# $(call simulate_bench_options,THREADS)
simulate_bench_options = --timescale 1ns/1ps --threads $(1) --build-threads $(1)
