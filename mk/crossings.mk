# ============================================================================
# crossings.mk  --  clock-crossing check of the netlist and routed delays
# ============================================================================
CROSSINGS_BUILD := $(BUILD)/crossings
CROSSINGS_CASES := tests/cases/crossings

TESTS += test-crossings

.PHONY: test-crossings

# ---------------------------------------------------------------- check's own cases
# The direct case and the slow report must fail, the synchronized case with
# the fast report must pass.
$(CROSSINGS_BUILD)/%.json: $(CROSSINGS_CASES)/%.sv rtl/common/sync_bits.sv
	@mkdir -p $(CROSSINGS_BUILD)
	yosys -q -l $(CROSSINGS_BUILD)/$*.log -p "read_slang rtl/common/sync_bits.sv $< --top $*; \
	    synth_ecp5 -top $* -nowidelut -json $@" > /dev/null

test-crossings: $(CROSSINGS_BUILD)/direct.json $(CROSSINGS_BUILD)/synced.json
	scripts/check_crossings.py $(CROSSINGS_BUILD)/synced.json $(CROSSINGS_CASES)/table.rst \
	    $(CROSSINGS_CASES)/report_fast.json > $(CROSSINGS_BUILD)/synced.out 2>&1 \
	    || { cat $(CROSSINGS_BUILD)/synced.out; echo "FAIL test-crossings: synchronized case"; exit 1; }
	! scripts/check_crossings.py $(CROSSINGS_BUILD)/direct.json $(CROSSINGS_CASES)/table.rst \
	    > $(CROSSINGS_BUILD)/direct.out 2>&1
	@grep -q 'unsynchronized clk_a -> clk_b' $(CROSSINGS_BUILD)/direct.out \
	    || { cat $(CROSSINGS_BUILD)/direct.out; echo "FAIL test-crossings: direct case not caught"; exit 1; }
	! scripts/check_crossings.py $(CROSSINGS_BUILD)/synced.json $(CROSSINGS_CASES)/table.rst \
	    $(CROSSINGS_CASES)/report_slow.json > $(CROSSINGS_BUILD)/slow.out 2>&1
	@grep -q 'MISSES' $(CROSSINGS_BUILD)/slow.out \
	    || { cat $(CROSSINGS_BUILD)/slow.out; echo "FAIL test-crossings: slow report not caught"; exit 1; }
	@echo "PASS test-crossings"

# ---------------------------------------------------------------- run judge
# A log whose clocks all pass must pass, one with clk_core below 80 MHz must
# fail, and so must a run folder without a log.
TESTS += test-pnr-summary
.PHONY: test-pnr-summary

test-pnr-summary:
	@rm -rf $(CROSSINGS_BUILD)/pnr && mkdir -p $(CROSSINGS_BUILD)/pnr/empty
	cp -r tests/cases/pnr/good tests/cases/pnr/slow $(CROSSINGS_BUILD)/pnr/
	scripts/pnr_summary.py $(CROSSINGS_BUILD)/pnr/good > $(CROSSINGS_BUILD)/pnr/good.out \
	    || { cat $(CROSSINGS_BUILD)/pnr/good.out; echo "FAIL test-pnr-summary: good case"; exit 1; }
	! scripts/pnr_summary.py $(CROSSINGS_BUILD)/pnr/slow > $(CROSSINGS_BUILD)/pnr/slow.out
	@grep -q 'clk_core at 75.50 MHz misses' $(CROSSINGS_BUILD)/pnr/slow.out \
	    || { cat $(CROSSINGS_BUILD)/pnr/slow.out; echo "FAIL test-pnr-summary: slow case not caught"; exit 1; }
	! scripts/pnr_summary.py $(CROSSINGS_BUILD)/pnr/empty > $(CROSSINGS_BUILD)/pnr/empty.out
	@echo "PASS test-pnr-summary"
