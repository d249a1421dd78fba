# the 900f revision: read-and-clear counters and a new identifier, as a patch on a copy of the
# release 1.0 sources and a functional ECO on the routed 900 MHz layout
# an included rule must not become the default goal
feco_goal := $(.DEFAULT_GOAL)

FECO_PATCH := eco/900f.patch
FECO_RUNS := +test=read_clear

.PHONY: feco-source feco-bench feco-synth feco feco-equiv feco-equiv-bad feco-runs feco-bench-bad feco-picture

feco-source: $(FECO)/design.json
feco-synth: $(FLOW)/1_synth_900f/$(DESIGN).v

# the copy is made again whenever the sources or the patch change
$(FECO)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL) tb/dab_tb.sv $(FECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FECO_SRC)/applied: $(FECO)/inputs.sha256
	rm -rf $(FECO_SRC) && mkdir -p $(FECO_SRC)
	cp -r rtl tb $(FECO_SRC)/
	patch -s -p1 -d $(FECO_SRC) < $(FECO_PATCH)
	@touch $@

$(FECO_RTL) $(FECO_BENCH): $(FECO_SRC)/applied ;

$(FECO)/design.json: $(FECO_SRC)/applied design.json scripts/patched_design.py
	python3 scripts/patched_design.py design.json $(FECO_SRC) $@ $(FECO_RUNS)

# the patched copy's bench with its coverage and mutants, as continuous integration runs it
FECO_BENCH_OUT := build/signoff/feco_bench
feco-bench: SIGNOFF_CONFIG := $(FECO_CONFIG)
feco-bench: $(FECO)/design.json
	@mkdir -p $(dir $(FECO_BENCH_OUT))
	$(call signoff_partial,--only $(BENCH_CHECKS) --out $(FECO_BENCH_OUT),$(FECO_BENCH_OUT).log)

# the run added by the patch, and the registers run, in the simulator on the patched copy
FECO_SIM := $(FECO)/sim
FECO_MODELS := $(addprefix $(FECO_SRC)/,$(SRAM_MODELS))

# a run's log name: PLUSARGS in a shell variable
feco_log = $$(echo $(1) | tr -d '+' | tr ' =' '__').log

feco-runs: $(FECO_SRC)/applied
	@rm -rf $(FECO_SIM)/good && mkdir -p $(FECO_SIM)/good
	@status=0; for run in $(FECO_RUNS) +test=registers; do \
	    log=$(FECO_SIM)/good/$(call feco_log,$$run); \
	    $(call simulation,$$log,dab_tb,,$(FECO_BENCH) tests/reset_x_icg.sv $(FECO_RTL) $(FECO_MODELS),$$run); \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass: $$run"; \
	    else echo "FAIL: $$run, see $$log"; status=1; fi; \
	done; exit $$status

# the added run must fail on each copy whose read-and-clear is wrong: the clear one core cycle
# after the snapshot, the clear on the neighbouring counter, or a drain lost when it completes in
# the clearing cycle. a run that does not reach its verdict (no BENCH FAIL, as when the copy does
# not build) fails the target
# front_end_ungated, the front end's gate left shut through a core reset, shows only from unknown
# flop states: its own busy flags open the gate whenever they hold something to clear, so the run
# sees it in four states alone, as unknown control outputs after power-on
FECO_FAULTS := clear_late clear_other drain_clear_event front_end_ungated
# plusargs added to every run of the wrong copies, such as +period_ns=1.0 for the grade's core clock
BAD_PLUSARGS ?=

feco-bench-bad: $(FECO_SRC)/applied $(addprefix tests/cases/,$(addsuffix .patch,$(FECO_FAULTS)))
	@status=0; for fault in $(FECO_FAULTS); do \
	    copy=$(FECO_SIM)/$$fault; rm -rf $$copy && mkdir -p $$copy && cp -r $(FECO_SRC)/rtl $(FECO_SRC)/tb $$copy/; \
	    patch -s -p1 -d $$copy < tests/cases/$$fault.patch || exit 1; \
	    for run in $(FECO_RUNS); do \
	        log=$$copy/$(call feco_log,$$run); \
	        $(call simulation,$$log,dab_tb,,$$copy/tb/dab_tb.sv tests/reset_x_icg.sv $(addprefix $$copy/,$(RTL) $(SRAM_MODELS)),$$run $(BAD_PLUSARGS)); \
	        if grep -q '^BENCH FAIL' $$log; then echo "fails as it must: $$fault $$run: $$(grep -m1 ' ERROR ' $$log)"; \
	        else echo "FAIL: $$fault $$run did not fail, see $$log"; status=1; fi; \
	    done; \
	done; exit $$status

# synthesis of the whole patched copy, which the sign-off command's equivalence check compares
SETTINGS_1_synth_900f := CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE)
$(FLOW)/1_synth_900f/inputs.sha256: tools/synth.tcl $(FECO_RTL) $(FUNC_SDC)

