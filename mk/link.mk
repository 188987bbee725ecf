# ============================================================================
# link.mk  --  crossing blocks, link receiver checks and timing
# ============================================================================
COMMON_RTL := $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LINK_RTL   := $(sort $(wildcard rtl/link/*.sv))
LINK_DIR   := $(BUILD)/link

RTL_FILES  += $(COMMON_RTL) $(LINK_RTL)

.PHONY: lint-link

# ---------------------------------------------------------------- lint
LINK_TOPS  := cdc_fifo handshake_xfer reset_sync

lint-link:
	@mkdir -p $(LINK_DIR)
	@rm -f $(LINK_DIR)/lint.log
	for top in $(LINK_TOPS); do \
	    verilator --lint-only -Wall rtl/link/lint.vlt rtl/common/ccu_pkg.sv \
	        $(COMMON_RTL) $(LINK_RTL) --top-module $$top 2>&1 | tee -a $(LINK_DIR)/lint.log; \
	done
	@! grep -q '%Warning\|%Error' $(LINK_DIR)/lint.log || { echo "FAIL lint-link"; exit 1; }
	@echo "PASS lint-link"
