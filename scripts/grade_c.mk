# revision 1000c, the grade's clock gating (settings in scripts/grade_settings.mk)
grade_c_goal := $(.DEFAULT_GOAL)

GRADE_C_CONFIG := signoff/$(DESIGN)_1000c.toml
GRADE_C_STAGE := 15_spare
grade_c_make = $(MAKE) --no-print-directory GRADE=1000c FLOW=$(GRADE_C_FLOW)

.PHONY: grade-c grade-c-synth grade-c-place grade-c-cts grade-c-route grade-c-eco grade-c-checks grade-c-checks-bad \
	grade-c-equiv grade-c-equiv-bad grade-c-swap-cycles-bad grade-c-synth-equiv grade-c-picture grade-c-drop-map grade-c-census

# the 870 MHz floorplan first: its macro columns are this revision's
grade-c-synth: $(MECO_SRC)/applied
	$(grade_c_make) synth

grade-c-place: $(MECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_c_make) place

grade-c-cts: $(MECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_c_make) cts

grade-c-route: $(MECO_SRC)/applied $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_c_make) final

grade-c-eco: $(MECO_SRC)/applied $(GRADE)/design.json $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_c_make) eco

grade-c: $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).odb

ifeq ($(filter 1000 1000b 1000c 1000d,$(GRADE)),)
$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).odb: FORCE | $(MECO_SRC)/applied $(GRADE)/design.json \
	    $(FLOW)/2_floorplan/$(DESIGN).odb
	$(grade_c_make) spare
$(GRADE_C_FLOW)/1_synth/$(DESIGN).v: FORCE | $(MECO_SRC)/applied
	$(grade_c_make) synth
$(GRADE_FLOW)/1_synth/$(DESIGN).v: FORCE | $(MECO_SRC)/applied
	$(grade_make) synth
$(addprefix $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN),.def .v .spef .gds) \
	$(addprefix $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/,clock.rpt chains.txt): $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).odb ;

$(GRADE_C_FLOW)/views_1000c/$(DESIGN)_%.lib: $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	FLOW_DIR=$(GRADE_C_FLOW) VIEW_CORNER=$* VIEW_STAGE=$(GRADE_C_STAGE) VIEW_DIR=views_1000c CORE_PERIOD_PS=1000 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(GRADE_C_FLOW)/views_1000c/$(DESIGN).lef: $(GRADE_C_FLOW)/views_1000c/$(DESIGN)_slow.lib ;
endif

# own checks, and their bad inputs; the scan shift must also fail with one gate's test enable tied low
grade-c-checks: grade-c
	$(grade_c_make) own-checks STAGE=$(GRADE_C_STAGE)

grade-c-checks-bad: grade-c
	$(grade_c_make) scan-sim-bad slvt-share-bad floorplan-check-bad clock-check-bad spare-checks-bad \
	    SCAN_NETLIST=$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).v SCAN_REPORT=$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/chains.txt \
	    CLOCK_REPORT=$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/clock.rpt
	$(grade_c_make) scan-stale-bad SCAN_NETLIST=$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).v \
	    STALE_REPORT=$(GRADE_C_FLOW)/6_scan_stitch/chains.txt
	$(grade_c_make) scan-gate-bad SCAN_NETLIST=$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).v \
	    SCAN_REPORT=$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/chains.txt

# the netlist against the twice-patched rtl with the hints of its own synthesis, a library gate
# standing for each enable and copies of gates allowed; and the proof seen to find a copy of a gate
# whose enable was moved to another gate's
GRADE_C_EQUIV := EQUIV_CLOCK_GATES=enables
grade-c-synth-equiv: $(GRADE_C_FLOW)/1_synth/$(DESIGN).v
	$(GRADE_C_EQUIV) $(call equivalence,$(EQUIV)/grade_c_synth,$<,$(GRADE_C_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

grade-c-equiv: grade-c
	$(GRADE_C_EQUIV) $(call equivalence,$(EQUIV)/grade_c,$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).v,$(GRADE_C_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

grade-c-equiv-bad: grade-c
	@mkdir -p $(EQUIV)
	python3 scripts/swap_gate_enable.py $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).v $(EQUIV)/grade_c_swapped.v
	$(GRADE_C_EQUIV) $(call equivalence_differs,$(EQUIV)/grade_c_swapped,$(EQUIV)/grade_c_swapped.v,$(GRADE_C_FLOW)/1_synth/hints,$(CHANNELS_PER_CYCLE),$(MECO_RTL))

# The proof ends undecided on the swapped copy (run q03), so the workload at gate level is run on
# it as well: the copy's registers load under another group's enable, and the run must fail on it
grade-c-swap-cycles-bad: grade-c $(CYCLE_INPUTS) scripts/swap_gate_enable.py
	@mkdir -p $(CYCLES)
	python3 scripts/swap_gate_enable.py $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).v $(CYCLES)/1000c_swapped.v
	@$(call cycles_run,rtl_1000,$(call workload_rtl_900m,rtl_1000,$(PERIOD_grade)))
	@$(call cycles_run,1000c_swapped,$(call workload_netlist_900m,1000c_swapped,$(CYCLES)/1000c_swapped.v,$(PERIOD_grade)))
	! python3 scripts/check_cycles.py --rtl rtl_1000=$(CYCLES)/rtl_1000.log \
	    --netlist 1000c_swapped=$(CYCLES)/1000c_swapped.log > $(CYCLES)/1000c_swapped.check
	cat $(CYCLES)/1000c_swapped.check
	grep -q '^FAIL: 1000c_swapped: no BENCH PASS (BENCH FAIL)$$' $(CYCLES)/1000c_swapped.check

grade-c-picture: grade-c
	$(PYTHON_EXE) scripts/design_picture.py $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).def doc/layout_1000c.png $(LEFS)
	$(PYTHON_EXE) scripts/congestion_map.py $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).def \
	    $(GRADE_C_FLOW)/9_global_route/congestion.rpt doc/congestion_1000c.png $(LEFS)

