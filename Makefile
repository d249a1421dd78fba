include tools/tools.mk

DESIGN := dab_engine
FLOW := build/flow
CHANNELS_PER_CYCLE ?= 2
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)

.PHONY: synth synth-cpc1 floorplan pdn scan-swap global-place scan-stitch detail-place place \
	ci ci-flow flow-check flow-check-bad floorplan-check floorplan-check-bad ir-report layout-picture clean-flow FORCE
.DELETE_ON_ERROR:

ci: ci-flow

# stages
synth: $(FLOW)/1_synth/$(DESIGN).v
synth-cpc1: $(FLOW)/1_synth_cpc1/$(DESIGN).v
floorplan: $(FLOW)/2_floorplan/$(DESIGN).odb
pdn: $(FLOW)/3_pdn/$(DESIGN).odb
scan-swap: $(FLOW)/4_scan_swap/$(DESIGN).odb
global-place: $(FLOW)/5_global_place/$(DESIGN).odb
scan-stitch: $(FLOW)/6_scan_stitch/$(DESIGN).odb
detail-place: $(FLOW)/7_detail_place/$(DESIGN).odb
place: detail-place
ci-flow: flow-check floorplan-check

# a stage runs again only when the content of its inputs changes: each stage's input digest
# is rewritten only when it differs, so its date moves with the content alone
$(FLOW)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SETTINGS_$*)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SETTINGS_1_synth := CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE)
SETTINGS_1_synth_cpc1 := CHANNELS_PER_CYCLE=1
$(FLOW)/1_synth/inputs.sha256 $(FLOW)/1_synth_cpc1/inputs.sha256: tools/synth.tcl $(RTL) $(FUNC_SDC)
$(FLOW)/2_floorplan/inputs.sha256: flow/floorplan.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW)/1_synth/$(DESIGN).v
$(FLOW)/3_pdn/inputs.sha256: flow/pdn.tcl flow/settings.tcl $(FLOW)/2_floorplan/$(DESIGN).odb
$(FLOW)/4_scan_swap/inputs.sha256: flow/scan_swap.tcl flow/settings.tcl $(FLOW)/3_pdn/$(DESIGN).odb
$(FLOW)/5_global_place/inputs.sha256: flow/global_place.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW)/4_scan_swap/$(DESIGN).odb
$(FLOW)/6_scan_stitch/inputs.sha256: flow/scan_stitch.tcl flow/settings.tcl $(FLOW)/5_global_place/$(DESIGN).odb
$(FLOW)/7_detail_place/inputs.sha256: flow/detail_place.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW)/6_scan_stitch/$(DESIGN).odb

$(FLOW)/1_synth/$(DESIGN).v: $(FLOW)/1_synth/inputs.sha256
	$(call synthesis,$(@D),$(CHANNELS_PER_CYCLE),$(FUNC_SDC),$(RTL))

$(FLOW)/1_synth_cpc1/$(DESIGN).v: $(FLOW)/1_synth_cpc1/inputs.sha256
	$(call synthesis,$(@D),1,$(FUNC_SDC),$(RTL))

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

floorplan-check: $(FLOW)/4_scan_swap/$(DESIGN).odb $(FLOW)/6_scan_stitch/$(DESIGN).odb
	python3 scripts/check_floorplan.py flow/settings.tcl $(FLOW)/4_scan_swap/$(DESIGN).def \
	    $(FLOW)/6_scan_stitch/$(DESIGN).def $(LEFS)

# the floorplan check must fail on wrong settings and on a value macro turned to face west
floorplan-check-bad: $(FLOW)/4_scan_swap/$(DESIGN).odb $(FLOW)/6_scan_stitch/$(DESIGN).odb
	@mkdir -p $(FLOW)/checks
	sed -e '0,/fakeram_256x64 + FIXED \(.*\) FN ;/s//fakeram_256x64 + FIXED \1 N ;/' \
	    $(FLOW)/6_scan_stitch/$(DESIGN).def > $(FLOW)/checks/turned_macro.def
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad_settings.tcl $(FLOW)/4_scan_swap/$(DESIGN).def \
	    $(FLOW)/checks/turned_macro.def $(LEFS)

# static drop estimate on the placed design, fed along the M8 straps
ir-report: $(FLOW)/7_detail_place/$(DESIGN).odb flow/ir_report.tcl
	$(call layout,$(FLOW)/7_detail_place/ir.log,flow/ir_report.tcl)
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(FLOW)/7_detail_place/ir.log

layout-picture: $(FLOW)/7_detail_place/$(DESIGN).odb
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/7_detail_place/$(DESIGN).def doc/layout_placed.png $(LEFS)

clean-flow:
	rm -rf $(FLOW)
