# ============================================================================
# divide.mk  --  centroid divider: smoke test and out-of-context timing
# ============================================================================
DIVIDE_RTL   := rtl/common/ccu_pkg.sv $(sort $(wildcard rtl/divide/*.sv))
DIVIDE_TB    := tb/divide_smoke
DIVIDE_BUILD := $(BUILD)/divide
DIVIDE_OOC   := $(DIVIDE_BUILD)/ooc

RTL_FILES += $(sort $(wildcard rtl/divide/*.sv))
TESTS     += test-divide-smoke
FULL      += divide-ooc divide-sweep-rtl

.PHONY: test-divide-smoke divide-ooc divide-sweep-rtl

# ---------------------------------------------------------------- smoke test
$(DIVIDE_BUILD)/divider_check: $(DIVIDE_TB)/divider_check.cpp
	mkdir -p $(DIVIDE_BUILD)
	g++ -O2 -std=c++17 -Wall -Wextra -pthread $< -o $@

test-divide-smoke: $(DIVIDE_BUILD)/divider_check
	verilator --lint-only -Wall --top-module centroid_divider $(DIVIDE_TB)/lint.vlt $(DIVIDE_RTL) \
	    > $(DIVIDE_BUILD)/lint.log 2>&1 || true
	@! grep -q '%Warning\|%Error' $(DIVIDE_BUILD)/lint.log \
	    || { cat $(DIVIDE_BUILD)/lint.log; echo "FAIL divide-lint"; exit 1; }
	@echo "PASS divide-lint"
	TMPDIR=/tmp yosys -q -p "read_slang $(DIVIDE_RTL) --top centroid_divider; hierarchy -check" \
	    > $(DIVIDE_BUILD)/slang.log 2>&1 || { cat $(DIVIDE_BUILD)/slang.log; echo "FAIL divide-slang"; exit 1; }
	@echo "PASS divide-slang"
	$(DIVIDE_BUILD)/divider_check sweep 1
	@echo "PASS divide-sweep"
	@if $(DIVIDE_BUILD)/divider_check --weakened sweep 97 > $(DIVIDE_BUILD)/weakened.log 2>&1; then \
	    echo "FAIL divide-sweep-planted: a weakened reciprocal passed"; exit 1; fi
	@echo "PASS divide-sweep-planted"
	$(DIVIDE_BUILD)/divider_check vectors 5000 1 > $(DIVIDE_BUILD)/smoke.vec
	verilator --binary --timing -Wall -Wno-fatal --top-module divider_tb -Mdir $(DIVIDE_BUILD)/obj_tb \
	    -o divider_tb $(DIVIDE_RTL) $(DIVIDE_TB)/divider_tb.sv > $(DIVIDE_BUILD)/verilate.log 2>&1 \
	    || { tail -n 30 $(DIVIDE_BUILD)/verilate.log; echo "FAIL divide-verilate"; exit 1; }
	$(DIVIDE_BUILD)/obj_tb/divider_tb +vectors=$(DIVIDE_BUILD)/smoke.vec | tee $(DIVIDE_BUILD)/smoke.log
	@grep -q '^PASS divide-smoke' $(DIVIDE_BUILD)/smoke.log
	$(DIVIDE_BUILD)/obj_tb/divider_tb +vectors=tests/cases/divide_corrupt.vec \
	    > $(DIVIDE_BUILD)/corrupt.log 2>&1 || true
	@grep -q '^error: record .*, expected ' $(DIVIDE_BUILD)/corrupt.log && grep -q '^FAIL' $(DIVIDE_BUILD)/corrupt.log \
	    || { cat $(DIVIDE_BUILD)/corrupt.log; echo "FAIL divide-corrupt: a wrong expectation passed"; exit 1; }
	@echo "PASS divide-corrupt"
	@if python3 $(DIVIDE_TB)/ooc_check.py tests/cases/divide_ooc_unrouted.log > $(DIVIDE_BUILD)/unrouted.log; then \
	    echo "FAIL divide-ooc-check: an unrouted log passed"; exit 1; fi
	@echo "PASS divide-ooc-check"
	$(DIVIDE_BUILD)/divider_check vectors 1500 2 > $(DIVIDE_BUILD)/icarus.vec
	iverilog -g2012 -s divider_tb -o $(DIVIDE_BUILD)/divider_tb.vvp $(DIVIDE_RTL) $(DIVIDE_TB)/divider_tb.sv
	vvp -n $(DIVIDE_BUILD)/divider_tb.vvp +vectors=$(DIVIDE_BUILD)/icarus.vec | tee $(DIVIDE_BUILD)/icarus.log
	@grep -q '^PASS divide-smoke' $(DIVIDE_BUILD)/icarus.log
	$(MAKE) --no-print-directory $(DIVIDE_BUILD)/obj_sweep/divider_sweep_tb
	$(DIVIDE_BUILD)/obj_sweep/divider_sweep_tb +stride=4099 | tee $(DIVIDE_BUILD)/sweep_short.log
	@grep -q '^PASS divide-sweep-rtl' $(DIVIDE_BUILD)/sweep_short.log
	iverilog -g2012 -s divider_sweep_tb -o $(DIVIDE_BUILD)/divider_sweep_tb.vvp $(DIVIDE_RTL) \
	    $(DIVIDE_TB)/divider_sweep_tb.sv
	vvp -n $(DIVIDE_BUILD)/divider_sweep_tb.vvp +stride=65537 | tee $(DIVIDE_BUILD)/sweep_icarus.log
	@grep -q '^PASS divide-sweep-rtl' $(DIVIDE_BUILD)/sweep_icarus.log
	@echo "PASS test-divide-smoke"

# ---------------------------------------------------------------- every q through the RTL
$(DIVIDE_BUILD)/obj_sweep/divider_sweep_tb: $(DIVIDE_RTL) $(DIVIDE_TB)/divider_sweep_tb.sv
	verilator --binary --timing -Wall -Wno-fatal --top-module divider_sweep_tb -Mdir $(DIVIDE_BUILD)/obj_sweep \
	    -o divider_sweep_tb $(DIVIDE_RTL) $(DIVIDE_TB)/divider_sweep_tb.sv > $(DIVIDE_BUILD)/verilate_sweep.log 2>&1 \
	    || { tail -n 30 $(DIVIDE_BUILD)/verilate_sweep.log; echo "FAIL divide-verilate-sweep"; exit 1; }

divide-sweep-rtl: $(DIVIDE_BUILD)/obj_sweep/divider_sweep_tb
	$< +stride=1 | tee $(DIVIDE_BUILD)/sweep_full.log
	@grep -q '^PASS divide-sweep-rtl' $(DIVIDE_BUILD)/sweep_full.log

# ---------------------------------------------------------------- out-of-context timing
# Ports stay inside the fabric. A second run wraps the array in registers on
# its valid and ready ports, because nextpnr leaves port paths untimed and the
# stall fans out to every clock enable.
DIVIDE_HARNESS := $(DIVIDE_TB)/ooc_harness.sv

$(DIVIDE_OOC)/divider.json: $(DIVIDE_RTL)
	mkdir -p $(DIVIDE_OOC)
	TMPDIR=/tmp yosys -l $(DIVIDE_OOC)/synth.log -p "read_slang $(DIVIDE_RTL) --top centroid_divider; \
	    synth_ecp5 -top centroid_divider -nowidelut -json $@; tee -o $(DIVIDE_OOC)/stat.txt stat"

$(DIVIDE_OOC)/harness.json: $(DIVIDE_RTL) $(DIVIDE_HARNESS)
	mkdir -p $(DIVIDE_OOC)
	TMPDIR=/tmp yosys -l $(DIVIDE_OOC)/harness_synth.log -p "read_slang $(DIVIDE_RTL) $(DIVIDE_HARNESS) \
	    --top divider_ooc_harness; synth_ecp5 -top divider_ooc_harness -nowidelut -json $@"

divide-ooc: $(DIVIDE_OOC)/divider.json $(DIVIDE_OOC)/harness.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 80 --seed 1 \
	    --json $(DIVIDE_OOC)/divider.json --report $(DIVIDE_OOC)/report.json --log $(DIVIDE_OOC)/pnr.log
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 80 --seed 1 \
	    --json $(DIVIDE_OOC)/harness.json --log $(DIVIDE_OOC)/harness_pnr.log
	python3 $(DIVIDE_TB)/ooc_check.py $(DIVIDE_OOC)/pnr.log
	python3 $(DIVIDE_TB)/ooc_check.py $(DIVIDE_OOC)/harness_pnr.log
