# layout flow of both levels; tools/flow.mk maps the steps onto the tools
BUILD ?= build
FLOW_BUILD := $(BUILD)/flow
# the sources of a level, or the missing design file itself so that make names it
design_files = $(shell python3 -c 'import json, os, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]) if os.path.exists(sys.argv[1]) else sys.argv[1])' designs/$(1).json)
SLICE_FILES ?= $(call design_files,bisf_slice)
TOP_FILES ?= $(call design_files,bisf_top)

SLICE := $(FLOW_BUILD)/bisf_slice
TOP := $(FLOW_BUILD)/bisf_top
SLICE_ENV = DESIGN=bisf_slice RESULTS=$(SLICE) NETLIST=$(SLICE)/synth.v SDC=constraints/bisf_slice.sdc SDC_MODE=func ROUTE_CHECK=$(route_check) PORT_BUFFERS=$(port_buffers)
TOP_ENV = DESIGN=bisf_top RESULTS=$(TOP) NETLIST=$(TOP)/synth.v SDC=constraints/bisf_top.sdc SDC_MODE=func SLICE_VIEWS=$(SLICE)/placed_views ROUTE_CHECK=$(route_check)

# one layout stage: script, results folder, environment and an optional log name
define run_stage
	mkdir -p $(2)
	$(3) STAGE=$(1) $(call layout,flow/$(1).tcl) > $(2)/$(or $(4),$(1)).log 2>&1 || (tail -20 $(2)/$(or $(4),$(1)).log; exit 1)
	$(layout_log_check) $(2)/$(or $(4),$(1)).log
endef

# record of each stage's figures for the run table
define record_run
	cat $(2)/$(1).figures >> $(FLOW_BUILD)/runs.txt
endef

# slice; a speed grade takes release 1.0's stages and adds its own (flow/grade.mk)
ifeq ($(GRADE),)
synth-slice: $(SLICE)/synth.v
$(SLICE)/synth.v: $(SLICE_FILES) constraints/bisf_slice.sdc tools/synth_bisf_slice.tcl tools/synth_common.tcl
	mkdir -p $(SLICE)/synth
	SDC_MODE=func $(call synthesize,bisf_slice,$(SLICE)/synth.v,$(SLICE)/synth,$(SLICE_FILES)) > $(SLICE)/synth/synth.log 2>&1 || (tail -20 $(SLICE)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SLICE)/synth/synth.log

floorplan-slice: $(SLICE)/2_4_scan.odb
$(SLICE)/2_4_scan.odb: $(SLICE)/synth.v flow/load.tcl flow/settings_bisf_slice.tcl flow/floorplan.tcl flow/spine_order.tcl flow/spine_pins.tcl flow/pdn.tcl flow/supplies.tcl flow/scan_swap.tcl
	$(call run_stage,floorplan,$(SLICE),$(SLICE_ENV))
	$(call run_stage,spine_pins,$(SLICE),$(SLICE_ENV))
	$(call run_stage,pdn,$(SLICE),$(SLICE_ENV))
	$(call run_stage,scan_swap,$(SLICE),$(SLICE_ENV))

place-slice: $(SLICE)/3_place.def
$(SLICE)/3_place.def: $(SLICE)/2_4_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
	$(call run_stage,place,$(SLICE),$(SLICE_ENV))
	$(call record_run,place,$(SLICE))
	cat $(SLICE)/place.figures

# clock trees with setup and hold repair, then routing to a database and GDS
cts-slice: $(SLICE)/4_cts.odb
$(SLICE)/4_cts.odb: $(SLICE)/3_place.def flow/cts.tcl flow/scan_reorder.tcl flow/clock_report.tcl flow/scan_hold.tcl $(port_buffers)
	$(call run_stage,cts,$(SLICE),$(SLICE_ENV))
	$(call record_run,cts,$(SLICE))
	cat $(SLICE)/cts.figures
	$(call run_stage,scan_hold,$(SLICE),$(SLICE_ENV) SDC_MODE=shift)
	$(call record_run,scan_hold,$(SLICE))
	cat $(SLICE)/scan_hold.figures

route-slice: $(SLICE)/5_2_route.odb
$(SLICE)/5_1_global_route.odb: $(SLICE)/4_cts.odb flow/global_route.tcl flow/clock_report.tcl $(port_buffers)
	$(call run_stage,global_route,$(SLICE),$(SLICE_ENV))
	$(call record_run,global_route,$(SLICE))
	cat $(SLICE)/global_route.figures
