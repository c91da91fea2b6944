# top from its placement to a routed database and GDS: scan chains, clock
# trees, global and detailed routing, fill; include after flow/flow.mk

# the slices' timing views, whose clock insertion the top's trees are balanced
# against; their scan report gives the length of each slice chain
TOP_SLICE_VIEWS ?= $(SLICE)/views
TOP_BACKEND_ENV = $(TOP_ENV) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_SCAN_REPORT=$(SLICE)/scan_chains.rpt

# parasitics of a routed top DEF as sign-off's extractor reads them
define top_rcx
	DEF=$(1).def BLOCK_LEFS=$(TOP_SLICE_VIEWS)/bisf_slice.lef SPEF=$(1).rcx.spef \
	  openroad -no_init -no_splash -exit flow/extract_rcx.tcl > $(1).rcx.log 2>&1 || (tail -20 $(1).rcx.log; exit 1)
endef

ifeq ($(GRADE),)
# slices on the routing grid, row merges as chains, scan chains, clock trees
# with setup repair, then hold in scan shift on the estimate; hold in both
# modes is repaired again on the routed wires (top_hold below)
cts-top: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb: $(TOP)/3_place.def $(TOP_SLICE_VIEWS)/bisf_slice.lef $(SLICE)/scan_chains.rpt flow/top_prepare.tcl flow/top_scan_stitch.tcl flow/top_cts.tcl flow/slice_clock.tcl flow/top_clock_report.tcl flow/clock_report.tcl flow/scan_hold.tcl
	$(call run_stage,top_prepare,$(TOP),$(TOP_BACKEND_ENV))
	grep "row merges" $(TOP)/top_prepare.log
	$(call run_stage,top_scan_stitch,$(TOP),$(TOP_BACKEND_ENV))
	cat $(TOP)/scan_chains.rpt
	$(call run_stage,top_cts,$(TOP),$(TOP_BACKEND_ENV))
	$(call record_run,top_cts,$(TOP))
	cat $(TOP)/top_cts.figures
	$(call run_stage,scan_hold,$(TOP),$(TOP_BACKEND_ENV) SDC_MODE=shift)
	$(call record_run,scan_hold,$(TOP))
	cat $(TOP)/scan_hold.figures

route-top: $(TOP)/5_2_route.odb
$(TOP)/5_1_global_route.odb: $(TOP)/4_cts.odb flow/top_global_route.tcl
	$(call run_stage,top_global_route,$(TOP),$(TOP_BACKEND_ENV))
	$(call record_run,top_global_route,$(TOP))
	cat $(TOP)/top_global_route.figures
$(TOP)/5_2_route.odb: $(TOP)/5_1_global_route.odb flow/top_route.tcl $(route_check)
	$(call run_stage,top_route,$(TOP),$(TOP_BACKEND_ENV))
	$(call record_run,top_route,$(TOP))
	cat $(TOP)/top_route.figures

# the routed top's parasitics as sign-off's extractor reads them
$(TOP)/5_2_route.rcx.spef: $(TOP)/5_2_route.odb flow/extract_rcx.tcl $(TOP_SLICE_VIEWS)/bisf_slice.lef
	$(call top_rcx,$(TOP)/5_2_route)

# the routed database repaired on extracted wires, as a scripted change
eco-top: $(TOP)/5_3_eco.odb
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb $(TOP)/5_2_route.rcx.spef flow/top_eco.tcl $(routed_repair) $(route_check)
	$(call run_stage,top_eco,$(TOP),$(TOP_BACKEND_ENV) ROUTED_REPAIR=$(routed_repair) RCX_SPEF=$(TOP)/5_2_route.rcx.spef)
	$(call record_run,top_eco,$(TOP))
	cat $(TOP)/top_eco.figures

# hold repaired on sign-off's extraction of the routed wires, in func and
# then in shift, each on the wires of the stage before
$(TOP)/5_3_eco.rcx.spef: $(TOP)/5_3_eco.odb flow/extract_rcx.tcl $(TOP_SLICE_VIEWS)/bisf_slice.lef
	$(call top_rcx,$(TOP)/5_3_eco)
$(TOP)/5_4_hold.odb: $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.rcx.spef flow/top_hold.tcl $(route_check)
	$(call run_stage,top_hold,$(TOP),$(TOP_BACKEND_ENV) RCX_SPEF=$(TOP)/5_3_eco.rcx.spef HOLD_IN=5_3_eco HOLD_OUT=5_4_hold,top_hold_func)
	cat $(TOP)/top_hold_func.figures >> $(FLOW_BUILD)/runs.txt
	cat $(TOP)/top_hold_func.figures
