# flat timing of both levels in every mode and at every corner
BUILD ?= build
FLAT_MAKE = $(MAKE) --no-print-directory -f scripts/flat_timing.mk BUILD=$(BUILD)

# the sessions run under a make of this file alone
ifndef layout
include tools/flow.mk
endif

FLAT_BUILD ?= $(BUILD)/checks/flat_timing
# each level's sign-off folder: layout/final.v and parasitics/CORNER.spef
FLAT_TOP ?= $(BUILD)/signoff/bisf_top
FLAT_SLICE ?= $(BUILD)/signoff/bisf_slice
# the kit's sequential cells as sign-off prepared them, and the slice's views
# that the top's sign-off reads
FLAT_KIT := $(FLAT_SLICE)/liberty
FLAT_SLICE_VIEWS ?= $(BUILD)/flow/bisf_slice/views
FLAT_SDC ?= constraints/bisf_top.sdc
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= SS FF TT
# sign-off judges setup and hold at the slow and fast corners, and the
# typical corner is only reported
FLAT_SETUP_CORNERS ?= SS FF
FLAT_HOLD_CORNERS ?= SS FF
# share of a level's nets that may have a loaded driver without parasitics
FLAT_UNANNOTATED_MAX_PCT ?= 0.1

# the flat sessions run in the layout tool, a session in about a minute and
# 3.5 GB on one thread. the top alone runs in sign-off's own timer, which
# takes the same reference registers as sign-off, where the layout tool
# takes others
FLAT_JOBS ?= 3
FLAT_THREADS ?= 1
flat_reference_timer = openroad -no_init -no_splash -exit $(1)

FLAT_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).figures))

