# hand-off folders of every revision, built under build/handoff
# an included rule must not become the default goal
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
REVISIONS := 870 900 900f 900s 900m 1000 1000b 1000c 1000d
# the folder of each revision's stages: the released ones share one, the grade has its own
$(foreach revision,870 900 900f 900s 900m,$(eval FLOW_$(revision) := $(FLOW)))
FLOW_1000 := $(GRADE_FLOW)
FLOW_1000b := $(GRADE_B_FLOW)
FLOW_1000c := $(GRADE_C_FLOW)
FLOW_1000d := $(GRADE_C_FLOW)
STAGE_870 := 12_final
STAGE_900 := 13_eco
STAGE_900f := 14_feco
STAGE_900s := 15_spare
STAGE_900m := 16_meco
STAGE_1000 := 15_spare
STAGE_1000b := 15_spare
STAGE_1000c := 15_spare
STAGE_1000d := 16_deco
VIEWS_870 := views
VIEWS_900 := views_900
VIEWS_900f := views_900f
VIEWS_900s := views_900s
VIEWS_900m := views_900m
VIEWS_1000 := views_1000
VIEWS_1000b := views_1000b
VIEWS_1000c := views_1000c
VIEWS_1000d := views_1000d
PERIOD_870 := 1149.4
PERIOD_900 := 1111.1
PERIOD_900f := 1111.1
PERIOD_900s := 1111.1
PERIOD_900m := 1111.1
PERIOD_1000 := 1000
PERIOD_1000b := 1000
PERIOD_1000c := 1000
PERIOD_1000d := 1000
TITLE_870 := 870 MHz revision
TITLE_900 := 900 MHz revision
TITLE_900f := 900f revision (900 MHz, release 1.1)
TITLE_900s := 900s revision (900 MHz with spare cells, release 1.2)
TITLE_900m := 900m revision (900 MHz metal-only change, release 1.2)
TITLE_1000 := 1000 revision (the 1 GHz grade of the 900m function, release 1.3)
TITLE_1000b := 1000b revision (the 1 GHz grade's power recovery, release 1.4)
TITLE_1000c := 1000c revision (the 1 GHz grade's clock gating, release 1.5)
TITLE_1000d := 1000d revision (the 1 GHz grade's commit mend, a metal-only change on 1000c)
CORNERS := slow typical fast
PIN_REPORT := $(FLOW)/2_floorplan/pins.rpt
ECO_SCRIPTS := $(notdir $(wildcard flow/eco*.tcl))
FECO_SCRIPTS := feco.tcl feco_edit.tcl
SPARE_SCRIPTS := spare.tcl
MECO_SCRIPTS := meco.tcl meco_edit.tcl
TIMER := sta -no_splash -exit

# the project's SDC takes its reference register afresh in each timer run, nearest the mean of that
# corner, so the hand-off has an SDC of each mode for each corner, naming that corner's register

# a release's folders are built in the release clone; RELEASE_COMMIT, when set, makes the check
# fail on a manifest that names another commit or a dirty tree
RELEASE_COMMIT ?=

.PHONY: handoff handoff-check handoff-check-bad handoff-commit-bad pin-order $(addprefix handoff-check-,$(REVISIONS))

handoff: $(foreach revision,$(REVISIONS),$(HANDOFF)/$(revision)/manifest.sha256)

# contents of a folder: REVISION
handoff_files = $(DESIGN).gds $(DESIGN).lef $(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib) \
	$(DESIGN).v $(DESIGN)_physical.v $(DESIGN).spef pin_order.csv \
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(DESIGN)_$(mode)_$(corner).sdc)) \
	$(if $(filter 900,$(1)),$(addprefix eco/,$(ECO_SCRIPTS) eco_steps.tcl rounds.rpt)) \
	$(if $(filter 900f,$(1)),$(addprefix eco/,$(FECO_SCRIPTS) eco_steps.tcl rounds.rpt 900f.patch)) \
	$(if $(filter 900s,$(1)),spare_map.txt $(addprefix eco/,$(SPARE_SCRIPTS) eco_steps.tcl 900f.patch)) \
	$(if $(filter 900m,$(1)),spare_map.txt $(addprefix eco/,$(MECO_SCRIPTS) rounds.rpt connections.rpt 900f.patch 900m.patch)) \
	$(if $(filter 1000 1000b 1000c,$(1)),spare_map.txt $(addprefix eco/,900f.patch 900m.patch)) \
	$(if $(filter 1000d,$(1)),spare_map.txt $(addprefix eco/,deco.tcl deco_edit.tcl connections.rpt 900f.patch 900m.patch 1000d.patch)) \
	$(if $(filter 1000b 1000c 1000d,$(1)),chains.txt)

# files written with each finished stage's database
define stage_outputs
$(FLOW)/$(1)/$(DESIGN).v $(FLOW)/$(1)/$(DESIGN).spef $(FLOW)/$(1)/$(DESIGN).def: $(FLOW)/$(1)/$(DESIGN).odb ;
endef
# (the grade's come from its sub-make, scripts/grade.mk)
$(foreach revision,$(filter-out 1000 1000b 1000c 1000d,$(REVISIONS)),$(eval $(call stage_outputs,$(STAGE_$(revision)))))
$(PIN_REPORT): $(FLOW)/2_floorplan/$(DESIGN).odb ;

# pin orders, committed under doc/ and checked against each revision's layout
pin-order: $(PIN_REPORT) $(foreach revision,$(REVISIONS),$(FLOW_$(revision))/$(STAGE_$(revision))/$(DESIGN).def)
	$(foreach revision,$(REVISIONS),python3 scripts/pin_order.py $(PIN_REPORT) $(revision) \
	    $(FLOW_$(revision))/$(STAGE_$(revision))/$(DESIGN).def doc/pin_order_$(revision).csv &&) true

# timing of a stage under an SDC, one corner a run: REVISION, SDC, CORNER, FIGURES (no suffix)
handoff_timing = TIMING_NETLIST=$(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).v TIMING_SPEF=$(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).spef \
	TIMING_SDC=$(2) TIMING_CORNER=$(3) TIMING_FIGURES=$(4).fig CORE_PERIOD_PS=$(PERIOD_$(1)) \
	$(TIMER) scripts/sdc_timing.tcl > $(4).log 2>&1 || { grep -E "Error" $(4).log; exit 1; }
timing_inputs = $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).v $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).spef scripts/sdc_timing.tcl \
	/opt/signoff/sdc.tcl

