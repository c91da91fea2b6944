# own checks of the physical targets that sign-off does not measure: slice
# outline, channels between slices, clock skew across the levels, and the
# static drop of both levels added together
BUILD ?= build
PHYSICAL_BUILD := $(BUILD)/checks/physical
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_*.lef)

# a layout session that prints its verdict lines and keeps its status: $(call physical_session,ENVIRONMENT,SCRIPT,LOG)
define physical_session
	@mkdir -p $(PHYSICAL_BUILD)
	@$(1) $(call layout,$(2)) > $(3) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|[0-9]+ passed)" $(3); \
	if ! grep -q "^[0-9]* passed, [0-9]* failed" $(3); then tail -5 $(3); echo "FAIL $(2) ended without a verdict, see $(3)"; exit 1; fi; \
	exit $$status
endef

# slice outline. a target given as 1.3:1 or 53% is met by a figure that rounds
# to it, so the ranges are 1.25 to 1.35 and 52.5% to 53.5%. the floorplan
# database with pins holds the synthesized netlist, taps aside
OUTLINE_DB ?= $(BUILD)/flow/bisf_slice/2_2_pins.odb
OUTLINE_ASPECT ?= 1.25 1.35
OUTLINE_UTILIZATION ?= 52.5 53.5
OUTLINE_CASES := turned:outline_spine_edge square:outline_aspect sparse:outline_utilization

check-outline: check-outline-cases
	$(call physical_session,OUTLINE_DB=$(OUTLINE_DB) OUTLINE_ASPECT="$(OUTLINE_ASPECT)" OUTLINE_UTILIZATION="$(OUTLINE_UTILIZATION)",scripts/check_outline.tcl,$(PHYSICAL_BUILD)/outline.log)

