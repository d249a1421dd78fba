# project checks on the rtl and the layout, built under build/checks
# an included rule must not become the default goal
checks_goal := $(.DEFAULT_GOAL)

CHECKS ?= build/checks
SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

.PHONY: scan-sim scan-sim-bad spare-checks-bad reset-sim reset-sim-bad slvt-share slvt-share-bad clock-check \
	clock-check-bad eco-rounds-bad cycles-check cycles-check-bad cycles-spare-bad own-checks own-checks-bad

# cell models
# the kit models its RVT cells alone, so the LVT and SLVT ones are renamed copies made at run time
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(PLATFORM)/verilog/stdcell/empty.v
CELL_COPIES := $(foreach vt,L SL,$(addprefix $(CHECKS)/cells/$(vt)_,$(notdir $(KIT_CELL_MODELS))))
CELL_MODELS := $(KIT_CELL_MODELS) $(CELL_COPIES)

$(CHECKS)/cells/L_%.v: $(PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)R\b/\1L/g' $< > $@

$(CHECKS)/cells/SL_%.v: $(PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)R\b/\1SL/g' $< > $@

# scan shift
# chain lengths come from the stitch report, and the inversion of each chain from the netlist
SCAN_REPORT := $(FLOW)/6_scan_stitch/chains.txt
SCAN_NETLIST ?= $(FLOW)/6_scan_stitch/$(DESIGN).v
SCAN_NAME ?= stitched
SCAN := $(CHECKS)/scan

# trace and shift: NAME, NETLIST
scan_shift = { status=0; \
	python3 scripts/scan_chains.py $(2) $(SCAN_REPORT) $(SCAN)/$(1).expected || status=1; \
	$(call netlist_simulation,$(SCAN)/$(1).log,scan_shift_tb,tests/scan_shift_tb.sv $(2) $(SRAM_MODELS),$(CELL_MODELS),+expected=$(SCAN)/$(1).expected) || status=1; \
	grep -E '^scan (sim|chains)' $(SCAN)/$(1).log; \
	grep -q '^scan chains: 16 of 16 pass' $(SCAN)/$(1).log && test $$status -eq 0; }

scan-sim: $(SCAN_NETLIST) $(CELL_COPIES) tests/scan_shift_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN)
	@$(call scan_shift,$(SCAN_NAME),$(SCAN_NETLIST))

# the shift must fail on a copy with the link into flop 500 of chain 7 tied low,
# and on one with the links into flops 100 and 200 of chain 3 swapped
scan-sim-bad: $(SCAN_NETLIST) $(CELL_COPIES) tests/scan_shift_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN)
	python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN)/cut.v cut 7 500
	! $(call scan_shift,cut,$(SCAN)/cut.v)
	grep -q '^scan sim: chain 7 FAIL' $(SCAN)/cut.log
	python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN)/swapped.v swap 3 100 200
	! $(call scan_shift,swapped,$(SCAN)/swapped.v)
	grep -q '^scan sim: chain 3 FAIL' $(SCAN)/swapped.log

# unused spare flops
# both chain checks must fail on a copy of the spare stage whose spare_000_flop_0 is clocked by a leaf
# of apb_clk, and on one whose tied spare_000_flop_0 is renamed extra_000_flop_0
SPARE_STAGE ?= 15_spare
SPARE_CLOCK_NET ?= clknet_leaf_0_apb_clk
SPARE := $(CHECKS)/spare
SPARE_INPUT := $(FLOW)/$(SPARE_STAGE)/$(DESIGN)

