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
