# synthesis: OUT_DIR, CHANNELS_PER_CYCLE, SDC, SOURCES
synthesis = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/log 2>&1 \
	|| { grep -E "ERROR|FLOW-040" $(1)/log; exit 1; }

# place and route: LOG, SCRIPT
layout = laypnr -exit -no_splash -threads 8 -log $(1) $(2) > /dev/null \
	|| { grep -E "ERROR|Error|FAIL" $(1); exit 1; }
