# own checks: unknown control outputs after reset, the SLVT share of cells, and the documents
BUILD ?= build
CHECKS_BUILD := $(BUILD)/checks
RESET_X_SEED ?= 1
SLVT_LIMIT ?= 32
CELLS_SLICE_DEF ?= $(BUILD)/flow/bisf_slice/3_place.def
CELLS_TOP_DEF ?= $(BUILD)/flow/bisf_top/3_place.def
RESET_X_SLICE_NETLIST ?= $(BUILD)/flow/bisf_slice/synth.v
RESET_X_TOP_NETLIST ?= $(BUILD)/flow/bisf_top/synth.v

# four-state run from an unknown start, then a one-cycle reset that must be caught
reset-x:
	RESET_X_BUILD=$(CHECKS_BUILD)/reset_x tools/reset_x.sh rtl +seed=$(RESET_X_SEED)
	RESET_X_BUILD=$(CHECKS_BUILD)/reset_x tools/reset_x.sh rtl --expect-fail +seed=$(RESET_X_SEED) +break=short_reset

# the netlists are read as they stand, so this never starts the flow
reset-x-netlist:
	RESET_X_BUILD=$(CHECKS_BUILD)/reset_x SLICE_NETLIST=$(RESET_X_SLICE_NETLIST) TOP_NETLIST=$(RESET_X_TOP_NETLIST) tools/reset_x.sh netlist +seed=$(RESET_X_SEED)
	RESET_X_BUILD=$(CHECKS_BUILD)/reset_x SLICE_NETLIST=$(RESET_X_SLICE_NETLIST) TOP_NETLIST=$(RESET_X_TOP_NETLIST) tools/reset_x.sh netlist --expect-fail +seed=$(RESET_X_SEED) +break=short_reset

# SLVT share of the placed levels as they stand, after two small cases over the limit that must fail
check-cells-slice: check-cells-cases
	scripts/check_cells.py $(CELLS_SLICE_DEF) --name bisf_slice --max-slvt $(SLVT_LIMIT)

check-cells-top: check-cells-cases
	scripts/check_cells.py $(CELLS_TOP_DEF) --name bisf_top --max-slvt $(SLVT_LIMIT)

check-cells-cases:
	@for case in tests/cases/cells_slvt_over.def tests/cases/cells_slvt_over.v; do \
	  result=$$(scripts/check_cells.py $$case --max-slvt $(SLVT_LIMIT)); \
	  status=$$?; \
	  echo "$$result" | tail -n 1; \
	  if [ $$status -ne 1 ]; then echo "FAIL check-cells-cases: $$case gave exit $$status, not the failure over the limit"; exit 1; fi; \
	done; \
	echo "PASS check-cells-cases: both cases over the limit were refused"

# every tracked document rendered, then a title underline one short that must be refused
DOCS_CASE := tests/cases/docs_short_underline.rst

check-docs:
	scripts/check_docs.py

check-docs-cases:
	@result=$$(scripts/check_docs.py $(DOCS_CASE)); \
	status=$$?; \
	echo "$$result" | grep "Title underline too short"; \
	if [ $$status -ne 1 ] || ! echo "$$result" | grep -q "Title underline too short"; then echo "FAIL check-docs-cases: $(DOCS_CASE) gave exit $$status without the short underline"; exit 1; fi; \
	echo "PASS check-docs-cases: the short title underline was refused"

.PHONY: reset-x reset-x-netlist check-cells-slice check-cells-top check-cells-cases check-docs check-docs-cases

# the 1.1 GHz grade's design files follow the specification's, with the core
# clock at 909 ps, and every sign-off configuration reads; a grade file with
# another period must be refused
GRADE_DESIGNS = scripts/grade_designs.py --grade 1g1 --period-ns 0.909
grade-designs:
	$(GRADE_DESIGNS)

check-configs:
	$(GRADE_DESIGNS) --check
	@rm -rf $(CHECKS_BUILD)/configs && mkdir -p $(CHECKS_BUILD)/configs
	@cp designs/*.json $(CHECKS_BUILD)/configs/
	@sed -i 's/"period_ns": 0.909/"period_ns": 0.91/' $(CHECKS_BUILD)/configs/bisf_top_1g1.json
	@$(GRADE_DESIGNS) --check --folder $(CHECKS_BUILD)/configs > $(CHECKS_BUILD)/configs/bad.txt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL check-configs: a grade design file at 0.91 ns gave exit $$status, not the refusal"; exit 1; fi; \
	  echo "PASS check-configs: a grade design file at 0.91 ns was refused"
	@for config in signoff/bisf_slice.toml signoff/bisf_top.toml signoff/bisf_slice_1g1.toml signoff/bisf_top_1g1.toml; do \
	  signoff validate $$config > /dev/null || { echo "FAIL check-configs: $$config"; exit 1; }; \
	done; echo "PASS check-configs: every sign-off configuration reads"

.PHONY: grade-designs check-configs

