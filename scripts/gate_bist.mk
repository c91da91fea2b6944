# the bench's BIST run on the routed netlists of both levels, in four states
include tools/gate_bist.mk

BUILD ?= build
GATE_BIST_BUILD := $(BUILD)/checks/gate_bist
GATE_BIST_TOP_NETLIST ?= $(BUILD)/flow/bisf_top/final.v
GATE_BIST_SLICE_NETLIST ?= $(BUILD)/flow/bisf_slice/final.v
GATE_BIST_SEED ?= 1
# the bench's clock period, that of the core clock in the build's grade
GATE_BIST_PERIOD_NS ?= $(if $(CORE_PERIOD),$(shell python3 -c 'print($(CORE_PERIOD) / 1000)'),1.0)
GATE_BIST_THREADS ?= 2
GATE_BIST_SECONDS ?= 3600

GATE_BIST_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/bisf_top.json)
GATE_BIST_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
GATE_BIST_WAY_MODEL = tb/sram/fakeram_256x64.sv

# one run: log name, then the bench files with any model swapped
define gate_bist_run
	start=$$(date +%s); \
	timeout $(GATE_BIST_SECONDS) $(call simulate_netlist,gate_bist_tb,$(call simulate_bench_options,$(GATE_BIST_THREADS)) \
	  $(2) tests/gate_bist/gate_bist_tb.sv $(GATE_BIST_BUILD)/netlist/bisf_top.v $(GATE_BIST_BUILD)/netlist/bisf_slice.v \
	  $(GATE_BIST_CELLS) +test=bist +seed=$(GATE_BIST_SEED) +period_ns=$(GATE_BIST_PERIOD_NS)) > $(GATE_BIST_BUILD)/$(1).log 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(GATE_BIST_BUILD)/$(1).log
endef

# the netlists as they stand, never rebuilt from here. the kit models its RVT
# cells only, so the LVT and SLVT cells, which have the same functions, are
# read as their RVT twins
gate-bist-netlists:
	@for netlist in $(GATE_BIST_TOP_NETLIST) $(GATE_BIST_SLICE_NETLIST); do \
	  [ -s $$netlist ] || { echo "FAIL gate-bist: netlist $$netlist missing"; exit 1; }; \
	done
	@[ -n "$(GATE_BIST_BENCH)" ] || { echo "FAIL gate-bist: no bench files in designs/bisf_top.json"; exit 1; }
	@[ -n "$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)" ] || { echo "FAIL gate-bist: no cell models under FLOW_HOME"; exit 1; }
	mkdir -p $(GATE_BIST_BUILD)/netlist
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(GATE_BIST_TOP_NETLIST) > $(GATE_BIST_BUILD)/netlist/bisf_top.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(GATE_BIST_SLICE_NETLIST) > $(GATE_BIST_BUILD)/netlist/bisf_slice.v
	md5sum $(GATE_BIST_TOP_NETLIST) $(GATE_BIST_SLICE_NETLIST) > $(GATE_BIST_BUILD)/netlist/sources.txt

# every macro must pass, the bench must end without an error, and the wrapper
# must have seen ring flits, no unknown and every slice's BIST_RESULT clear
gate-bist: gate-bist-cases
	$(call gate_bist_run,bist,$(GATE_BIST_BENCH))
	tests/gate_bist/verdict.sh pass $(GATE_BIST_BUILD)/bist.log

# a read data bit of one way macro stuck at one must fail that macro alone,
# and the same bit read as unknown, which the bench counts as a pass, must end
# the run
gate-bist-cases: gate-bist-netlists
	mkdir -p $(GATE_BIST_BUILD)/cases
	sed -f tests/gate_bist/stuck_bit.sed $(GATE_BIST_WAY_MODEL) > $(GATE_BIST_BUILD)/cases/stuck_one.sv
	sed "s/STUCK_VALUE = 1'b1;/STUCK_VALUE = 1'bx;/" $(GATE_BIST_BUILD)/cases/stuck_one.sv > $(GATE_BIST_BUILD)/cases/stuck_unknown.sv
	$(call gate_bist_run,cases/stuck_one,$(subst $(GATE_BIST_WAY_MODEL),$(GATE_BIST_BUILD)/cases/stuck_one.sv,$(GATE_BIST_BENCH)))
	tests/gate_bist/verdict.sh stuck_one $(GATE_BIST_BUILD)/cases/stuck_one.log
	$(call gate_bist_run,cases/stuck_unknown,$(subst $(GATE_BIST_WAY_MODEL),$(GATE_BIST_BUILD)/cases/stuck_unknown.sv,$(GATE_BIST_BENCH)))
	tests/gate_bist/verdict.sh stuck_unknown $(GATE_BIST_BUILD)/cases/stuck_unknown.log

.PHONY: gate-bist gate-bist-cases gate-bist-netlists
