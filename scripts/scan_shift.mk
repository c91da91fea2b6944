# shift through every chain of the whole unit: the routed top with its eight
# slices bound to the routed slice netlist, then a copy with one scan input cut
# inside one slice instance, which must fail that chain alone
include tools/scan_shift.mk

BUILD ?= build
SCAN_SHIFT_BUILD := $(BUILD)/checks/scan_shift_unit
SCAN_SHIFT_TOP_NETLIST ?= $(BUILD)/flow/bisf_top/final.v
SCAN_SHIFT_SLICE_NETLIST ?= $(BUILD)/flow/bisf_slice/final.v
SCAN_SHIFT_TOP_CHAINS ?= $(BUILD)/flow/bisf_top/scan_chains.rpt
SCAN_SHIFT_CUT_SLICE ?= 3
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_SECONDS ?= 1800

# one run: log name, then the netlist files
define scan_shift_unit_run
	start=$$(date +%s); \
	timeout $(SCAN_SHIFT_SECONDS) $(call simulate_netlist,scan_shift_unit_tb,$(call simulate_threads,$(SCAN_SHIFT_THREADS)) \
	  scripts/scan_shift.sv scripts/scan_shift_unit.sv $(2) $(CELL_MODELS) $(SRAM_MODELS) \
	  +seed=$(SCAN_SHIFT_SEED) $$(cat $(SCAN_SHIFT_BUILD)/lengths.f)) > $(SCAN_SHIFT_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(SCAN_SHIFT_BUILD)/$(1).log; \
	grep -E "^chain [0-9]+:|passed" $(SCAN_SHIFT_BUILD)/$(1).log
endef

# the netlists as they stand, never rebuilt from here. the kit models its RVT
# cells only, so the LVT cells, which have the same functions, are read as
# their RVT twins
scan-shift-unit-netlists:
	@for file in $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_TOP_CHAINS); do \
	  [ -s $$file ] || { echo "FAIL scan-shift-unit: $$file missing"; exit 1; }; \
	done
	@[ -n "$(CELL_MODELS)" ] && [ -n "$(SRAM_MODELS)" ] || { echo "FAIL scan-shift-unit: no cell or SRAM models listed"; exit 1; }
	mkdir -p $(SCAN_SHIFT_BUILD)/cut
	md5sum $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_TOP_CHAINS) > $(SCAN_SHIFT_BUILD)/sources.txt
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_SHIFT_TOP_NETLIST) > $(SCAN_SHIFT_BUILD)/bisf_top.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_SHIFT_SLICE_NETLIST) > $(SCAN_SHIFT_BUILD)/bisf_slice.v
	sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(SCAN_SHIFT_TOP_CHAINS) > $(SCAN_SHIFT_BUILD)/lengths.f
	@[ "$$(wc -l < $(SCAN_SHIFT_BUILD)/lengths.f)" = 8 ] || { echo "FAIL scan-shift-unit: $(SCAN_SHIFT_TOP_CHAINS) does not give eight chain lengths"; exit 1; }
	cat $(SCAN_SHIFT_BUILD)/lengths.f

# the cut slice is a renamed copy, so that the other seven instances keep the
# whole chain
scan-shift-unit-cut: scan-shift-unit-netlists
	sed 's/^ bisf_slice u_slice_$(SCAN_SHIFT_CUT_SLICE) (/ bisf_slice_cut u_slice_$(SCAN_SHIFT_CUT_SLICE) (/' \
	  $(SCAN_SHIFT_BUILD)/bisf_top.v > $(SCAN_SHIFT_BUILD)/cut/bisf_top.v
	sed -e 's/^module bisf_slice (/module bisf_slice_cut (/' -e '0,/\.SI([^)]*)/s//.SI(1'"'"'bz)/' \
	  $(SCAN_SHIFT_BUILD)/bisf_slice.v > $(SCAN_SHIFT_BUILD)/cut/bisf_slice_cut.v
	@[ "$$(grep -c '^ bisf_slice_cut u_slice_' $(SCAN_SHIFT_BUILD)/cut/bisf_top.v)" = 1 ] || { echo "FAIL scan-shift-unit: u_slice_$(SCAN_SHIFT_CUT_SLICE) not found in the top netlist"; exit 1; }
	@grep -q "\.SI(1'bz)" $(SCAN_SHIFT_BUILD)/cut/bisf_slice_cut.v || { echo "FAIL scan-shift-unit: no scan input to cut in the slice netlist"; exit 1; }
	$(call scan_shift_unit_run,cut/cut,$(SCAN_SHIFT_BUILD)/cut/bisf_top.v $(SCAN_SHIFT_BUILD)/bisf_slice.v $(SCAN_SHIFT_BUILD)/cut/bisf_slice_cut.v); \
	if [ $$status -eq 0 ]; then echo "FAIL scan-shift-unit: the shift test passed a cut chain"; exit 1; fi; \
	grep -qx "7 passed, 1 failed" $(SCAN_SHIFT_BUILD)/cut/cut.log || { echo "FAIL scan-shift-unit: the cut chain was not the one failure"; exit 1; }

scan-shift-unit: scan-shift-unit-cut
	$(call scan_shift_unit_run,unit,$(SCAN_SHIFT_BUILD)/bisf_top.v $(SCAN_SHIFT_BUILD)/bisf_slice.v); \
	[ $$status -eq 0 ] && grep -qx "8 passed, 0 failed" $(SCAN_SHIFT_BUILD)/unit.log || { echo "FAIL scan-shift-unit: see $(SCAN_SHIFT_BUILD)/unit.log"; tail -20 $(SCAN_SHIFT_BUILD)/unit.log; exit 1; }
	@echo "PASS scan-shift-unit: every chain of the unit shifts, and the cut chain failed alone"

.PHONY: scan-shift-unit scan-shift-unit-cut scan-shift-unit-netlists