$(TOP)/5_4_hold.rcx.spef: $(TOP)/5_4_hold.odb flow/extract_rcx.tcl $(TOP_SLICE_VIEWS)/bisf_slice.lef
	$(call top_rcx,$(TOP)/5_4_hold)
hold-top: $(TOP)/5_5_hold_shift.odb
$(TOP)/5_5_hold_shift.odb: $(TOP)/5_4_hold.odb $(TOP)/5_4_hold.rcx.spef flow/top_hold.tcl $(route_check)
	$(call run_stage,top_hold,$(TOP),$(TOP_BACKEND_ENV) SDC_MODE=shift RCX_SPEF=$(TOP)/5_4_hold.rcx.spef HOLD_IN=5_4_hold HOLD_OUT=5_5_hold_shift,top_hold_shift)
	cat $(TOP)/top_hold_shift.figures >> $(FLOW_BUILD)/runs.txt
	cat $(TOP)/top_hold_shift.figures

# hold buffers that sit on paths missing setup are taken out where hold
# stays met without them (func, on sign-off's extraction of the stage
# before); hold is then checked in func and shift on the new wires
$(TOP)/5_5_hold_shift.rcx.spef: $(TOP)/5_5_hold_shift.odb flow/extract_rcx.tcl $(TOP_SLICE_VIEWS)/bisf_slice.lef
	$(call top_rcx,$(TOP)/5_5_hold_shift)
$(TOP)/5_6_setup.odb: $(TOP)/5_5_hold_shift.odb $(TOP)/5_5_hold_shift.rcx.spef flow/top_clock_eco.tcl flow/top_setup_eco.tcl flow/top_hold_check.tcl $(route_check) $(TOP_SLICE_VIEWS)/bisf_slice.lef
	$(call run_stage,top_clock_eco,$(TOP),$(TOP_BACKEND_ENV) RCX_SPEF=$(TOP)/5_5_hold_shift.rcx.spef ECO_IN=5_5_hold_shift ECO_OUT=5_5_clock_routed)
	cat $(TOP)/top_clock_eco.figures >> $(FLOW_BUILD)/runs.txt
	grep -h "registers on clk\|moved\|no repeater\|other loads\|spread\|delay buffers" $(TOP)/top_clock_eco.log
	$(call top_rcx,$(TOP)/5_5_clock_routed)
	$(call run_stage,top_setup_eco,$(TOP),$(TOP_BACKEND_ENV) RCX_SPEF=$(TOP)/5_5_clock_routed.rcx.spef ECO_IN=5_5_clock_routed ECO_OUT=5_6_setup_routed)
	cat $(TOP)/top_setup_eco.figures >> $(FLOW_BUILD)/runs.txt
	cat $(TOP)/top_setup_eco.figures
	grep "hold buffers taken out" $(TOP)/top_setup_eco.log
	$(call top_rcx,$(TOP)/5_6_setup_routed)
	$(call run_stage,top_hold_check,$(TOP),$(TOP_BACKEND_ENV) RCX_SPEF=$(TOP)/5_6_setup_routed.rcx.spef CHECK_IN=5_6_setup_routed,top_hold_check_func)
	$(call run_stage,top_hold_check,$(TOP),$(TOP_BACKEND_ENV) SDC_MODE=shift RCX_SPEF=$(TOP)/5_6_setup_routed.rcx.spef CHECK_IN=5_6_setup_routed,top_hold_check_shift)
	grep -h "hold of\|slew of" $(TOP)/top_hold_check_func.log $(TOP)/top_hold_check_shift.log
	cp $(TOP)/5_6_setup_routed.odb $@

# routed database, netlist and DEF, and the GDS merged with the kit's cells
# and the slice's own GDS by KLayout
$(TOP)/final.def: $(TOP)/5_6_setup.odb flow/top_finish.tcl
	$(call run_stage,top_finish,$(TOP),$(TOP_BACKEND_ENV))
	$(call record_run,top_finish,$(TOP))
	cat $(TOP)/top_finish.figures
endif
gds-top: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/top_gds.py
	klayout -zz -rd def_file=$(TOP)/final.def -rd gds_file=$(TOP)/final.gds -rd slice_lef=$(TOP_SLICE_VIEWS)/bisf_slice.lef \
	  -rd slice_gds=$(SLICE)/final.gds -r flow/top_gds.py > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)
	tail -1 $(TOP)/gds.log

