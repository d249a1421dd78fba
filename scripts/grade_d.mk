# revision 1000d: the grade with the register file's commit mend, a third patch on the twice-patched
# copy, built with revision 1000c's settings in its own folder (scripts/grade_settings.mk)
grade_d_goal := $(.DEFAULT_GOAL)

DECO_PATCH := eco/1000d.patch
GRADE_D_CONFIG := $(DECO_CONFIG)
grade_d_make = $(MAKE) --no-print-directory GRADE=1000d FLOW=$(GRADE_D_FLOW)

.PHONY: deco-source deco-bench-bad grade-d-bench grade-d grade-d-synth grade-d-place grade-d-cts grade-d-route \
	grade-d-eco grade-d-checks grade-d-checks-bad grade-d-equiv grade-d-equiv-bad grade-d-synth-equiv \
	grade-d-picture grade-d-drop-map grade-d-arcs

# the thrice-patched copy, made again whenever the sources or a patch change; every hunk of the third
# patch must land at the line that its header names, without fuzz or offset
$(DECO)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL) tb/dab_tb.sv $(FECO_PATCH) $(MECO_PATCH) $(DECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DECO_SRC)/applied: $(DECO)/inputs.sha256 $(MECO_SRC)/applied
	rm -rf $(DECO_SRC) && mkdir -p $(DECO_SRC)
	cp -r $(MECO_SRC)/rtl $(MECO_SRC)/tb $(DECO_SRC)/
	patch -p1 --fuzz=0 -d $(DECO_SRC) < $(DECO_PATCH) > $(DECO)/patch.log 2>&1 || { cat $(DECO)/patch.log; exit 1; }
	@if grep -Ei 'offset|fuzz' $(DECO)/patch.log; then echo "FAIL: $(DECO_PATCH) lands off its lines"; exit 1; fi
	@touch $@

$(DECO_RTL) $(DECO_BENCH): $(DECO_SRC)/applied ;

# the design description: the thrice-patched copy at the grade's period. The bench already has the
# twelve runs that the sign-off command allows, so the third patch's test runs inside the commits run
GRADE_D := build/grade_d
deco-source: $(GRADE_D)/design.json
$(GRADE_D)/design.json: $(DECO_SRC)/applied design.json scripts/patched_design.py
	@mkdir -p $(@D)
	python3 scripts/patched_design.py --period core_clk=1.0 design.json $(DECO_SRC) $@ $(FECO_RUNS)

# the revision's bench at 1.0 ns, as continuous integration runs it
GRADE_D_BENCH_OUT := build/signoff/grade_d_bench
grade-d-bench: SIGNOFF_CONFIG := $(GRADE_D_CONFIG)
grade-d-bench: $(GRADE_D)/design.json
	@mkdir -p $(dir $(GRADE_D_BENCH_OUT))
	$(call signoff_partial,--only $(GRADE_BENCH_CHECKS) --out $(GRADE_D_BENCH_OUT),$(GRADE_D_BENCH_OUT).log)
	@grep -q '^PASS  bench' $(GRADE_D_BENCH_OUT).log || { echo "FAIL: the 1000d bench did not run"; exit 1; }

# the commits run must fail on the twice-patched rtl with the third patch's bench (a COMMIT whose
# setup phase the APB reset's entering edge samples is swapped in), and on a copy that also refuses
# the COMMIT sampled one edge earlier, whose transfer completes
DECO_SIM := $(DECO)/sim
DECO_FAULTS := unmended commit_refused_early
DECO_ERROR_unmended := commits: refused COMMIT
DECO_ERROR_commit_refused_early := commits: completed COMMIT
deco_copy_unmended = cp -r $(MECO_SRC)/rtl $(DECO_SRC)/tb $(1)/
deco_copy_commit_refused_early = cp -r $(DECO_SRC)/rtl $(DECO_SRC)/tb $(1)/ && \
	patch -s -p1 --fuzz=0 -d $(1) < tests/cases/commit_refused_early.patch
deco_bad = copy=$(DECO_SIM)/$(1); rm -rf $$copy && mkdir -p $$copy; \
	{ $(call deco_copy_$(1),$$copy); } || exit 1; \
	for period in 1.0 1.1494; do \
	    log=$$copy/commits_$$period.log; \
	    $(call simulation,$$log,dab_tb,,$$copy/tb/dab_tb.sv tests/reset_x_icg.sv $(addprefix $$copy/,$(RTL) $(SRAM_MODELS)),+test=commits +period_ns=$$period); \
	    if grep -q '^BENCH FAIL' $$log && grep -q ' ERROR .*$(DECO_ERROR_$(1))' $$log; then \
	        echo "fails as it must: $(1) at $$period ns: $$(grep -m1 ' ERROR ' $$log)"; \
	    else echo "FAIL: $(1) at $$period ns did not fail on '$(DECO_ERROR_$(1))', see $$log"; status=1; fi; \
	done;

deco-bench-bad: $(DECO_SRC)/applied tests/cases/commit_refused_early.patch
	@status=0; $(foreach fault,$(DECO_FAULTS),$(call deco_bad,$(fault))) exit $$status

# the thrice-patched copy synthesized with revision 1000c's settings, whose netlist the sign-off
# compares with the rtl
grade-d-synth: $(GRADE_D_FLOW)/1_synth/$(DESIGN).v

# revision 1000d: a metal-only change on revision 1000c's spare stage, in 1000c's folder
DECO_STAGE := $(GRADE_C_FLOW)/16_deco
grade-d: $(DECO_STAGE)/$(DESIGN).odb $(DECO_STAGE)/$(DESIGN).gds

