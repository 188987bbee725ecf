# ============================================================================
# regs.mk  --  register unit lint, smoke test, synthesis and timing
# ============================================================================
REGS_RTL    := rtl/regs/counter_totals.sv rtl/regs/snapshot_xfer.sv rtl/regs/core_counters.sv \
               rtl/regs/sys_counters.sv rtl/regs/time_base.sv rtl/regs/time_core.sv \
               rtl/regs/serial_control.sv rtl/regs/register_file.sv rtl/regs/word_side.sv \
               rtl/regs/ccu_regs.sv
REGS_ALL    := rtl/common/ccu_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_bridge.sv \
               rtl/common/handshake_xfer.sv $(REGS_RTL)
REGS_TB     := tb/regs_smoke/regs_smoke_tb.sv
REGS_DIR    := $(BUILD)/regs
REGS_BAD    := $(sort $(wildcard tests/cases/regs/smoke_*.args))
REGS_SIM    := $(REGS_DIR)/smoke/regs_smoke

RTL_FILES   += $(REGS_RTL)
TESTS       += lint-regs test-regs-smoke test-regs-synth
FULL        += regs-ooc regs-ooc-seeds

.PHONY: lint-regs test-regs-smoke test-regs-synth regs-ooc regs-ooc-seeds

# ---------------------------------------------------------------- lint
lint-regs:
	@mkdir -p $(REGS_DIR)
	verilator --lint-only -Wall rtl/regs/lint.vlt $(REGS_ALL) --top-module ccu_regs \
	    > $(REGS_DIR)/lint.log 2>&1 || true
	@! grep -q '%Warning\|%Error' $(REGS_DIR)/lint.log || { cat $(REGS_DIR)/lint.log; echo "FAIL lint-regs: verilator"; exit 1; }
	iverilog -g2012 -s ccu_regs -o $(REGS_DIR)/ccu_regs.vvp $(REGS_ALL) \
	    > $(REGS_DIR)/icarus.log 2>&1 || { cat $(REGS_DIR)/icarus.log; echo "FAIL lint-regs: icarus"; exit 1; }
	yosys -q -l $(REGS_DIR)/slang.log -p "read_slang $(REGS_ALL) --top ccu_regs; hierarchy -check" \
	    > /dev/null 2>&1 || { tail -20 $(REGS_DIR)/slang.log; echo "FAIL lint-regs: read_slang"; exit 1; }
	@echo "PASS lint-regs"

# ---------------------------------------------------------------- smoke test
# The good run must pass, and every planted-fault case must fail.
$(REGS_SIM): $(REGS_ALL) $(REGS_TB)
	@mkdir -p $(REGS_DIR)/smoke
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module regs_smoke_tb \
	    -Mdir $(REGS_DIR)/smoke -o regs_smoke rtl/regs/lint.vlt $(REGS_ALL) $(REGS_TB) \
	    > $(REGS_DIR)/smoke/build.log 2>&1 || { tail -30 $(REGS_DIR)/smoke/build.log; exit 1; }

test-regs-smoke: $(REGS_SIM)
	$(REGS_SIM) > $(REGS_DIR)/smoke/run.log 2>&1 || true
	@grep -q '^PASS regs_smoke' $(REGS_DIR)/smoke/run.log || { tail -20 $(REGS_DIR)/smoke/run.log; echo "FAIL test-regs-smoke"; exit 1; }
	@[ -n "$(REGS_BAD)" ] || { echo "FAIL test-regs-smoke: no planted-fault cases"; exit 1; }
	@for case in $(REGS_BAD); do \
	    log=$(REGS_DIR)/smoke/$$(basename $$case .args).log; \
	    $(REGS_SIM) $$(grep -v '^#' $$case) > $$log 2>&1 || true; \
	    grep -q '^FAIL regs_smoke' $$log || { echo "FAIL test-regs-smoke: $$case was not caught"; exit 1; }; \
	    echo "caught $$case"; \
	done
	@echo "PASS test-regs-smoke"

# ---------------------------------------------------------------- lost chips over a long frame
# time_core alone, with module time run past the signed range of the
# cluster stage's 32-bit compare after a loss.
LOST_TIME_DIR := $(REGS_DIR)/lost_time
LOST_TIME_SRC := rtl/common/ccu_pkg.sv rtl/common/sync_bits.sv rtl/regs/time_core.sv \
                 tb/regs_smoke/lost_time_tb.sv