$(FLOW)/1_synth_900f/$(DESIGN).v: $(FLOW)/1_synth_900f/inputs.sha256
	$(call synthesis,$(@D),$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(FECO_RTL))

# rounds on the routed 900 MHz layout until the sign-off command's slack at 900 MHz is met: the first
# makes the netlist change, later ones repair at the timing ECO's margins
FECO_ROUNDS := 3
FECO_SIGNOFF := build/signoff/feco
FECO_FILES := $(ECO_FILES) chains.txt
$(FLOW)/6_scan_stitch/chains.txt: $(FLOW)/6_scan_stitch/$(DESIGN).odb ;
$(FLOW)/14_feco/inputs.sha256: flow/feco.tcl flow/feco_edit.tcl tools/eco_steps.tcl flow/clock_report.tcl \
	scripts/eco_rounds.py scripts/feco_rounds.py $(FECO_CONFIG) $(TIMING) $(FLOW)/13_eco/$(DESIGN).odb \
	$(FLOW)/6_scan_stitch/chains.txt

$(FLOW)/14_feco/$(DESIGN).odb: $(FLOW)/14_feco/inputs.sha256 | $(FECO)/design.json $(FLOW)/1_synth_900f/$(DESIGN).v
	rm -rf $(@D)/round_* $(FECO_SIGNOFF)
	@mkdir -p $(FECO_SIGNOFF)
	@for round in $$(seq 1 $(FECO_ROUNDS)); do \
	    echo "900f round $$round"; \
	    mkdir -p $(@D)/round_$$round; \
	    FECO_ROUND=$$round $(call layout,$(@D)/round_$$round/log,flow/feco.tcl); \
	    signoff run $(FECO_CONFIG) -D feco_stage=14_feco/round_$$round --only slack -j 4 \
	        --out $(FECO_SIGNOFF)/round_$$round > $(FECO_SIGNOFF)/round_$$round.log 2>&1; \
	    python3 scripts/feco_rounds.py $(@D) $(FECO_SIGNOFF) $(FLOW)/13_eco/round_1/instances_before.txt \
	        $(@D)/rounds.rpt; status=$$?; \
	    test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { echo "FAIL: the 900f rounds end without the sign-off slack at the 900 MHz period"; exit 1; }; \
	for file in $(FECO_FILES); do cp $(@D)/round_$$round/$$file $(@D)/ || exit 1; done; \
	cp $(@D)/round_$$round/$(DESIGN).odb $@

feco: $(FLOW)/14_feco/$(DESIGN).odb $(FLOW)/14_feco/$(DESIGN).gds

# hand-off views from the ECO's layout at the 900 MHz period, each corner in a session of its own
$(FLOW)/views_900f/$(DESIGN)_%.lib: $(FLOW)/14_feco/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=14_feco VIEW_DIR=views_900f CORE_PERIOD_PS=1111.1 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(FLOW)/views_900f/$(DESIGN).lef: $(FLOW)/views_900f/$(DESIGN)_slow.lib ;

# where the functional ECO put its cells, against the 900 MHz layout
feco-picture: $(FLOW)/14_feco/$(DESIGN).odb $(FLOW)/13_eco/$(DESIGN).odb scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(FLOW)/13_eco/$(DESIGN).def $(FLOW)/14_feco/$(DESIGN).def \
	    doc/layout_900f_eco.png $(LEFS)

# the own checks of this revision read its chain report and its patched rtl
STAGE_CHECK_SETTINGS_14_feco = SCAN_REPORT=$(FLOW)/14_feco/chains.txt RESET_SOURCES="$(FECO_RTL)" RESET_NAME=rtl_900f

# the ECO's netlist against the patched rtl, proved by the equivalence tool with scan held off
feco-equiv: $(FLOW)/14_feco/$(DESIGN).odb $(FLOW)/1_synth_900f/$(DESIGN).v
	$(call equivalence,$(EQUIV)/feco,$(FLOW)/14_feco/$(DESIGN).v,$(FLOW)/1_synth_900f/stages,$(CHANNELS_PER_CYCLE),$(FECO_RTL))

# the proof must find the identifier decode's AND turned into an OR
feco-equiv-bad: $(FLOW)/14_feco/$(DESIGN).odb $(FLOW)/1_synth_900f/$(DESIGN).v
	@mkdir -p $(EQUIV)
	python3 tests/cases/break_netlist.py $(FLOW)/14_feco/$(DESIGN).v $(EQUIV)/feco_broken.v feco_apb_id_read_y
	$(call equivalence_differs,$(EQUIV)/feco_broken,$(EQUIV)/feco_broken.v,$(FLOW)/1_synth_900f/stages,$(CHANNELS_PER_CYCLE),$(FECO_RTL))

.DEFAULT_GOAL := $(feco_goal)
