# revision 1000d: the grade with the register file's commit mend, a third patch on the twice-patched
# copy, built with revision 1000c's settings in its own folder (scripts/grade_settings.mk)
grade_d_goal := $(.DEFAULT_GOAL)

DECO_PATCH := eco/1000d.patch
GRADE_D_CONFIG := $(DECO_CONFIG)
GRADE_D_STAGE := 15_spare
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

# the stages, each from the 870 MHz floorplan's macro columns; the ECO rounds and the spares end the layout
grade-d-synth: $(DECO_SRC)/applied
	$(grade_d_make) synth

grade-d-place: $(DECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_d_make) place

grade-d-cts: $(DECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_d_make) cts

grade-d-route: $(DECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_d_make) final

grade-d-eco: $(DECO_SRC)/applied $(GRADE_D)/design.json $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_d_make) eco

grade-d: $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).odb

ifeq ($(filter 1000 1000b 1000c 1000d,$(GRADE)),)
$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).odb: FORCE | $(DECO_SRC)/applied $(GRADE_D)/design.json \
	    $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_d_make) spare
$(GRADE_D_FLOW)/1_synth/$(DESIGN).v: FORCE | $(DECO_SRC)/applied
	$(grade_d_make) synth
$(addprefix $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN),.def .v .spef .gds) \
	$(addprefix $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/,clock.rpt chains.txt): $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).odb ;

$(GRADE_D_FLOW)/views_1000d/$(DESIGN)_%.lib: $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	FLOW_DIR=$(GRADE_D_FLOW) VIEW_CORNER=$* VIEW_STAGE=$(GRADE_D_STAGE) VIEW_DIR=views_1000d CORE_PERIOD_PS=1000 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(GRADE_D_FLOW)/views_1000d/$(DESIGN).lef: $(GRADE_D_FLOW)/views_1000d/$(DESIGN)_slow.lib ;
endif

# own checks, and their bad inputs, as for revision 1000c
grade-d-checks: grade-d
	$(grade_d_make) own-checks STAGE=$(GRADE_D_STAGE)

grade-d-checks-bad: grade-d
	$(grade_d_make) scan-sim-bad slvt-share-bad floorplan-check-bad clock-check-bad spare-checks-bad \
	    SCAN_NETLIST=$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).v SCAN_REPORT=$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/chains.txt \
	    CLOCK_REPORT=$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/clock.rpt
	$(grade_d_make) scan-stale-bad SCAN_NETLIST=$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).v \
	    STALE_REPORT=$(GRADE_D_FLOW)/6_scan_stitch/chains.txt
	$(grade_d_make) scan-gate-bad SCAN_NETLIST=$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).v \
	    SCAN_REPORT=$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/chains.txt

# the netlist against the thrice-patched rtl with the hints of its own synthesis and a library gate
# standing for each enable, as for revision 1000c; and the proof seen to find the gate that drives
# apb_pready turned from AND to OR
GRADE_D_EQUIV := EQUIV_CLOCK_GATES=enables
grade-d-synth-equiv: $(GRADE_D_FLOW)/1_synth/$(DESIGN).v
	$(GRADE_D_EQUIV) $(call equivalence,$(EQUIV)/grade_d_synth,$<,$(GRADE_D_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(DECO_RTL))

grade-d-equiv: grade-d
	$(GRADE_D_EQUIV) $(call equivalence,$(EQUIV)/grade_d,$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).v,$(GRADE_D_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(DECO_RTL))

grade-d-equiv-bad: grade-d
	@mkdir -p $(EQUIV)
	python3 tests/cases/break_netlist.py $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).v $(EQUIV)/grade_d_broken.v apb_pready
	$(GRADE_D_EQUIV) $(call equivalence_differs,$(EQUIV)/grade_d_broken,$(EQUIV)/grade_d_broken.v,$(GRADE_D_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(DECO_RTL))

grade-d-picture: grade-d
	$(PYTHON_EXE) scripts/design_picture.py $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).def doc/layout_1000d.png $(LEFS)
	$(PYTHON_EXE) scripts/congestion_map.py $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).def \
	    $(GRADE_D_FLOW)/9_global_route/congestion.rpt doc/congestion_1000d.png $(LEFS)

GRADE_D_SIGNOFF_DIR ?= build/signoff/$(DESIGN)-1000d
grade-d-drop-map: grade-d
	$(call drop_map,$(GRADE_D_SIGNOFF_DIR),$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/$(DESIGN).def,doc/drop_map_1000d.png,$(GRADE_D_FLOW)/$(GRADE_D_STAGE)/drop_map.rpt)
	@cat $(GRADE_D_FLOW)/$(GRADE_D_STAGE)/drop_map.rpt

# the revision's interface arcs against revision 1000c's, at each corner
grade-d-arcs: $(HANDOFF)/1000c/manifest.sha256 $(HANDOFF)/1000d/manifest.sha256 scripts/compare_arcs.py
	@mkdir -p $(HANDOFF_WORK)/1000d
	@for corner in $(CORNERS); do \
	    python3 scripts/compare_arcs.py $(HANDOFF)/1000c/$(DESIGN)_$$corner.lib $(HANDOFF)/1000d/$(DESIGN)_$$corner.lib \
	        $(HANDOFF_WORK)/1000d/arcs_$$corner.txt || exit 1; \
	done

.DEFAULT_GOAL := $(grade_d_goal)