# commit and state of the checkout, rewritten only when they change
$(HANDOFF_WORK)/checkout.txt: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD; git status --porcelain; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define handoff_revision
$(HANDOFF)/$(1)/manifest.sha256: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) scripts/handoff_manifest.py \
	    $(HANDOFF_WORK)/checkout.txt
	python3 scripts/handoff_manifest.py $(HANDOFF)/$(1) \
	    "$(DESIGN) $(TITLE_$(1)), core clock $(PERIOD_$(1)) ps, from $(FLOW_$(1))/$(STAGE_$(1)) and $(FLOW_$(1))/$(VIEWS_$(1))" \
	    $(call handoff_files,$(1))

$(addprefix $(HANDOFF)/$(1)/$(DESIGN),.gds .v .spef): $(HANDOFF)/$(1)/%: $(FLOW_$(1))/$(STAGE_$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(DESIGN),.lef $(foreach corner,$(CORNERS),_$(corner).lib)): $(HANDOFF)/$(1)/%: $(FLOW_$(1))/$(VIEWS_$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(DESIGN)_physical.v: $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	HANDOFF_DB=$$< HANDOFF_NETLIST=$$@ $$(call layout,$(HANDOFF_WORK)/$(1)/netlist.log,flow/handoff_netlist.tcl)

# the committed pin order is delivered only while the generator still gives it
$(HANDOFF)/$(1)/pin_order.csv: doc/pin_order_$(1).csv $(PIN_REPORT) $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).def \
	    scripts/pin_order.py scripts/pin_shapes.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	python3 scripts/pin_order.py $(PIN_REPORT) $(1) $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).def $(HANDOFF_WORK)/$(1)/pin_order.csv
	cmp -s $(HANDOFF_WORK)/$(1)/pin_order.csv $$< || { echo "FAIL: $$< is not what the pin report gives: make pin-order"; exit 1; }
	cp $$< $$@

