# estimate of an idle engine's power on the grade's final layouts (run q05)
idle_goal := $(.DEFAULT_GOAL)

IDLE := build/idle
IDLE_REVISIONS := 1000b 1000c
IDLE_FLOW_1000b := build/flow_1000b
IDLE_FLOW_1000c := build/flow_1000c
IDLE_STAGE := 15_spare
IDLE_SETTLE_CYCLES := 1000
IDLE_WINDOW_CYCLES := 2000
IDLE_INPUTS := tests/idle_tb.sv flow/idle_power.tcl scripts/idle_census.py scripts/idle_table.py \
	$(SRAM_MODELS) $(CELL_COPIES)

.PHONY: idle-power

# simulation, census of the dump and power of one revision: REVISION
# the layouts are read as built and never rebuilt here, so a missing stage fails the run
idle_run = stage=$(IDLE_FLOW_$(1))/$(IDLE_STAGE)/$(DESIGN); out=$(IDLE)/$(1); \
	for file in $$stage.v $$stage.odb $$stage.spef; do \
	    test -f $$file || { echo "FAIL: $$file is missing: build revision $(1) first"; exit 1; }; \
	done; \
	rm -rf $$out && mkdir -p $$out; \
	start=$$(date +%s); \
	$(call netlist_simulation,$$out/idle.log,idle_tb,tests/idle_tb.sv $$stage.v $(SRAM_MODELS),$(CELL_MODELS),+vcd=$$out/idle.vcd \
	    +settle_cycles=$(IDLE_SETTLE_CYCLES) +window_cycles=$(IDLE_WINDOW_CYCLES)) \
	    || { tail -5 $$out/idle.log; echo "FAIL: $(1): the idle run did not end cleanly"; exit 1; }; \
	grep -q '^IDLE PASS$$' $$out/idle.log || { grep -m 5 'ERROR' $$out/idle.log; echo "FAIL: $(1): no IDLE PASS"; exit 1; }; \
	window=$$(sed -n 's/^idle window: \([0-9]*\) ps to \([0-9]*\) ps, .*/\1 \2/p' $$out/idle.log); \
	set -- $$window; test -n "$$2" || { echo "FAIL: $(1): no idle window in $$out/idle.log"; exit 1; }; \
	test -s $$out/idle.vcd || { echo "FAIL: $(1): no dump"; exit 1; }; \
	echo "idle: $(1) simulated in $$(($$(date +%s) - start)) s, window $$1 to $$2 ps"; \
	python3 scripts/idle_census.py $$stage.v $$out/idle.vcd $$1 $$2 $(IDLE_WINDOW_CYCLES) $$out/dump_gates.tsv \
	    > $$out/census.rpt || { cat $$out/census.rpt; exit 1; }; \
	cat $$out/census.rpt; \
	start=$$(date +%s); \
	FLOW_DIR=$(IDLE_FLOW_$(1)) IDLE_STAGE=$(IDLE_STAGE) CORE_PERIOD_PS=1000 IDLE_OUT=$$out IDLE_VCD=$$out/idle.vcd \
	    IDLE_SCOPE=idle_tb/dut IDLE_BEGIN=$$1 IDLE_END=$$2 $(call layout,$$out/power.log,flow/idle_power.tcl); \
	grep -q '^idle_power: done' $$out/power.log || { echo "FAIL: $(1): flow/idle_power.tcl did not finish"; exit 1; }; \
	echo "idle: $(1) power in $$(($$(date +%s) - start)) s"

idle-power: $(IDLE_INPUTS)
	@$(foreach revision,$(IDLE_REVISIONS),{ $(call idle_run,$(revision)); } &&) true
	@python3 scripts/idle_table.py $(foreach revision,$(IDLE_REVISIONS),$(revision)=$(IDLE)/$(revision)) \
	    > $(IDLE)/table.rpt; status=$$?; cat $(IDLE)/table.rpt; test $$status -eq 0

.DEFAULT_GOAL := $(idle_goal)
