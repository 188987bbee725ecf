# ============================================================================
# link.mk  --  crossing blocks, link receiver checks and timing
# ============================================================================
COMMON_RTL := $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LINK_RTL   := $(sort $(wildcard rtl/link/*.sv))
LINK_DIR   := $(BUILD)/link

RTL_FILES  += $(COMMON_RTL) $(LINK_RTL)

.PHONY: lint-link

# ---------------------------------------------------------------- lint
LINK_TOPS  := cdc_fifo handshake_xfer reset_sync link_receiver

lint-link:
	@mkdir -p $(LINK_DIR)
	@rm -f $(LINK_DIR)/lint.log
	for top in $(LINK_TOPS); do \
	    verilator --lint-only -Wall rtl/link/lint.vlt rtl/common/ccu_pkg.sv \
	        $(COMMON_RTL) $(LINK_RTL) --top-module $$top 2>&1 | tee -a $(LINK_DIR)/lint.log; \
	done
	@! grep -q '%Warning\|%Error' $(LINK_DIR)/lint.log || { echo "FAIL lint-link"; exit 1; }
	@echo "PASS lint-link"

# ---------------------------------------------------------------- smoke test
SMOKE_DIR  := $(LINK_DIR)/smoke
SMOKE_SIM  := $(SMOKE_DIR)/link_smoke
SMOKE_SRC  := rtl/common/ccu_pkg.sv $(COMMON_RTL) $(LINK_RTL) tb/link_smoke/link_smoke_tb.sv

TESTS      += test-link-smoke

.PHONY: test-link-smoke

$(SMOKE_SIM): $(SMOKE_SRC)
	@mkdir -p $(SMOKE_DIR)
	verilator --binary --timing -Wall -Wno-fatal -Mdir $(SMOKE_DIR)/obj \
	    --top-module link_smoke_tb -o ../link_smoke $(SMOKE_SRC) > $(SMOKE_DIR)/build.log 2>&1

# The wrong-reference case must fail its round-trip check, or the check is blind.
test-link-smoke: $(SMOKE_SIM)
	$(SMOKE_SIM) $$(grep -v '^#' tests/cases/link_smoke_nominal.args) > $(SMOKE_DIR)/nominal.log 2>&1 || true
	$(SMOKE_SIM) $$(grep -v '^#' tests/cases/link_smoke_wrong_reference.args) > $(SMOKE_DIR)/wrong.log 2>&1 || true
	@cat $(SMOKE_DIR)/nominal.log
	@grep -q '^PASS link-smoke' $(SMOKE_DIR)/nominal.log || { echo "FAIL test-link-smoke: nominal run failed"; exit 1; }
	@grep -q 'error: round trip off' $(SMOKE_DIR)/wrong.log && grep -q '^FAIL link-smoke' $(SMOKE_DIR)/wrong.log || \
	    { echo "FAIL test-link-smoke: wrong reference was not caught"; exit 1; }
	@echo "PASS test-link-smoke"

# ---------------------------------------------------------------- out-of-context timing
# One chip's receiver, both lanes, with clk_word asked a third above 120 MHz.
OOC_DIR    := $(LINK_DIR)/ooc
OOC_SRC    := rtl/common/ccu_pkg.sv $(COMMON_RTL) $(LINK_RTL)

FULL       += link-ooc

.PHONY: link-ooc

link-ooc:
	@mkdir -p $(OOC_DIR)
	yosys -l $(OOC_DIR)/synth.log -p "read_slang $(OOC_SRC) --top link_receiver; \
	    synth_ecp5 -top link_receiver -nowidelut -json $(OOC_DIR)/link_receiver.json; \
	    tee -o $(OOC_DIR)/stat.txt stat" > /dev/null
	printf 'ctx.addClock("clk_word", 160)\nctx.addClock("clk_core", 107)\n' > $(OOC_DIR)/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1 \
	    --json $(OOC_DIR)/link_receiver.json --pre-pack $(OOC_DIR)/clocks.py \
	    --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log > /dev/null 2>&1 || true
	@grep -q 'Max frequency for clock .clk_word' $(OOC_DIR)/pnr.log || { echo "FAIL link-ooc: no timing report"; exit 1; }
	@grep 'Max frequency for clock' $(OOC_DIR)/pnr.log
	@! grep -q 'Max frequency for clock.*FAIL' $(OOC_DIR)/pnr.log || { echo "FAIL link-ooc: timing not met"; exit 1; }
	@echo "PASS link-ooc"