# both chain checks on a copy, failing on FLOP alone: NAME, FLOP
spare_chains_fail = ! python3 scripts/scan_chains.py $(SPARE)/$(1).v $(FLOW)/$(SPARE_STAGE)/chains.txt \
	    $(SPARE)/$(1).expected > $(SPARE)/$(1)_scan.log && \
	! python3 scripts/check_floorplan.py flow/settings.tcl $(FLOW)/4_scan_swap/$(DESIGN).def $(SPARE)/$(1).def \
	    $(LEFS) > $(SPARE)/$(1)_floorplan.log && \
	grep -h '^spare flops left out' $(SPARE)/$(1)_scan.log $(SPARE)/$(1)_floorplan.log && \
	grep '^scan netlist: scan flop $(2) is on no chain$$' $(SPARE)/$(1)_scan.log && \
	grep '^FAIL: 1 scan flops are on no chain, such as $(2)$$' $(SPARE)/$(1)_floorplan.log

spare-checks-bad: $(SPARE_INPUT).odb $(FLOW)/4_scan_swap/$(DESIGN).odb scripts/scan_chains.py scripts/check_floorplan.py
	@mkdir -p $(SPARE)
	sed '/ spare_000_flop_0 (/,/;/ s/\.CLK([^)]*)/.CLK($(SPARE_CLOCK_NET))/' $(SPARE_INPUT).v > $(SPARE)/clocked.v
	test "$$(diff $(SPARE_INPUT).v $(SPARE)/clocked.v | grep -c '^> .*\.CLK($(SPARE_CLOCK_NET))')" -eq 1
	sed -e 's/ ( spare_000_flop_0 CLK )//' -e 's/^\( *- $(SPARE_CLOCK_NET) \)/\1( spare_000_flop_0 CLK ) /' \
	    $(SPARE_INPUT).def > $(SPARE)/clocked.def
	grep -q '^ *- $(SPARE_CLOCK_NET) ( spare_000_flop_0 CLK )' $(SPARE)/clocked.def
	test "$$(grep -c '( spare_000_flop_0 CLK )' $(SPARE)/clocked.def)" -eq 1
	$(call spare_chains_fail,clocked,spare_000_flop_0)

	sed 's/\bspare_000_flop_0\b/extra_000_flop_0/g' $(SPARE_INPUT).v > $(SPARE)/renamed.v
	sed 's/\bspare_000_flop_0\b/extra_000_flop_0/g' $(SPARE_INPUT).def > $(SPARE)/renamed.def
	grep -q '( extra_000_flop_0 CLK )' $(SPARE)/renamed.def
	! grep -q 'spare_000_flop_0\b' $(SPARE)/renamed.v $(SPARE)/renamed.def
	$(call spare_chains_fail,renamed,extra_000_flop_0)

# unknowns after reset
RESET := $(CHECKS)/reset

# four-state run of rtl sources: NAME, SOURCES
reset_x = { $(call simulation,$(RESET)/$(1).log,reset_x_tb,CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE),tests/reset_x_tb.sv tests/reset_x_icg.sv $(2) $(SRAM_MODELS)); \
	status=$$?; grep '^reset sim' $(RESET)/$(1).log; \
	test $$status -eq 0 && grep -q '^reset sim: pass' $(RESET)/$(1).log; }

# the sources run, release 1.0's unless a revision names its own
RESET_SOURCES ?= $(RTL)
RESET_NAME ?= rtl
reset-sim: $(RESET_SOURCES) $(SRAM_MODELS) tests/reset_x_tb.sv tests/reset_x_icg.sv
	@mkdir -p $(RESET)
	@$(call reset_x,$(RESET_NAME),$(RESET_SOURCES))

# copy of the rtl sources: NAME
reset_x_copy = rm -rf $(RESET)/$(1) && mkdir -p $(RESET)/$(1) && cp $(RTL) $(RESET)/$(1)/

