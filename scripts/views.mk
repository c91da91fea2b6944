# own checks of the hand-off views against the layouts that they were written
# from: the abstracts against the routed DEFs, each Liberty corner against the
# port timing of the routed database on sign-off's parasitics of that corner,
# the parasitics against sign-off's, and the routed netlists against the RTL
# by equivalence. include after flow/top.mk, which names the hand-off folder
VIEWS_BUILD := $(BUILD)/checks/views
VIEWS_SLICE_SIGNOFF ?= $(BUILD)/signoff/bisf_slice
VIEWS_TOP_SIGNOFF ?= $(BUILD)/signoff/bisf_top
VIEWS_CORNERS := slow:SS fast:FF typical:TT

# the constraints' load on every output, fF
VIEWS_LOAD ?= 10

# a view's output tables hold a few loads, between which a timer interpolates
# linearly: on route-3 and spine-19 that put the clock to output up to 1.6 ps
# from the layout at the slow corner, and the checks within 0.2 ps. a view
# written from the layout tool's own extraction was up to 10 ps off
VIEWS_TOLERANCE ?= 3

check-views: check-views-cases check-abstract check-liberty check-spef

# abstracts
check-abstract:
	@status=0; \
	scripts/check_abstract.py $(SLICE)/final.def $(HANDOFF)/bisf_slice/bisf_slice.lef --name bisf_slice || status=1; \
	scripts/check_abstract.py $(TOP)/final.def $(HANDOFF)/bisf_top.lef --name bisf_top || status=1; \
	exit $$status

