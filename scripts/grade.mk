# the 1 GHz grade of release 1.3, revision 1000: the 900m function implemented again from synthesis
# at 1.0 ns in the 870 MHz layout's outline, macro columns and pin order, in its own build folder
# (GRADE_FLOW, scripts/grade_settings.mk)
# an included rule must not become the default goal
grade_goal := $(.DEFAULT_GOAL)

GRADE_CONFIG := signoff/$(DESIGN)_1000.toml
GRADE_STAGE := 15_spare
GRADE_PERIOD_NS := 1.0

.PHONY: grade grade-source grade-place grade-route grade-eco grade-checks grade-checks-bad grade-spare-bad \
	grade-equiv grade-equiv-bad grade-picture

# the stages of the released flow, run by a sub-make on the grade's folder and settings; a stage
# runs again only when its inputs' content changes, so a call on a built folder only checks
grade_make = $(MAKE) --no-print-directory GRADE=1000 FLOW=$(GRADE_FLOW)

# the design description: the twice-patched copy's, with the core clock at 1.0 ns, so that the
# sign-off command's bench and workload run at the grade's period
GRADE := build/grade
grade-source: $(GRADE)/design.json
$(GRADE)/design.json: $(MECO_SRC)/applied design.json scripts/patched_design.py
	@mkdir -p $(@D)
	python3 scripts/patched_design.py --period core_clk=1.0 design.json $(MECO_SRC) $@ $(FECO_RUNS)

# placement, for judging; routing through the final stage; the ECO rounds, judged by the grade's
# sign-off slack; and the spares, which end the layout
grade-place: $(MECO_SRC)/applied
	$(grade_make) place

grade-route: $(MECO_SRC)/applied
	$(grade_make) final

grade-eco: $(MECO_SRC)/applied $(GRADE)/design.json
	$(grade_make) eco

grade: $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).odb

ifneq ($(GRADE),1000)
# the files that other targets read from the grade's layout, made by the sub-make, which leaves a
# built file and its date alone, so that what depends on it is made again only when it changes
$(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).odb: FORCE | $(MECO_SRC)/applied $(GRADE)/design.json
	$(grade_make) spare
$(addprefix $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN),.def .v .spef .gds) \
	$(addprefix $(GRADE_FLOW)/$(GRADE_STAGE)/,clock.rpt chains.txt): $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).odb ;

# hand-off views at the grade's period, each corner in a session of its own
$(GRADE_FLOW)/views_1000/$(DESIGN)_%.lib: $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	FLOW_DIR=$(GRADE_FLOW) VIEW_CORNER=$* VIEW_STAGE=$(GRADE_STAGE) VIEW_DIR=views_1000 CORE_PERIOD_PS=1000 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(GRADE_FLOW)/views_1000/$(DESIGN).lef: $(GRADE_FLOW)/views_1000/$(DESIGN)_slow.lib ;
else
# in the sub-make: the spare stage on the grid of the 900s revision, laid for a cluster reach of 20 um
grade-spare-bad-stage: $(FLOW)/13_eco/$(DESIGN).odb flow/spare.tcl
	@mkdir -p $(FLOW)/15_spare_bad
	SPARE_STAGE=spare_bad SPARE_CLUSTER_REACH=20.0 $(call layout,$(FLOW)/15_spare_bad/log,flow/spare.tcl)
endif

# the spare stage must stop where one kind of spare lies over 20 um from a register: on the grid of
# the 900s revision several kinds reach farther
grade-spare-bad: grade
	! $(grade_make) grade-spare-bad-stage
	grep "from the nearest spare of a kind" $(GRADE_FLOW)/15_spare_bad/log

# the own checks on the grade's layout, and each seen to fail on its bad input there
grade-checks: grade
	$(grade_make) own-checks STAGE=$(GRADE_STAGE)

grade-checks-bad: grade
	$(grade_make) scan-sim-bad slvt-share-bad floorplan-check-bad clock-check-bad spare-checks-bad \
	    SCAN_NETLIST=$(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).v SCAN_REPORT=$(GRADE_FLOW)/$(GRADE_STAGE)/chains.txt \
	    CLOCK_REPORT=$(GRADE_FLOW)/$(GRADE_STAGE)/clock.rpt

# the grade's netlist against the twice-patched rtl, proved by the equivalence tool with scan held
# off, and the proof seen to find the gate that drives apb_pready turned from AND to OR
grade-equiv: grade
	$(call equivalence,$(EQUIV)/grade,$(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).v,$(GRADE_FLOW)/1_synth/stages,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

grade-equiv-bad: grade
	@mkdir -p $(EQUIV)
	python3 tests/cases/break_netlist.py $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).v $(EQUIV)/grade_broken.v apb_pready
	$(call equivalence_differs,$(EQUIV)/grade_broken,$(EQUIV)/grade_broken.v,$(GRADE_FLOW)/1_synth/stages,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

# the layout picture of the grade
grade-picture: grade
	$(PYTHON_EXE) scripts/design_picture.py $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).def doc/layout_1000.png $(LEFS)

.DEFAULT_GOAL := $(grade_goal)
