# breakdown of revision 1000 (the 1 GHz grade) before a power recovery revision (run n01): power by
# group from its sign-off run, its hold buffers by mode and class, the flow timer's hold slack at FF
# against the sign-off's endpoint by endpoint, and each lever's expected gain. It reads the grade's
# built layout and whole sign-off run and rebuilds neither; the flow timer runs on the layout in
# memory and writes nothing back (flow/hold_compare.tcl)
GRADE_BREAKDOWN := build/breakdown_1000
BREAKDOWN_PERIOD_PS ?= 1000
# the grade's hold margin (scripts/grade_settings.mk), against which the lower margins are counted
BREAKDOWN_HOLD_MARGIN_PS ?= 15
BREAKDOWN_REF_DEF ?= build/flow/8_cts/$(DESIGN).def
breakdown_inputs = $(addprefix $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN),.odb .def .spef) \
	$(GRADE_FLOW)/6_scan_stitch/chains.txt $(BREAKDOWN_REF_DEF) \
	$(addprefix $(GRADE_SIGNOFF_DIR)/,report.json power/instances.tsv power/clocks.log timing/func/FF/sta.tsv timing/shift/FF/sta.tsv)

.PHONY: grade-breakdown
grade-breakdown:
	@for file in $(breakdown_inputs); do \
	    test -f $$file || { echo "FAIL: $$file is missing: build the grade and run its whole sign-off first"; exit 1; }; \
	done
	@mkdir -p $(GRADE_BREAKDOWN)
	FLOW_DIR=$(GRADE_FLOW) HOLD_STAGE=$(GRADE_STAGE) CORE_PERIOD_PS=$(BREAKDOWN_PERIOD_PS) HOLD_OUT=$(GRADE_BREAKDOWN) \
	    $(call layout,$(GRADE_BREAKDOWN)/hold_compare.log,flow/hold_compare.tcl)
	@grep -q '^hold_compare: done' $(GRADE_BREAKDOWN)/hold_compare.log || { echo "FAIL: flow/hold_compare.tcl did not finish"; exit 1; }
	python3 scripts/grade_breakdown.py --signoff $(GRADE_SIGNOFF_DIR) --def $(GRADE_FLOW)/$(GRADE_STAGE)/$(DESIGN).def \
	    --flow-hold $(GRADE_BREAKDOWN)/flow_hold.tsv --flow-clock $(GRADE_BREAKDOWN)/flow_clock.tsv \
	    --chains $(GRADE_FLOW)/6_scan_stitch/chains.txt --limits signoff/$(DESIGN)_1000.limits.toml \
	    --ref-def $(BREAKDOWN_REF_DEF) --flow-margin $(BREAKDOWN_HOLD_MARGIN_PS) --out $(GRADE_BREAKDOWN) \
	    $(filter %_R_1x_220121a.lef %_L_1x_220121a.lef %_SL_1x_220121a.lef %fakeram_256x64.lef %fakeram_256x128.lef,$(LEFS)) > /dev/null
	@cat $(GRADE_BREAKDOWN)/breakdown.rpt