# The run must fail on a copy whose lane clock gate is left closed in reset,
# and on one whose front-end gate is. The front end drives no port that shows
# the unknowns, so the second copy is caught by the gated state after the sweep.
reset-sim-bad: $(RTL) $(SRAM_MODELS) tests/reset_x_tb.sv tests/reset_x_icg.sv
	$(call reset_x_copy,ungated)
	sed -i 's/ || gate_force;/;/' $(RESET)/ungated/dab_lane.sv
	! cmp -s rtl/dab_lane.sv $(RESET)/ungated/dab_lane.sv
	! $(call reset_x,ungated,$(addprefix $(RESET)/ungated/,$(notdir $(RTL))))
	grep -q '^reset sim: s_drn_valid unknown' $(RESET)/ungated.log

	$(call reset_x_copy,front_end_ungated)
	sed -i "/u_front_end (/,/);/ s/\.gate_force(gate_force)/.gate_force(1'b0)/" $(RESET)/front_end_ungated/dab_engine.sv
	test "$$(diff rtl/dab_engine.sv $(RESET)/front_end_ungated/dab_engine.sv | grep -c '^>')" -eq 1
	! $(call reset_x,front_end_ungated,$(addprefix $(RESET)/front_end_ungated/,$(notdir $(RTL))))
	grep -q '^reset sim: u_front_end.ready_valid unknown' $(RESET)/front_end_ungated.log

# threshold voltage mix, utilization and outline
# the floorplan figures come from the scan swap, the first design with every scan twin in;
# the others from CELL_MIX_DEF, or else the latest stage present
CELL_MIX_DEF ?=
cell_mix = python3 scripts/cell_mix.py $(addprefix --lef ,$(LEFS))

slvt-share: $(FLOW)/4_scan_swap/$(DESIGN).odb
	@$(cell_mix) $(CELL_MIX_DEF)
	@$(cell_mix) $(FLOW)/4_scan_swap/$(DESIGN).def

# the share must fail on a layout whose inverters and AO gates are all SLVT
slvt-share-bad: $(FLOW)/6_scan_stitch/$(DESIGN).odb
	@mkdir -p $(CHECKS)/mix
	sed -E 's/ ((INV|AO)[A-Za-z0-9]*_ASAP7_75t_)[RL] / \1SL /' $(FLOW)/6_scan_stitch/$(DESIGN).def > $(CHECKS)/mix/slvt.def
	! $(cell_mix) $(CHECKS)/mix/slvt.def > $(CHECKS)/mix/slvt.log
	cat $(CHECKS)/mix/slvt.log
	grep -q '^FAIL: SLVT share' $(CHECKS)/mix/slvt.log

# clock insertion and skew, against the budgets of the plan
CLOCK_REPORT ?= $(FLOW)/12_final/clock.rpt
CLOCK_BUDGETS := core_clk=400 apb_clk=400

clock-check: $(CLOCK_REPORT) scripts/check_clock.py
	@python3 scripts/check_clock.py $(CLOCK_REPORT) $(CLOCK_BUDGETS)

# the check must fail on a report whose port registers lie 61 ps from the core clock's mean
clock-check-bad: $(CLOCK_REPORT) scripts/check_clock.py
	@mkdir -p $(CHECKS)/clock
	sed -E '0,/^(core_clk +slow +[0-9]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+) +[0-9.]+/s//\1 61.0/' \
	    $(CLOCK_REPORT) > $(CHECKS)/clock/far_ports.rpt
	! python3 scripts/check_clock.py $(CHECKS)/clock/far_ports.rpt $(CLOCK_BUDGETS) > $(CHECKS)/clock/far_ports.log
	grep 'FAIL: core_clk slow: .* 61.0 ps' $(CHECKS)/clock/far_ports.log