LOST_TIME_SIM := $(LOST_TIME_DIR)/lost_time_tb

TESTS += test-regs-lost-time

.PHONY: test-regs-lost-time

$(LOST_TIME_SIM): $(LOST_TIME_SRC)
	@mkdir -p $(LOST_TIME_DIR)
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module lost_time_tb -Mdir $(LOST_TIME_DIR) \
	    -o lost_time_tb rtl/regs/lint.vlt $(LOST_TIME_SRC) > $(LOST_TIME_DIR)/build.log 2>&1 \
	    || { tail -30 $(LOST_TIME_DIR)/build.log; echo "FAIL test-regs-lost-time: build"; exit 1; }

test-regs-lost-time: $(LOST_TIME_SIM)
	@timeout 600 $(LOST_TIME_SIM) > $(LOST_TIME_DIR)/run.log 2>&1 || true
	@grep -E '^(error|PASS|FAIL)' $(LOST_TIME_DIR)/run.log | head -12
	@grep -q '^PASS lost-time' $(LOST_TIME_DIR)/run.log || { echo "FAIL test-regs-lost-time"; exit 1; }
	@echo "PASS test-regs-lost-time"

# ---------------------------------------------------------------- offsets with a trim
# time_core alone, with chips rebuilt after a retrain at every phase of the
# round of offsets.
REBUILD_TRIM_DIR := $(REGS_DIR)/rebuild_trim
REBUILD_TRIM_SRC := rtl/common/ccu_pkg.sv rtl/common/sync_bits.sv rtl/regs/time_core.sv \
                    tb/regs_smoke/rebuild_trim_tb.sv
REBUILD_TRIM_SIM := $(REBUILD_TRIM_DIR)/rebuild_trim_tb

TESTS += test-regs-rebuild-trim

.PHONY: test-regs-rebuild-trim

$(REBUILD_TRIM_SIM): $(REBUILD_TRIM_SRC)
	@mkdir -p $(REBUILD_TRIM_DIR)
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module rebuild_trim_tb -Mdir $(REBUILD_TRIM_DIR) \
	    -o rebuild_trim_tb rtl/regs/lint.vlt $(REBUILD_TRIM_SRC) > $(REBUILD_TRIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(REBUILD_TRIM_DIR)/build.log; echo "FAIL test-regs-rebuild-trim: build"; exit 1; }

test-regs-rebuild-trim: $(REBUILD_TRIM_SIM)
	@timeout 300 $(REBUILD_TRIM_SIM) > $(REBUILD_TRIM_DIR)/run.log 2>&1 || true
	@grep -E '^(error|PASS|FAIL)' $(REBUILD_TRIM_DIR)/run.log | head -24
	@grep -q '^PASS rebuild-trim' $(REBUILD_TRIM_DIR)/run.log || \
	    { grep -q '^FAIL test-regs-rebuild-trim: ' $(REBUILD_TRIM_DIR)/run.log || echo "FAIL test-regs-rebuild-trim: no result"; exit 1; }
	@echo "PASS test-regs-rebuild-trim"

# ---------------------------------------------------------------- synthesis
REGS_LUT_BUDGET := 3000
REGS_EBR_BUDGET := 4

$(REGS_DIR)/synth/ccu_regs.json: $(REGS_ALL)
	@mkdir -p $(REGS_DIR)/synth
	yosys -q -l $(REGS_DIR)/synth/synth.log -p "read_slang $(REGS_ALL) --top ccu_regs; \
	    synth_ecp5 -top ccu_regs -nowidelut -json $@; tee -q -o $(REGS_DIR)/synth/stat.txt stat" \
	    > /dev/null 2>&1 || { tail -20 $(REGS_DIR)/synth/synth.log; exit 1; }

