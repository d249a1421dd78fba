# the 900s and 900m revisions of release 1.2: spare cells in the 900f layout's base layers, and a
# metal-only change on them whose function is a second patch applied after the 900f patch
# an included rule must not become the default goal
meco_goal := $(.DEFAULT_GOAL)

MECO_PATCH := eco/900m.patch

.PHONY: meco-source meco-bench meco-synth meco-runs meco-bench-bad meco meco-equiv meco-equiv-bad

meco-source: $(MECO)/design.json
meco-synth: $(FLOW)/1_synth_900m/$(DESIGN).v

# the copy is made again whenever the sources or either patch change
$(MECO)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL) tb/dab_tb.sv $(FECO_PATCH) $(MECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_SRC)/applied: $(MECO)/inputs.sha256
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r rtl tb $(MECO_SRC)/
	patch -s -p1 -d $(MECO_SRC) < $(FECO_PATCH)
	patch -s -p1 -d $(MECO_SRC) < $(MECO_PATCH)
	@touch $@

$(MECO_RTL) $(MECO_BENCH): $(MECO_SRC)/applied ;

$(MECO)/design.json: $(MECO_SRC)/applied design.json scripts/patched_design.py
	python3 scripts/patched_design.py design.json $(MECO_SRC) $@ $(FECO_RUNS)

# the twice-patched copy's bench with its coverage and mutants
MECO_BENCH_OUT := build/signoff/meco_bench
meco-bench: SIGNOFF_CONFIG := $(MECO_CONFIG)
meco-bench: $(MECO)/design.json
	@mkdir -p $(dir $(MECO_BENCH_OUT))
	$(call signoff_partial,--only $(BENCH_CHECKS) --out $(MECO_BENCH_OUT),$(MECO_BENCH_OUT).log)

# the runs that the testbench half of the 900m patch changed, in the simulator on the twice-patched
# copy. the plusargs of one run are joined by commas
MECO_SIM := $(MECO)/sim
MECO_MODELS := $(addprefix $(MECO_SRC)/,$(SRAM_MODELS))
MECO_RUNS := +test=backpressure,+seed=1 +test=backpressure,+seed=2 +test=reset_core +test=reset_apb +test=registers

# a run's log name and plusargs: RUN in a shell variable
meco_log = $$(echo $(1) | tr -d '+' | tr ',=' '__').log
meco_args = $$(echo $(1) | tr ',' ' ')

meco-runs: $(MECO_SRC)/applied
	@rm -rf $(MECO_SIM)/good && mkdir -p $(MECO_SIM)/good
	@status=0; for run in $(MECO_RUNS); do \
	    log=$(MECO_SIM)/good/$(call meco_log,$$run); \
	    $(call simulation,$$log,dab_tb,,$(MECO_BENCH) tests/reset_x_icg.sv $(MECO_RTL) $(MECO_MODELS),$(call meco_args,$$run)); \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass: $$run: $$(grep -m1 'judged on DRAINING' $$log)"; \
	    else echo "FAIL: $$run, see $$log"; status=1; fi; \
	done; exit $$status

# each wrong copy and the runs that must fail on it: DRAINING from the drain's read state alone,
# which falls while beats still wait for s_drn_ready; the DRAINING synchronizer cleared by an APB
# reset, so that the first access after it reads 0 over a drain; and the 900f identifier
MECO_FAULTS := draining_read_state draining_sync_reset old_id
MECO_RUNS_draining_read_state := +test=backpressure,+seed=1 +test=backpressure,+seed=2 +test=reset_apb
MECO_RUNS_draining_sync_reset := +test=reset_apb
MECO_RUNS_old_id := +test=registers +test=reset_apb

# one wrong copy: FAULT. a fault with no run named, or a run that does not reach its verdict, fails
meco_bad = copy=$(MECO_SIM)/$(1); rm -rf $$copy && mkdir -p $$copy && cp -r $(MECO_SRC)/rtl $(MECO_SRC)/tb $$copy/; \
	patch -s -p1 -d $$copy < tests/cases/$(1).patch || exit 1; \
	test -n "$(MECO_RUNS_$(1))" || { echo "FAIL: no run named for $(1)"; status=1; }; \
	for run in $(MECO_RUNS_$(1)); do \
	    log=$$copy/$(call meco_log,$$run); \
	    $(call simulation,$$log,dab_tb,,$$copy/tb/dab_tb.sv tests/reset_x_icg.sv $(addprefix $$copy/,$(RTL) $(SRAM_MODELS)),$(call meco_args,$$run) $(BAD_PLUSARGS)); \
	    if grep -q '^BENCH FAIL' $$log; then echo "fails as it must: $(1) $$run: $$(grep -m1 ' ERROR ' $$log)"; \
	    else echo "FAIL: $(1) $$run did not fail, see $$log"; status=1; fi; \
	done;

meco-bench-bad: $(MECO_SRC)/applied $(addprefix tests/cases/,$(addsuffix .patch,$(MECO_FAULTS)))
	@status=0; $(foreach fault,$(MECO_FAULTS),$(call meco_bad,$(fault))) exit $$status