$(HANDOFF)/$(1)/eco/%.tcl: flow/%.tcl
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/eco/eco_steps.tcl: tools/eco_steps.tcl
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/eco/%.patch: eco/%.patch
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/eco/rounds.rpt $(HANDOFF)/$(1)/eco/connections.rpt: $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).odb
	@mkdir -p $$(@D)
	cp $(FLOW_$(1))/$(STAGE_$(1))/$$(@F) $$@

# the scan order, where the tree stage stitched the chains again
$(HANDOFF)/$(1)/chains.txt: $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).odb
	@mkdir -p $$(@D)
	cp $(FLOW_$(1))/$(STAGE_$(1))/chains.txt $$@

# the spares that the layout leaves free, less those that the metal-only change used
$(HANDOFF)/$(1)/spare_map.txt: $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).odb scripts/spare_map.py
	@mkdir -p $$(@D)
	python3 scripts/spare_map.py $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).def "$(DESIGN) $(TITLE_$(1)): spare cells free" $$@ \
	    $(if $(filter 16_meco 16_deco,$(STAGE_$(1))),$(FLOW_$(1))/$(STAGE_$(1))/spares_used.txt)
endef
$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

# stand-alone SDC of a mode at a corner: written by the timer from the project's SDC at that corner,
# and delivered once each corner's gives the project SDC's slack there; REVISION, MODE
define handoff_mode
$(HANDOFF_WORK)/$(1)/$(2)/$(DESIGN)_$(2)_%.sdc: $(call timing_inputs,$(1)) constraints/$(DESIGN)_$(2).sdc
	@mkdir -p $$(@D)
	TIMING_WRITE_SDC=$$@ \
	TIMING_TITLE="$(DESIGN), $(2) mode, $(TITLE_$(1)), $$* corner: constraints/$(DESIGN)_$(2).sdc as the timer reads it on $(FLOW_$(1))/$(STAGE_$(1)) at $$*, in ps and fF" \
	    $$(call handoff_timing,$(1),constraints/$(DESIGN)_$(2).sdc,$$*,$$(@D)/project_$$*)

$(HANDOFF_WORK)/$(1)/$(2)/project_%.fig: $(HANDOFF_WORK)/$(1)/$(2)/$(DESIGN)_$(2)_%.sdc ;

$(HANDOFF_WORK)/$(1)/$(2)/handoff_%.fig: $(HANDOFF_WORK)/$(1)/$(2)/$(DESIGN)_$(2)_%.sdc $(call timing_inputs,$(1))
	$$(call handoff_timing,$(1),$$<,$$*,$$(basename $$@))

$(HANDOFF_WORK)/$(1)/$(2)/compare.txt: scripts/compare_timing.py \
	    $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(1)/$(2)/project_$(corner).fig $(HANDOFF_WORK)/$(1)/$(2)/handoff_$(corner).fig)
	python3 scripts/compare_timing.py $$(@D) $(CORNERS) > $$@.new; status=$$$$?; cat $$@.new; test $$$$status -eq 0
	mv $$@.new $$@

$(HANDOFF)/$(1)/$(DESIGN)_$(2)_%.sdc: $(HANDOFF_WORK)/$(1)/$(2)/compare.txt
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/$(1)/$(2)/$(DESIGN)_$(2)_$$*.sdc $$@
endef
$(foreach revision,$(REVISIONS),$(foreach mode,func shift,$(eval $(call handoff_mode,$(revision),$(mode)))))

# the timer runs behind each comparison stay, for the records and the bad inputs
.PRECIOUS: $(HANDOFF_WORK)/%.sdc $(HANDOFF_WORK)/%.fig

# read-backs, each failing on an error or a warning
# the abstract into the layout tool: LEF, PINS, LOG
read_abstract = ABSTRACT_LEF=$(1) ABSTRACT_PINS=$(2) $(call layout,$(3),flow/read_abstract.tcl); \
	grep -E "^abstract|WARNING|ERROR" $(3) | head -5; ! grep -qE "WARNING|ERROR" $(3)

