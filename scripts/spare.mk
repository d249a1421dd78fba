# spare cells on the routed 900f layout, for metal-only changes after tape-out
spare_goal := $(.DEFAULT_GOAL)

.PHONY: spare spare-bad spare-picture

# the stage that the spares go onto, and the one whose chain report they keep: the 900f layout for
# the 900s revision, others for a revision of its own (scripts/grade_settings.mk)
SPARE_START ?= 14_feco
SPARE_CHAINS ?= $(SPARE_START)
# (the stitched chain report has its rule in scripts/feco.mk)
ifneq ($(SPARE_CHAINS),6_scan_stitch)
$(FLOW)/$(SPARE_CHAINS)/chains.txt: $(FLOW)/$(SPARE_CHAINS)/$(DESIGN).odb ;
endif
$(FLOW)/15_spare/inputs.sha256: flow/spare.tcl flow/clock_report.tcl $(TIMING) $(FLOW)/$(SPARE_START)/$(DESIGN).odb \
	$(FLOW)/$(SPARE_CHAINS)/chains.txt

$(FLOW)/15_spare/$(DESIGN).odb: $(FLOW)/15_spare/inputs.sha256
	$(call layout,$(@D)/log,flow/spare.tcl)

spare: $(FLOW)/15_spare/$(DESIGN).odb $(FLOW)/15_spare/$(DESIGN).gds

# the stage must stop on a grid that leaves a register too far from every cluster: at an 80 um
# pitch the center's lattice alone reaches about 28 um
spare-bad: $(FLOW)/14_feco/$(DESIGN).odb flow/spare.tcl
	@mkdir -p $(FLOW)/15_spare_bad
	! SPARE_STAGE=spare_bad SPARE_PITCH=80 $(call layout,$(FLOW)/15_spare_bad/log,flow/spare.tcl)
	grep "from the nearest spare cluster" $(FLOW)/15_spare_bad/log

# where the spare clusters stand, against the 900f layout
spare-picture: $(FLOW)/15_spare/$(DESIGN).odb $(FLOW)/14_feco/$(DESIGN).odb scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --spares $(FLOW)/14_feco/$(DESIGN).def $(FLOW)/15_spare/$(DESIGN).def \
	    doc/layout_900s_spares.png $(LEFS)

.DEFAULT_GOAL := $(spare_goal)
