include tools/tools.mk

DESIGN := dab_engine
# stage databases; the 1 GHz grade's sub-make names its own folder (scripts/grade.mk)
FLOW ?= build/flow
CHANNELS_PER_CYCLE ?= 1
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_GDS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)
PYTHON_EXE ?= python3

# the 900f revision's patched copy of the sources
FECO := build/feco
FECO_SRC := $(FECO)/src
FECO_CONFIG := signoff/$(DESIGN)_900f.toml
FECO_RTL := $(addprefix $(FECO_SRC)/,$(RTL))
FECO_BENCH := $(FECO_SRC)/tb/dab_tb.sv

# the 900s and 900m revisions: the 900f copy with spares, and a copy with the second patch
SPARE_CONFIG := signoff/$(DESIGN)_900s.toml
MECO := build/meco
MECO_SRC := $(MECO)/src
MECO_CONFIG := signoff/$(DESIGN)_900m.toml
MECO_RTL := $(addprefix $(MECO_SRC)/,$(RTL))
MECO_BENCH := $(MECO_SRC)/tb/dab_tb.sv

# the 1000d revision: the twice-patched copy with a third patch, the register file's commit mend
DECO := build/deco
DECO_SRC := $(DECO)/src
DECO_CONFIG := signoff/$(DESIGN)_1000d.toml
DECO_RTL := $(addprefix $(DECO_SRC)/,$(RTL))
DECO_BENCH := $(DECO_SRC)/tb/dab_tb.sv

# the sources that the first stage synthesizes, and settings of a revision that its stages' input
# digests carry: release 1.0's sources and none for the released stages, which the grade's
# sub-make replaces (scripts/grade.mk)
SYNTH_RTL := $(RTL)
REVISION_SETTINGS :=
include scripts/grade_settings.mk
include scripts/checks.mk
include scripts/handoff.mk

.PHONY: synth synth-cpc2 floorplan pdn scan-swap global-place scan-stitch detail-place place \
	cts global-route detail-route route fill final gds eco views views-900 signoff \
	lock ci ci-flow flow-check flow-check-bad floorplan-check floorplan-check-bad ir-report layout-picture \
	routed-picture design-picture size-report clean-flow FORCE
.DELETE_ON_ERROR:

# the steps of continuous integration in order, each with its time: the lock first, the benches of
# the released RTL, of the twice-patched copy at 1.1494 ns and of the grade at 1.0 ns, the
# thrice-patched copy's bench at 1.0 ns with its run seen to fail without the third patch's mend,
# and the benches of the released RTL and of the thrice-patched copy at CHANNELS_PER_CYCLE = 2,
# seen to fail on a fault that only that setting elaborates
CI_STEPS := lock bench meco-bench grade-bench grade-d-bench deco-bench-bad bench-setting2 bench-setting2-bad \
	ci-flow equiv early floorplan-check
# the project's locked files and pending rows against the specification's lock
lock:
	signoff lock

ci:
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || exit 1; \
	    echo "ci: $$step passed in $$(($$(date +%s) - start)) s"; \
	done

# stages
synth: $(FLOW)/1_synth/$(DESIGN).v
synth-cpc2: $(FLOW)/1_synth_cpc2/$(DESIGN).v
floorplan: $(FLOW)/2_floorplan/$(DESIGN).odb
pdn: $(FLOW)/3_pdn/$(DESIGN).odb
scan-swap: $(FLOW)/4_scan_swap/$(DESIGN).odb
global-place: $(FLOW)/5_global_place/$(DESIGN).odb
scan-stitch: $(FLOW)/6_scan_stitch/$(DESIGN).odb
detail-place: $(FLOW)/7_detail_place/$(DESIGN).odb
place: detail-place
cts: $(FLOW)/8_cts/$(DESIGN).odb
global-route: $(FLOW)/9_global_route/$(DESIGN).odb
detail-route: $(FLOW)/10_detail_route/$(DESIGN).odb
route: detail-route
fill: $(FLOW)/11_fill/$(DESIGN).odb
gds: $(FLOW)/12_final/$(DESIGN).gds
final: $(FLOW)/12_final/$(DESIGN).odb gds
eco: $(FLOW)/13_eco/$(DESIGN).odb $(FLOW)/13_eco/$(DESIGN).gds
views: $(FLOW)/views/$(DESIGN).lef $(foreach corner,slow typical fast,$(FLOW)/views/$(DESIGN)_$(corner).lib)
views-900: $(FLOW)/views_900/$(DESIGN).lef $(foreach corner,slow typical fast,$(FLOW)/views_900/$(DESIGN)_$(corner).lib)
ci-flow: flow-check