GRADE_C_SIGNOFF_DIR ?= build/signoff/$(DESIGN)-1000c
grade-c-drop-map: grade-c
	$(call drop_map,$(GRADE_C_SIGNOFF_DIR),$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/$(DESIGN).def,doc/drop_map_1000c.png,$(GRADE_C_FLOW)/$(GRADE_C_STAGE)/drop_map.rpt)
	@cat $(GRADE_C_FLOW)/$(GRADE_C_STAGE)/drop_map.rpt


# the shift must fail on a copy whose first register clock gate has its test enable tied low
scan-gate-bad: $(SCAN_NETLIST) $(CELL_COPIES) tests/scan_shift_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN)
	python3 tests/cases/tie_gate_enable.py $(SCAN_NETLIST) $(SCAN)/gate_tied.v
	! $(call scan_shift,gate_tied,$(SCAN)/gate_tied.v)
	grep -q '^scan sim: chain [0-9]* FAIL' $(SCAN)/gate_tied.log

.PHONY: scan-gate-bad
# census of register clock gating, before the revision is built: a trial synthesis with the
# revision's gate settings and one without the kept-register setting, each unit's registers by how
# they load, and the workload's clock edges at every register of the trial and of revision 1000's
# netlist, with the reachable gain
CENSUS := build/census
CENSUS_GATES := SYNTH_CLOCK_GATE=ICGx5_ASAP7_75t_R SYNTH_CLOCK_GATE_MIN_BITS=4 SYNTH_CLOCK_GATE_MAX_BITS=24 \
	SYNTH_CLOCK_GATE_EXCEPT="u_core_reset u_apb_reset u_cfg_sync.u_request_sync u_cnt_sync.u_request_sync u_regs" \
	CORE_PERIOD_PS=1000
census_activity = python3 scripts/clock_probe.py $(2) $(CENSUS)/$(1)_probe.sv $(CENSUS)/$(1)_activity.tsv && \
	$(call netlist_simulation,$(CENSUS)/$(1)_activity.log,dab_tb gate_clock_probe,$(MECO_BENCH) $(CENSUS)/$(1)_probe.sv $(2) \
	    $(SRAM_MODELS),$(CELL_MODELS),+test=workload +period_ns=1.0) && grep -q '^BENCH PASS' $(CENSUS)/$(1)_activity.log

grade-c-census: $(MECO_SRC)/applied $(GRADE_FLOW)/1_synth/$(DESIGN).v $(CELL_COPIES) scripts/clock_probe.py scripts/gating_census.py
	@mkdir -p $(CENSUS)/trial $(CENSUS)/nokeep
	$(CENSUS_GATES) $(call synthesis,$(CENSUS)/trial,$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(MECO_RTL))
	SYNTH_KEEP_REGISTERS=0 $(CENSUS_GATES) $(call synthesis,$(CENSUS)/nokeep,$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(MECO_RTL))
	$(call census_activity,trial,$(CENSUS)/trial/$(DESIGN).v)
	$(call census_activity,base,$(GRADE_FLOW)/1_synth/$(DESIGN).v)
	python3 scripts/gating_census.py $(CENSUS)/trial $(CENSUS)/trial_activity.tsv $(GRADE_FLOW)/1_synth/$(DESIGN).v \
	    $(CENSUS)/base_activity.tsv $(CENSUS)/nokeep > $(CENSUS)/census.rpt
	@cat $(CENSUS)/census.rpt


# the revision's interface arcs against revision 1000b's, at each corner
grade-c-arcs: $(HANDOFF)/1000b/manifest.sha256 $(HANDOFF)/1000c/manifest.sha256 scripts/compare_arcs.py
	@mkdir -p $(HANDOFF_WORK)/1000c
	@for corner in $(CORNERS); do \
	    python3 scripts/compare_arcs.py $(HANDOFF)/1000b/$(DESIGN)_$$corner.lib $(HANDOFF)/1000c/$(DESIGN)_$$corner.lib \
	        $(HANDOFF_WORK)/1000c/arcs_$$corner.txt || exit 1; \
	done

.PHONY: grade-c-arcs
.DEFAULT_GOAL := $(grade_c_goal)