.PHONY: cts-top route-top eco-top hold-top gds-top

# hand-off views of both levels: GDS, abstract, Liberty of each corner from a
# session of its own, routed netlist, parasitics of each corner and the
# constraints of each mode. the parasitics come from the extraction that
# sign-off runs, whose one set of rules serves every corner. the slow session
# writes the abstract and runs last, so that the abstract stands only beside a
# whole set
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift bist
views: $(HANDOFF)/bisf_top.lef
$(TOP)/final.rcx.spef: $(TOP)/final.def flow/extract_rcx.tcl $(TOP_SLICE_VIEWS)/bisf_slice.lef
	$(call top_rcx,$(TOP)/final)
$(HANDOFF)/bisf_top.lef: $(TOP)/final.gds $(TOP)/final.rcx.spef flow/top_views.tcl $(TOP_SLICE_VIEWS)/bisf_slice.lef $(SLICE)/final.gds
	$(call run_stage,top_views,$(TOP),$(TOP_BACKEND_ENV) VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(TOP)/final.rcx.spef VIEW_CORNER=fast,top_views_fast)
	$(call run_stage,top_views,$(TOP),$(TOP_BACKEND_ENV) VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(TOP)/final.rcx.spef VIEW_CORNER=typical,top_views_typical)
	$(call run_stage,top_views,$(TOP),$(TOP_BACKEND_ENV) VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(TOP)/final.rcx.spef VIEW_MODE=func,top_views_func)
	$(call run_stage,top_views,$(TOP),$(TOP_BACKEND_ENV) VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(TOP)/final.rcx.spef VIEW_MODE=shift,top_views_shift)
	$(call run_stage,top_views,$(TOP),$(TOP_BACKEND_ENV) VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(TOP)/final.rcx.spef VIEW_MODE=bist,top_views_bist)
	cp $(TOP)/final.gds $(HANDOFF)/bisf_top.gds
	cp $(TOP)/final.v $(HANDOFF)/bisf_top.v
	for corner in $(HANDOFF_CORNERS); do cp $(TOP)/final.rcx.spef $(HANDOFF)/bisf_top_$$corner.spef || exit 1; done
	mkdir -p $(HANDOFF)/bisf_slice
	cp $(SLICE)/final.gds $(HANDOFF)/bisf_slice/bisf_slice.gds
	cp $(TOP_SLICE_VIEWS)/bisf_slice.lef $(TOP_SLICE_VIEWS)/bisf_slice.v $(HANDOFF)/bisf_slice/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_SLICE_VIEWS)/bisf_slice_$$corner.lib $(HANDOFF)/bisf_slice/ && \
	  cp $(TOP_SLICE_VIEWS)/bisf_slice.spef $(HANDOFF)/bisf_slice/bisf_slice_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do cp $(TOP_SLICE_VIEWS)/bisf_slice_$$mode.sdc $(HANDOFF)/bisf_slice/ || exit 1; done
	$(call run_stage,top_views,$(TOP),$(TOP_BACKEND_ENV) VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(TOP)/final.rcx.spef VIEW_CORNER=slow,top_views_slow)
	ls $(HANDOFF) $(HANDOFF)/bisf_slice

.PHONY: views

# layout pictures of both routed levels for the run records, and one of the
# whole unit with the SRAMs inside the slices for the README
PICTURE_LEFS = $(TOP_SLICE_VIEWS)/bisf_slice.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
PICTURE_NAME = $(if $(GRADE),$(GRADE),route)
pictures: $(SLICE)/final.def $(TOP)/final.def flow/picture.tcl flow/unit_picture.py
	QT_QPA_PLATFORM=offscreen DESIGN=bisf_slice DEF=$(SLICE)/final.def IMAGE=runs/bisf_slice_$(PICTURE_NAME).png openroad -no_init -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=bisf_top SLICE_VIEWS=$(TOP_SLICE_VIEWS) DEF=$(TOP)/final.def IMAGE=runs/bisf_top_$(PICTURE_NAME).png openroad -no_init -no_splash -exit flow/picture.tcl
	$(if $(GRADE),,QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} flow/unit_picture.py $(TOP)/final.def $(SLICE)/final.def runs/bisf_unit.png $(PICTURE_LEFS))

.PHONY: pictures