# a stage runs again only when the content of its inputs changes: each stage's input digest
# is rewritten only when it differs, so its date moves with the content alone
$(FLOW)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SETTINGS_$*)$(REVISION_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SETTINGS_1_synth := CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE)
SETTINGS_1_synth_cpc2 := CHANNELS_PER_CYCLE=2
$(FLOW)/1_synth/inputs.sha256: tools/synth.tcl $(SYNTH_RTL) $(FUNC_SDC) $(addsuffix /$(DESIGN).v,$(SYNTH_FROM))
$(FLOW)/1_synth_cpc2/inputs.sha256: tools/synth.tcl $(RTL) $(FUNC_SDC)
$(FLOW)/2_floorplan/inputs.sha256: flow/floorplan.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW)/1_synth/$(DESIGN).v
$(FLOW)/3_pdn/inputs.sha256: flow/pdn.tcl flow/channel_straps.tcl flow/settings.tcl $(FLOW)/2_floorplan/$(DESIGN).odb
$(FLOW)/4_scan_swap/inputs.sha256: flow/scan_swap.tcl flow/settings.tcl $(FLOW)/3_pdn/$(DESIGN).odb
# a placement density other than the released one enters the digest only when it is set
SETTINGS_5_global_place := $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY))
$(FLOW)/5_global_place/inputs.sha256: flow/global_place.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW)/4_scan_swap/$(DESIGN).odb
$(FLOW)/6_scan_stitch/inputs.sha256: flow/scan_stitch.tcl flow/settings.tcl $(FLOW)/5_global_place/$(DESIGN).odb
$(FLOW)/7_detail_place/inputs.sha256: flow/detail_place.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW)/6_scan_stitch/$(DESIGN).odb
TIMING := flow/settings.tcl flow/timing.tcl tools/steps.tcl $(FUNC_SDC)
$(FLOW)/8_cts/inputs.sha256: flow/cts.tcl flow/scan_restitch.tcl flow/clock_report.tcl $(TIMING) \
	$(FLOW)/7_detail_place/$(DESIGN).odb $(FLOW)/6_scan_stitch/chains.txt
$(FLOW)/9_global_route/inputs.sha256: flow/global_route.tcl $(TIMING) $(FLOW)/8_cts/$(DESIGN).odb
$(FLOW)/10_detail_route/inputs.sha256: flow/detail_route.tcl $(TIMING) $(FLOW)/9_global_route/$(DESIGN).odb
$(FLOW)/11_fill/inputs.sha256: flow/fill.tcl flow/settings.tcl $(FLOW)/10_detail_route/$(DESIGN).odb
$(FLOW)/12_final/inputs.sha256: flow/final.tcl flow/clock_report.tcl $(TIMING) $(FLOW)/11_fill/$(DESIGN).odb
$(FLOW)/13_eco/inputs.sha256: flow/eco.tcl tools/eco_steps.tcl flow/clock_report.tcl scripts/eco_rounds.py \
	$(ECO_CONFIG) $(TIMING) $(FLOW)/12_final/$(DESIGN).odb

# a revision may take another's synthesized netlist as it stands (SYNTH_FROM, its stage folder), and
# may edit the netlist after synthesis (SYNTH_AFTER, a command given the folder)
$(FLOW)/1_synth/$(DESIGN).v: $(FLOW)/1_synth/inputs.sha256
	$(if $(SYNTH_FROM),cp -r $(SYNTH_FROM)/. $(@D)/,$(call synthesis,$(@D),$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(SYNTH_RTL)))
	$(if $(SYNTH_AFTER),$(SYNTH_AFTER) $(@D))

$(FLOW)/1_synth_cpc2/$(DESIGN).v: $(FLOW)/1_synth_cpc2/inputs.sha256
	$(call synthesis,$(@D),2,$(FUNC_SDC),$(RTL))

$(FLOW)/2_floorplan/$(DESIGN).odb: $(FLOW)/2_floorplan/inputs.sha256
	$(call layout,$(@D)/log,flow/floorplan.tcl)