$(SLICE)/5_2_route.odb: $(SLICE)/5_1_global_route.odb flow/route.tcl $(route_check)
	$(call run_stage,route,$(SLICE),$(SLICE_ENV))
	$(call record_run,route,$(SLICE))
	cat $(SLICE)/route.figures

# routed database, netlist and DEF, and the GDS merged with the kit's cells by KLayout
$(SLICE)/final.def: $(SLICE)/5_2_route.odb flow/finish.tcl
	$(call run_stage,finish,$(SLICE),$(SLICE_ENV))
	$(call record_run,finish,$(SLICE))
	cat $(SLICE)/finish.figures
endif
gds-slice: $(SLICE)/final.gds
$(SLICE)/final.gds: $(SLICE)/final.def flow/merge_gds.py
	klayout -zz -rd def_file=$(SLICE)/final.def -rd gds_file=$(SLICE)/final.gds -r flow/merge_gds.py > $(SLICE)/gds.log 2>&1 || (tail -20 $(SLICE)/gds.log; exit 1)
	tail -1 $(SLICE)/gds.log

# shift through every chain of the stitched netlist, then through a copy with
# one scan input cut, which must fail. the kit models its RVT cells only, so the
# LVT cells, which have the same functions, are read as their RVT twins
SCAN_NETLIST ?= $(SLICE)/3_place.v
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SRAM_MODELS = tb/sram/fakeram_256x64.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_32x46.sv
scan-shift-slice: $(SLICE)/3_place.def scripts/scan_shift.sv
	mkdir -p $(SLICE)/scan_shift
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_NETLIST) > $(SLICE)/scan_shift/stitched.v
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'bz)/' $(SLICE)/scan_shift/stitched.v > $(SLICE)/scan_shift/cut.v
	sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(SLICE)/scan_chains.rpt > $(SLICE)/scan_shift/lengths.f
	$(call simulate_netlist,scan_shift_tb,scripts/scan_shift.sv $(SLICE)/scan_shift/stitched.v $(CELL_MODELS) $(SRAM_MODELS) $$(cat $(SLICE)/scan_shift/lengths.f)) > $(SLICE)/scan_shift/stitched.log 2>&1 || (tail -20 $(SLICE)/scan_shift/stitched.log; exit 1)
	grep -E "^chain|passed" $(SLICE)/scan_shift/stitched.log
	if $(call simulate_netlist,scan_shift_tb,scripts/scan_shift.sv $(SLICE)/scan_shift/cut.v $(CELL_MODELS) $(SRAM_MODELS) $$(cat $(SLICE)/scan_shift/lengths.f)) > $(SLICE)/scan_shift/cut.log 2>&1; then echo "the shift test passed a cut chain"; exit 1; fi
	grep -x "7 passed, 1 failed" $(SLICE)/scan_shift/cut.log || (echo "the cut chain was not the one failure"; exit 1)

# abstract and timing views of the slice, one session for each corner: from
# the placement with ideal clocks for the top's synthesis and placement, and
# from the routed slice for the top's clock tree, routing and sign-off and for
# the hand-off. the slow session writes the abstract and runs last, so that
# the abstract stands only beside a whole set
define slice_views
	$(call run_stage,views,$(SLICE),$(SLICE_ENV) VIEW_STAGE=$(1) VIEW_DIR=$(2) $(3) VIEW_CORNER=fast,views_$(1)_fast)
	$(call run_stage,views,$(SLICE),$(SLICE_ENV) VIEW_STAGE=$(1) VIEW_DIR=$(2) $(3) VIEW_CORNER=typical,views_$(1)_typical)
	$(call run_stage,views,$(SLICE),$(SLICE_ENV) VIEW_STAGE=$(1) VIEW_DIR=$(2) $(3) VIEW_CORNER=slow,views_$(1)_slow)
endef
views-slice-placed: $(SLICE)/placed_views/bisf_slice.lef
$(SLICE)/placed_views/bisf_slice.lef: $(SLICE)/3_place.def flow/views.tcl
	$(call slice_views,placed,$(SLICE)/placed_views)

