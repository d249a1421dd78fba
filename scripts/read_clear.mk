# release 1.3.1: the read_clear run's stimulus corrected in the 900f patch, checked on the applied
# copies against release 1.3 and run at every core period that the project signs off
# an included rule must not become the default goal
read_clear_goal := $(.DEFAULT_GOAL)

# the release whose patched RTL the corrected patches must give byte for byte
PATCH_REF := f3b646d
READ_CLEAR := build/read_clear
READ_CLEAR_PERIODS := 1.0 1.1111 1.1494

.PHONY: patch-check patch-check-bad read-clear-periods read-clear-counts-bad

# every RTL file and SRAM model of both applied copies equal to release 1.3's, each patched bench
# different only inside the read_clear run's stimulus tasks, and every hunk at its own line
patch-check:
	python3 scripts/patch_check.py $(PATCH_REF)

# each must fail: an RTL line of the 900f patch changed, a bench line outside the run's tasks
# changed, and release 1.3's 900m patch, whose last bench hunk lands 17 lines off on the corrected
# 900f bench
patch-check-bad:
	@rm -rf $(READ_CLEAR)/bad && mkdir -p $(READ_CLEAR)/bad
	@sed '0,/^+  output logic        count_clear,/s//+  output logic        count_clear,  \/\/ changed/' \
	    eco/900f.patch > $(READ_CLEAR)/bad/rtl_line.patch
	@sed '0,/^+    query_junk <= junk;/s//+    query_junk <= junk;  \/\/ changed/' eco/900f.patch > $(READ_CLEAR)/bad/bench_line.patch
	@git show $(PATCH_REF):eco/900m.patch > $(READ_CLEAR)/bad/old_900m.patch
	@status=0; \
	for case in rtl_line bench_line old_900m; do \
	    if cmp -s $(READ_CLEAR)/bad/$$case.patch eco/900f.patch || cmp -s $(READ_CLEAR)/bad/$$case.patch eco/900m.patch; then \
	        echo "FAIL: the bad input $$case is a copy of a project patch"; status=1; continue; fi; \
	    case $$case in old_900m) args="--m900 $(READ_CLEAR)/bad/$$case.patch";; *) args="--f900 $(READ_CLEAR)/bad/$$case.patch";; esac; \
	    python3 scripts/patch_check.py $(PATCH_REF) $$args > $(READ_CLEAR)/bad/$$case.log 2>&1; \
	    if [ $$? -ne 0 ] && grep -q '^PATCH CHECK FAIL' $(READ_CLEAR)/bad/$$case.log; then \
	        echo "fails as it must: $$case: $$(grep -m1 '^FAIL' $(READ_CLEAR)/bad/$$case.log)"; \
	    else echo "FAIL: $$case passed, see $(READ_CLEAR)/bad/$$case.log"; status=1; fi; \
	done; exit $$status

# the read_clear run on the RTL of both patched copies, with release 1.3's patches and with the
# corrected ones, at each period; the counts of clears that met an event, in one table
READ_CLEAR_LOG = $(READ_CLEAR)/runs/$(1)_$(2)_$(3).log
read-clear-periods: $(FECO_SRC)/applied $(MECO_SRC)/applied
	@rm -rf $(READ_CLEAR)/ref $(READ_CLEAR)/runs && mkdir -p $(READ_CLEAR)/ref/tree $(READ_CLEAR)/runs
	@git archive $(PATCH_REF) rtl tb eco | tar -x -C $(READ_CLEAR)/ref/tree
	@mkdir -p $(READ_CLEAR)/ref/900f && cp -r $(READ_CLEAR)/ref/tree/rtl $(READ_CLEAR)/ref/tree/tb $(READ_CLEAR)/ref/900f/ \
	    && patch -s -p1 -d $(READ_CLEAR)/ref/900f < $(READ_CLEAR)/ref/tree/eco/900f.patch
	@mkdir -p $(READ_CLEAR)/ref/900m && cp -r $(READ_CLEAR)/ref/900f/rtl $(READ_CLEAR)/ref/900f/tb $(READ_CLEAR)/ref/900m/ \
	    && patch -s -p1 -d $(READ_CLEAR)/ref/900m < $(READ_CLEAR)/ref/tree/eco/900m.patch
	@for side in ref now; do for copy in 900f 900m; do \
	    case $$side.$$copy in ref.*) dir=$(READ_CLEAR)/ref/$$copy;; now.900f) dir=$(FECO_SRC);; now.900m) dir=$(MECO_SRC);; esac; \
	    for period in $(READ_CLEAR_PERIODS); do \
	        log=$(READ_CLEAR)/runs/$${side}_$${copy}_$$period.log; \
	        $(call simulation,$$log,dab_tb,,$$dir/tb/dab_tb.sv tests/reset_x_icg.sv $(addprefix $$dir/,$(RTL) $(SRAM_MODELS)),+test=read_clear +period_ns=$$period); \
	        echo "ran: $$side patches, $$copy copy, $$period ns: $$(grep -m1 '^BENCH' $$log)"; \
	    done; done; done
	@python3 scripts/read_clear_counts.py $(READ_CLEAR)/runs > $(READ_CLEAR)/counts.txt; status=$$?; \
	    cat $(READ_CLEAR)/counts.txt; exit $$status

# the count table must fail on release 1.3's logs given as the corrected patches' own (the 1.0 ns
# runs fall short), and on a log cut before its counts
read-clear-counts-bad:
	@test -d $(READ_CLEAR)/runs || { echo "FAIL: no logs of make read-clear-periods in $(READ_CLEAR)/runs"; exit 1; }
	@rm -rf $(READ_CLEAR)/bad_counts && mkdir -p $(READ_CLEAR)/bad_counts/short $(READ_CLEAR)/bad_counts/cut
	@for log in $(READ_CLEAR)/runs/ref_*.log; do name=$$(basename $$log); \
	    cp $$log $(READ_CLEAR)/bad_counts/short/now_$${name#ref_}; done
	@for log in $(READ_CLEAR)/runs/now_*.log; do \
	    grep -v 'COUNTER_RC\[6\] read' $$log > $(READ_CLEAR)/bad_counts/cut/$$(basename $$log); done
	@status=0; for case in short cut; do \
	    python3 scripts/read_clear_counts.py $(READ_CLEAR)/bad_counts/$$case > $(READ_CLEAR)/bad_counts/$$case.txt 2>&1; \
	    if [ $$? -ne 0 ] && grep -q '^READ_CLEAR COUNTS FAIL' $(READ_CLEAR)/bad_counts/$$case.txt; then \
	        echo "fails as it must: $$case: $$(grep -m1 '^FAIL' $(READ_CLEAR)/bad_counts/$$case.txt)"; \
	    else echo "FAIL: the count table passed on $$case, see $(READ_CLEAR)/bad_counts/$$case.txt"; status=1; fi; \
	done; exit $$status

.DEFAULT_GOAL := $(read_clear_goal)