$(FLOW)/3_pdn/$(DESIGN).odb: $(FLOW)/3_pdn/inputs.sha256
	$(call layout,$(@D)/log,flow/pdn.tcl)

$(FLOW)/4_scan_swap/$(DESIGN).odb: $(FLOW)/4_scan_swap/inputs.sha256
	$(call layout,$(@D)/log,flow/scan_swap.tcl)

$(FLOW)/5_global_place/$(DESIGN).odb: $(FLOW)/5_global_place/inputs.sha256
	$(call layout,$(@D)/log,flow/global_place.tcl)

$(FLOW)/6_scan_stitch/$(DESIGN).odb: $(FLOW)/6_scan_stitch/inputs.sha256
	$(call layout,$(@D)/log,flow/scan_stitch.tcl)

$(FLOW)/7_detail_place/$(DESIGN).odb: $(FLOW)/7_detail_place/inputs.sha256
	$(call layout,$(@D)/log,flow/detail_place.tcl)

$(FLOW)/8_cts/$(DESIGN).odb: $(FLOW)/8_cts/inputs.sha256
	$(call layout,$(@D)/log,flow/cts.tcl)

$(FLOW)/9_global_route/$(DESIGN).odb: $(FLOW)/9_global_route/inputs.sha256
	$(call layout,$(@D)/log,flow/global_route.tcl)

$(FLOW)/10_detail_route/$(DESIGN).odb: $(FLOW)/10_detail_route/inputs.sha256
	$(call layout,$(@D)/log,flow/detail_route.tcl)

$(FLOW)/11_fill/$(DESIGN).odb: $(FLOW)/11_fill/inputs.sha256
	$(call layout,$(@D)/log,flow/fill.tcl)

$(FLOW)/12_final/$(DESIGN).odb: $(FLOW)/12_final/inputs.sha256
	$(call layout,$(@D)/log,flow/final.tcl)

# ECO rounds until the sign-off command's slack at the 900 MHz period (or a revision's own) is met; each round repairs,
# routes, checks the router's DRC and is judged by the sign-off command's slack check alone
ECO_ROUNDS ?= 3
ECO_CONFIG ?= signoff/$(DESIGN)_900.toml
ECO_SIGNOFF ?= build/signoff/eco
ECO_TABLE_OPTIONS ?=
ECO_FILES := $(DESIGN).def $(DESIGN).v $(DESIGN).spef figures.rpt timing.rpt paths.rpt electrical.rpt clock.rpt drc.rpt
$(FLOW)/13_eco/$(DESIGN).odb: $(FLOW)/13_eco/inputs.sha256
	rm -rf $(@D)/round_* $(ECO_SIGNOFF)
	@mkdir -p $(ECO_SIGNOFF)
	$(if $(ECO_HOLD_TARGET_PS),signoff run $(ECO_CONFIG) -D eco_stage=12_final --only slack -j 4 \
	    --out $(ECO_SIGNOFF)/round_0 > $(ECO_SIGNOFF)/round_0.log 2>&1; true)
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    echo "eco round $$round"; \
	    mkdir -p $(@D)/round_$$round; \
	    $(if $(ECO_HOLD_TARGET_PS),ECO_HOLD_REPORT=$(ECO_SIGNOFF)/round_$$((round - 1))/timing) \
	        ECO_ROUND=$$round $(call layout,$(@D)/round_$$round/log,flow/eco.tcl); \
	    signoff run $(ECO_CONFIG) -D eco_stage=13_eco/round_$$round --only slack -j 4 \
	        --out $(ECO_SIGNOFF)/round_$$round > $(ECO_SIGNOFF)/round_$$round.log 2>&1; \
	    python3 scripts/eco_rounds.py $(ECO_TABLE_OPTIONS) $(@D) $(ECO_SIGNOFF) $(@D)/rounds.rpt; status=$$?; \
	    test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { echo "FAIL: the ECO rounds end without the sign-off slack at the revision's period"; exit 1; }; \
	for file in $(ECO_FILES); do cp $(@D)/round_$$round/$$file $(@D)/ || exit 1; done; \
	cp $(@D)/round_$$round/$(DESIGN).odb $@

# the kit's cells and the platform's layer map at run time; the srams have no layout of their own
$(FLOW)/%/$(DESIGN).gds: $(FLOW)/%/$(DESIGN).odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FLOW)/$*/$(DESIGN).def $@ $(PLATFORM)/KLayout/asap7.lyt 'fakeram_.*' \
	    $(TECH_LEF) $(LEFS) -- $(CELL_GDS) > $(@D)/gds.log

