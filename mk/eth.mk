# ============================================================================
# eth.mk  --  Ethernet unit lint, smoke test, synthesis and timing
# ============================================================================
ETH_RTL     := rtl/eth/eth_pkg.sv rtl/eth/eth_rx_buffer.sv rtl/eth/eth_rx_parse.sv \
               rtl/eth/eth_requests.sv rtl/eth/eth_tx.sv rtl/eth/eth_dispatch.sv \
               rtl/eth/eth_mdio.sv rtl/eth/eth_unit.sv
ETH_ALL     := rtl/common/sync_bits.sv rtl/common/reset_bridge.sv rtl/common/handshake_xfer.sv \
               $(ETH_RTL)
ETH_DIR     := $(BUILD)/eth
ETH_TB      := tb/eth_smoke/eth_smoke_tb.sv
ETH_SIM     := $(ETH_DIR)/smoke/eth_smoke
ETH_BAD     := $(sort $(wildcard tests/cases/eth/smoke_*.args))
ETH_MDIO    := $(ETH_DIR)/mdio/eth_unit_tb

RTL_FILES   += $(ETH_RTL)
TESTS       += lint-eth test-eth-smoke test-eth-mdio test-eth-mdio-hold test-eth-synth test-eth-ooc-check
FULL        += eth-ooc

.PHONY: lint-eth test-eth-smoke test-eth-mdio test-eth-mdio-hold test-eth-synth test-eth-ooc-check eth-ooc

# ---------------------------------------------------------------- lint
lint-eth:
	@mkdir -p $(ETH_DIR)
	verilator --lint-only -Wall rtl/eth/lint.vlt $(ETH_ALL) --top-module eth_unit \
	    > $(ETH_DIR)/lint.log 2>&1 || true
	@! grep -q '%Warning\|%Error' $(ETH_DIR)/lint.log || { cat $(ETH_DIR)/lint.log; echo "FAIL lint-eth: verilator"; exit 1; }
	iverilog -g2012 -s eth_unit -o $(ETH_DIR)/eth_unit.vvp $(ETH_ALL) > $(ETH_DIR)/icarus.log 2>&1 \
	    || { cat $(ETH_DIR)/icarus.log; echo "FAIL lint-eth: icarus"; exit 1; }
	yosys -q -l $(ETH_DIR)/slang.log -p "read_slang $(ETH_ALL) --top eth_unit; hierarchy -check" \
	    > /dev/null 2>&1 || { tail -20 $(ETH_DIR)/slang.log; echo "FAIL lint-eth: read_slang"; exit 1; }
	@echo "PASS lint-eth"

# ---------------------------------------------------------------- smoke test
$(ETH_SIM): $(ETH_ALL) $(ETH_TB) rtl/eth/lint.vlt
	@mkdir -p $(ETH_DIR)/smoke
	verilator --binary --timing -Wall -Wno-fatal -O2 --timescale 1ns/1ps --top-module eth_smoke_tb \
	    -Mdir $(ETH_DIR)/smoke -o eth_smoke rtl/eth/lint.vlt $(ETH_ALL) $(ETH_TB) \
	    > $(ETH_DIR)/smoke/build.log 2>&1 || { tail -30 $(ETH_DIR)/smoke/build.log; exit 1; }

test-eth-smoke: $(ETH_SIM)
	$< > $(ETH_DIR)/smoke/run.log 2>&1 || true
	@grep -q '^PASS eth_smoke' $(ETH_DIR)/smoke/run.log \
	    || { tail -20 $(ETH_DIR)/smoke/run.log; echo "FAIL test-eth-smoke"; exit 1; }
	@[ -n "$(ETH_BAD)" ] || { echo "FAIL test-eth-smoke: no bad-input cases"; exit 1; }
	@for case in $(ETH_BAD); do \
	    log=$(ETH_DIR)/smoke/$$(basename $$case .args).log; \
	    $< $$(grep -v '^#' $$case) > $$log 2>&1 || true; \
	    grep -q '^FAIL eth_smoke' $$log || { echo "FAIL test-eth-smoke: $$case was not caught"; exit 1; }; \
	    echo "caught $$case"; \
	done
	@echo "PASS test-eth-smoke"

# ---------------------------------------------------------------- management master
# The unit testbench with its PHY models. A PHY that answers later than the
# sampling point must make the run fail.
$(ETH_MDIO): $(ETH_ALL) tb/eth/eth_unit_tb.sv rtl/eth/lint.vlt
	@mkdir -p $(ETH_DIR)/mdio
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module eth_unit_tb -Mdir $(ETH_DIR)/mdio/obj \
	    -o ../eth_unit_tb rtl/eth/lint.vlt $(ETH_ALL) tb/eth/eth_unit_tb.sv \
	    > $(ETH_DIR)/mdio/build.log 2>&1 || { tail -30 $(ETH_DIR)/mdio/build.log; exit 1; }

test-eth-mdio: $(ETH_MDIO)
	$< +scenario=mdio > $(ETH_DIR)/mdio/run.log 2>&1 || true
	@grep -q '^PASS eth-mdio$$' $(ETH_DIR)/mdio/run.log \
	    || { tail -20 $(ETH_DIR)/mdio/run.log; echo "FAIL test-eth-mdio"; exit 1; }
	$< $$(grep -v '^#' tests/cases/eth/mdio_late_phy.args) > $(ETH_DIR)/mdio/late.log 2>&1 || true
	@grep -q '^FAIL eth-mdio' $(ETH_DIR)/mdio/late.log \
	    || { echo "FAIL test-eth-mdio: tests/cases/eth/mdio_late_phy.args was not caught"; exit 1; }
	@echo "caught tests/cases/eth/mdio_late_phy.args"
	@echo "PASS test-eth-mdio"