check-outline-cases:
	@mkdir -p $(PHYSICAL_BUILD)
	@for case in $(OUTLINE_CASES); do \
	  name=$${case%%:*}; key=$${case#*:}; log=$(PHYSICAL_BUILD)/outline_$$name.log; \
	  OUTLINE_DB=tests/cases/outline_$$name.def PENDING=/dev/null OUTLINE_ASPECT="$(OUTLINE_ASPECT)" \
	    OUTLINE_UTILIZATION="$(OUTLINE_UTILIZATION)" $(call layout,scripts/check_outline.tcl) > $$log 2>&1; \
	  status=$$?; \
	  grep "^FAIL $$key:" $$log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$key:" $$log; then echo "FAIL check-outline-cases: outline_$$name.def gave exit $$status without refusing $$key"; exit 1; fi; \
	done; \
	echo "PASS check-outline-cases: the turned, square and sparse outlines were refused"

# channels between neighbouring slices of the top
CHANNELS_DEF ?= $(BUILD)/flow/bisf_top/final.def
CHANNELS_SLICE_LEF ?= $(BUILD)/flow/bisf_slice/views/bisf_slice.lef
CHANNELS_MAX ?= 12
CHANNELS_CASES := wide:channels_width filled:channels_plain

check-channels: check-channels-cases
	scripts/check_channels.py $(CHANNELS_DEF) --lef $(CHANNELS_SLICE_LEF) $(addprefix --lef ,$(CELL_LEFS)) --max-width $(CHANNELS_MAX)

check-channels-cases:
	@for case in $(CHANNELS_CASES); do \
	  name=$${case%%:*}; key=$${case#*:}; \
	  result=$$(scripts/check_channels.py tests/cases/channels_$$name.def --lef tests/cases/channels_slice.lef \
	    $(addprefix --lef ,$(CELL_LEFS)) --max-width $(CHANNELS_MAX) --pending /dev/null); \
	  status=$$?; \
	  echo "$$result" | grep "^FAIL $$key:"; \
	  if [ $$status -ne 1 ] || ! echo "$$result" | grep -q "^FAIL $$key:"; then echo "FAIL check-channels-cases: channels_$$name.def gave exit $$status without refusing $$key"; exit 1; fi; \
	done; \
	echo "PASS check-channels-cases: the wide and the filled channel were refused"

# clock skew at each level and between them, on the final databases with
# the parasitics that sign-off extracted from them. the plan sets no skew
# limit, so each level is held to the setup uncertainty of 30 ps, and the
# slices against the top to the 140 ps of a port path that the slice port
# budgets leave for clock offset and OCV
CLOCK_SLICE_DB ?= $(BUILD)/flow/bisf_slice/6_final.odb
CLOCK_SLICE_SPEF ?= $(BUILD)/signoff/bisf_slice/parasitics/SS.spef
CLOCK_TOP_DB ?= $(BUILD)/flow/bisf_top/6_final.odb
CLOCK_TOP_SPEF ?= $(BUILD)/signoff/bisf_top/parasitics/SS.spef
CLOCK_SLICE_VIEWS ?= $(BUILD)/flow/bisf_slice/views
CLOCK_SKEW_LIMIT ?= 30
CLOCK_PORT_SHARE ?= 140
CLOCK_SDC := constraints/bisf_slice.sdc constraints/bisf_top.sdc
clock_judge = scripts/check_clock.py --skew-limit $(CLOCK_SKEW_LIMIT) --port-share $(CLOCK_PORT_SHARE)

# the slice is measured from its clock pin without the constraints' driving
# cell, as its timing view is, because the top's tree drives that pin
check-clock: check-clock-cases
	@mkdir -p $(PHYSICAL_BUILD)
	rm -f $(PHYSICAL_BUILD)/clock_slice.figures $(PHYSICAL_BUILD)/clock_top.figures
	DESIGN=bisf_slice SDC_NO_DRIVERS=1 CLOCK_DB=$(CLOCK_SLICE_DB) CLOCK_SPEF=$(CLOCK_SLICE_SPEF) CLOCK_FIGURES=$(PHYSICAL_BUILD)/clock_slice.figures \
	  $(call layout,scripts/check_clock.tcl) > $(PHYSICAL_BUILD)/clock_slice.log 2>&1 || (grep -E "^(FAIL|Error)" $(PHYSICAL_BUILD)/clock_slice.log; tail -5 $(PHYSICAL_BUILD)/clock_slice.log; exit 1)
	DESIGN=bisf_top SLICE_VIEWS=$(CLOCK_SLICE_VIEWS) CLOCK_DB=$(CLOCK_TOP_DB) CLOCK_SPEF=$(CLOCK_TOP_SPEF) CLOCK_FIGURES=$(PHYSICAL_BUILD)/clock_top.figures \
	  $(call layout,scripts/check_clock.tcl) > $(PHYSICAL_BUILD)/clock_top.log 2>&1 || (grep -E "^(FAIL|Error)" $(PHYSICAL_BUILD)/clock_top.log; tail -5 $(PHYSICAL_BUILD)/clock_top.log; exit 1)
	$(clock_judge) --slice $(PHYSICAL_BUILD)/clock_slice.figures --top $(PHYSICAL_BUILD)/clock_top.figures $(addprefix --sdc ,$(CLOCK_SDC))

# figures cut from the routed levels, with the slices' pins moved so that the
# pair passes, then one fault at a time
check-clock-cases:
	@$(clock_judge) --slice tests/cases/clock_slice.figures --top tests/cases/clock_top.figures $(addprefix --sdc ,$(CLOCK_SDC)) --pending /dev/null > /dev/null \
	  || (echo "FAIL check-clock-cases: the passing pair of figures was refused"; exit 1)
	@for case in clock_skew_over:clock_top:constraints/bisf_slice.sdc:clock_slice_skew \
	    clock_slice:clock_levels_late:constraints/bisf_slice.sdc:clock_levels \
	    clock_slice:clock_top:tests/cases/clock_slew_limit.sdc:clock_slew; do \
	  set -- $$(echo $$case | tr : ' '); slice=$$1; top=$$2; sdc=$$3; key=$$4; \
	  result=$$($(clock_judge) --slice tests/cases/$$slice.figures --top tests/cases/$$top.figures --sdc $$sdc --pending /dev/null); \
	  status=$$?; \
	  echo "$$result" | grep "^FAIL $$key:"; \
	  if [ $$status -ne 1 ] || ! echo "$$result" | grep -q "^FAIL $$key:"; then echo "FAIL check-clock-cases: $$slice, $$top and $$sdc gave exit $$status without refusing $$key"; exit 1; fi; \
	done; \
	echo "PASS check-clock-cases: the skew, the late slices and the clock-path slew limit were refused"

# static drop of the slice and the top added together, from each level's
# sign-off report; the top's run is named by IR_TOP_REPORT
IR_SLICE_REPORT ?= $(BUILD)/signoff/slice-full/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/top-full/report.json
IR_LIMIT ?= 3

check-ir-sum: check-ir-sum-cases
	scripts/check_ir_sum.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) --limit $(IR_LIMIT)

# a passing pair, then a top over its share, a top run without the drop
# analysis and a report that is not there
check-ir-sum-cases:
	@scripts/check_ir_sum.py --slice tests/cases/ir_sum_slice.json --top tests/cases/ir_sum_top.json --limit $(IR_LIMIT) --pending /dev/null > /dev/null \
	  || (echo "FAIL check-ir-sum-cases: the passing pair of reports was refused"; exit 1)
	@for case in top_over:ir_sum_VDD top_no_ir:ir_sum_VSS top_absent:ir_sum_VDD; do \
	  name=$${case%%:*}; key=$${case#*:}; \
	  result=$$(scripts/check_ir_sum.py --slice tests/cases/ir_sum_slice.json --top tests/cases/ir_sum_$$name.json --limit $(IR_LIMIT) --pending /dev/null); \
	  status=$$?; \
	  echo "$$result" | grep "^FAIL $$key:"; \
	  if [ $$status -ne 1 ] || ! echo "$$result" | grep -q "^FAIL $$key:"; then echo "FAIL check-ir-sum-cases: ir_sum_$$name.json gave exit $$status without refusing $$key"; exit 1; fi; \
	done; \
	echo "PASS check-ir-sum-cases: the top over its share, the top without drop figures and the missing report were refused"

# the top's DRC, open in sign-off only because the SRAMs inside the slice's GDS
# have no layout: no drc item but the rule's may fail, no marker of another
# judged rule may stand, and every marker of the rule must lie on an SRAM's M4
# pin shape, where the SRAM's own supply bar covers the via's enclosure. the
# top's run is named by SRAM_BARS_DRC and SRAM_BARS_REPORT, its GDS by
# SRAM_BARS_GDS
SRAM_BARS_GDS ?= $(BUILD)/flow/bisf_top/final.gds
SRAM_BARS_DRC ?= $(BUILD)/signoff/bisf_top/drc/violations.txt
SRAM_BARS_REPORT ?= $(BUILD)/signoff/bisf_top/report.json
SRAM_BARS_RULE ?= M4.W.3
SRAM_LEFS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram_32x46,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
sram_bars = python3 scripts/check_sram_bars.py --rule $(SRAM_BARS_RULE) $(SRAM_LEFS)

check-sram-bars: check-sram-bars-cases
	$(sram_bars) --gds $(SRAM_BARS_GDS) --violations $(SRAM_BARS_DRC) --report $(SRAM_BARS_REPORT)

# one SRAM cell placed mirrored: a marker on its supply bar passes, beside
# markers of a rule that sign-off does not judge too when its count agrees;
# a marker beside the bar, markers of other judged rules and a count of
# unjudged markers that differs from sign-off's each fail
SRAM_BARS_CASES = tests/cases
sram_bars_case = $(sram_bars) --gds $(BUILD)/checks/sram_bars/case.gds --violations $(SRAM_BARS_CASES)/sram_bars_$(1).txt --report $(SRAM_BARS_CASES)/sram_bars_$(2).json
define sram_bars_bad_case
	@result=$$($(call sram_bars_case,$(1),$(2))); \
	  status=$$?; \
	  if [ $$status -ne 1 ] || [ $$(echo "$$result" | grep -c "$(3)") -ne $(4) ]; then \
	    echo "$$result"; echo "FAIL check-sram-bars-cases: $(5) gave exit $$status"; exit 1; fi; \
	  echo "PASS check-sram-bars-cases: refused $(5)"
endef
check-sram-bars-cases:
	@mkdir -p $(BUILD)/checks/sram_bars
	@python3 tests/cases/sram_bars_layout.py $(BUILD)/checks/sram_bars/case.gds
	@$(call sram_bars_case,on,report) > /dev/null || (echo "FAIL check-sram-bars-cases: a marker on the SRAM's bar was refused"; exit 1)
	@$(call sram_bars_case,stock,stock_report) > /dev/null || (echo "FAIL check-sram-bars-cases: unjudged markers of sign-off's count were refused"; exit 1)
	$(call sram_bars_bad_case,off,report,^FAIL sram_bars: 1 markers of M4.W.3 lie off,1,the marker off the SRAM's pins)
	$(call sram_bars_bad_case,other_rule,other_rule_report,^FAIL sram_bars: .*rule other than M4.W.3\|^FAIL sram_bars: sign-off's drc item rule/,4,markers of two other judged rules)
	$(call sram_bars_bad_case,stock,report,^FAIL sram_bars: 2 markers in rules that sign-off does not judge,1,a count of unjudged markers that differs from sign-off's)

# every case first, then the checks on the levels as they stand
# hold buffers of the final databases by path class (reported, not judged)
hold-classes:
	mkdir -p $(PHYSICAL_BUILD)
	DESIGN=bisf_slice HOLD_DB=$(CLOCK_SLICE_DB) SDC=constraints/bisf_slice.sdc SDC_MODE=func \
	  $(call layout,scripts/hold_classes.tcl) > $(PHYSICAL_BUILD)/hold_classes_slice.log 2>&1 || (tail -5 $(PHYSICAL_BUILD)/hold_classes_slice.log; exit 1)
	DESIGN=bisf_top SLICE_VIEWS=$(CLOCK_SLICE_VIEWS) HOLD_DB=$(CLOCK_TOP_DB) SDC=constraints/bisf_top.sdc SDC_MODE=func \
	  $(call layout,scripts/hold_classes.tcl) > $(PHYSICAL_BUILD)/hold_classes_top.log 2>&1 || (tail -5 $(PHYSICAL_BUILD)/hold_classes_top.log; exit 1)
	grep -h "^hold buffers" $(PHYSICAL_BUILD)/hold_classes_slice.log $(PHYSICAL_BUILD)/hold_classes_top.log

# worst setup of each path class at SS in func, on the final databases with
# sign-off's parasitics (reported, not judged), with the cell, wire and clock
# parts of each class's worst path
CLASSES_SLACK_MAX ?= 300
timing-classes:
	mkdir -p $(PHYSICAL_BUILD)
	DESIGN=bisf_slice VIEW_CORNER=slow CLASS_DB=$(CLOCK_SLICE_DB) CLASS_SPEF=$(CLOCK_SLICE_SPEF) CLASS_SLACK_MAX=$(CLASSES_SLACK_MAX) \
	  CLASS_FIGURES=$(PHYSICAL_BUILD)/timing_classes_slice.tsv SDC=constraints/bisf_slice.sdc SDC_MODE=func \
	  $(call layout,scripts/timing_classes.tcl) > $(PHYSICAL_BUILD)/timing_classes_slice.log 2>&1 || (tail -5 $(PHYSICAL_BUILD)/timing_classes_slice.log; exit 1)
	DESIGN=bisf_top SLICE_VIEWS=$(CLOCK_SLICE_VIEWS) VIEW_CORNER=slow CLASS_DB=$(CLOCK_TOP_DB) CLASS_SPEF=$(CLOCK_TOP_SPEF) CLASS_SLACK_MAX=$(CLASSES_SLACK_MAX) \
	  CLASS_FIGURES=$(PHYSICAL_BUILD)/timing_classes_top.tsv SDC=constraints/bisf_top.sdc SDC_MODE=func \
	  $(call layout,scripts/timing_classes.tcl) > $(PHYSICAL_BUILD)/timing_classes_top.log 2>&1 || (tail -5 $(PHYSICAL_BUILD)/timing_classes_top.log; exit 1)
	scripts/timing_parts.py $(PHYSICAL_BUILD)/timing_classes_slice.tsv
	scripts/timing_parts.py $(PHYSICAL_BUILD)/timing_classes_top.tsv

check-physical-cases: check-outline-cases check-channels-cases check-clock-cases check-ir-sum-cases check-sram-bars-cases
check-physical: check-outline check-channels check-clock check-ir-sum

.PHONY: hold-classes timing-classes check-outline check-outline-cases check-channels check-channels-cases check-clock check-clock-cases check-ir-sum check-ir-sum-cases check-sram-bars check-sram-bars-cases check-physical check-physical-cases
