# synthesis: OUT_DIR, CHANNELS_PER_CYCLE, SDC, SOURCES
synthesis = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/log 2>&1 \
	|| { grep -E "ERROR|FLOW-040" $(1)/log; exit 1; }

# place and route: LOG, SCRIPT
LAYOUT_THREADS ?= 8
layout = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(1) $(2) > /dev/null \
	|| { grep -E "ERROR|Error|FAIL" $(1); exit 1; }

# equivalence with the rtl in functional mode: WORK_DIR, NETLIST, STAGES, CHANNELS_PER_CYCLE, SOURCES
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# the same on a netlist with a known fault, which passes only when a difference is found:
# no answer within the budget, or a run that was refused, shows nothing
equivalence_differs = tools/equiv.sh $(1) $(2) $(3) $(4) $(5); test $$? -eq 1

# simulation in four states: LOG, TOP, PARAMETERS (NAME=VALUE), SOURCES, PLUSARGS
simulation = poppy sim --threads 4 --seed 1 --top $(2) $(addprefix -G ,$(3)) $(4) $(5) > $(1) 2>&1

# a netlist from unknown flop states, its cell models read as libraries and their timing off:
# LOG, TOPS, SOURCES, CELL_MODELS, PLUSARGS
netlist_simulation = poppy sim --threads 4 --seed 1 -nospecify $(addprefix --top ,$(2)) $(3) $(addprefix -v ,$(4)) $(5) > $(1) 2>&1

# the rtl with every unit kept whole, for the size report only: OUT_DIR, CHANNELS_PER_CYCLE, SDC, SOURCES
unit_synthesis = gatesyn tools/synth_units.tcl $(1) $(2) $(3) $(4) > $(1)/log 2>&1 || { grep -E "ERROR" $(1)/log; exit 1; }