# messages of the top alone that stop it: a constraint that names nothing,
# a cell with no library view (the flat sessions' logs pass the layout log
# check, which stops on these too), and an error
flat_log_check = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|there is no clock)|\[WARNING STA-(0198|9702)\]|\[ERROR ' $(1) \
  || { echo "$(1): the messages above stop the flow"; false; }

flat_environment = SDC=$(FLAT_SDC) FLAT_THREADS=$(FLAT_THREADS) FLAT_KIT=$(FLAT_KIT) \
  FLAT_SLICE_VIEWS=$(FLAT_SLICE_VIEWS) FLAT_UNANNOTATED_MAX_PCT=$(FLAT_UNANNOTATED_MAX_PCT)

# the top alone: mode, corner, output folder and the top's sign-off folder.
# it writes the registers that the port budgets count from
flat_reference = mkdir -p $(3) && rm -f $(3)/$(1)_$(2).reference && \
  { $(flat_environment) SDC_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_STEP=reference FLAT_TOP=$(4) FLAT_SLICE=$(FLAT_SLICE) \
    $(call flat_reference_timer,scripts/flat_timing.tcl) > $(3)/$(1)_$(2).reference.log 2>&1 \
    || { rm -f $(3)/$(1)_$(2).reference; tail -20 $(3)/$(1)_$(2).reference.log; exit 1; }; } && \
  { $(call flat_log_check,$(3)/$(1)_$(2).reference.log) || { rm -f $(3)/$(1)_$(2).reference; exit 1; }; }

# both levels: mode, corner, output folder, the slice's sign-off folder and
# the file of reference registers. the figures are removed again when the
# log shows a message that stops the flow
flat_session = mkdir -p $(3) && rm -f $(3)/$(1)_$(2).figures && \
  { $(flat_environment) SDC_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_STEP=flat FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(4) \
    PORT_REFERENCE_CLK="$$(awk '$$1 == "clk" { print $$2 }' $(5))" \
    PORT_REFERENCE_RING_CLK="$$(awk '$$1 == "ring_clk" { print $$2 }' $(5))" \
    $(call layout,scripts/flat_timing.tcl) > $(3)/$(1)_$(2).log 2>&1 \
    || { rm -f $(3)/$(1)_$(2).figures; tail -20 $(3)/$(1)_$(2).log; exit 1; }; } && \
  { $(layout_log_check) $(3)/$(1)_$(2).log || { rm -f $(3)/$(1)_$(2).figures; exit 1; }; }

# table of the figures files named. a missing file, a line that can't be
# read, a negative slack at a judged corner and a level with nets short of
# parasitics each fail
flat_table = status=0; \
  for file in $(1); do \
    if [ ! -s $$file ]; then echo "FAIL $$file: the session wrote no figures"; status=1; fi; \
  done; \
  for file in $(1); do if [ -s $$file ]; then cat $$file; fi; done | \
    awk -v setup_corners="$(FLAT_SETUP_CORNERS)" -v hold_corners="$(FLAT_HOLD_CORNERS)" \
      -v unannotated_max=$(FLAT_UNANNOTATED_MAX_PCT) '$(flat_judge)' || status=1; \
  exit $$status

flat_judge = \
  BEGIN { \
    split(setup_corners, list, " "); for (i in list) setup[list[i]] = 1; \
    split(hold_corners, list, " "); for (i in list) hold[list[i]] = 1; \
    count = split("mode corner setup_wns_ns setup_tns_ns setup_violations hold_wns_ns hold_tns_ns hold_violations " \
      "registers_setup_ns registers_hold_ns inside_slice_setup_ns inside_slice_hold_ns " \
      "top_to_slice_setup_ns top_to_slice_hold_ns " \
      "slice_to_top_setup_ns slice_to_top_hold_ns slice_to_slice_setup_ns slice_to_slice_hold_ns " \
      "ports_setup_ns ports_hold_ns unannotated_worst_pct", keys, " "); \
    format = "%-5s %-6s %7s %8s %4s %7s %7s %4s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s\n"; \
    printf format, "mode", "corner", "setup", "TNS", "ends", "hold", "TNS", "ends", "reg", "reg h", "in S", "in S h", \
      "T>S", "T>S h", "S>T", "S>T h", "S>S", "S>S h", "port", "port h", "no RC"; \
  } \
  { \
    delete value; \
    for (i = 1; i <= NF; i++) if (split($$i, pair, "=") == 2) value[pair[1]] = pair[2]; \
    for (i = 1; i <= count; i++) if (!(keys[i] in value)) { print "FAIL unreadable figures, no " keys[i] ": " $$0; status = 1; next }; \
    printf format, value["mode"], value["corner"], value["setup_wns_ns"], value["setup_tns_ns"], value["setup_violations"], \
      value["hold_wns_ns"], value["hold_tns_ns"], value["hold_violations"], \
      value["registers_setup_ns"], value["registers_hold_ns"], value["inside_slice_setup_ns"], value["inside_slice_hold_ns"], \
      value["top_to_slice_setup_ns"], value["top_to_slice_hold_ns"], \
      value["slice_to_top_setup_ns"], value["slice_to_top_hold_ns"], value["slice_to_slice_setup_ns"], \
      value["slice_to_slice_hold_ns"], value["ports_setup_ns"], value["ports_hold_ns"], value["unannotated_worst_pct"]; \
    name = value["mode"] " " value["corner"]; \
    if (value["corner"] in setup && (value["setup_wns_ns"] == "none" || value["setup_wns_ns"] + 0 < 0 || value["setup_violations"] + 0 > 0)) \
      failures = failures "FAIL " name ": setup slack " value["setup_wns_ns"] " ns at " value["setup_violations"] " endpoints\n"; \
    if (value["corner"] in hold && (value["hold_wns_ns"] == "none" || value["hold_wns_ns"] + 0 < 0 || value["hold_violations"] + 0 > 0)) \
      failures = failures "FAIL " name ": hold slack " value["hold_wns_ns"] " ns at " value["hold_violations"] " endpoints\n"; \
    if (value["unannotated_worst_pct"] + 0 > unannotated_max + 0) \
      failures = failures "FAIL " name ": annotation, " value["unannotated_worst_pct"] "% of the nets of a level without parasitics\n"; \
  } \
  END { \
    printf "%s", failures; \
    if (failures != "" || status) exit 1; \
    print "PASS flat timing: " NR " sessions"; \
  }

# every mode and corner, several sessions at once, then the table
flat-timing:
	mkdir -p $(FLAT_BUILD)
	$(FLAT_MAKE) -k -j $(FLAT_JOBS) $(FLAT_FIGURES); \
	  sessions=$$?; \
	  $(FLAT_MAKE) flat-timing-table > $(FLAT_BUILD)/summary.txt; \
	  table=$$?; \
	  cat $(FLAT_BUILD)/summary.txt; \
	  exit $$(( sessions || table ))

flat-timing-table:
	@$(call flat_table,$(FLAT_FIGURES))

$(FLAT_BUILD)/%.reference: flat-timing-inputs
	$(call flat_reference,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(FLAT_BUILD),$(FLAT_TOP))

# the registers stay beside the figures that count from them
.PRECIOUS: $(FLAT_BUILD)/%.reference
$(FLAT_BUILD)/%.figures: $(FLAT_BUILD)/%.reference
	$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(FLAT_BUILD),$(FLAT_SLICE),$<)

# the sessions refuse a missing input as well; this finds it before they start
FLAT_INPUTS := $(FLAT_SDC) $(FLAT_SLICE_VIEWS)/bisf_slice.lef \
  $(foreach role,slow fast typical,$(FLAT_SLICE_VIEWS)/bisf_slice_$(role).lib) \
  $(foreach level,$(FLAT_TOP) $(FLAT_SLICE),$(level)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(level)/parasitics/$(corner).spef))
flat-timing-inputs:
	@for file in $(FLAT_INPUTS); do \
	  if [ ! -s $$file ]; then echo "FAIL flat timing: $$file is missing or empty"; exit 1; fi; \
	done