# the table of ECO rounds must fail on a round whose sign-off slack check failed, and on one without
# a sign-off report
ECO_CHECK := $(CHECKS)/eco
eco-rounds-bad: $(FLOW)/13_eco/$(DESIGN).odb scripts/eco_rounds.py
	rm -rf $(ECO_CHECK) && mkdir -p $(ECO_CHECK)/signoff/round_1
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["slack"]["status"] = "fail"; \
	    json.dump(report, open(sys.argv[2], "w"), indent=1)' $(ECO_SIGNOFF)/round_1/report.json $(ECO_CHECK)/signoff/round_1/report.json
	! cmp -s $(ECO_SIGNOFF)/round_1/report.json $(ECO_CHECK)/signoff/round_1/report.json
	python3 scripts/eco_rounds.py $(FLOW)/13_eco $(ECO_CHECK)/signoff $(ECO_CHECK)/failed.rpt; test $$? -eq 3
	rm $(ECO_CHECK)/signoff/round_1/report.json
	python3 scripts/eco_rounds.py $(FLOW)/13_eco $(ECO_CHECK)/signoff $(ECO_CHECK)/missing.rpt; test $$? -eq 1

# workload cycles
# the rtl and each revision's final netlist run the workload at the revision's period, and each run
# must pass with one cycle count; the netlists start from unknown flop states, which a probe counts
CYCLES := $(CHECKS)/cycles
PERIOD_12_final := 1.1494
PERIOD_13_eco := 1.1111
PERIOD_grade := 1.0
CYCLE_INPUTS := $(RTL) $(SRAM_MODELS) $(CELL_COPIES) tb/dab_tb.sv tests/reset_x_icg.sv scripts/flop_probe.py \
	scripts/check_cycles.py

# rtl run: NAME, PERIOD
workload_rtl = $(call simulation,$(CYCLES)/$(1).log,dab_tb,,tb/dab_tb.sv tests/reset_x_icg.sv $(RTL) $(SRAM_MODELS),+test=workload +period_ns=$(2))

# netlist run beside the flop probe: NAME, NETLIST, PERIOD
workload_netlist = python3 scripts/flop_probe.py $(2) $(CYCLES)/$(1)_flops.sv && \
	$(call netlist_simulation,$(CYCLES)/$(1).log,dab_tb gate_flop_probe,tb/dab_tb.sv $(CYCLES)/$(1)_flops.sv $(2) $(SRAM_MODELS),$(CELL_MODELS),+test=workload +period_ns=$(3))

# a run with its exit status added to its log, and its time: NAME, COMMAND
cycles_run = rm -f $(CYCLES)/$(1).log; start=$$(date +%s); \
	$(2); echo "exit $$?" >> $(CYCLES)/$(1).log; \
	echo "cycles: $(1) ran in $$(($$(date +%s) - start)) s"

# the 900f revision runs its own patched rtl and bench
workload_rtl_900f = $(call simulation,$(CYCLES)/$(1).log,dab_tb,,$(FECO_BENCH) tests/reset_x_icg.sv $(FECO_RTL) $(SRAM_MODELS),+test=workload +period_ns=$(2))
workload_netlist_900f = python3 scripts/flop_probe.py $(2) $(CYCLES)/$(1)_flops.sv && \
	$(call netlist_simulation,$(CYCLES)/$(1).log,dab_tb gate_flop_probe,$(FECO_BENCH) $(CYCLES)/$(1)_flops.sv $(2) $(SRAM_MODELS),$(CELL_MODELS),+test=workload +period_ns=$(3))

# and the 900m revision its twice-patched rtl and bench
workload_rtl_900m = $(call simulation,$(CYCLES)/$(1).log,dab_tb,,$(MECO_BENCH) tests/reset_x_icg.sv $(MECO_RTL) $(SRAM_MODELS),+test=workload +period_ns=$(2))
workload_netlist_900m = python3 scripts/flop_probe.py $(2) $(CYCLES)/$(1)_flops.sv && \
	$(call netlist_simulation,$(CYCLES)/$(1).log,dab_tb gate_flop_probe,$(MECO_BENCH) $(CYCLES)/$(1)_flops.sv $(2) $(SRAM_MODELS),$(CELL_MODELS),+test=workload +period_ns=$(3))

