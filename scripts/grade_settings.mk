# settings of the 1 GHz grade, revision 1000, for the sub-make that builds its stages in their own
# folder (scripts/grade.mk calls it with GRADE=1000 and FLOW=build/flow_1000). The released
# revisions' stages read none of these, so they rebuild as released
GRADE_FLOW := build/flow_1000

ifeq ($(GRADE),1000)
# the twice-patched copy, the 900m function
SYNTH_RTL := $(MECO_RTL)
# every stage script finds its folder, the revision and its period here; the repair margins are
# derived in the plan under "A 1 GHz speed grade"
export REVISION := 1000
export FLOW_DIR := $(FLOW)
export CORE_PERIOD_PS := 1000
export SETUP_MARGIN_PS := 12
export HOLD_MARGIN_PS := 15
# the macro columns, and so the macros and pins, of the 870 MHz floorplan
export FLOORPLAN_COLUMNS := build/flow/2_floorplan/floorplan.rpt
$(FLOW)/2_floorplan/inputs.sha256: $(FLOORPLAN_COLUMNS)
# ECO rounds on the routed layout, judged by the grade's own sign-off slack
ECO_CONFIG := signoff/$(DESIGN)_1000.toml
ECO_SIGNOFF := build/signoff/eco_1000
ECO_TABLE_OPTIONS := --period 1000 --base "the grade's routed layout"
# spares on the last ECO round, with the chains as stitched; every register within 20 um of the
# nearest spare of each kind, on a grid laid for a cluster reach of 19 um (the plan's spare cells
# section gives the grids tried)
export SPARE_START := 13_eco
export SPARE_CHAINS := 6_scan_stitch
export SPARE_CLUSTER_REACH := 19.0
export SPARE_KIND_REACH := 20.0
SETTINGS_15_spare := SPARE_START=$(SPARE_START) SPARE_CHAINS=$(SPARE_CHAINS) \
	SPARE_CLUSTER_REACH=$(SPARE_CLUSTER_REACH) SPARE_KIND_REACH=$(SPARE_KIND_REACH)
# the own checks build under a folder of their own, and run the twice-patched rtl
CHECKS := build/checks_1000
STAGE_CHECK_SETTINGS_15_spare := SCAN_REPORT=$(FLOW)/15_spare/chains.txt RESET_SOURCES="$(MECO_RTL)" RESET_NAME=rtl_1000
REVISION_SETTINGS := ; revision=$(REVISION) FLOW_DIR=$(FLOW_DIR) CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS)
endif

# revision 1000b: the power recovery of the grade, in its own folder, on revision 1000's synthesized
# netlist, outline, macro columns and pins. LEVERS names the changes against revision 1000 that a
# build takes (all five for the revision; one for measuring it on its own, in another folder)
GRADE_B_FLOW := build/flow_1000b
LEVERS ?= grid chains hold clock setup

ifeq ($(GRADE),1000b)
SYNTH_RTL := $(MECO_RTL)
SYNTH_FROM := $(GRADE_FLOW)/1_synth
export REVISION := 1000b
export FLOW_DIR := $(FLOW)
export CORE_PERIOD_PS := 1000
export SETUP_MARGIN_PS := 12
export HOLD_MARGIN_PS := 15
export FLOORPLAN_COLUMNS := build/flow/2_floorplan/floorplan.rpt
$(FLOW)/2_floorplan/inputs.sha256: $(FLOORPLAN_COLUMNS)
ECO_CONFIG := signoff/$(DESIGN)_1000b.toml
ECO_SIGNOFF := build/signoff/eco_1000b
ECO_TABLE_OPTIONS := --period 1000 --base "revision 1000b's routed layout"
export SPARE_START := 13_eco
export SPARE_CHAINS := 6_scan_stitch
export SPARE_CLUSTER_REACH := 19.0
export SPARE_KIND_REACH := 20.0

# M5 straps from the halo edges of every macro channel
ifneq ($(filter grid,$(LEVERS)),)
export CORE_GRID := channels
endif

# chains stitched again in the tree stage, whose chain report the spares keep
ifneq ($(filter chains,$(LEVERS)),)
export SCAN_RESTITCH := 1
SPARE_CHAINS := 8_cts
endif

# hold margins from the flow's and the sign-off's fast corner compared end by end on revision 1000
# (9.5 ps keeps every functional end at 2 ps or more at sign-off), and ECO rounds that pad only where
# the sign-off puts an end under 2 ps
ifneq ($(filter hold,$(LEVERS)),)
HOLD_MARGIN_PS := 10
export ECO_HOLD_MARGIN_PS := 10
export ECO_HOLD_TARGET_PS := 2
export HOLD_BUFFERS := HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
endif

# setup slack that the revision does not need, given back: the sign-off reads about 8 ps above the
# flow's own setup slack on the grade, so a repair margin of 2 ps leaves about 10 ps at sign-off
ifneq ($(filter setup,$(LEVERS)),)
SETUP_MARGIN_PS := 2
endif

# a fixed slew aim for the leaves, and the sram clock buffers sized for their 25 fF pin at that aim
ifneq ($(filter clock,$(LEVERS)),)
export CLOCK_SLEW_PS := 50
export CLOCK_SRAM_BUFFER := BUFx12_ASAP7_75t_R
endif

SETTINGS_15_spare := SPARE_START=$(SPARE_START) SPARE_CHAINS=$(SPARE_CHAINS) \
	SPARE_CLUSTER_REACH=$(SPARE_CLUSTER_REACH) SPARE_KIND_REACH=$(SPARE_KIND_REACH)