# hand-off views, each corner's timing view in a session of its own; the abstract comes with the slow one
$(FLOW)/views/$(DESIGN)_%.lib: $(FLOW)/12_final/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=12_final VIEW_DIR=views $(call layout,$(@D)/$*.log,flow/views.tcl)

$(FLOW)/views/$(DESIGN).lef: $(FLOW)/views/$(DESIGN)_slow.lib ;

# the same for the 900 MHz revision, from the ECO layout at its period
$(FLOW)/views_900/$(DESIGN)_%.lib: $(FLOW)/13_eco/$(DESIGN).odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=13_eco VIEW_DIR=views_900 CORE_PERIOD_PS=1111.1 \
	    $(call layout,$(@D)/$*.log,flow/views.tcl)

$(FLOW)/views_900/$(DESIGN).lef: $(FLOW)/views_900/$(DESIGN)_slow.lib ;

# every revision, each with the sign-off command and the own checks; every step runs, and any failure
# fails the target at the end. From a clean checkout every stage is built first, since each
# follows its inputs' content
signoff: final eco feco spare meco grade grade-b grade-c grade-d grade-d-synth deco-source
	@failed=""; \
	$(MAKE) --no-print-directory feco-bench || failed="$$failed bench-900f"; \
	$(MAKE) --no-print-directory patch-check || failed="$$failed patch-check"; \
	$(MAKE) --no-print-directory read-clear-periods || failed="$$failed read-clear-periods"; \
	signoff run signoff/$(DESIGN).toml || failed="$$failed sign-off-870"; \
	$(MAKE) --no-print-directory own-checks STAGE=12_final || failed="$$failed own-checks-870"; \
	signoff run signoff/$(DESIGN)_900.toml || failed="$$failed sign-off-900"; \
	$(MAKE) --no-print-directory own-checks STAGE=13_eco || failed="$$failed own-checks-900"; \
	signoff run $(FECO_CONFIG) || failed="$$failed sign-off-900f"; \
	$(MAKE) --no-print-directory own-checks STAGE=14_feco || failed="$$failed own-checks-900f"; \
	$(MAKE) --no-print-directory feco-equiv || failed="$$failed equivalence-900f"; \
	signoff run $(SPARE_CONFIG) || failed="$$failed sign-off-900s"; \
	$(MAKE) --no-print-directory own-checks STAGE=15_spare || failed="$$failed own-checks-900s"; \
	signoff run $(MECO_CONFIG) || failed="$$failed sign-off-900m"; \
	$(MAKE) --no-print-directory own-checks STAGE=16_meco || failed="$$failed own-checks-900m"; \
	$(MAKE) --no-print-directory meco-equiv || failed="$$failed equivalence-900m"; \
	signoff run $(GRADE_CONFIG) || failed="$$failed sign-off-1000"; \
	$(MAKE) --no-print-directory grade-checks || failed="$$failed own-checks-1000"; \
	$(MAKE) --no-print-directory grade-equiv || failed="$$failed equivalence-1000"; \
	signoff run $(GRADE_B_CONFIG) || failed="$$failed sign-off-1000b"; \
	$(MAKE) --no-print-directory grade-b-checks || failed="$$failed own-checks-1000b"; \
	$(MAKE) --no-print-directory grade-b-equiv || failed="$$failed equivalence-1000b"; \
	signoff run $(GRADE_C_CONFIG) || failed="$$failed sign-off-1000c"; \
	$(MAKE) --no-print-directory grade-c-checks || failed="$$failed own-checks-1000c"; \
	$(MAKE) --no-print-directory grade-c-equiv || failed="$$failed equivalence-1000c"; \
	$(MAKE) --no-print-directory deco-bench-bad || failed="$$failed bench-1000d-bad"; \
	signoff run $(GRADE_D_CONFIG) || failed="$$failed sign-off-1000d"; \
	$(MAKE) --no-print-directory grade-d-checks || failed="$$failed own-checks-1000d"; \
	$(MAKE) --no-print-directory grade-d-equiv || failed="$$failed equivalence-1000d"; \
	$(MAKE) --no-print-directory cycles-check || failed="$$failed cycles"; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi

# checks on the last database of the ci flow, in both modes: constraints, macros and supplies
CHECK_SDCS := $(FUNC_SDC) $(SHIFT_SDC)
flow-check: $(FLOW)/6_scan_stitch/$(DESIGN).odb flow/check.tcl $(CHECK_SDCS)
	@mkdir -p $(FLOW)/checks
	@for sdc in $(CHECK_SDCS); do \
	    log=$(FLOW)/checks/$$(basename $$sdc .sdc).log; \
	    CHECK_DB=$< CHECK_SDC=$$sdc $(call layout,$$log,flow/check.tcl) || { grep FAIL $$log; exit 1; }; \
	    if grep -E "WARNING STA-[0-9]+\] .* not found" $$log; then echo "FAIL: $$sdc names objects that do not exist"; exit 1; fi; \
	    grep PASS $$log; \
	done

# the flow check must fail on constraints that leave the north outputs open or name a missing port,
# and on a layout with overlapping macros and a cell off the supply
flow-check-bad: $(FLOW)/6_scan_stitch/$(DESIGN).odb
	@mkdir -p $(FLOW)/checks
	$(call layout,$(FLOW)/checks/broken.log,tests/cases/break_layout.tcl)
	! CHECK_DB=$(FLOW)/checks/broken.odb CHECK_SDC=$(FUNC_SDC) $(call layout,$(FLOW)/checks/broken_check.log,flow/check.tcl)
	grep FAIL $(FLOW)/checks/broken_check.log
	grep -v 'north_out$$' $(FUNC_SDC) > $(FLOW)/checks/open_outputs.sdc
	{ cat $(FUNC_SDC); echo 'set_false_path -to [get_ports n_sgr_parity]'; } > $(FLOW)/checks/missing_port.sdc
	! $(MAKE) --no-print-directory flow-check CHECK_SDCS=$(FLOW)/checks/open_outputs.sdc
	! $(MAKE) --no-print-directory flow-check CHECK_SDCS=$(FLOW)/checks/missing_port.sdc

PLACED_DEF ?= $(FLOW)/6_scan_stitch/$(DESIGN).def
floorplan-check: $(FLOW)/4_scan_swap/$(DESIGN).odb $(FLOW)/6_scan_stitch/$(DESIGN).odb
	python3 scripts/check_floorplan.py flow/settings.tcl $(FLOW)/4_scan_swap/$(DESIGN).def $(PLACED_DEF) $(LEFS)

# the floorplan check must fail on wrong settings and on a value macro turned to face west, and on a
# value column whose upper macro sits on the top edge of the lower one (44.16 um)
floorplan-check-bad: $(FLOW)/4_scan_swap/$(DESIGN).odb $(FLOW)/6_scan_stitch/$(DESIGN).odb
	@mkdir -p $(FLOW)/checks
	sed -e '0,/fakeram_256x64 + FIXED \(.*\) FN ;/s//fakeram_256x64 + FIXED \1 N ;/' \
	    $(FLOW)/6_scan_stitch/$(DESIGN).def > $(FLOW)/checks/turned_macro.def
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad_settings.tcl $(FLOW)/4_scan_swap/$(DESIGN).def \
	    $(FLOW)/checks/turned_macro.def $(LEFS)
	sed -e '0,/\(g_value\\\[1\\\]\.sram\.macro fakeram_256x64 + FIXED ( [0-9]*\) [0-9]* )/s//\1 44160 )/' \
	    $(FLOW)/6_scan_stitch/$(DESIGN).def > $(FLOW)/checks/abutted_values.def
	python3 scripts/check_floorplan.py flow/settings.tcl $(FLOW)/4_scan_swap/$(DESIGN).def \
	    $(FLOW)/checks/abutted_values.def $(LEFS) | grep "at least 72 nm apart"

# the stitched netlist is written with the stage's database
STITCHED := $(FLOW)/6_scan_stitch/$(DESIGN)
$(STITCHED).v: $(STITCHED).odb ;

# equivalence of the stitched netlist with the rtl, with scan held off
EQUIV := build/equiv
equiv: $(STITCHED).v
	$(call equivalence,$(EQUIV)/stitched,$<,$(FLOW)/1_synth/stages,$(CHANNELS_PER_CYCLE),$(RTL))

