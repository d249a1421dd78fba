# the 900s and 900m revisions of release 1.2: spare cells in the 900f layout's base layers, and a
# metal-only change on them whose function is a second patch applied after the 900f patch
# an included rule must not become the default goal
meco_goal := $(.DEFAULT_GOAL)

MECO_PATCH := eco/900m.patch

.PHONY: meco-source meco-bench meco-synth meco-runs meco-bench-bad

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

# synthesis of the whole twice-patched copy, which the sign-off command's equivalence check compares
SETTINGS_1_synth_900m := CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE)
$(FLOW)/1_synth_900m/inputs.sha256: tools/synth.tcl $(MECO_RTL) $(FUNC_SDC)

$(FLOW)/1_synth_900m/$(DESIGN).v: $(FLOW)/1_synth_900m/inputs.sha256
	$(call synthesis,$(@D),$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(MECO_RTL))

.DEFAULT_GOAL := $(meco_goal)
