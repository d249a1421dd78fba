# the 1 GHz grade of release 1.3, revision 1000: the 900m function implemented again from synthesis
# at 1.0 ns in the 870 MHz layout's outline, macro columns and pin order, in its own build folder
# (GRADE_FLOW, scripts/grade_settings.mk)
# an included rule must not become the default goal
grade_goal := $(.DEFAULT_GOAL)

GRADE_CONFIG := signoff/$(DESIGN)_1000.toml
GRADE_STAGE := 15_spare
GRADE_PERIOD_NS := 1.0

.PHONY: grade grade-source grade-bench grade-place grade-route grade-eco grade-checks grade-checks-bad grade-spare-bad \
	grade-equiv grade-equiv-bad grade-picture grade-classes grade-drop-map grade-drop-whatif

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

# the grade's bench at 1.0 ns, as continuous integration runs it, so that a bench change that falls
# short at the grade's core clock cannot land unseen
# (the checks in a variable: a comma in a call's argument would split it)
GRADE_BENCH_OUT := build/signoff/grade_bench
GRADE_BENCH_CHECKS := lock,design,bench
grade-bench: SIGNOFF_CONFIG := $(GRADE_CONFIG)
grade-bench: $(GRADE)/design.json
	@mkdir -p $(dir $(GRADE_BENCH_OUT))
	$(call signoff_partial,--only $(GRADE_BENCH_CHECKS) --out $(GRADE_BENCH_OUT),$(GRADE_BENCH_OUT).log)
	@grep -q '^PASS  bench' $(GRADE_BENCH_OUT).log || { echo "FAIL: the grade's bench did not run"; exit 1; }

# placement, for judging; routing through the final stage; the ECO rounds, judged by the grade's
# sign-off slack; and the spares, which end the layout
grade-place: $(MECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_make) place

grade-route: $(MECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_make) final

grade-eco: $(MECO_SRC)/applied $(GRADE)/design.json $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_make) eco

grade: $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).odb

ifeq ($(filter 1000 1000b 1000c 1000d,$(GRADE)),)
# the files that other targets read from the grade's layout, made by the sub-make, which leaves a
# built file and its date alone, so that what depends on it is made again only when it changes
$(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).odb: FORCE | $(MECO_SRC)/applied $(GRADE)/design.json \
	    $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_make) spare
$(FLOW)/2_floorplan/floorplan.rpt: $(FLOW)/2_floorplan/$(DESIGN).odb ;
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

# the layout picture of the grade by unit, its routed track usage with the global router's crowded
# edges, the worst path of each class at placement, after the tree and routed, and the layers of
# its long nets
grade-picture: grade
	$(PYTHON_EXE) scripts/design_picture.py $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).def doc/layout_1000.png $(LEFS)
	$(PYTHON_EXE) scripts/congestion_map.py $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).def \
	    $(GRADE_FLOW)/9_global_route/congestion.rpt doc/congestion_1000.png $(LEFS)

# the static drop of both nets as a map, from the voltage and power files that a whole sign-off run
# of the grade leaves (signoff run signoff/dab_engine_1000.toml); the 900m layout's map from its own
# run, for comparison
GRADE_SIGNOFF_DIR ?= build/signoff/$(DESIGN)-1000
MECO_SIGNOFF_DIR ?= build/signoff/$(DESIGN)-900m
drop_map = python3 scripts/drop_map.py $(1)/ir/VDD.voltage.csv $(1)/ir/VSS.voltage.csv $(1)/power/instances.tsv \
	$(2) $(3) 0.7 $(filter %fakeram_256x64.lef %fakeram_256x128.lef,$(LEFS)) > $(4)
grade-drop-map: grade
	$(call drop_map,$(GRADE_SIGNOFF_DIR),$(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).def,doc/drop_map_1000.png,$(GRADE_FLOW)/$(GRADE_STAGE)/drop_map.rpt)
	@cat $(GRADE_FLOW)/$(GRADE_STAGE)/drop_map.rpt
	$(call drop_map,$(MECO_SIGNOFF_DIR),$(FLOW)/16_meco/$(DESIGN).def,$(GRADE_FLOW)/$(GRADE_STAGE)/drop_map_900m.png,$(GRADE_FLOW)/$(GRADE_STAGE)/drop_map_900m.rpt)
	@cat $(GRADE_FLOW)/$(GRADE_STAGE)/drop_map_900m.rpt

