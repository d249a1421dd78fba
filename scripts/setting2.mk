# the benches at the design's other setting, CHANNELS_PER_CYCLE = 2, in the simulator. The sign-off
# command runs the bench at the setting as built (1), at which the lines that only setting 2
# elaborates never run. Each bench is a copy at setting 2 (scripts/bench_setting.py) with every run
# of its design description at that description's period: the released RTL with design.json's
# runs, and the thrice-patched copy (revision 1000d's function, the latest) with its own.
SETTING2 := build/setting2
SETTING2_COPIES := released 1000d
SETTING2_DESIGN_released := design.json
SETTING2_BENCH_released := tb/dab_tb.sv
SETTING2_RTL_released := .
SETTING2_DESIGN_1000d := $(GRADE_D)/design.json
SETTING2_BENCH_1000d := $(DECO_BENCH)
SETTING2_RTL_1000d := $(DECO_SRC)

# the faults that every run must show at setting 2, at the design's ports, each a patch on the rtl:
# the dot unit's partials taken one cycle early
SETTING2_FAULTS := partial_delay_early
SETTING2_ERROR := ERROR .*sample gradient beat

# a run's log name and test: RUN in a shell variable
setting2_log = $$(echo $$run | sed 's/ +period_ns=.*//' | tr -d '+' | tr ' =' '__').log
setting2_test = $$(echo $$run | sed 's/^+test=\([a-z_]*\).*/\1/')

# listed misses at setting 2: runs that fail one goal of their own, a stimulus goal tuned at setting 1,
# with every other check passing. Each must fail with that one error alone; a listed run that passes
# fails the target, so that the list is corrected. The read_clear run of the thrice-patched copy
# needs 24 SAMPLES read-and-clears that meet a sample event; at setting 2 the first window's samples
# flow twice as fast and 18 meet one
SETTING2_MISSES_1000d := read_clear
SETTING2_MISS_read_clear := ERROR read_clear: too few read-and-clears met an event

# every run of one bench on one rtl tree: DIR (the copy at setting 2 and its runs), RTL_ROOT, LOG_DIR,
# VERDICT (pass: every run passes but a listed miss; fail: every run fails at the ports), COPY. A run
# that ends without a verdict, or a list without runs, fails
setting2_runs = mkdir -p $(3); count=0; \
	while read -r run; do \
	    count=$$((count + 1)); log=$(3)/$(setting2_log); test=$(setting2_test); \
	    $(call simulation,$$log,dab_tb,,$(1)/dab_tb.sv tests/reset_x_icg.sv $(addprefix $(2)/,$(RTL)) $(SRAM_MODELS),$$run); \
	    code=$$?; \
	    if [ $(4) = fail ]; then \
	        if [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $$log && grep -q '$(SETTING2_ERROR)' $$log; then \
	            echo "fails as it must: setting 2 $$run: $$(grep -m1 '$(SETTING2_ERROR)' $$log)"; \
	        else echo "FAIL: setting 2 $$run did not fail at the ports, see $$log"; status=1; fi; \
	    elif miss=""; $(foreach miss,$(SETTING2_MISSES_$(5)),[ $$test = $(miss) ] && miss="$(SETTING2_MISS_$(miss))";) [ -n "$$miss" ]; then \
	        if [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ "$$(grep -c ' ERROR ' $$log)" -eq 1 ] && grep -q " $$miss" $$log; then \
	            echo "listed miss: setting 2 $$run: $$(grep -m1 ' ERROR ' $$log)"; \
	        else echo "FAIL: setting 2 $$run, a listed miss, did not fail on its listed error alone, see $$log"; status=1; fi; \
	    elif [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass: setting 2 $$run"; \
	    else echo "FAIL: setting 2 $$run, see $$log"; status=1; fi; \
	done < $(1)/runs; \
	test $$count -gt 0 || { echo "FAIL: no runs in $(1)/runs"; status=1; };

setting2_bench = python3 scripts/bench_setting.py 2 $(SETTING2_DESIGN_$(1)) $(SETTING2_BENCH_$(1)) $(SETTING2)/$(1) || exit 1; \
	$(call setting2_runs,$(SETTING2)/$(1),$(SETTING2_RTL_$(1)),$(SETTING2)/$(1)/good,pass,$(1))

bench-setting2: design.json $(GRADE_D)/design.json $(DECO_SRC)/applied scripts/bench_setting.py
	@status=0; $(foreach copy,$(SETTING2_COPIES),$(call setting2_bench,$(copy))) exit $$status

# each fault on a copy of each rtl tree; every run of that tree's bench at setting 2 must fail
setting2_bad = copy=$(SETTING2)/$(1)/$(2); rm -rf $$copy && mkdir -p $$copy && cp -r $(SETTING2_RTL_$(1))/rtl $$copy/; \
	patch -s -p1 --fuzz=0 -d $$copy < tests/cases/$(2).patch || exit 1; \
	python3 scripts/bench_setting.py 2 $(SETTING2_DESIGN_$(1)) $(SETTING2_BENCH_$(1)) $(SETTING2)/$(1) || exit 1; \
	$(call setting2_runs,$(SETTING2)/$(1),$$copy,$$copy/runs,fail,$(1))

bench-setting2-bad: design.json $(GRADE_D)/design.json $(DECO_SRC)/applied scripts/bench_setting.py \
	$(addprefix tests/cases/,$(addsuffix .patch,$(SETTING2_FAULTS)))
	@status=0; $(foreach copy,$(SETTING2_COPIES),$(foreach fault,$(SETTING2_FAULTS),$(call setting2_bad,$(copy),$(fault)))) \
	exit $$status

.PHONY: bench-setting2 bench-setting2-bad
