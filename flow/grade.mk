# a speed grade's layouts: release 1.0's routed levels with the threshold swap
# of flow/grade_eco.tcl at the grade's period. make signoff builds release
# 1.0's layouts first; here they are plain inputs. include after flow/top.mk
RELEASE_FLOW := build/flow
RELEASE_SLICE := $(RELEASE_FLOW)/bisf_slice
RELEASE_TOP := $(RELEASE_FLOW)/bisf_top

# the grade keeps release 1.0's synthesis, placement and scan chains
# and the synthesis folders that the equivalence checks start from
GRADE_IMPORTS := synth.v 3_place.def 3_place.v scan_chains.rpt 2_2_pins.odb
$(foreach file,$(GRADE_IMPORTS),$(SLICE)/$(file)): $(SLICE)/%: $(RELEASE_SLICE)/%
	mkdir -p $(SLICE)
	cp $< $@
$(foreach file,synth.v 3_place.def scan_chains.rpt,$(TOP)/$(file)): $(TOP)/%: $(RELEASE_TOP)/%
	mkdir -p $(TOP)
	cp $< $@
$(SLICE)/synth/synth.log: $(RELEASE_SLICE)/synth/synth.log
	rm -rf $(SLICE)/synth
	cp -r $(RELEASE_SLICE)/synth $(SLICE)/synth
$(TOP)/synth/synth.log: $(RELEASE_TOP)/synth/synth.log
	rm -rf $(TOP)/synth
	cp -r $(RELEASE_TOP)/synth $(TOP)/synth
grade-imports: $(foreach file,$(GRADE_IMPORTS),$(SLICE)/$(file)) $(foreach file,synth.v 3_place.def scan_chains.rpt,$(TOP)/$(file)) \
  $(SLICE)/synth/synth.log $(TOP)/synth/synth.log

# release 1.0's routed levels as sign-off's extractor reads them, taken here
# from the DEF that the swap starts from, so that the two cannot drift apart
$(SLICE)/release.rcx.spef: $(RELEASE_SLICE)/final.def flow/extract_rcx.tcl
	mkdir -p $(SLICE)
	DEF=$(RELEASE_SLICE)/final.def BLOCK_LEFS="$(SLICE_MACRO_LEFS)" SPEF=$@ \
	  openroad -no_init -no_splash -threads 1 -exit flow/extract_rcx.tcl > $(SLICE)/release.rcx.log 2>&1 || (tail -20 $(SLICE)/release.rcx.log; exit 1)
$(TOP)/release.rcx.spef: $(RELEASE_TOP)/final.def flow/extract_rcx.tcl $(RELEASE_SLICE)/views/bisf_slice.lef
	mkdir -p $(TOP)
	DEF=$(RELEASE_TOP)/final.def BLOCK_LEFS=$(RELEASE_SLICE)/views/bisf_slice.lef SPEF=$@ \
	  openroad -no_init -no_splash -exit flow/extract_rcx.tcl > $(TOP)/release.rcx.log 2>&1 || (tail -20 $(TOP)/release.rcx.log; exit 1)

# the swap: rounds at SS, hold at FF in func and shift, then setup and hold
# again at SS on the result
define grade_eco
	rm -f $(1)/grade_setup.odb $(1)/grade_hold.odb $(1)/swaps.tsv
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=slow GRADE_ECO_STEP=setup GRADE_ECO_ROUND=1,grade_eco_setup_1)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=slow GRADE_ECO_STEP=setup GRADE_ECO_ROUND=2,grade_eco_setup_2)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=slow GRADE_ECO_STEP=setup GRADE_ECO_ROUND=3,grade_eco_setup_3)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=fast GRADE_ECO_STEP=hold,grade_eco_hold_func)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=fast GRADE_ECO_STEP=hold SDC_MODE=shift,grade_eco_hold_shift)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=slow GRADE_ECO_STEP=final,grade_eco_final)
	grep -h -E "^output paths|^round|restored|swapped after" $(1)/grade_eco_*.log
endef

$(SLICE)/final.def: $(RELEASE_SLICE)/6_final.odb $(SLICE)/release.rcx.spef constraints/bisf_slice.sdc flow/grade_eco.tcl flow/settings_grade_$(GRADE).tcl
	$(call grade_eco,$(SLICE),$(SLICE_ENV) ECO_IN=$(RELEASE_SLICE)/6_final.odb RCX_SPEF=$(SLICE)/release.rcx.spef)

# the top's swap reads the grade's slice views
$(TOP)/final.def: $(RELEASE_TOP)/6_final.odb $(TOP)/release.rcx.spef constraints/bisf_top.sdc $(TOP_SLICE_VIEWS)/bisf_slice.lef flow/grade_eco.tcl flow/settings_grade_$(GRADE).tcl
	$(call grade_eco,$(TOP),$(TOP_BACKEND_ENV) ECO_IN=$(RELEASE_TOP)/6_final.odb RCX_SPEF=$(TOP)/release.rcx.spef)

# release 1.0's layouts and the parasitics that the swap reads, built without
# the grade, then held to release 1.0's own: the DEF digests of slice route-3
# and top spine-27 as the release build wrote them (runs/grade_gap.rst). a
# change to release 1.0's flow or constraints that moves a cell fails here,
# before the swap starts from another layout
RELEASE_DIGESTS := bisf_slice:04c965483f4217682a98aaf18809d50b bisf_top:de1f85cab35e55935e21e1b0e891ee0b
release-layouts:
	env -u GRADE -u CORE_PERIOD -u SCAN_HOP_CYCLES $(MAKE) --no-print-directory GRADE= gds-slice gds-top views-slice
	$(MAKE) --no-print-directory check-release-layouts
check-release-layouts:
	@for pair in $(RELEASE_DIGESTS); do \
	  level=$${pair%%:*}; want=$${pair#*:}; \
	  got=$$(md5sum < $(RELEASE_FLOW)/$$level/final.def | cut -d' ' -f1) || exit 1; \
	  if [ "$$got" != "$$want" ]; then echo "FAIL check-release-layouts: $(RELEASE_FLOW)/$$level/final.def has md5 $$got, release 1.0's is $$want"; exit 1; fi; \
	  echo "PASS check-release-layouts: $$level is release 1.0's ($$want)"; \
	done

.PHONY: release-layouts grade-imports check-release-layouts