# and the 1000d revision its thrice-patched rtl and bench
workload_rtl_1000d = $(call simulation,$(CYCLES)/$(1).log,dab_tb,,$(DECO_BENCH) tests/reset_x_icg.sv $(DECO_RTL) $(SRAM_MODELS),+test=workload +period_ns=$(2))
workload_netlist_1000d = python3 scripts/flop_probe.py $(2) $(CYCLES)/$(1)_flops.sv && \
	$(call netlist_simulation,$(CYCLES)/$(1).log,dab_tb gate_flop_probe,$(DECO_BENCH) $(CYCLES)/$(1)_flops.sv $(2) $(SRAM_MODELS),$(CELL_MODELS),+test=workload +period_ns=$(3))

cycles-check: $(FLOW)/12_final/$(DESIGN).v $(FLOW)/13_eco/$(DESIGN).v $(FLOW)/14_feco/$(DESIGN).v \
	$(FLOW)/15_spare/$(DESIGN).v $(FLOW)/16_meco/$(DESIGN).v $(GRADE_FLOW)/15_spare/$(DESIGN).v \
	$(GRADE_B_FLOW)/15_spare/$(DESIGN).v $(GRADE_C_FLOW)/15_spare/$(DESIGN).v $(GRADE_C_FLOW)/16_deco/$(DESIGN).v \
	$(CYCLE_INPUTS) $(FECO_RTL) $(FECO_BENCH) $(MECO_RTL) $(MECO_BENCH) $(DECO_RTL) $(DECO_BENCH)
	@mkdir -p $(CYCLES)
	@$(call cycles_run,rtl_870,$(call workload_rtl,rtl_870,$(PERIOD_12_final)))
	@$(call cycles_run,rtl_900,$(call workload_rtl,rtl_900,$(PERIOD_13_eco)))
	@$(call cycles_run,rtl_900f,$(call workload_rtl_900f,rtl_900f,$(PERIOD_13_eco)))
	@$(call cycles_run,12_final,$(call workload_netlist,12_final,$(FLOW)/12_final/$(DESIGN).v,$(PERIOD_12_final)))
	@$(call cycles_run,13_eco,$(call workload_netlist,13_eco,$(FLOW)/13_eco/$(DESIGN).v,$(PERIOD_13_eco)))
	@$(call cycles_run,14_feco,$(call workload_netlist_900f,14_feco,$(FLOW)/14_feco/$(DESIGN).v,$(PERIOD_13_eco)))
	@$(call cycles_run,rtl_900m,$(call workload_rtl_900m,rtl_900m,$(PERIOD_13_eco)))
	@$(call cycles_run,15_spare,$(call workload_netlist_900f,15_spare,$(FLOW)/15_spare/$(DESIGN).v,$(PERIOD_13_eco)))
	@$(call cycles_run,16_meco,$(call workload_netlist_900m,16_meco,$(FLOW)/16_meco/$(DESIGN).v,$(PERIOD_13_eco)))
	@$(call cycles_run,rtl_1000,$(call workload_rtl_900m,rtl_1000,$(PERIOD_grade)))
	@$(call cycles_run,1000,$(call workload_netlist_900m,1000,$(GRADE_FLOW)/15_spare/$(DESIGN).v,$(PERIOD_grade)))
	@$(call cycles_run,1000b,$(call workload_netlist_900m,1000b,$(GRADE_B_FLOW)/15_spare/$(DESIGN).v,$(PERIOD_grade)))
	@$(call cycles_run,1000c,$(call workload_netlist_900m,1000c,$(GRADE_C_FLOW)/15_spare/$(DESIGN).v,$(PERIOD_grade)))
	@$(call cycles_run,rtl_1000d,$(call workload_rtl_1000d,rtl_1000d,$(PERIOD_grade)))
	@$(call cycles_run,1000d,$(call workload_netlist_1000d,1000d,$(GRADE_C_FLOW)/16_deco/$(DESIGN).v,$(PERIOD_grade)))
	@python3 scripts/check_cycles.py --rtl rtl_870=$(CYCLES)/rtl_870.log --rtl rtl_900=$(CYCLES)/rtl_900.log \
	    --rtl rtl_900f=$(CYCLES)/rtl_900f.log --rtl rtl_900m=$(CYCLES)/rtl_900m.log \
	    --netlist 12_final=$(CYCLES)/12_final.log --netlist 13_eco=$(CYCLES)/13_eco.log \
	    --netlist 14_feco=$(CYCLES)/14_feco.log --netlist 15_spare=$(CYCLES)/15_spare.log \
	    --netlist 16_meco=$(CYCLES)/16_meco.log --rtl rtl_1000=$(CYCLES)/rtl_1000.log --netlist 1000=$(CYCLES)/1000.log \
	    --netlist 1000b=$(CYCLES)/1000b.log --netlist 1000c=$(CYCLES)/1000c.log \
	    --rtl rtl_1000d=$(CYCLES)/rtl_1000d.log --netlist 1000d=$(CYCLES)/1000d.log

