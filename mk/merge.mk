# ============================================================================
# merge.mk  --  seam merger: smoke test and out-of-context timing
# ============================================================================
MERGE_RTL   := rtl/common/ccu_pkg.sv rtl/merge/merge_pkg.sv rtl/merge/merge_ram.sv rtl/merge/seam_merger.sv
MERGE_TB    := tb/merge_smoke
MERGE_BUILD := $(BUILD)/merge
MERGE_OOC   := $(MERGE_BUILD)/ooc

RTL_FILES += rtl/merge/merge_pkg.sv rtl/merge/merge_ram.sv rtl/merge/seam_merger.sv
TESTS     += test-merge-smoke
FULL      += merge-ooc

.PHONY: test-merge-smoke merge-ooc

# ---------------------------------------------------------------- smoke test
test-merge-smoke:
	mkdir -p $(MERGE_BUILD)
	verilator --lint-only -Wall --top-module seam_merger rtl/merge/lint.vlt $(MERGE_RTL) \
	    > $(MERGE_BUILD)/lint.log 2>&1 || true
	@! grep -q '%Warning\|%Error' $(MERGE_BUILD)/lint.log \
	    || { cat $(MERGE_BUILD)/lint.log; echo "FAIL merge-lint"; exit 1; }
	@echo "PASS merge-lint"
	TMPDIR=/tmp yosys -q -p "read_slang $(MERGE_RTL) --top seam_merger; hierarchy -check" \
	    > $(MERGE_BUILD)/slang.log 2>&1 || { cat $(MERGE_BUILD)/slang.log; echo "FAIL merge-slang"; exit 1; }
	@echo "PASS merge-slang"
	verilator --binary --timing -Wall -Wno-fatal --top-module merge_smoke_tb -Mdir $(MERGE_BUILD)/obj_tb \
	    -o merge_smoke_tb $(MERGE_RTL) $(MERGE_TB)/merge_smoke_tb.sv > $(MERGE_BUILD)/verilate.log 2>&1 \
	    || { tail -n 30 $(MERGE_BUILD)/verilate.log; echo "FAIL merge-verilate"; exit 1; }
	$(MERGE_BUILD)/obj_tb/merge_smoke_tb | tee $(MERGE_BUILD)/smoke.log
	@grep -q '^PASS merge-smoke' $(MERGE_BUILD)/smoke.log
	$(MERGE_BUILD)/obj_tb/merge_smoke_tb $$(grep -v '^#' tests/cases/merge_smoke_wrong_charge.args) \
	    > $(MERGE_BUILD)/wrong_charge.log 2>&1 || true
	@grep -q '^error: pair: q ' $(MERGE_BUILD)/wrong_charge.log && grep -q '^FAIL merge-smoke' $(MERGE_BUILD)/wrong_charge.log \
	    || { cat $(MERGE_BUILD)/wrong_charge.log; echo "FAIL merge-wrong-charge: a wrong expectation passed"; exit 1; }
	@echo "PASS merge-wrong-charge"
	iverilog -g2012 -s merge_smoke_tb -o $(MERGE_BUILD)/merge_smoke_tb.vvp $(MERGE_RTL) $(MERGE_TB)/merge_smoke_tb.sv \
	    > $(MERGE_BUILD)/icarus_build.log 2>&1 || { cat $(MERGE_BUILD)/icarus_build.log; echo "FAIL merge-icarus"; exit 1; }
	vvp -n $(MERGE_BUILD)/merge_smoke_tb.vvp | tee $(MERGE_BUILD)/icarus.log
	@grep -q '^PASS merge-smoke' $(MERGE_BUILD)/icarus.log
	verilator --binary --timing -Wall -Wno-fatal --top-module merge_rate_tb -Mdir $(MERGE_BUILD)/obj_rate \
	    -o merge_rate_tb $(MERGE_RTL) $(MERGE_TB)/merge_rate_tb.sv > $(MERGE_BUILD)/verilate_rate.log 2>&1 \
	    || { tail -n 30 $(MERGE_BUILD)/verilate_rate.log; echo "FAIL merge-rate-verilate"; exit 1; }
	$(MERGE_BUILD)/obj_rate/merge_rate_tb | tee $(MERGE_BUILD)/rate.log
	@grep -q '^PASS merge-rate' $(MERGE_BUILD)/rate.log
	$(MERGE_BUILD)/obj_rate/merge_rate_tb $$(grep -v '^#' tests/cases/merge_rate_strict.args) \
	    > $(MERGE_BUILD)/rate_strict.log 2>&1 || true
	@grep -q '^FAIL merge-rate: .* (at least 41)' $(MERGE_BUILD)/rate_strict.log \
	    || { cat $(MERGE_BUILD)/rate_strict.log; echo "FAIL merge-rate-strict: an impossible rate passed"; exit 1; }
	@echo "PASS merge-rate-strict"
	verilator --binary --timing -Wall -Wno-fatal --top-module merge_random_tb -Mdir $(MERGE_BUILD)/obj_random \
	    -o merge_random_tb $(MERGE_RTL) $(MERGE_TB)/merge_random_tb.sv > $(MERGE_BUILD)/verilate_random.log 2>&1 \
	    || { tail -n 30 $(MERGE_BUILD)/verilate_random.log; echo "FAIL merge-random-verilate"; exit 1; }
	for run in "+seed=1 +spread=20" "+seed=2 +spread=60" "+seed=3 +spread=120"; do \
	    $(MERGE_BUILD)/obj_random/merge_random_tb $$run; done | tee $(MERGE_BUILD)/random.log
	@test $$(grep -c '^PASS merge-random' $(MERGE_BUILD)/random.log) -eq 3
	$(MERGE_BUILD)/obj_random/merge_random_tb $$(grep -v '^#' tests/cases/merge_random_lose.args) \
	    > $(MERGE_BUILD)/random_lose.log 2>&1 || true
	@grep -q '^error: chip 0: ' $(MERGE_BUILD)/random_lose.log && grep -q '^FAIL merge-random' $(MERGE_BUILD)/random_lose.log \
	    || { cat $(MERGE_BUILD)/random_lose.log; echo "FAIL merge-random-lose: a lost hit passed"; exit 1; }
	@echo "PASS merge-random-lose"
	@if python3 $(MERGE_TB)/ooc_check.py tests/cases/merge_ooc_unrouted.log > $(MERGE_BUILD)/unrouted.log; then \
	    echo "FAIL merge-ooc-check: an unrouted log passed"; exit 1; fi
	@echo "PASS merge-ooc-check"
	@echo "PASS test-merge-smoke"

# ---------------------------------------------------------------- out-of-context timing
$(MERGE_OOC)/merger.json: $(MERGE_RTL)
	mkdir -p $(MERGE_OOC)
	TMPDIR=/tmp yosys -l $(MERGE_OOC)/synth.log -p "read_slang $(MERGE_RTL) --top seam_merger; \
	    synth_ecp5 -top seam_merger -nowidelut -json $@; tee -o $(MERGE_OOC)/stat.txt stat"

merge-ooc: $(MERGE_OOC)/merger.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 80 --seed 1 \
	    --json $< --report $(MERGE_OOC)/report.json --log $(MERGE_OOC)/pnr.log > /dev/null 2>&1 || true
	python3 $(MERGE_TB)/ooc_check.py $(MERGE_OOC)/pnr.log
