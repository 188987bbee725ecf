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