# the timing views into the timer: LIBERTY_FILES, PINS, LOG
read_views = LIBERTY_FILES="$(1)" LIBERTY_PINS=$(2) $(TIMER) scripts/read_liberty.tcl > $(3) 2>&1; status=$$?; \
	grep -E "^liberty|Warning|Error" $(3) | head -5; test $$status -eq 0 && ! grep -qE "Warning|Error" $(3)

# the GDS into KLayout, against the die: GDS, DEF
read_gds = $(PYTHON_EXE) scripts/read_gds.py $(1) $(2) $(DESIGN)

define handoff_check
handoff-check-$(1): $(HANDOFF)/$(1)/manifest.sha256 $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).def flow/read_abstract.tcl \
	    scripts/read_liberty.tcl scripts/read_gds.py scripts/pin_shapes.py
	@mkdir -p $(HANDOFF_WORK)/$(1)/check
	cd $(HANDOFF)/$(1) && sha256sum --check --quiet manifest.sha256 && echo "PASS: $(HANDOFF)/$(1) matches its manifest"
	$(if $(RELEASE_COMMIT),python3 scripts/handoff_manifest.py --check-commit $(RELEASE_COMMIT) $(HANDOFF)/$(1))
	$$(call read_abstract,$(HANDOFF)/$(1)/$(DESIGN).lef,$$$$(grep -m1 '^PINS ' $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).def | cut -d' ' -f2),$(HANDOFF_WORK)/$(1)/check/lef.log)
	$$(call read_views,$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).lib),$$$$(grep -c '^[a-z]*,[0-9]' $(HANDOFF)/$(1)/pin_order.csv),$(HANDOFF_WORK)/$(1)/check/liberty.log)
	$$(call read_gds,$(HANDOFF)/$(1)/$(DESIGN).gds,$(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).def)
	python3 scripts/pin_shapes.py $(HANDOFF)/$(1)/$(DESIGN).lef $(FLOW_$(1))/$(STAGE_$(1))/$(DESIGN).def
	@echo "PASS: every view of $(HANDOFF)/$(1) reads back"
endef
$(foreach revision,$(REVISIONS),$(eval $(call handoff_check,$(revision))))

handoff-check: $(addprefix handoff-check-,$(REVISIONS))

# each read-back and the SDC comparison must fail on a broken copy from the 870 MHz folder: an abstract
# on an unknown layer, an abstract with apb_clk moved by 16 nm, a cut Liberty view, a cut GDS, a
# changed file under the manifest, and an SDC without the output delays of n_sgr_valid
BAD := $(HANDOFF_WORK)/bad
HANDOFF_870 := $(HANDOFF)/870
handoff-check-bad: $(HANDOFF_870)/manifest.sha256 $(HANDOFF_WORK)/870/func/compare.txt handoff-commit-bad
	rm -rf $(BAD) && mkdir -p $(BAD)
	sed 's/LAYER M4 ;/LAYER M42 ;/' $(HANDOFF_870)/$(DESIGN).lef > $(BAD)/unknown_layer.lef
	! ( $(call read_abstract,$(BAD)/unknown_layer.lef,652,$(BAD)/unknown_layer.log) )
	grep -q "undefined layer (M42)" $(BAD)/unknown_layer.log
	sed 's/RECT  0 111.648 0.084 111.672 ;/RECT  0 111.664 0.084 111.688 ;/' $(HANDOFF_870)/$(DESIGN).lef > $(BAD)/moved_pin.lef
	! cmp -s $(HANDOFF_870)/$(DESIGN).lef $(BAD)/moved_pin.lef
	! python3 scripts/pin_shapes.py $(BAD)/moved_pin.lef $(FLOW_870)/$(STAGE_870)/$(DESIGN).def > $(BAD)/moved_pin.log
	cat $(BAD)/moved_pin.log
	grep -q "^FAIL: pin apb_clk" $(BAD)/moved_pin.log
	head -c 300000 $(HANDOFF_870)/$(DESIGN)_fast.lib > $(BAD)/cut.lib
	! ( $(call read_views,$(BAD)/cut.lib,650,$(BAD)/cut_lib.log) )
	head -c 5000000 $(HANDOFF_870)/$(DESIGN).gds > $(BAD)/cut.gds
	! $(call read_gds,$(BAD)/cut.gds,$(FLOW_870)/$(STAGE_870)/$(DESIGN).def)
	cp $(HANDOFF_870)/manifest.sha256 $(HANDOFF_870)/pin_order.csv $(BAD)/
	echo "west,127,spare,input,M4,0.042,1.000" >> $(BAD)/pin_order.csv
	! ( cd $(BAD) && sha256sum --check --quiet --ignore-missing manifest.sha256 )
	mkdir -p $(BAD)/sdc
	cp $(HANDOFF_WORK)/870/func/project_slow.fig $(HANDOFF_WORK)/870/func/project_slow.log $(BAD)/sdc/
	sed '/^set_output_delay .*\[get_ports {n_sgr_valid}\]$$/d' $(HANDOFF_870)/$(DESIGN)_func_slow.sdc > $(BAD)/sdc/dropped.sdc
	test $$(diff $(HANDOFF_870)/$(DESIGN)_func_slow.sdc $(BAD)/sdc/dropped.sdc | grep -c '^<') -eq 2
	$(call handoff_timing,870,$(BAD)/sdc/dropped.sdc,slow,$(BAD)/sdc/handoff_slow)
	! python3 scripts/compare_timing.py $(BAD)/sdc slow > $(BAD)/sdc/compare.log
	cat $(BAD)/sdc/compare.log
	grep -q "^FAIL: .*n_sgr_valid" $(BAD)/sdc/compare.log
	@echo "PASS: every read-back and the SDC comparison fail on their broken inputs"