# bad inputs that must fail, each against the real top and slice: slice
# parasitics of one net of about 52,000, absent slice parasitics, a budget
# reference that the flat netlist lacks, sign-off's timing that took another
# reference register, a log line of a constraint that names nothing, and a
# figures line with a hold miss at the fast corner
FLAT_CASES := $(FLAT_BUILD)/cases
FLAT_CASE_REFERENCE := $(FLAT_CASES)/func_SS.reference
flat-timing-cases:
	rm -rf $(FLAT_CASES)
	mkdir -p $(FLAT_CASES)/one_net/slice/layout $(FLAT_CASES)/one_net/slice/parasitics $(FLAT_CASES)/absent/slice/layout
	ln -s $(abspath $(FLAT_SLICE))/layout/final.v $(FLAT_CASES)/one_net/slice/layout/final.v
	ln -s $(abspath tests/cases/flat_timing_one_net_slice.spef) $(FLAT_CASES)/one_net/slice/parasitics/SS.spef
	ln -s $(abspath $(FLAT_SLICE))/layout/final.v $(FLAT_CASES)/absent/slice/layout/final.v
	$(call flat_reference,func,SS,$(FLAT_CASES),$(FLAT_TOP))
	( $(call flat_session,func,SS,$(FLAT_CASES)/one_net,$(FLAT_CASES)/one_net/slice,$(FLAT_CASE_REFERENCE)) ) \
	  > $(FLAT_CASES)/one_net.txt 2>&1; \
	  status=$$?; \
	  grep -h "annotation" $(FLAT_CASES)/one_net.txt; \
	  if [ $$status -eq 0 ] || [ -e $(FLAT_CASES)/one_net/func_SS.figures ] || ! grep -q "without parasitics" $(FLAT_CASES)/one_net.txt; then \
	    echo "FAIL flat-timing-cases: slice parasitics of one net were not refused"; exit 1; \
	  fi
	( $(call flat_session,func,SS,$(FLAT_CASES)/absent,$(FLAT_CASES)/absent/slice,$(FLAT_CASE_REFERENCE)) ) > $(FLAT_CASES)/absent.txt 2>&1; \
	  status=$$?; \
	  $(FLAT_MAKE) flat-timing-table FLAT_FIGURES=$(FLAT_CASES)/absent/func_SS.figures >> $(FLAT_CASES)/absent.txt; \
	  table=$$?; \
	  grep -E "FAIL|missing" $(FLAT_CASES)/absent.txt; \
	  if [ $$status -eq 0 ] || [ $$table -eq 0 ] || ! grep -q "parasitics/SS.spef is missing" $(FLAT_CASES)/absent.txt; then \
	    echo "FAIL flat-timing-cases: absent slice parasitics were not refused"; exit 1; \
	  fi
	sed 's/u_write_ingress/u_write_absent/' $(FLAT_CASE_REFERENCE) > $(FLAT_CASES)/absent_pin.reference
	( $(call flat_session,func,SS,$(FLAT_CASES)/absent_pin,$(FLAT_SLICE),$(FLAT_CASES)/absent_pin.reference) ) > $(FLAT_CASES)/absent_pin.txt 2>&1; \
	  status=$$?; \
	  grep -h "names no pin" $(FLAT_CASES)/absent_pin.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "PORT_REFERENCE_CLK names no pin" $(FLAT_CASES)/absent_pin.txt; then \
	    echo "FAIL flat-timing-cases: a reference register absent from the flat netlist was not refused"; exit 1; \
	  fi
	mkdir -p $(FLAT_CASES)/other/top/timing/func/SS
	ln -s $(abspath $(FLAT_TOP))/layout $(abspath $(FLAT_TOP))/parasitics $(FLAT_CASES)/other/top
	ln -s $(abspath tests/cases/flat_timing_other_reference.sdc) $(FLAT_CASES)/other/top/timing/func/SS/effective.sdc
	( $(call flat_reference,func,SS,$(FLAT_CASES)/other,$(FLAT_CASES)/other/top) ) > $(FLAT_CASES)/other.txt 2>&1; \
	  status=$$?; \
	  grep -h "reference register of" $(FLAT_CASES)/other.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "reference register of clk" $(FLAT_CASES)/other.txt; then \
	    echo "FAIL flat-timing-cases: a reference register other than sign-off's was not refused"; exit 1; \
	  fi
	( $(call flat_log_check,tests/cases/flat_timing_not_found.log) ) > $(FLAT_CASES)/not_found.txt 2>&1; \
	  status=$$?; \
	  cat $(FLAT_CASES)/not_found.txt; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL flat-timing-cases: a constraint that names nothing was not refused"; exit 1; \
	  fi
	$(FLAT_MAKE) flat-timing-table FLAT_FIGURES=tests/cases/flat_timing_hold_miss.figures > $(FLAT_CASES)/hold_miss.txt; \
	  status=$$?; \
	  cat $(FLAT_CASES)/hold_miss.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL func FF: hold" $(FLAT_CASES)/hold_miss.txt; then \
	    echo "FAIL flat-timing-cases: a hold miss at the fast corner was not refused"; exit 1; \
	  fi
	@echo "PASS flat-timing-cases: the six bad inputs were refused"

.PHONY: flat-timing flat-timing-table flat-timing-inputs flat-timing-cases