# The check must fail on a copy of the 900 MHz netlist whose slot timer bit 0 is stuck at 0,
# which stretches the sample slots and fails the bench, and on an rtl log whose count is raised by one.
cycles-check-bad: $(FLOW)/13_eco/$(DESIGN).v $(CYCLE_INPUTS) tests/cases/tie_pin.py
	@mkdir -p $(CYCLES)
	python3 tests/cases/tie_pin.py $< $(CYCLES)/stuck_timer.v 'u_front_end.slot_timer[0]' D 0
	@$(call cycles_run,rtl_900,$(call workload_rtl,rtl_900,$(PERIOD_13_eco)))
	@$(call cycles_run,stuck_timer,$(call workload_netlist,stuck_timer,$(CYCLES)/stuck_timer.v,$(PERIOD_13_eco)))
	! python3 scripts/check_cycles.py --rtl rtl_900=$(CYCLES)/rtl_900.log \
	    --netlist stuck_timer=$(CYCLES)/stuck_timer.log > $(CYCLES)/stuck_timer.check
	cat $(CYCLES)/stuck_timer.check
	grep -q '^FAIL: stuck_timer: no BENCH PASS (BENCH FAIL)$$' $(CYCLES)/stuck_timer.check
	grep -Eq '^FAIL: stuck_timer: -?[0-9]+ cycles, rtl_900 [0-9]+$$' $(CYCLES)/stuck_timer.check

	awk '/^FIGURE cycles / { $$3 += 1 } 1' $(CYCLES)/rtl_900.log > $(CYCLES)/edited.log
	! python3 scripts/check_cycles.py --rtl rtl_900=$(CYCLES)/rtl_900.log --rtl edited=$(CYCLES)/edited.log \
	    > $(CYCLES)/edited.check
	cat $(CYCLES)/edited.check
	grep -Eq '^FAIL: edited: [0-9]+ cycles, rtl_900 [0-9]+$$' $(CYCLES)/edited.check

