# the grade's drop on three core grids, each built again and solved by the layout tool on the
# grade's layout in memory (flow/drop_whatif.tcl) with the power of the grade's whole sign-off run:
# the stage's own grid, the channel grid of the grid stage (CORE_GRID=channels) and a uniform M5
# pitch of 5.4 um; compare the cases with each other only
GRID_WHATIF := build/grid_whatif
GRID_WHATIF_CASES := 0.3:10.8 channels 0.3:5.4

.PHONY: grade-grid-whatif grade-grid-straps-bad

grade-grid-whatif: grade
	@mkdir -p $(GRID_WHATIF)
	python3 scripts/whatif_power.py $(GRADE_SIGNOFF_DIR)/power/instances.tsv $(GRID_WHATIF)/power.tsv \
	    fakeram_256x64=3.0 fakeram_256x128=6.0
	@for case in $(GRID_WHATIF_CASES); do \
	    if [ $$case = channels ]; then \
	        grid=channels; offset=; pitch=; out=$(GRID_WHATIF)/channels; \
	    else \
	        grid=uniform; offset=$${case%:*}; pitch=$${case#*:}; out=$(GRID_WHATIF)/offset_$${offset}_pitch_$$pitch; \
	    fi; \
	    FLOW_DIR=$(GRADE_FLOW) WHATIF_STAGE=$(GRADE_STAGE) WHATIF_GRID=$$grid WHATIF_M5_OFFSET=$$offset \
	        WHATIF_M5_PITCH=$$pitch WHATIF_OUT=$$out WHATIF_POWER=$(GRID_WHATIF)/power.tsv \
	        $(call layout,$$out.log,flow/drop_whatif.tcl); \
	    grep -q '^whatif: done' $$out.log || { echo "FAIL: the what-if of the $$case grid did not finish"; exit 1; }; \
	    echo "== core grid $$case"; \
	    grep '^channel x\|^above the column\|^rows above\|^whatif: .*worst cell' $$out.log; \
	done

# the strap count must stop on the grade's own grid, which leaves one strap of a net in the two
# outer channels and above the columns next to the centre
grade-grid-straps-bad: grade
	@mkdir -p $(GRID_WHATIF)
	printf 'source flow/settings.tcl\nread_db %s\nsource flow/channel_straps.tcl\nreport_channel_straps 2\n' \
	    $(GRADE_FLOW)/3_pdn/$(DESIGN).odb > $(GRID_WHATIF)/straps_bad.tcl
	! ( $(call layout,$(GRID_WHATIF)/straps_bad.log,$(GRID_WHATIF)/straps_bad.tcl) )
	grep "fewer than 2 M5 straps of" $(GRID_WHATIF)/straps_bad.log