# the routed slice's parasitics from the extraction that sign-off runs, which
# the kit's one set of rules makes the same at every corner
SLICE_MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
$(SLICE)/final.rcx.spef: $(SLICE)/final.def flow/extract_rcx.tcl
	DEF=$(SLICE)/final.def BLOCK_LEFS="$(SLICE_MACRO_LEFS)" SPEF=$@ \
	  openroad -no_init -no_splash -threads 1 -exit flow/extract_rcx.tcl > $(SLICE)/final.rcx.log 2>&1 || (tail -20 $(SLICE)/final.rcx.log; exit 1)

# routed views with the netlist, the parasitics and the constraints of each mode
views-slice: $(SLICE)/views/bisf_slice.lef
$(SLICE)/views/bisf_slice.lef: $(SLICE)/final.def $(SLICE)/final.rcx.spef flow/views.tcl
	$(call run_stage,views,$(SLICE),$(SLICE_ENV) VIEW_STAGE=routed VIEW_DIR=$(SLICE)/views VIEW_SPEF=$(SLICE)/final.rcx.spef VIEW_MODE=func,views_func)
	$(call run_stage,views,$(SLICE),$(SLICE_ENV) VIEW_STAGE=routed VIEW_DIR=$(SLICE)/views VIEW_SPEF=$(SLICE)/final.rcx.spef VIEW_MODE=shift,views_shift)
	$(call run_stage,views,$(SLICE),$(SLICE_ENV) VIEW_STAGE=routed VIEW_DIR=$(SLICE)/views VIEW_SPEF=$(SLICE)/final.rcx.spef VIEW_MODE=bist,views_bist)
	cp $(SLICE)/final.v $(SLICE)/views/bisf_slice.v
	cp $(SLICE)/final.rcx.spef $(SLICE)/views/bisf_slice.spef
	$(call slice_views,routed,$(SLICE)/views,VIEW_SPEF=$(SLICE)/final.rcx.spef)

equiv-slice: $(SLICE)/3_place.def
	$(call equivalence,bisf_slice,$(SLICE)/3_place.v,$(SLICE)/synth,$(SLICE_FILES))

check-floorplan-slice: $(SLICE)/3_place.def
	DEF=$(SLICE)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# top, with the slice as a placed block
ifeq ($(GRADE),)
synth-top: $(TOP)/synth.v
$(TOP)/synth.v: $(TOP_FILES) constraints/bisf_top.sdc tools/synth_bisf_top.tcl tools/synth_common.tcl $(SLICE)/placed_views/bisf_slice.lef
	mkdir -p $(TOP)/synth
	SDC_MODE=func SLICE_LIB=$(SLICE)/placed_views/bisf_slice_slow.lib $(call synthesize,bisf_top,$(TOP)/synth.v,$(TOP)/synth,$(TOP_FILES)) > $(TOP)/synth/synth.log 2>&1 || (tail -20 $(TOP)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(TOP)/synth/synth.log

floorplan-top: $(TOP)/2_4_scan.odb
$(TOP)/2_4_scan.odb: $(TOP)/synth.v flow/load.tcl flow/settings_bisf_top.tcl flow/top_floorplan.tcl flow/top_pins.tcl flow/top_pdn.tcl flow/supplies.tcl flow/scan_swap.tcl flow/spine_order.tcl
	$(call run_stage,top_floorplan,$(TOP),$(TOP_ENV))
	$(call run_stage,top_pins,$(TOP),$(TOP_ENV))
	$(call run_stage,top_pdn,$(TOP),$(TOP_ENV))
	$(call run_stage,scan_swap,$(TOP),$(TOP_ENV))

place-top: $(TOP)/3_place.def
$(TOP)/3_place.def: $(TOP)/2_4_scan.odb flow/place.tcl flow/report.tcl
	$(call run_stage,place,$(TOP),$(TOP_ENV))
	$(call record_run,place,$(TOP))
	cat $(TOP)/place.figures
endif

# continuous integration
ci-place: place-slice
ci-equiv: equiv-slice
ci-floorplan: check-floorplan-slice
	tests/cases/floorplan_turned_way.sh $(SLICE)/3_place.def
ci-early-slice: $(SLICE)/3_place.def
	signoff run signoff/bisf_slice.toml --early $(SLICE)/3_place.def -j 4
ci-early-top: $(TOP)/synth.v
	signoff run signoff/bisf_top.toml --early $(TOP)/synth.v -j 4

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice scan-shift-slice views-slice-placed views-slice equiv-slice check-floorplan-slice synth-top floorplan-top place-top ci-place ci-equiv ci-floorplan ci-early-slice ci-early-top
