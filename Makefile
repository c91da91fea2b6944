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
	@echo "make views        hand-off views"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"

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

# continuous integration steps, run by .ci/run
ci-signoff:
	signoff run signoff/bisf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-top -j 8

.PHONY: help model unit bench ci-signoff