test-regs-synth: $(REGS_DIR)/synth/ccu_regs.json
	@awk -v luts=$(REGS_LUT_BUDGET) -v ebrs=$(REGS_EBR_BUDGET) ' \
	    $$2 == "LUT4" { lut4 = $$1 } $$2 == "CCU2C" { carry = $$1 } $$2 == "DP16KD" || $$2 == "PDPW16KD" { ebr += $$1 } \
	    $$2 ~ /^TRELLIS_DPR16X4$$/ { lutram = $$1 } \
	    $$2 == "TRELLIS_FF" { ff = $$1 } \
	    END { if (lut4 == "" || ff == "") { print "FAIL test-regs-synth: no cell counts"; exit 1 } \
	          total = lut4 + 2 * carry + 4 * lutram; \
	          printf "register unit: %d LUTs (%d LUT4, %d CCU2C, %d DPR16X4), %d FFs, %d EBR\n", total, lut4, carry, lutram, ff, ebr; \
	          if (total > luts) { printf "LUTs %d over %d\n", total, luts; over = over " luts" } \
	          if (ebr + 0 > ebrs) { printf "EBR %d over %d\n", ebr, ebrs; over = over " ebr" } \
	          if (over != "") { print "FAIL test-regs-synth:" over; exit 1 } }' \
	    $(REGS_DIR)/synth/stat.txt
	@echo "PASS test-regs-synth"

# ---------------------------------------------------------------- out-of-context timing
REGS_CLOCKS := clk_sys clk_core clk_ref 'clk_word[0]' 'clk_word[1]'

regs-ooc: $(REGS_DIR)/synth/ccu_regs.json
	@mkdir -p $(REGS_DIR)/ooc
	@rm -f $(REGS_DIR)/ooc/pnr.log
	@nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $< --out-of-context \
	    --pre-pack rtl/regs/regs_ooc.py --report $(REGS_DIR)/ooc/report.json \
	    --log $(REGS_DIR)/ooc/pnr.log --seed $(SEED) > /dev/null 2>&1; \
	status=$$?; \
	scripts/check_routed.py regs-ooc $$status $(REGS_DIR)/ooc/pnr.log $(REGS_CLOCKS)

# Seeds 1 to 3, REGS_OOC_JOBS at a time; every clock must pass on every seed.
REGS_SEEDS    := 1 2 3
REGS_OOC_JOBS ?= 3

regs-ooc-seeds: $(REGS_DIR)/synth/ccu_regs.json
	@mkdir -p $(REGS_DIR)/ooc
	@rm -f $(REGS_DIR)/ooc/pnr_*.log $(REGS_DIR)/ooc/status_*.txt
	@for seed in $(REGS_SEEDS); do \
	    while [ $$(jobs -rp | wc -l) -ge $(REGS_OOC_JOBS) ]; do sleep 5; done; \
	    { nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $< --out-of-context \
	        --pre-pack rtl/regs/regs_ooc.py --report $(REGS_DIR)/ooc/report_$$seed.json \
	        --log $(REGS_DIR)/ooc/pnr_$$seed.log --seed $$seed > /dev/null 2>&1; \
	      echo $$? > $(REGS_DIR)/ooc/status_$$seed.txt; } & \
	done; wait
	@failed=""; for seed in $(REGS_SEEDS); do \
	    echo "seed $$seed"; \
	    scripts/check_routed.py regs-ooc-seed$$seed "$$(cat $(REGS_DIR)/ooc/status_$$seed.txt)" \
	        $(REGS_DIR)/ooc/pnr_$$seed.log $(REGS_CLOCKS) || failed="$$failed $$seed"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL regs-ooc-seeds: seeds$$failed"; exit 1; }; \
	echo "PASS regs-ooc-seeds"

# ---------------------------------------------------------------- routed-log check
# A log cut off after placement, with its estimated frequencies, must fail.
TESTS += test-regs-ooc-check

.PHONY: test-regs-ooc-check
test-regs-ooc-check:
	@mkdir -p $(REGS_DIR)
	@scripts/check_routed.py regs-ooc-unrouted 0 tests/cases/regs_ooc_unrouted.log $(REGS_CLOCKS) > $(REGS_DIR)/unrouted.log; \
	grep '^FAIL regs-ooc-unrouted: .*no completed routing' $(REGS_DIR)/unrouted.log \
	    || { cat $(REGS_DIR)/unrouted.log; echo "FAIL test-regs-ooc-check: an unrouted log passed"; exit 1; }
	@echo "PASS test-regs-ooc-check"
