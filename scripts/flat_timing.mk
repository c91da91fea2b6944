# flat timing of both levels in every mode and at every corner
BUILD ?= build
FLAT_MAKE = $(MAKE) --no-print-directory -f scripts/flat_timing.mk

# the sessions run under a make of this file alone
ifndef layout
include tools/flow.mk
endif

FLAT_BUILD := $(BUILD)/checks/flat_timing
FLAT_TOP_NETLIST ?= $(BUILD)/flow/bisf_top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/flow/bisf_top/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/flow/bisf_slice/views/bisf_slice.v
FLAT_SLICE_SPEF ?= $(BUILD)/flow/bisf_slice/views/bisf_slice.spef
FLAT_SDC ?= constraints/bisf_top.sdc
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= SS FF TT
# sign-off judges setup and hold at the slow and fast corners, and the
# typical corner is only reported
FLAT_SETUP_CORNERS ?= SS FF
FLAT_HOLD_CORNERS ?= SS FF
# a session takes about 3.5 GB and a minute on one thread
FLAT_JOBS ?= 4
FLAT_THREADS ?= 1
# share of a level's nets that may have a loaded driver without parasitics
FLAT_UNANNOTATED_MAX_PCT ?= 0.1
FLAT_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).figures))

# one session: mode, corner, output folder and slice parasitics. the figures
# are removed again when the log shows a message that stops the flow
flat_session = mkdir -p $(3) && rm -f $(3)/$(1)_$(2).figures && \
  { SDC=$(FLAT_SDC) SDC_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_THREADS=$(FLAT_THREADS) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(4) \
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

$(FLAT_BUILD)/%.figures: flat-timing-inputs
	$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(FLAT_BUILD),$(FLAT_SLICE_SPEF))

flat-timing-inputs:
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_SDC); do \
	  if [ ! -s $$file ]; then echo "FAIL flat timing: $$file is missing or empty"; exit 1; fi; \
	done

# bad inputs that must fail: slice parasitics that hold one net of about
# 52,000, slice parasitics that are absent, and a figures line with a hold
# miss at the fast corner
FLAT_CASES := $(FLAT_BUILD)/cases
flat-timing-cases:
	$(call flat_session,func,SS,$(FLAT_CASES)/one_net,tests/cases/flat_timing_one_net_slice.spef)
	$(FLAT_MAKE) flat-timing-table FLAT_FIGURES=$(FLAT_CASES)/one_net/func_SS.figures > $(FLAT_CASES)/one_net.txt; \
	  status=$$?; \
	  cat $(FLAT_CASES)/one_net.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL func SS: annotation" $(FLAT_CASES)/one_net.txt; then \
	    echo "FAIL flat-timing-cases: slice parasitics of one net were not refused"; exit 1; \
	  fi
	( $(call flat_session,func,SS,$(FLAT_CASES)/absent,$(FLAT_CASES)/absent/bisf_slice.spef) ) > $(FLAT_CASES)/absent.txt 2>&1; \
	  status=$$?; \
	  $(FLAT_MAKE) flat-timing-table FLAT_FIGURES=$(FLAT_CASES)/absent/func_SS.figures >> $(FLAT_CASES)/absent.txt; \
	  table=$$?; \
	  grep -E "ERROR|FAIL" $(FLAT_CASES)/absent.txt; \
	  if [ $$status -eq 0 ] || [ $$table -eq 0 ]; then \
	    echo "FAIL flat-timing-cases: absent slice parasitics were not refused"; exit 1; \
	  fi
	$(FLAT_MAKE) flat-timing-table FLAT_FIGURES=tests/cases/flat_timing_hold_miss.figures > $(FLAT_CASES)/hold_miss.txt; \
	  status=$$?; \
	  cat $(FLAT_CASES)/hold_miss.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL func FF: hold" $(FLAT_CASES)/hold_miss.txt; then \
	    echo "FAIL flat-timing-cases: a hold miss at the fast corner was not refused"; exit 1; \
	  fi
	@echo "PASS flat-timing-cases: the three bad inputs were refused"

.PHONY: flat-timing flat-timing-table flat-timing-inputs flat-timing-cases