# the equivalence check must find the gate that drives apb_pready turned from AND to OR
equiv-bad: $(STITCHED).v
	@mkdir -p $(EQUIV)
	python3 tests/cases/break_netlist.py $< $(EQUIV)/broken.v apb_pready
	$(call equivalence_differs,$(EQUIV)/broken,$(EQUIV)/broken.v,$(FLOW)/1_synth/stages,$(CHANNELS_PER_CYCLE),$(RTL))

# a sign-off run short of a release (OPTIONS, LOG) passes on exit 0 with the partial verdict and no failed
# check, and its log lies beside its output folder, which the run empties first
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
signoff_partial = { signoff run $(SIGNOFF_CONFIG) -j 4 $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	test $$status -eq 0 && grep -q '^SIGNOFF PARTIAL' $(2) && ! grep -q '^FAIL' $(2); }

BENCH_CHECKS := lock,design,bench,mutants,coverage
BENCH_OUT := build/signoff/bench
bench:
	@mkdir -p $(dir $(BENCH_OUT))
	$(call signoff_partial,--only $(BENCH_CHECKS) --out $(BENCH_OUT),$(BENCH_OUT).log)

# constraints in both modes, and taps, on the stitched layout before routing
EARLY := build/early
early: $(STITCHED).odb
	@mkdir -p $(EARLY)
	$(call signoff_partial,--early $(STITCHED).def --out $(EARLY)/signoff,$(EARLY)/early.log)

# the early run must fail the tap rule on a layout whose taps are all fillers
early-bad: $(STITCHED).odb
	@mkdir -p $(EARLY)
	sed 's/ TAPCELL_ASAP7_75t_R / FILLERxp5_ASAP7_75t_R /' $(STITCHED).def > $(EARLY)/untapped.def
	! $(call signoff_partial,--early $(EARLY)/untapped.def --out $(EARLY)/untapped,$(EARLY)/untapped.log)
	grep '^FAIL *placement' $(EARLY)/untapped.log

.PHONY: bench equiv equiv-bad early early-bad

# static drop estimate on the placed design, fed along the M8 straps
ir-report: $(FLOW)/7_detail_place/$(DESIGN).odb flow/ir_report.tcl
	$(call layout,$(FLOW)/7_detail_place/ir.log,flow/ir_report.tcl)
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(FLOW)/7_detail_place/ir.log

layout-picture: $(FLOW)/7_detail_place/$(DESIGN).odb
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/7_detail_place/$(DESIGN).def doc/layout_placed.png $(LEFS)

routed-picture: $(FLOW)/12_final/$(DESIGN).odb
	$(PYTHON_EXE) scripts/routed_picture.py $(FLOW)/12_final/$(DESIGN).def doc/layout_routed.png \
	    $(PLATFORM)/KLayout/asap7.lyt $(TECH_LEF) $(LEFS)

# size per unit, from the rtl synthesized with its units kept whole, beside the frozen flat netlist
UNITS := build/units
size-report: $(FLOW)/1_synth/$(DESIGN).v tools/synth_units.tcl scripts/unit_size.py
	@mkdir -p $(UNITS)
	$(call unit_synthesis,$(UNITS),$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(RTL))
	python3 scripts/unit_size.py $(UNITS)/cells.rpt $(FLOW)/1_synth/cells.rpt doc/unit_size.rst

design-picture: $(FLOW)/12_final/$(DESIGN).odb
	$(PYTHON_EXE) scripts/design_picture.py $(FLOW)/12_final/$(DESIGN).def doc/layout_design.png $(LEFS)

clean-flow:
	rm -rf $(FLOW)

# excerpts of the reports of the last flow run, for the run records: RUN=NAME
RUN ?=
STAGES_REPORTED := 2_floorplan 7_detail_place 8_cts 9_global_route 10_detail_route 12_final 13_eco 14_feco \
	15_spare 16_meco
run-reports:
	test -n "$(RUN)"
	scripts/report_excerpts.sh runs/reports/$(RUN) $(FLOW) $(STAGES_REPORTED)

include scripts/feco.mk
include scripts/spare.mk
include scripts/meco.mk
include scripts/grade.mk
include scripts/read_clear.mk
include scripts/grade_b.mk
include scripts/grid.mk
include scripts/restitch.mk
include scripts/breakdown.mk
include scripts/grade_c.mk
include scripts/grade_d.mk
include scripts/setting2.mk
include scripts/idle.mk