# what-if of the grade's drop with the core M5 straps moved or doubled, solved by the layout tool on
# the grade's layout in memory (flow/drop_whatif.tcl) with the power of the grade's whole sign-off
# run: the stage's own grid, an offset of 1.2 um, and a pitch of 5.4 um; each compared with the first
GRADE_WHATIF := $(GRADE_FLOW)/$(GRADE_STAGE)/whatif
GRADE_WHATIF_CASES := 0.3:10.8 1.2:10.8 0.3:5.4
grade-drop-whatif: grade
	@mkdir -p $(GRADE_WHATIF)
	python3 scripts/whatif_power.py $(GRADE_SIGNOFF_DIR)/power/instances.tsv $(GRADE_WHATIF)/power.tsv \
	    fakeram_256x64=3.0 fakeram_256x128=6.0
	@for case in $(GRADE_WHATIF_CASES); do \
	    offset=$${case%:*}; pitch=$${case#*:}; out=$(GRADE_WHATIF)/offset_$${offset}_pitch_$$pitch; \
	    FLOW_DIR=$(GRADE_FLOW) WHATIF_STAGE=$(GRADE_STAGE) WHATIF_M5_OFFSET=$$offset WHATIF_M5_PITCH=$$pitch \
	        WHATIF_OUT=$$out WHATIF_POWER=$(GRADE_WHATIF)/power.tsv \
	        $(call layout,$$out.log,flow/drop_whatif.tcl); \
	    grep -q '^whatif: done' $$out.log || { echo "FAIL: the what-if at offset $$offset, pitch $$pitch did not finish"; exit 1; }; \
	    echo "== M5 offset $$offset um, pitch $$pitch um"; grep '^whatif: .* M5 straps' $$out.log | cut -c1-60; \
	    python3 scripts/drop_map.py $$out/VDD.voltage.csv $$out/VSS.voltage.csv $(GRADE_SIGNOFF_DIR)/power/instances.tsv \
	        $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).def $$out.png 0.7 $(filter %fakeram_256x64.lef %fakeram_256x128.lef,$(LEFS)) \
	        > $$out.rpt || { cat $$out.rpt; exit 1; }; \
	    grep 'worst drop\|^channel' $$out.rpt; \
	done

GRADE_CLASS_STAGES := 7_detail_place 8_cts 12_final
grade-classes: grade
	@for stage in $(GRADE_CLASS_STAGES); do \
	    FLOW_DIR=$(GRADE_FLOW) CORE_PERIOD_PS=1000 CLASS_STAGE=$$stage \
	        $(call layout,$(GRADE_FLOW)/$$stage/classes.log,flow/class_report.tcl) || exit 1; \
	    cat $(GRADE_FLOW)/$$stage/classes.rpt; \
	done
	python3 scripts/net_layers.py $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).def 100 $(GRADE_FLOW)/$(GRADE_STAGE)/net_layers.rpt

# the grade's interface arcs against the 900m folder's, at each corner, and the comparison seen to
# fail on a copy of the grade's slow view whose s_drn_valid has lost its timing groups
grade-arcs: $(HANDOFF)/900m/manifest.sha256 $(HANDOFF)/1000/manifest.sha256 scripts/compare_arcs.py
	@mkdir -p $(HANDOFF_WORK)/1000
	@for corner in $(CORNERS); do \
	    python3 scripts/compare_arcs.py $(HANDOFF)/900m/$(DESIGN)_$$corner.lib $(HANDOFF)/1000/$(DESIGN)_$$corner.lib \
	        $(HANDOFF_WORK)/1000/arcs_$$corner.txt || exit 1; \
	done

grade-arcs-bad: $(HANDOFF)/900m/manifest.sha256 $(HANDOFF)/1000/manifest.sha256 scripts/compare_arcs.py
	@mkdir -p $(HANDOFF_WORK)/bad
	awk '/pin\("s_drn_valid"\)/ { cut = 1 } cut && /^ *timing\(\) *\{/ { skip = 1 } \
	    skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	    /pin\("s_val_last"\)/ { cut = 0 } 1' $(HANDOFF)/1000/$(DESIGN)_slow.lib > $(HANDOFF_WORK)/bad/no_arcs.lib
	test $$(grep -c 'timing()' $(HANDOFF)/1000/$(DESIGN)_slow.lib) -gt $$(grep -c 'timing()' $(HANDOFF_WORK)/bad/no_arcs.lib)
	! python3 scripts/compare_arcs.py $(HANDOFF)/900m/$(DESIGN)_slow.lib $(HANDOFF_WORK)/bad/no_arcs.lib \
	    > $(HANDOFF_WORK)/bad/no_arcs.txt
	grep -m1 "^FAIL: only in $(HANDOFF)/900m/$(DESIGN)_slow.lib: ('s_drn_valid'" $(HANDOFF_WORK)/bad/no_arcs.txt

.PHONY: grade-arcs grade-arcs-bad

.DEFAULT_GOAL := $(grade_goal)