# synthesis of the whole twice-patched copy, which the sign-off command's equivalence check compares
SETTINGS_1_synth_900m := CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE)
$(FLOW)/1_synth_900m/inputs.sha256: tools/synth.tcl $(MECO_RTL) $(FUNC_SDC)

$(FLOW)/1_synth_900m/$(DESIGN).v: $(FLOW)/1_synth_900m/inputs.sha256
	$(call synthesis,$(@D),$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(MECO_RTL))

# rounds on the 900s layout until the sign-off command's slack at 900 MHz is met: the first makes
# the metal-only change
MECO_ROUNDS := 1
MECO_SIGNOFF := build/signoff/meco
MECO_FILES := $(ECO_FILES) chains.txt connections.rpt spares_used.txt spares_unused.rpt renamed.txt
$(FLOW)/15_spare/chains.txt: $(FLOW)/15_spare/$(DESIGN).odb ;
$(FLOW)/16_meco/inputs.sha256: flow/meco.tcl flow/meco_edit.tcl flow/clock_report.tcl scripts/eco_rounds.py \
	scripts/meco_rounds.py $(MECO_CONFIG) $(TIMING) $(FLOW)/15_spare/$(DESIGN).odb $(FLOW)/15_spare/chains.txt

$(FLOW)/16_meco/$(DESIGN).odb: $(FLOW)/16_meco/inputs.sha256 | $(MECO)/design.json $(FLOW)/1_synth_900m/$(DESIGN).v
	rm -rf $(@D)/round_* $(MECO_SIGNOFF)
	@mkdir -p $(MECO_SIGNOFF)
	@for round in $$(seq 1 $(MECO_ROUNDS)); do \
	    echo "900m round $$round"; \
	    mkdir -p $(@D)/round_$$round; \
	    MECO_ROUND=$$round $(call layout,$(@D)/round_$$round/log,flow/meco.tcl); \
	    signoff run $(MECO_CONFIG) -D meco_stage=16_meco/round_$$round --only slack -j 4 \
	        --out $(MECO_SIGNOFF)/round_$$round > $(MECO_SIGNOFF)/round_$$round.log 2>&1; \
	    python3 scripts/meco_rounds.py $(@D) $(MECO_SIGNOFF) $(@D)/rounds.rpt; status=$$?; \
	    test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { echo "FAIL: the 900m rounds end without the sign-off slack at the 900 MHz period"; exit 1; }; \
	for file in $(MECO_FILES); do cp $(@D)/round_$$round/$$file $(@D)/ || exit 1; done; \
	cp $(@D)/round_$$round/$(DESIGN).odb $@

meco: $(FLOW)/16_meco/$(DESIGN).odb $(FLOW)/16_meco/$(DESIGN).gds

# the own checks of both revisions read their chain reports and the rtl of their function
STAGE_CHECK_SETTINGS_15_spare ?= SCAN_REPORT=$(FLOW)/15_spare/chains.txt RESET_SOURCES="$(FECO_RTL)" RESET_NAME=rtl_900f
STAGE_CHECK_SETTINGS_16_meco = SCAN_REPORT=$(FLOW)/16_meco/chains.txt RESET_SOURCES="$(MECO_RTL)" RESET_NAME=rtl_900m

# the metal-only change's netlist against the twice-patched rtl, proved by the equivalence tool with
# scan held off
meco-equiv: $(FLOW)/16_meco/$(DESIGN).odb $(FLOW)/1_synth_900m/$(DESIGN).v
	$(call equivalence,$(EQUIV)/meco,$(FLOW)/16_meco/$(DESIGN).v,$(FLOW)/1_synth_900m/stages,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

# the proof must find the status bit's decode gate turned from NOR to OR
meco-equiv-bad: $(FLOW)/16_meco/$(DESIGN).odb $(FLOW)/1_synth_900m/$(DESIGN).v
	@mkdir -p $(EQUIV)
	python3 tests/cases/break_netlist.py $(FLOW)/16_meco/$(DESIGN).v $(EQUIV)/meco_broken.v meco_status_draining
	$(call equivalence_differs,$(EQUIV)/meco_broken,$(EQUIV)/meco_broken.v,$(FLOW)/1_synth_900m/stages,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

# hand-off views of both revisions at the 900 MHz period, each corner in a session of its own
$(FLOW)/views_900s/$(DESIGN)_%.lib: $(FLOW)/15_spare/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=15_spare VIEW_DIR=views_900s CORE_PERIOD_PS=1111.1 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(FLOW)/views_900s/$(DESIGN).lef: $(FLOW)/views_900s/$(DESIGN)_slow.lib ;

$(FLOW)/views_900m/$(DESIGN)_%.lib: $(FLOW)/16_meco/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=16_meco VIEW_DIR=views_900m CORE_PERIOD_PS=1111.1 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(FLOW)/views_900m/$(DESIGN).lef: $(FLOW)/views_900m/$(DESIGN)_slow.lib ;

.DEFAULT_GOAL := $(meco_goal)