CHECKS := build/checks_1000b
STAGE_CHECK_SETTINGS_15_spare := SCAN_REPORT=$(FLOW)/15_spare/chains.txt RESET_SOURCES="$(MECO_RTL)" RESET_NAME=rtl_1000b
REVISION_SETTINGS := ; revision=$(REVISION) FLOW_DIR=$(FLOW_DIR) CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) CORE_GRID=$(CORE_GRID) \
	SCAN_RESTITCH=$(SCAN_RESTITCH) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) CLOCK_SRAM_BUFFER=$(CLOCK_SRAM_BUFFER) HOLD_BUFFERS=$(HOLD_BUFFERS)
endif

# revision 1000c: the clock gating of the grade, in its own folder, synthesized again from the
# twice-patched copy with register clock gates, in revision 1000's outline, macro columns and pins,
# with revision 1000b's five levers. The same settings synthesize the thrice-patched copy (the register
# file's commit mend, eco/1000d.patch) in a folder of its own, whose netlist revision 1000d's sign-off
# compares with the rtl
GRADE_C_FLOW := build/flow_1000c
GRADE_D_FLOW := build/flow_1000d

ifneq ($(filter 1000c 1000d,$(GRADE)),)
SYNTH_RTL := $(if $(filter 1000d,$(GRADE)),$(DECO_RTL),$(MECO_RTL))
export REVISION := $(GRADE)
export FLOW_DIR := $(FLOW)
export CORE_PERIOD_PS := 1000
export FLOORPLAN_COLUMNS := build/flow/2_floorplan/floorplan.rpt
$(FLOW)/2_floorplan/inputs.sha256: $(FLOORPLAN_COLUMNS)
ECO_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
ECO_SIGNOFF := build/signoff/eco_$(GRADE)
ECO_TABLE_OPTIONS := --period 1000 --base "revision $(GRADE)'s routed layout"
export SPARE_START := 13_eco
export SPARE_CHAINS := 8_cts
export SPARE_CLUSTER_REACH := 19.0
export SPARE_KIND_REACH := 20.0

# register clock gates: one leaf-strength gate, at least 4 and at most 24 registers behind each, so
# that its slew at a leaf's load stays within the 50 ps aim at TT (the plan's section on clock
# gating derives both); none on a synchronizer or in the apb domain
export SYNTH_CLOCK_GATE := ICGx5_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_BITS := 4
export SYNTH_CLOCK_GATE_MAX_BITS := 24
export SYNTH_CLOCK_GATE_EXCEPT := u_core_reset u_apb_reset u_cfg_sync.u_request_sync u_cnt_sync.u_request_sync u_regs
SETTINGS_1_synth := CHANNELS_PER_CYCLE=$(CHANNELS_PER_CYCLE) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) \
	SYNTH_CLOCK_GATE_EXCEPT=$(SYNTH_CLOCK_GATE_EXCEPT)

# the gates' test enables onto scan_en, where synthesis tied them low
SYNTH_AFTER := python3 scripts/gate_test_enable.py
$(FLOW)/1_synth/inputs.sha256: scripts/gate_test_enable.py

# the gates replace about 9,000 enable multiplexers, so the gated netlist starts at 50.12% of the
# frozen outline (11,139.4 um2 of cells with their scan twins), where revision 1000's started at 52.23%
export FLOORPLAN_UTILIZATION := 0.5012

# gates split after global placement, so that each copy drives the registers of one leaf region
export GATE_SPLIT_SPAN := 30
$(FLOW)/6_scan_stitch/inputs.sha256: flow/gate_split.tcl

# revision 1000b's five levers
export CORE_GRID := channels
export SCAN_RESTITCH := 1
export ECO_HOLD_MARGIN_PS := 10
export ECO_HOLD_TARGET_PS := 2
export HOLD_BUFFERS := HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export CLOCK_SLEW_PS := 50
export CLOCK_SRAM_BUFFER := BUFx12_ASAP7_75t_R
export SETUP_MARGIN_PS := 2
export HOLD_MARGIN_PS := 10

SETTINGS_15_spare := SPARE_START=$(SPARE_START) SPARE_CHAINS=$(SPARE_CHAINS) \
	SPARE_CLUSTER_REACH=$(SPARE_CLUSTER_REACH) SPARE_KIND_REACH=$(SPARE_KIND_REACH)
CHECKS := build/checks_$(GRADE)
STAGE_CHECK_SETTINGS_15_spare := SCAN_REPORT=$(FLOW)/15_spare/chains.txt RESET_SOURCES="$(SYNTH_RTL)" RESET_NAME=rtl_$(GRADE)
# revision 1000d's metal-only change on this layout runs the thrice-patched rtl
STAGE_CHECK_SETTINGS_16_deco := SCAN_REPORT=$(FLOW)/16_deco/chains.txt RESET_SOURCES="$(DECO_RTL)" RESET_NAME=rtl_1000d
REVISION_SETTINGS := ; revision=$(REVISION) FLOW_DIR=$(FLOW_DIR) CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) CORE_GRID=$(CORE_GRID) \
	SCAN_RESTITCH=$(SCAN_RESTITCH) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) CLOCK_SRAM_BUFFER=$(CLOCK_SRAM_BUFFER) HOLD_BUFFERS=$(HOLD_BUFFERS) \
	GATE_SPLIT_SPAN=$(GATE_SPLIT_SPAN)
endif
