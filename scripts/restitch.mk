# scan check on a stale chain report
# a netlist whose chains the tree stage stitched again, read with the global placement's report,
# must fail the link trace; the shift simulation must still reach its summary, or nothing was checked
STALE_REPORT ?= $(FLOW)/6_scan_stitch/chains.txt
STALE = $(SCAN)/stale

.PHONY: scan-stale-bad

scan-stale-bad: override SCAN_REPORT = $(STALE_REPORT)
scan-stale-bad: $(SCAN_NETLIST) $(STALE_REPORT) $(CELL_COPIES) tests/scan_shift_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN)
	rm -f $(STALE).out $(STALE).log $(STALE).expected
	! $(call scan_shift,stale,$(SCAN_NETLIST)) > $(STALE).out 2>&1
	cat $(STALE).out
	grep -q '^scan netlist: chain [0-9]*: net .* comes from .*, the report has ' $(STALE).out
	grep -q '^scan netlist: FAIL' $(STALE).out
	grep -q '^scan chains: [0-9]* of 16 ' $(STALE).log
