BUILD ?= $(abspath $(CURDIR)/../build/model)
VERIFY = ./verify.sh

.PHONY: all check protocol pipeline pipeline_ways pipeline_two_reads protocol_three_writes faults

all: check

check: protocol pipeline pipeline_ways

protocol:
	$(VERIFY) -n protocol protocol.m $(BUILD)

pipeline:
	$(VERIFY) -n pipeline pipeline.m $(BUILD)

# two ways and three lines fit in time only with one host and without the liveness pass
pipeline_ways:
	$(VERIFY) -n pipeline_ways \
	  -s 's/^  WayCount: 1;/  WayCount: 2;/' \
	  -s 's/^  LineCount: 2;/  LineCount: 3;/' \
	  -s 's/^  HostCount: 2;/  HostCount: 1;/' \
	  -s '/^liveness/,$$d' \
	  pipeline.m $(BUILD)

# base of the victim fault case, without the liveness pass; not in check to keep it short
pipeline_two_reads:
	$(VERIFY) -n pipeline_two_reads \
	  -s 's/^  ReadTrackers: 1;/  ReadTrackers: 2;/' \
	  -s '/^liveness/,$$d' \
	  pipeline.m $(BUILD)

# three writes and a host read on one line; runs past the five-minute limit, so not in check
protocol_three_writes:
	TIMEOUT=900 $(VERIFY) -n protocol_three_writes \
	  -s 's/^  WriteTrackers: 2;/  WriteTrackers: 3;/' \
	  -s 's/^  InboxDepth: 7;/  InboxDepth: 9;/' \
	  protocol.m $(BUILD)

# every switch set false must give its counterexample, whichever check it trips first
off = -s 's/^  $(1): true;/  $(1): false;/'
commit_held = write commits while a host may hold the line
untracked = filter tracks every line a host may hold
same_way = two operations never take the same way
lost = filter never loses a line a host may hold
out_of_order = host read misses an earlier write|write commits ahead of an earlier host read|commit out of arrival order

# woken requests go ahead of the queues at L0, so the victim case needs a second
# read tracker for a read of B to pass L0 while the write waits on a read of A
faults:
	$(VERIFY) -n protocol_no_epoch $(call off,CheckEpoch) \
	  -x "$(commit_held)|$(untracked)" protocol.m $(BUILD)
	$(VERIFY) -n protocol_no_drain $(call off,DrainBeforeBist) \
	  -x "$(untracked)" protocol.m $(BUILD)
	$(VERIFY) -n protocol_unordered_host $(call off,OrderedHostPath) \
	  -x "$(commit_held)|$(untracked)" protocol.m $(BUILD)
	$(VERIFY) -n pipeline_first_pass_victim $(call off,VictimCompareEveryPass) \
	  -s 's/^  ReadTrackers: 1;/  ReadTrackers: 2;/' \
	  -x "$(same_way)|$(lost)" pipeline.m $(BUILD)
	$(VERIFY) -n pipeline_any_youngest $(call off,PredecessorEarlierOnly) \
	  -x 'liveness property "every request completes" violated' pipeline.m $(BUILD)
	$(VERIFY) -n pipeline_no_set_lock $(call off,SetLock) \
	  -x "$(same_way)|$(lost)" pipeline.m $(BUILD)
	$(VERIFY) -n pipeline_no_chain $(call off,PredecessorChain) \
	  -x "$(out_of_order)" pipeline.m $(BUILD)
