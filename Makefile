# riversdale-bisf build: models, tests, flow of both levels, hand-off views and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 4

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
signoff: views
	@failed=""; \
	for step in signoff-slice signoff-top $(SIGNOFF_OWN_CHECKS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_FINAL) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-slice: gds-slice
	signoff run signoff/bisf_slice.toml --record --out $(BUILD)/signoff/bisf_slice -j $(SIGNOFF_JOBS)

signoff-top: gds-top views-slice
	signoff run signoff/bisf_top.toml --record --out $(BUILD)/signoff/bisf_top -j $(SIGNOFF_JOBS)

.PHONY: signoff signoff-slice signoff-top
