# thread counts of the shift runs on the netlists, pinned so that runs repeat
# $(call simulate_threads,THREADS)
simulate_threads = --threads $(1) --build-threads $(1)
