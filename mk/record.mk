# ============================================================================
# record.mk  --  record path lint, smoke test, synthesis and timing
# ============================================================================
RECORD_RTL  := rtl/record/record_pkg.sv \
               $(filter-out rtl/record/record_pkg.sv,$(sort $(wildcard rtl/record/*.sv)))
RECORD_DIR  := $(BUILD)/record
RECORD_ALL  := rtl/common/ccu_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_bridge.sv \
               rtl/common/cdc_fifo.sv rtl/common/handshake_xfer.sv $(RECORD_RTL)
RECORD_TB   := tb/models/sdram_model.sv tb/record_smoke/record_smoke_tb.sv
RECORD_BAD  := $(sort $(wildcard tests/cases/record/smoke_*.args))

RTL_FILES   += $(RECORD_RTL)
TESTS       += lint-record test-record-smoke test-record-synth
FULL        += record-ooc record-smoke-icarus

.PHONY: lint-record test-record-smoke test-record-synth record-ooc record-smoke-icarus

# ---------------------------------------------------------------- lint
lint-record:
	@mkdir -p $(RECORD_DIR)
	verilator --lint-only -Wall rtl/record/lint.vlt $(RECORD_ALL) --top-module record_path \
	    > $(RECORD_DIR)/lint.log 2>&1 || true
	@! grep -q '%Warning\|%Error' $(RECORD_DIR)/lint.log || { cat $(RECORD_DIR)/lint.log; echo "FAIL lint-record: verilator"; exit 1; }
	iverilog -g2012 -s record_path -o $(RECORD_DIR)/record_path.vvp $(RECORD_ALL) \
	    > $(RECORD_DIR)/icarus.log 2>&1 || { cat $(RECORD_DIR)/icarus.log; echo "FAIL lint-record: icarus"; exit 1; }
	iverilog -g2012 -s record_smoke_tb -o $(RECORD_DIR)/lint_smoke.vvp $(RECORD_ALL) $(RECORD_TB) \
	    > $(RECORD_DIR)/icarus_lint.log 2>&1 || { cat $(RECORD_DIR)/icarus_lint.log; echo "FAIL lint-record: icarus testbench"; exit 1; }
	yosys -q -l $(RECORD_DIR)/slang.log -p "read_slang $(RECORD_ALL) --top record_path; hierarchy -check" \
	    > /dev/null 2>&1 || { tail -20 $(RECORD_DIR)/slang.log; echo "FAIL lint-record: read_slang"; exit 1; }
	@echo "PASS lint-record"

# ---------------------------------------------------------------- smoke test
# A fresh object folder each time, because a stale precompiled header breaks
# Verilator's incremental build.
$(RECORD_DIR)/smoke/record_smoke: $(RECORD_ALL) $(RECORD_TB)
	rm -rf $(RECORD_DIR)/smoke && mkdir -p $(RECORD_DIR)/smoke
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module record_smoke_tb \
	    -Mdir $(RECORD_DIR)/smoke -o record_smoke $(RECORD_ALL) $(RECORD_TB) \
	    > $(RECORD_DIR)/smoke.log 2>&1 || { tail -30 $(RECORD_DIR)/smoke.log; exit 1; }

test-record-smoke: $(RECORD_DIR)/smoke/record_smoke
	$< > $(RECORD_DIR)/smoke_run.log 2>&1 || true
	@grep -q '^PASS record_smoke' $(RECORD_DIR)/smoke_run.log || { tail -20 $(RECORD_DIR)/smoke_run.log; echo "FAIL test-record-smoke"; exit 1; }
	@[ -n "$(RECORD_BAD)" ] || { echo "FAIL test-record-smoke: no planted-fault cases"; exit 1; }
	@for case in $(RECORD_BAD); do \
	    log=$(RECORD_DIR)/$$(basename $$case .args).log; \
	    $< $$(grep -v '^#' $$case) > $$log 2>&1 || true; \
	    grep -q '^FAIL record_smoke' $$log || { echo "FAIL test-record-smoke: $$case was not caught"; exit 1; }; \
	    echo "caught $$case"; \
	done
	@echo "PASS test-record-smoke"

# Four-state run of the same test, a few minutes in Icarus
record-smoke-icarus:
	@mkdir -p $(RECORD_DIR)
	iverilog -g2012 -s record_smoke_tb -o $(RECORD_DIR)/record_smoke.vvp $(RECORD_ALL) $(RECORD_TB) \
	    > $(RECORD_DIR)/icarus_tb.log 2>&1 || { cat $(RECORD_DIR)/icarus_tb.log; exit 1; }
	vvp -n $(RECORD_DIR)/record_smoke.vvp > $(RECORD_DIR)/smoke_icarus.log 2>&1 || true
	@grep -q '^PASS record_smoke' $(RECORD_DIR)/smoke_icarus.log || { tail -20 $(RECORD_DIR)/smoke_icarus.log; echo "FAIL record-smoke-icarus"; exit 1; }
	@echo "PASS record-smoke-icarus"

# ---------------------------------------------------------------- synthesis
RECORD_LUT_BUDGET := 2600
RECORD_EBR_BUDGET := 8

$(RECORD_DIR)/synth/record_path.json: $(RECORD_ALL)
	@mkdir -p $(RECORD_DIR)/synth
	yosys -q -l $(RECORD_DIR)/synth/synth.log -p "read_slang $(RECORD_ALL) --top record_path; \
	    synth_ecp5 -top record_path -nowidelut -json $@; tee -q -o $(RECORD_DIR)/synth/stat.txt stat" \
	    > /dev/null 2>&1 || { tail -20 $(RECORD_DIR)/synth/synth.log; exit 1; }

test-record-synth: $(RECORD_DIR)/synth/record_path.json
	@awk -v luts=$(RECORD_LUT_BUDGET) -v ebrs=$(RECORD_EBR_BUDGET) ' \
	    $$2 == "LUT4" { lut4 = $$1 } $$2 == "CCU2C" { carry = $$1 } $$2 == "DP16KD" { ebr = $$1 } \
	    $$2 == "TRELLIS_FF" { ff = $$1 } \
	    END { if (lut4 == "" || ff == "") { print "FAIL test-record-synth: no cell counts"; exit 1 } \
	          total = lut4 + 2 * carry; \
	          printf "record path: %d LUTs (%d LUT4, %d CCU2C), %d FFs, %d EBR\n", total, lut4, carry, ff, ebr; \
	          if (total > luts || ebr + 0 > ebrs) { print "FAIL test-record-synth: over budget"; exit 1 } }' \
	    $(RECORD_DIR)/synth/stat.txt
	@echo "PASS test-record-synth"

# ---------------------------------------------------------------- out-of-context timing
record-ooc: $(RECORD_DIR)/synth/record_path.json
	@mkdir -p $(RECORD_DIR)/ooc
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context \
	    --pre-pack rtl/record/record_ooc.py --report $(RECORD_DIR)/ooc/report.json \
	    --log $(RECORD_DIR)/ooc/pnr.log --seed 1
	@grep -q "Max frequency for clock" $(RECORD_DIR)/ooc/pnr.log || { echo "FAIL record-ooc: no timing report"; exit 1; }
	@echo "PASS record-ooc"
