# the 900f revision: read-and-clear counters and a new identifier, as a patch on a copy of the
# release 1.0 sources and a functional ECO on the routed 900 MHz layout
# an included rule must not become the default goal
feco_goal := $(.DEFAULT_GOAL)

FECO := build/feco
FECO_SRC := $(FECO)/src
FECO_PATCH := eco/900f.patch
FECO_CONFIG := signoff/$(DESIGN)_900f.toml
FECO_RTL := $(addprefix $(FECO_SRC)/,$(RTL))
FECO_BENCH := $(FECO_SRC)/tb/dab_tb.sv
FECO_RUNS := "+test=read_clear +seed=1" "+test=read_clear +seed=2" +test=clear_edges

.PHONY: feco-source feco-bench feco-synth feco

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

# synthesis of the whole patched copy, which the sign-off command's equivalence check compares
SETTINGS_1_synth_900f := CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE)
$(FLOW)/1_synth_900f/inputs.sha256: tools/synth.tcl $(FECO_RTL) $(FUNC_SDC)

$(FLOW)/1_synth_900f/$(DESIGN).v: $(FLOW)/1_synth_900f/inputs.sha256
	$(call synthesis,$(@D),$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(FECO_RTL))

.DEFAULT_GOAL := $(feco_goal)