ifeq ($(filter 1000 1000b 1000c 1000d,$(GRADE)),)
$(GRADE_D_FLOW)/1_synth/$(DESIGN).v: FORCE | $(DECO_SRC)/applied
	$(grade_d_make) synth

$(DECO_STAGE)/inputs.sha256: FORCE | $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).odb
	@mkdir -p $(@D)
	@sha256sum flow/deco.tcl flow/deco_edit.tcl flow/clock_report.tcl $(TIMING) \
	    $(addprefix $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/,$(DESIGN).odb $(DESIGN).spef chains.txt) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DECO_STAGE)/$(DESIGN).odb: $(DECO_STAGE)/inputs.sha256
	FLOW_DIR=$(GRADE_C_FLOW) CORE_PERIOD_PS=1000 $(call layout,$(@D)/log,flow/deco.tcl)

$(DECO_STAGE)/$(DESIGN).gds: $(DECO_STAGE)/$(DESIGN).odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(DECO_STAGE)/$(DESIGN).def $@ $(PLATFORM)/KLayout/asap7.lyt 'fakeram_.*' \
	    $(TECH_LEF) $(LEFS) -- $(CELL_GDS) > $(@D)/gds.log

$(addprefix $(DECO_STAGE)/$(DESIGN),.def .v .spef) $(addprefix $(DECO_STAGE)/,clock.rpt chains.txt connections.rpt \
	spares_used.txt): $(DECO_STAGE)/$(DESIGN).odb ;

$(GRADE_C_FLOW)/views_1000d/$(DESIGN)_%.lib: $(DECO_STAGE)/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	FLOW_DIR=$(GRADE_C_FLOW) VIEW_CORNER=$* VIEW_STAGE=16_deco VIEW_DIR=views_1000d CORE_PERIOD_PS=1000 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(GRADE_C_FLOW)/views_1000d/$(DESIGN).lef: $(GRADE_C_FLOW)/views_1000d/$(DESIGN)_slow.lib ;
endif

# own checks on the changed layout, in revision 1000c's sub-make, and their bad inputs
grade-d-checks: grade-d
	$(grade_c_make) own-checks STAGE=16_deco

grade-d-checks-bad: grade-d
	$(grade_c_make) scan-sim-bad slvt-share-bad floorplan-check-bad clock-check-bad \
	    SCAN_NETLIST=$(DECO_STAGE)/$(DESIGN).v SCAN_REPORT=$(DECO_STAGE)/chains.txt CLOCK_REPORT=$(DECO_STAGE)/clock.rpt
	$(grade_c_make) scan-gate-bad SCAN_NETLIST=$(DECO_STAGE)/$(DESIGN).v SCAN_REPORT=$(DECO_STAGE)/chains.txt

# the changed netlist against the thrice-patched rtl, with the hints of the thrice-patched copy's
# synthesis and a library gate standing for each enable, as the 900m revision's proof takes the
# twice-patched copy's; and the proof seen to find the change's NAND2 turned into a NOR2
GRADE_D_EQUIV := EQUIV_CLOCK_GATES=enables
grade-d-synth-equiv: $(GRADE_D_FLOW)/1_synth/$(DESIGN).v
	$(GRADE_D_EQUIV) $(call equivalence,$(EQUIV)/grade_d_synth,$<,$(GRADE_D_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(DECO_RTL))

grade-d-equiv: grade-d $(GRADE_D_FLOW)/1_synth/$(DESIGN).v
	$(GRADE_D_EQUIV) $(call equivalence,$(EQUIV)/grade_d,$(DECO_STAGE)/$(DESIGN).v,$(GRADE_D_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(DECO_RTL))

grade-d-equiv-bad: grade-d $(GRADE_D_FLOW)/1_synth/$(DESIGN).v
	@mkdir -p $(EQUIV)
	python3 tests/cases/break_netlist.py $(DECO_STAGE)/$(DESIGN).v $(EQUIV)/grade_d_broken.v deco_start_n
	$(GRADE_D_EQUIV) $(call equivalence_differs,$(EQUIV)/grade_d_broken,$(EQUIV)/grade_d_broken.v,$(GRADE_D_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(DECO_RTL))

grade-d-picture: grade-d
	$(PYTHON_EXE) scripts/design_picture.py $(DECO_STAGE)/$(DESIGN).def doc/layout_1000d.png $(LEFS)

GRADE_D_SIGNOFF_DIR ?= build/signoff/$(DESIGN)-1000d
grade-d-drop-map: grade-d
	$(call drop_map,$(GRADE_D_SIGNOFF_DIR),$(DECO_STAGE)/$(DESIGN).def,doc/drop_map_1000d.png,$(DECO_STAGE)/drop_map.rpt)
	@cat $(DECO_STAGE)/drop_map.rpt

# the revision's interface arcs against revision 1000c's, at each corner
grade-d-arcs: $(HANDOFF)/1000c/manifest.sha256 $(HANDOFF)/1000d/manifest.sha256 scripts/compare_arcs.py
	@mkdir -p $(HANDOFF_WORK)/1000d
	@for corner in $(CORNERS); do \
	    python3 scripts/compare_arcs.py $(HANDOFF)/1000c/$(DESIGN)_$$corner.lib $(HANDOFF)/1000d/$(DESIGN)_$$corner.lib \
	        $(HANDOFF_WORK)/1000d/arcs_$$corner.txt || exit 1; \
	done

.DEFAULT_GOAL := $(grade_d_goal)
