# riversdale-bisf build: models, tests, flow of both levels, hand-off views and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

# speed grade: none for the specification's 1.0 GHz, whose layouts are release
# 1.0's, or 1g1 for the 1.1 GHz grade (core clock 909 ps in func and bist). a
# grade builds in a folder of its own and signs off with its own configuration
GRADE ?=
ifeq ($(GRADE),)
BUILD := build
else ifeq ($(GRADE),1g1)
BUILD := build/1g1
export CORE_PERIOD := 909
# the slice views of a grade are written at its period, and the top's
# constraints then give the scan hops into the slices a second cycle
export SCAN_HOP_CYCLES := 2
export GRADE
else
$(error GRADE is $(GRADE), expected nothing or 1g1)
endif
SIGNOFF_SUFFIX := $(if $(GRADE),_$(GRADE))

help:
	@echo "make model        Murphi models of the protocol and the slice pipeline"
	@echo "make unit         unit benches of the shared modules"
	@echo "make bench        top-level bench on the RTL (sign-off design and bench checks)"
	@echo "make place-slice  slice from synthesis to detailed placement"
	@echo "make place-top    top from synthesis to detailed placement"
	@echo "make views        hand-off views of both levels"
	@echo "make signoff      every level to GDS, sign-off of both levels and the own checks"

model:
	$(MAKE) -C model

unit:
	bash tests/unit/run.sh

bench:
	signoff run signoff/bisf_top.toml --only design,bench --out $(BUILD)/signoff/bench

# the flow's stages; the tool-specific part is in tools/
include tools/flow.mk
include flow/flow.mk
include flow/top.mk
ifneq ($(GRADE),)
include flow/grade.mk
endif

# the project's own checks
include scripts/checks.mk
include scripts/gate_bist.mk
include scripts/physical.mk
include scripts/flat_timing.mk
include scripts/scan_shift.mk
include scripts/views.mk

# continuous integration steps, run by .ci/run
ci-signoff:
	signoff run signoff/bisf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-top -j 8

.PHONY: help model unit bench ci-signoff

# sign-off of both levels on their final layouts, then the own checks; every
# step runs, and the target fails at the end if one of them failed
SIGNOFF_JOBS ?= 6
SIGNOFF_FINAL = SCAN_NETLIST=$(BUILD)/flow/bisf_slice/final.v CELLS_SLICE_DEF=$(BUILD)/flow/bisf_slice/final.def \
  CELLS_TOP_DEF=$(BUILD)/flow/bisf_top/final.def RESET_X_SLICE_NETLIST=$(BUILD)/flow/bisf_slice/final.v \
  RESET_X_TOP_NETLIST=$(BUILD)/flow/bisf_top/final.v IR_SLICE_REPORT=$(BUILD)/signoff/bisf_slice/report.json \
  IR_TOP_REPORT=$(BUILD)/signoff/bisf_top/report.json
SIGNOFF_OWN_CHECKS = scan-shift-slice scan-shift-unit reset-x reset-x-netlist check-floorplan-slice check-cells-slice check-cells-top \
  check-physical check-sram-bars flat-timing gate-bist check-views equiv-views
# a grade builds release 1.0's layouts first, signs its own off against both
# sets of limits, and runs the checks that depend on the period at the
# specification's 1.0 GHz as well
SIGNOFF_STEPS = $(if $(GRADE),release-layouts grade-imports views signoff-both-slice signoff-both-top,signoff-slice signoff-top) \
  $(SIGNOFF_OWN_CHECKS) $(if $(GRADE),flat-timing-spec check-physical-spec)
signoff: $(if $(GRADE),,views)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_FINAL) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# a grade's level against both sets of limits, side by side; each run goes
# on when the other fails, since a grade that misses its own period is still
# released on passing the specification's limits
signoff-both-slice:
	$(MAKE) --no-print-directory -k -j 2 signoff-slice signoff-spec-slice SIGNOFF_JOBS=$(SIGNOFF_BOTH_JOBS)
# the top's two runs go one after the other: one holds about 11 GB, and a
# second beside other jobs ran the machine out of memory
signoff-both-top:
	$(MAKE) --no-print-directory -k signoff-top signoff-spec-top
SIGNOFF_BOTH_JOBS ?= 5

# the checks that depend on the period, on a grade's layouts at 1.0 GHz
flat-timing-spec:
	$(MAKE) --no-print-directory flat-timing CORE_PERIOD=1000 FLAT_BUILD=$(BUILD)/checks/flat_timing_spec \
	  FLAT_TOP=$(BUILD)/signoff/bisf_top_spec FLAT_SLICE=$(BUILD)/signoff/bisf_slice_spec
check-physical-spec:
	$(MAKE) --no-print-directory check-physical CORE_PERIOD=1000 PHYSICAL_BUILD=$(BUILD)/checks/physical_spec \
	  CLOCK_SLICE_SPEF=$(BUILD)/signoff/bisf_slice_spec/parasitics/SS.spef CLOCK_TOP_SPEF=$(BUILD)/signoff/bisf_top_spec/parasitics/SS.spef \
	  IR_SLICE_REPORT=$(BUILD)/signoff/bisf_slice_spec/report.json IR_TOP_REPORT=$(BUILD)/signoff/bisf_top_spec/report.json

signoff-slice: gds-slice
	signoff run signoff/bisf_slice$(SIGNOFF_SUFFIX).toml --record --out $(BUILD)/signoff/bisf_slice -j $(SIGNOFF_JOBS)

signoff-top: gds-top views-slice
	signoff run signoff/bisf_top$(SIGNOFF_SUFFIX).toml --record --out $(BUILD)/signoff/bisf_top -j $(SIGNOFF_JOBS)

# a grade's layouts against the specification's limits at 1.0 GHz as well
signoff-spec-slice: gds-slice
	signoff run signoff/bisf_slice.toml -D flow=$(BUILD)/flow -D record_suffix=_$(GRADE)_spec --record --out $(BUILD)/signoff/bisf_slice_spec -j $(SIGNOFF_JOBS)

signoff-spec-top: gds-top views-slice
	signoff run signoff/bisf_top.toml -D flow=$(BUILD)/flow -D record_suffix=_$(GRADE)_spec -D scan_hop_cycles=$(SCAN_HOP_CYCLES) --record --out $(BUILD)/signoff/bisf_top_spec -j $(SIGNOFF_JOBS)

.PHONY: signoff signoff-slice signoff-top signoff-spec-slice signoff-spec-top signoff-both-slice signoff-both-top flat-timing-spec check-physical-spec
