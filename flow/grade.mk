# a speed grade's layouts: release 1.0's routed levels with the threshold swap
# of flow/grade_eco.tcl at the grade's period. make signoff builds release
# 1.0's layouts first; here they are plain inputs. include after flow/top.mk
RELEASE_FLOW := build/flow
RELEASE_SLICE := $(RELEASE_FLOW)/bisf_slice
RELEASE_TOP := $(RELEASE_FLOW)/bisf_top

# the grade keeps release 1.0's synthesis, placement and scan chains
GRADE_IMPORTS := synth.v 3_place.def 3_place.v scan_chains.rpt 2_2_pins.odb
$(foreach file,$(GRADE_IMPORTS),$(SLICE)/$(file)): $(SLICE)/%: $(RELEASE_SLICE)/%
	mkdir -p $(SLICE)
	cp $< $@
$(foreach file,synth.v 3_place.def,$(TOP)/$(file)): $(TOP)/%: $(RELEASE_TOP)/%
	mkdir -p $(TOP)
	cp $< $@

# the swap: rounds at SS, then hold at FF
define grade_eco
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=slow GRADE_ECO_STEP=setup GRADE_ECO_ROUND=1,grade_eco_setup_1)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=slow GRADE_ECO_STEP=setup GRADE_ECO_ROUND=2,grade_eco_setup_2)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=slow GRADE_ECO_STEP=setup GRADE_ECO_ROUND=3,grade_eco_setup_3)
	$(call run_stage,grade_eco,$(1),$(2) SWAP_LIST=$(1)/swaps.tsv VIEW_CORNER=fast GRADE_ECO_STEP=hold,grade_eco_hold)
	grep -h -E "^output paths|^round|restored|swapped after" $(1)/grade_eco_*.log
endef

$(SLICE)/final.def: $(RELEASE_SLICE)/6_final.odb $(RELEASE_SLICE)/final.rcx.spef constraints/bisf_slice.sdc flow/grade_eco.tcl flow/settings_grade_$(GRADE).tcl
	$(call grade_eco,$(SLICE),$(SLICE_ENV) ECO_IN=$(RELEASE_SLICE)/6_final.odb RCX_SPEF=$(RELEASE_SLICE)/final.rcx.spef)

# the top's swap reads the grade's slice views
$(TOP)/final.def: $(RELEASE_TOP)/6_final.odb $(RELEASE_TOP)/final.rcx.spef constraints/bisf_top.sdc $(TOP_SLICE_VIEWS)/bisf_slice.lef flow/grade_eco.tcl flow/settings_grade_$(GRADE).tcl
	$(call grade_eco,$(TOP),$(TOP_BACKEND_ENV) ECO_IN=$(RELEASE_TOP)/6_final.odb RCX_SPEF=$(RELEASE_TOP)/final.rcx.spef)

# release 1.0's layouts and the parasitics that the swap reads, built without the grade
release-layouts:
	env -u GRADE -u CORE_PERIOD $(MAKE) --no-print-directory GRADE= gds-slice gds-top $(RELEASE_SLICE)/final.rcx.spef $(RELEASE_TOP)/final.rcx.spef

.PHONY: release-layouts
