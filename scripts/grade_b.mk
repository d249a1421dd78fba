# revision 1000b, the grade's power recovery (settings in scripts/grade_settings.mk)
grade_b_goal := $(.DEFAULT_GOAL)

GRADE_B_CONFIG := signoff/$(DESIGN)_1000b.toml
GRADE_B_STAGE := 15_spare
grade_b_make = $(MAKE) --no-print-directory GRADE=1000b FLOW=$(GRADE_B_FLOW)

.PHONY: grade-b grade-b-place grade-b-route grade-b-eco grade-b-checks grade-b-checks-bad grade-b-equiv \
	grade-b-equiv-bad grade-b-picture grade-b-drop-map grade-b-levers

# revision 1000 first: its netlist is this revision's
grade-b-place: grade
	$(grade_b_make) place

grade-b-route: grade
	$(grade_b_make) final

grade-b-eco: grade
	$(grade_b_make) eco

grade-b: $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).odb

ifeq ($(filter 1000 1000b 1000c 1000d,$(GRADE)),)
$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).odb: FORCE | $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).odb
	$(grade_b_make) spare
$(addprefix $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN),.def .v .spef .gds) \
	$(addprefix $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/,clock.rpt chains.txt): $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).odb ;

$(GRADE_B_FLOW)/views_1000b/$(DESIGN)_%.lib: $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	FLOW_DIR=$(GRADE_B_FLOW) VIEW_CORNER=$* VIEW_STAGE=$(GRADE_B_STAGE) VIEW_DIR=views_1000b CORE_PERIOD_PS=1000 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(GRADE_B_FLOW)/views_1000b/$(DESIGN).lef: $(GRADE_B_FLOW)/views_1000b/$(DESIGN)_slow.lib ;
endif

# own checks, and their bad inputs; the scan check must also fail with the chain report of the
# global placement, which the tree stage's stitch replaced
grade-b-checks: grade-b
	$(grade_b_make) own-checks STAGE=$(GRADE_B_STAGE)

grade-b-checks-bad: grade-b
	$(grade_b_make) scan-sim-bad slvt-share-bad floorplan-check-bad clock-check-bad spare-checks-bad \
	    SCAN_NETLIST=$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).v SCAN_REPORT=$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/chains.txt \
	    CLOCK_REPORT=$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/clock.rpt
	$(grade_b_make) scan-stale-bad SCAN_NETLIST=$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).v \
	    STALE_REPORT=$(GRADE_B_FLOW)/6_scan_stitch/chains.txt

# the netlist against the twice-patched rtl, with revision 1000's synthesis stages
grade-b-equiv: grade-b
	$(call equivalence,$(EQUIV)/grade_b,$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).v,$(GRADE_B_FLOW)/1_synth/stages,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

grade-b-equiv-bad: grade-b
	@mkdir -p $(EQUIV)
	python3 tests/cases/break_netlist.py $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).v $(EQUIV)/grade_b_broken.v apb_pready
	$(call equivalence_differs,$(EQUIV)/grade_b_broken,$(EQUIV)/grade_b_broken.v,$(GRADE_B_FLOW)/1_synth/stages,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

grade-b-picture: grade-b
	$(PYTHON_EXE) scripts/design_picture.py $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).def doc/layout_1000b.png $(LEFS)
	$(PYTHON_EXE) scripts/congestion_map.py $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).def \
	    $(GRADE_B_FLOW)/9_global_route/congestion.rpt doc/congestion_1000b.png $(LEFS)

# the drop map from the revision's whole sign-off run, beside revision 1000's
GRADE_B_SIGNOFF_DIR ?= build/signoff/$(DESIGN)-1000b
grade-b-drop-map: grade-b
	$(call drop_map,$(GRADE_B_SIGNOFF_DIR),$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/$(DESIGN).def,doc/drop_map_1000b.png,$(GRADE_B_FLOW)/$(GRADE_B_STAGE)/drop_map.rpt)
	@cat $(GRADE_B_FLOW)/$(GRADE_B_STAGE)/drop_map.rpt

# each lever on its own, in a folder of its own, through global route: hold buffers, clock cells and
# the router's overflow beside revision 1000's
LEVER_STAGE ?= global-route
grade-b-levers: grade
	@for lever in grid chains hold clock setup; do \
	    $(MAKE) --no-print-directory GRADE=1000b FLOW=build/lever_$$lever LEVERS=$$lever $(LEVER_STAGE) || exit 1; \
	done


# the revision's interface arcs against revision 1000's, at each corner
grade-b-arcs: $(HANDOFF)/1000/manifest.sha256 $(HANDOFF)/1000b/manifest.sha256 scripts/compare_arcs.py
	@mkdir -p $(HANDOFF_WORK)/1000b
	@for corner in $(CORNERS); do \
	    python3 scripts/compare_arcs.py $(HANDOFF)/1000/$(DESIGN)_$$corner.lib $(HANDOFF)/1000b/$(DESIGN)_$$corner.lib \
	        $(HANDOFF_WORK)/1000b/arcs_$$corner.txt || exit 1; \
	done

.PHONY: grade-b-arcs

.DEFAULT_GOAL := $(grade_b_goal)