# Liberty of each level and corner against a timing session on the routed
# database with sign-off's parasitics of the corner; the top's session times
# the slices by their hand-off views
check-liberty:
	@mkdir -p $(VIEWS_BUILD); \
	status=0; \
	for level in bisf_slice bisf_top; do \
	  for pair in $(VIEWS_CORNERS); do \
	    corner=$${pair%%:*}; kit=$${pair#*:}; name=$${level}_$$corner; \
	    if [ $$level = bisf_slice ]; then \
	      database=$(SLICE)/6_final.odb; view=$(HANDOFF)/bisf_slice/bisf_slice_$$corner.lib; spef=$(VIEWS_SLICE_SIGNOFF)/parasitics/$$kit.spef; \
	    else \
	      database=$(TOP)/6_final.odb; view=$(HANDOFF)/bisf_top_$$corner.lib; spef=$(VIEWS_TOP_SIGNOFF)/parasitics/$$kit.spef; \
	    fi; \
	    rm -f $(VIEWS_BUILD)/$$name.figures; \
	    if ! DESIGN=$$level SDC=constraints/$$level.sdc SDC_MODE=func VIEW_CORNER=$$corner SLICE_VIEWS=$(HANDOFF)/bisf_slice \
	        TIMING_DB=$$database TIMING_SPEF=$$spef TIMING_LOAD=$(VIEWS_LOAD) TIMING_FIGURES=$(VIEWS_BUILD)/$$name.figures \
	        $(call layout,scripts/port_timing.tcl) > $(VIEWS_BUILD)/$$name.log 2>&1 \
	        || ! $(layout_log_check) $(VIEWS_BUILD)/$$name.log > /dev/null; then \
	      tail -3 $(VIEWS_BUILD)/$$name.log; \
	      echo "FAIL liberty $$name: the timing session failed, see $(VIEWS_BUILD)/$$name.log"; \
	      status=1; \
	      continue; \
	    fi; \
	    scripts/check_liberty.py $$view $(VIEWS_BUILD)/$$name.figures --load $(VIEWS_LOAD) --tolerance $(VIEWS_TOLERANCE) \
	      --name $$name > $(VIEWS_BUILD)/$$name.txt || status=1; \
	    grep -E "^(FAIL|PASS)" $(VIEWS_BUILD)/$$name.txt | tail -4; \
	  done; \
	done; \
	exit $$status

# parasitics of each corner against sign-off's
check-spef:
	@status=0; \
	for pair in $(VIEWS_CORNERS); do \
	  corner=$${pair%%:*}; kit=$${pair#*:}; \
	  scripts/check_spef.py $(HANDOFF)/bisf_slice/bisf_slice_$$corner.spef $(VIEWS_SLICE_SIGNOFF)/parasitics/$$kit.spef --name bisf_slice_$$corner || status=1; \
	  scripts/check_spef.py $(HANDOFF)/bisf_top_$$corner.spef $(VIEWS_TOP_SIGNOFF)/parasitics/$$kit.spef --name bisf_top_$$corner || status=1; \
	done; \
	exit $$status

# routed netlists against the RTL, each in a work folder of its own
equiv-views: equiv-views-slice equiv-views-top
equiv-views-slice:
	EQUIV_WORK=$(VIEWS_BUILD)/equiv_slice EQUIV_THREADS=$(THREADS) \
	  $(call equivalence,bisf_slice,$(HANDOFF)/bisf_slice/bisf_slice.v,$(SLICE)/synth,$(SLICE_FILES))
equiv-views-top:
	EQUIV_WORK=$(VIEWS_BUILD)/equiv_top EQUIV_SLICE_LIB=$(HANDOFF)/bisf_slice/bisf_slice_slow.lib EQUIV_THREADS=$(THREADS) \
	  $(call equivalence,bisf_top,$(HANDOFF)/bisf_top.v,$(TOP)/synth,$(TOP_FILES))

# the routed slice netlist with its first AND2 turned into an OR2 must fail
equiv-views-cases:
	mkdir -p $(VIEWS_BUILD)/equiv_case
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(HANDOFF)/bisf_slice/bisf_slice.v > $(VIEWS_BUILD)/equiv_case/bisf_slice.v
	! cmp -s $(HANDOFF)/bisf_slice/bisf_slice.v $(VIEWS_BUILD)/equiv_case/bisf_slice.v
	EQUIV_WORK=$(VIEWS_BUILD)/equiv_case/work EQUIV_THREADS=$(THREADS) \
	  $(call equivalence,bisf_slice,$(VIEWS_BUILD)/equiv_case/bisf_slice.v,$(SLICE)/synth,$(SLICE_FILES)); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL equiv-views-cases: the changed gate gave exit $$status"; exit 1; fi; \
	  echo "PASS equiv-views-cases: the routed netlist with a changed gate was refused"

# tables of the integration notes from the layouts, the sign-off runs and the
# hand-off views, named by the runs that made them
INTEGRATION_SLICE_RUN ?= route-4
INTEGRATION_TOP_RUN ?= spine-29
integration-tables:
	mkdir -p $(VIEWS_BUILD)
	tclsh scripts/spine_table.tcl $(SLICE)/final.def > $(VIEWS_BUILD)/spine_order.rst
	scripts/integration_tables.py --slice-signoff $(VIEWS_SLICE_SIGNOFF) --top-signoff $(VIEWS_TOP_SIGNOFF) \
	  --slice-flow $(SLICE) --top-flow $(TOP) --views $(HANDOFF) \
	  --slice-run $(INTEGRATION_SLICE_RUN) --top-run $(INTEGRATION_TOP_RUN) > $(VIEWS_BUILD)/integration_figures.rst
	cp $(VIEWS_BUILD)/spine_order.rst $(VIEWS_BUILD)/integration_figures.rst doc/

# bad inputs, each of which must be refused, beside a good one that must pass
VIEWS_CASES := tests/cases
check-views-cases:
	@scripts/check_abstract.py $(VIEWS_CASES)/views_block.def $(VIEWS_CASES)/views_block.lef > /dev/null \
	  || { echo "FAIL check-views-cases: the abstract that matches its layout was refused"; exit 1; }
	@for case in pin_moved:pin_position obstruction_missing:obstruction outline:outline; do \
	  name=$${case%%:*}; key=$${case#*:}; \
	  result=$$(scripts/check_abstract.py $(VIEWS_CASES)/views_block.def $(VIEWS_CASES)/views_$$name.lef); \
	  status=$$?; \
	  echo "$$result" | grep "^FAIL $$key:"; \
	  if [ $$status -ne 1 ] || ! echo "$$result" | grep -q "^FAIL $$key:"; then echo "FAIL check-views-cases: views_$$name.lef gave exit $$status without refusing $$key"; exit 1; fi; \
	done
	@scripts/check_liberty.py $(VIEWS_CASES)/views_timing.lib $(VIEWS_CASES)/views_port_timing.figures --load 10 --tolerance $(VIEWS_TOLERANCE) > /dev/null \
	  || { echo "FAIL check-views-cases: the Liberty view that matches its figures was refused"; exit 1; }
	@for case in views_arc_shifted.lib:views_port_timing.figures:arc views_arc_missing.lib:views_port_timing.figures:arc \
	    views_timing.lib:views_port_timing_cut.figures:read; do \
	  set -- $$(echo $$case | tr : ' '); view=$$1; figures=$$2; key=$$3; \
	  result=$$(scripts/check_liberty.py $(VIEWS_CASES)/$$view $(VIEWS_CASES)/$$figures --load 10 --tolerance $(VIEWS_TOLERANCE)); \
	  status=$$?; \
	  echo "$$result" | grep -m1 "^FAIL $$key:"; \
	  if [ $$status -ne 1 ] || ! echo "$$result" | grep -q "^FAIL $$key:"; then echo "FAIL check-views-cases: $$view with $$figures gave exit $$status without refusing $$key"; exit 1; fi; \
	done
	@scripts/check_spef.py $(VIEWS_CASES)/views_extraction_again.spef $(VIEWS_CASES)/views_extraction.spef > /dev/null \
	  || { echo "FAIL check-views-cases: the same extraction written again was refused"; exit 1; }
	@result=$$(scripts/check_spef.py $(VIEWS_CASES)/views_extraction_changed.spef $(VIEWS_CASES)/views_extraction.spef); \
	  status=$$?; \
	  echo "$$result"; \
	  if [ $$status -ne 1 ]; then echo "FAIL check-views-cases: a changed capacitance gave exit $$status"; exit 1; fi
	@echo "PASS check-views-cases: the moved pin, the missing obstruction layer, the wrong outline, the shifted and the missing arc, the cut figures and the changed parasitics were refused"

.PHONY: check-views check-abstract check-liberty check-spef equiv-views equiv-views-slice equiv-views-top equiv-views-cases check-views-cases integration-tables