# The cycle comparison's probe leaves out unused spare flops by the S1 rule (spare_ prefix, clock on a
# tie net). It must fail on a copy of the 900s netlist whose tied spare_000_flop_0 is renamed
# extra_000_flop_0, which is never clocked and stays unknown at the end, and on one whose
# spare_000_flop_0 is clocked by a leaf of apb_clk, which the probe refuses as no unused spare
cycles-spare-bad: $(SPARE_INPUT).odb $(CYCLE_INPUTS) $(FECO_RTL) $(FECO_BENCH)
	@mkdir -p $(CYCLES)
	sed 's/\bspare_000_flop_0\b/extra_000_flop_0/g' $(SPARE_INPUT).v > $(CYCLES)/spare_renamed.v
	test "$$(grep -c '\bextra_000_flop_0\b' $(CYCLES)/spare_renamed.v)" -eq 1
	sed '/ spare_000_flop_0 (/,/;/ s/\.CLK([^)]*)/.CLK($(SPARE_CLOCK_NET))/' $(SPARE_INPUT).v > $(CYCLES)/spare_clocked.v
	test "$$(diff $(SPARE_INPUT).v $(CYCLES)/spare_clocked.v | grep -c '^> .*\.CLK($(SPARE_CLOCK_NET))')" -eq 1
	@$(call cycles_run,rtl_900f,$(call workload_rtl_900f,rtl_900f,$(PERIOD_13_eco)))
	@$(call cycles_run,spare_renamed,$(call workload_netlist_900f,spare_renamed,$(CYCLES)/spare_renamed.v,$(PERIOD_13_eco)))
	! python3 scripts/check_cycles.py --rtl rtl_900f=$(CYCLES)/rtl_900f.log \
	    --netlist spare_renamed=$(CYCLES)/spare_renamed.log > $(CYCLES)/spare_renamed.check
	cat $(CYCLES)/spare_renamed.check
	grep -q '^FAIL: spare_renamed: 1 flops unknown at the end$$' $(CYCLES)/spare_renamed.check
	! python3 scripts/flop_probe.py $(CYCLES)/spare_clocked.v $(CYCLES)/spare_clocked_flops.sv 2> $(CYCLES)/spare_clocked.probe
	cat $(CYCLES)/spare_clocked.probe
	grep -q '^flop_probe: FAIL: 1 spare flops with a live clock, such as spare_000_flop_0 on $(SPARE_CLOCK_NET)$$' \
	    $(CYCLES)/spare_clocked.probe
	@$(call cycles_run,spare_clocked,$(call workload_netlist_900f,spare_clocked,$(CYCLES)/spare_clocked.v,$(PERIOD_13_eco)))
	! python3 scripts/check_cycles.py --rtl rtl_900f=$(CYCLES)/rtl_900f.log \
	    --netlist spare_clocked=$(CYCLES)/spare_clocked.log > $(CYCLES)/spare_clocked.check
	cat $(CYCLES)/spare_clocked.check
	grep -q '^FAIL: spare_clocked: ' $(CYCLES)/spare_clocked.check

# every own check on a finished layout (STAGE), each run even when another fails
STAGE ?= 12_final
own-checks: $(FLOW)/$(STAGE)/$(DESIGN).odb
	@failed=""; \
	for check in scan-sim reset-sim slvt-share floorplan-check clock-check; do \
	    echo "== $$check on $(STAGE)"; \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FLOW)/$(STAGE)/$(DESIGN).v SCAN_NAME=$(STAGE) \
	        CELL_MIX_DEF=$(FLOW)/$(STAGE)/$(DESIGN).def PLACED_DEF=$(FLOW)/$(STAGE)/$(DESIGN).def \
	        CLOCK_REPORT=$(FLOW)/$(STAGE)/clock.rpt $(STAGE_CHECK_SETTINGS_$(STAGE)) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: own checks on $(STAGE):$$failed"; exit 1; fi; \
	echo "PASS: own checks on $(STAGE)"

# each own check seen to fail on its bad input
own-checks-bad:
	$(MAKE) --no-print-directory scan-sim-bad spare-checks-bad reset-sim-bad slvt-share-bad floorplan-check-bad \
	    clock-check-bad flow-check-bad eco-rounds-bad cycles-check-bad cycles-spare-bad feco-bench-bad feco-equiv-bad \
	    spare-bad meco-bench-bad meco-equiv-bad grade-checks-bad grade-spare-bad grade-equiv-bad patch-check-bad \
	    read-clear-periods read-clear-counts-bad grade-b-checks-bad grade-b-equiv-bad grade-grid-straps-bad \
	    grade-c-checks-bad grade-c-swap-cycles-bad deco-bench-bad grade-d-checks-bad grade-d-equiv-bad

.DEFAULT_GOAL := $(checks_goal)
