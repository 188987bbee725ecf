# ============================================================================
# unit_tests_b.mk  --  record path and Ethernet unit testbenches
# ============================================================================
UNIT_B_BUILD := $(BUILD)/unit_b
UNIT_B_CASES := tests/cases/unit_b
UNIT_B_VLT   := verilator --binary --timing -Wall -Wno-fatal -O2

# Run one scenario and pass on its own PASS or FAIL line.
define unit_b_run
	@mkdir -p $(dir $(3))
	$(1) $(2) > $(3) 2>&1 || true
	@grep -v '^- ' $(3) | tail -n 12
	@grep -q '^PASS $(4)$$' $(3) || { echo "FAIL $(5): see $(3)"; exit 1; }
	@echo "PASS $(5)"
endef

# A bad case must end in a FAIL line of the testbench, so a checker that
# cannot fail is caught.
define unit_b_expect_fail
	@mkdir -p $(dir $(3))
	$(1) $$(grep -v '^#' $(2)) > $(3) 2>&1 || true
	@grep -q '^FAIL $(4)' $(3) || { echo "FAIL $(5): bad case $(2) was not caught"; exit 1; }
	@grep '^FAIL $(4)' $(3)
	@echo "PASS $(5): bad case caught"
endef

# ---------------------------------------------------------------- record path
RECORD_UNIT_SRC := rtl/common/ccu_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_bridge.sv \
                   rtl/common/cdc_fifo.sv rtl/common/handshake_xfer.sv rtl/record/record_pkg.sv \
                   $(filter-out rtl/record/record_pkg.sv,$(sort $(wildcard rtl/record/*.sv))) \
                   tb/models/sdram_model.sv tb/record/record_unit_tb.sv
RECORD_UNIT_DIR := $(UNIT_B_BUILD)/record

# Ring of 16 chunks for most scenarios, 256 chunks for the scaled host stall.
# A fresh object folder each time, because a stale precompiled header
# breaks Verilator's incremental build.
$(RECORD_UNIT_DIR)/ring%/record_unit_tb: $(RECORD_UNIT_SRC)
	rm -rf $(RECORD_UNIT_DIR)/ring$* && mkdir -p $(RECORD_UNIT_DIR)/ring$*
	$(UNIT_B_VLT) --top-module record_unit_tb -GRING_LOG2=$* -Mdir $(RECORD_UNIT_DIR)/ring$* \
	    -o record_unit_tb $(RECORD_UNIT_SRC) > $(RECORD_UNIT_DIR)/ring$*/build.log 2>&1 \
	    || { tail -n 20 $(RECORD_UNIT_DIR)/ring$*/build.log; echo "FAIL record unit testbench: build"; exit 1; }

RECORD_SIM_16  := $(RECORD_UNIT_DIR)/ring4/record_unit_tb
RECORD_SIM_256 := $(RECORD_UNIT_DIR)/ring8/record_unit_tb

TESTS += test-record-bad-case test-record-seam-balance test-record-admission test-record-stall-wrap \
         test-record-stall-resume test-record-partial test-record-resets

.PHONY: test-record-bad-case test-record-seam-balance test-record-admission test-record-stall-wrap \
        test-record-stall-resume test-record-partial test-record-resets

test-record-bad-case: $(RECORD_SIM_16)
	$(call unit_b_expect_fail,$<,$(UNIT_B_CASES)/record_corrupt_expected.args,$(RECORD_UNIT_DIR)/bad_case.log,record-balance,$@)

test-record-seam-balance: $(RECORD_SIM_16)
	$(call unit_b_run,$<,+scenario=balance,$(RECORD_UNIT_DIR)/balance.log,record-balance,$@)

test-record-admission: $(RECORD_SIM_16)
	$(call unit_b_run,$<,+scenario=admission,$(RECORD_UNIT_DIR)/admission.log,record-admission,$@)

test-record-stall-wrap: $(RECORD_SIM_16)
	$(call unit_b_run,$<,+scenario=wrap,$(RECORD_UNIT_DIR)/wrap.log,record-wrap,$@)

test-record-stall-resume: $(RECORD_SIM_256)
	$(call unit_b_run,$<,+scenario=stall,$(RECORD_UNIT_DIR)/stall.log,record-stall,$@)

test-record-partial: $(RECORD_SIM_16)
	$(call unit_b_run,$<,+scenario=partial,$(RECORD_UNIT_DIR)/partial.log,record-partial,$@)

test-record-resets: $(RECORD_SIM_16)
	$(call unit_b_run,$<,+scenario=resets,$(RECORD_UNIT_DIR)/resets.log,record-resets,$@)
