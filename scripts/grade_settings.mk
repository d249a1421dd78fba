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