# the commit check on copies of the 870 MHz manifest, against RELEASE_COMMIT or else HEAD: the copy
# at that commit with a clean tree passes, and those marked dirty, naming the commit's parent, or
# with the commit line removed or unreadable fail
COMMIT_BAD := $(HANDOFF_WORK)/commit_bad
CHECKED_COMMIT := $(or $(RELEASE_COMMIT),HEAD)
# a copy with its own header lines: COPY, LINES
commit_copy = mkdir -p $(COMMIT_BAD)/$(1) && { cat $(COMMIT_BAD)/title; printf '%s\n' $(2); cat $(COMMIT_BAD)/sums; } \
	> $(COMMIT_BAD)/$(1)/manifest.sha256
check_commit = python3 scripts/handoff_manifest.py --check-commit $(CHECKED_COMMIT) $(COMMIT_BAD)/$(1)
# the check on a copy, which must fail with a message: COPY, MESSAGE
failing_commit = ! $(call check_commit,$(1)) 2> $(COMMIT_BAD)/$(1).log; status=$$?; \
	cat $(COMMIT_BAD)/$(1).log; test $$status -eq 0 && grep -q "^FAIL: .*$(2)" $(COMMIT_BAD)/$(1).log
handoff-commit-bad: $(HANDOFF_870)/manifest.sha256 scripts/handoff_manifest.py
	rm -rf $(COMMIT_BAD) && mkdir -p $(COMMIT_BAD)
	head -1 $< > $(COMMIT_BAD)/title
	grep -v '^#' $< > $(COMMIT_BAD)/sums
	commit=$$(git rev-parse --verify "$(CHECKED_COMMIT)^{commit}") && \
	parent=$$(git rev-parse --verify "$$commit^") && \
	$(call commit_copy,clean,"# commit $$commit" "# tree clean") && \
	$(call commit_copy,dirty,"# commit $$commit" "# tree dirty: 1 paths differ from the commit" "#    M README.md") && \
	$(call commit_copy,parent,"# commit $$parent" "# tree clean") && \
	$(call commit_copy,no_commit,"# tree clean") && \
	$(call commit_copy,unreadable,"# commit $$(echo $$commit | cut -c1-12)" "# tree clean")
	$(call check_commit,clean)
	$(call failing_commit,dirty,a dirty tree)
	$(call failing_commit,parent,not the release's)
	$(call failing_commit,no_commit,no commit line)
	$(call failing_commit,unreadable,no commit line)
	@echo "PASS: the commit check fails on a dirty tree, another commit and a missing or unreadable commit line"