# A clk_sys reset at every cycle of a write frame. MDIO must hold still from
# 10 ns before to 10 ns after each rising edge of MDC. The watch widened to
# 250 ns must find setup violations in normal bits.
test-eth-mdio-hold: $(ETH_MDIO)
	$< $$(grep -v '^#' tests/cases/eth/mdio_hold_wide.args) > $(ETH_DIR)/mdio/hold_wide.log 2>&1 || true
	@grep -q '^FAIL eth-mdio-hold:.* setup' $(ETH_DIR)/mdio/hold_wide.log \
	    || { echo "FAIL test-eth-mdio-hold: wide_window"; exit 1; }
	@echo "caught tests/cases/eth/mdio_hold_wide.args"
	$< +scenario=mdio-hold +limit_ms=80 > $(ETH_DIR)/mdio/hold.log 2>&1 || true
	@grep -E 'ERROR|^mdio|port [01]: MDIO' $(ETH_DIR)/mdio/hold.log | head -14
	@if grep -q '^PASS eth-mdio-hold$$' $(ETH_DIR)/mdio/hold.log; then echo "PASS test-eth-mdio-hold"; \
	else cases=$$(sed -n 's/^FAIL eth-mdio-hold: *//p' $(ETH_DIR)/mdio/hold.log | tail -n 1); \
	    echo "FAIL test-eth-mdio-hold: $${cases:-no verdict}"; exit 1; fi

# ---------------------------------------------------------------- synthesis
ETH_LUT_BUDGET := 5000
ETH_EBR_BUDGET := 12

$(ETH_DIR)/synth/eth_unit.json: $(ETH_ALL)
	@mkdir -p $(ETH_DIR)/synth
	yosys -q -l $(ETH_DIR)/synth/synth.log -p "read_slang $(ETH_ALL) --top eth_unit; \
	    synth_ecp5 -top eth_unit -nowidelut -json $@; tee -q -o $(ETH_DIR)/synth/stat.txt stat" \
	    > /dev/null 2>&1 || { tail -20 $(ETH_DIR)/synth/synth.log; exit 1; }

test-eth-synth: $(ETH_DIR)/synth/eth_unit.json
	@awk -v luts=$(ETH_LUT_BUDGET) -v ebrs=$(ETH_EBR_BUDGET) ' \
	    $$2 == "LUT4" { lut4 = $$1 } $$2 == "CCU2C" { carry = $$1 } $$2 == "DP16KD" { ebr = $$1 } \
	    $$2 == "TRELLIS_FF" { ff = $$1 } \
	    END { if (lut4 == "" || ff == "") { print "FAIL test-eth-synth: no cell counts"; exit 1 } \
	          total = lut4 + 2 * carry; \
	          printf "ethernet unit: %d LUTs (%d LUT4, %d CCU2C), %d FFs, %d EBR\n", total, lut4, carry, ff, ebr; \
	          if (total > luts || ebr + 0 > ebrs) { print "FAIL test-eth-synth: over budget"; exit 1 } }' \
	    $(ETH_DIR)/synth/stat.txt
	@echo "PASS test-eth-synth"

# ---------------------------------------------------------------- out-of-context timing
# Three seeds side by side. Seed 1 and at least one other must meet every
# clock after routing.
ETH_SEEDS     := 1 2 3
ETH_OOC_CHECK := python3 tb/eth/ooc_check.py
ETH_OOC_CASES := tests/cases/eth

eth-ooc: $(ETH_DIR)/synth/eth_unit.json
	@mkdir -p $(ETH_DIR)/ooc
	@for seed in $(ETH_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context \
	        --pre-pack rtl/eth/eth_ooc.py --report $(ETH_DIR)/ooc/report_$$seed.json \
	        --log $(ETH_DIR)/ooc/pnr_$$seed.log --seed $$seed > /dev/null 2>&1 & \
	done; wait
	$(ETH_OOC_CHECK) $(foreach seed,$(ETH_SEEDS),$(ETH_DIR)/ooc/pnr_$(seed).log)

# The verdict must pass a routed log that meets every clock and fail one
# whose routed clk_sys misses, and a single seed.
test-eth-ooc-check:
	@mkdir -p $(ETH_DIR)
	@$(ETH_OOC_CHECK) $(ETH_OOC_CASES)/ooc_met.log $(ETH_OOC_CASES)/ooc_met.log > $(ETH_DIR)/ooc_check.log \
	    || { cat $(ETH_DIR)/ooc_check.log; echo "FAIL test-eth-ooc-check: a met pair failed"; exit 1; }
	@if $(ETH_OOC_CHECK) $(ETH_OOC_CASES)/ooc_clk_sys_missed.log $(ETH_OOC_CASES)/ooc_met.log \
	    >> $(ETH_DIR)/ooc_check.log; then echo "FAIL test-eth-ooc-check: a missed clk_sys passed"; exit 1; fi
	@if $(ETH_OOC_CHECK) $(ETH_OOC_CASES)/ooc_met.log >> $(ETH_DIR)/ooc_check.log; then \
	    echo "FAIL test-eth-ooc-check: one seed passed"; exit 1; fi
	@echo "caught $(ETH_OOC_CASES)/ooc_clk_sys_missed.log"
	@echo "PASS test-eth-ooc-check"
