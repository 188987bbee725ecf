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

# Chunk time-out at its least value and group ends at a low record rate
TESTS += test-record-short-timeout test-record-short-backlog test-record-low-rate

.PHONY: test-record-short-timeout test-record-short-backlog test-record-low-rate

test-record-short-timeout: $(RECORD_SIM_16)
	$(call unit_b_run,$<,+scenario=short-timeout,$(RECORD_UNIT_DIR)/short_timeout.log,record-short-timeout,$@)

test-record-short-backlog: $(RECORD_SIM_256)
	$(call unit_b_run,$<,+scenario=short-backlog,$(RECORD_UNIT_DIR)/short_backlog.log,record-short-backlog,$@)

test-record-low-rate: $(RECORD_SIM_16)
	$(call unit_b_run,$<,+scenario=low-rate,$(RECORD_UNIT_DIR)/low_rate.log,record-low-rate,$@)

# Chunk time-out at every phase of the microsecond prescaler
CHUNK_AGE_SIM := $(RECORD_UNIT_DIR)/chunk_age/chunk_age_tb
TESTS += test-record-chunk-age

.PHONY: test-record-chunk-age

$(CHUNK_AGE_SIM): rtl/common/ccu_pkg.sv rtl/record/record_pkg.sv rtl/record/record_chunker.sv \
                  rtl/record/record_ram.sv tb/record/chunk_age_tb.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wall -Wno-fatal rtl/record/lint.vlt --top-module chunk_age_tb \
	    -Mdir $(dir $@)obj -o ../chunk_age_tb $^ > $(dir $@)build.log 2>&1 \
	    || { tail -20 $(dir $@)build.log; echo "FAIL test-record-chunk-age: build"; exit 1; }

test-record-chunk-age: $(CHUNK_AGE_SIM)
	@timeout 600 $< > $(dir $<)run.log 2>&1; grep -E '^(error|PASS|FAIL)' $(dir $<)run.log | head -8; \
	grep -q '^PASS chunk-age' $(dir $<)run.log || { echo "FAIL test-record-chunk-age"; exit 1; }; \
	echo "PASS test-record-chunk-age"

# ---------------------------------------------------------------- Ethernet unit
ETH_UNIT_SRC := rtl/eth/lint.vlt rtl/common/sync_bits.sv rtl/common/reset_bridge.sv \
                rtl/common/handshake_xfer.sv rtl/eth/eth_pkg.sv rtl/eth/eth_rx_buffer.sv \
                rtl/eth/eth_rx_parse.sv rtl/eth/eth_requests.sv rtl/eth/eth_tx.sv \
                rtl/eth/eth_dispatch.sv rtl/eth/eth_mdio.sv rtl/eth/eth_unit.sv tb/eth/eth_unit_tb.sv
ETH_UNIT_DIR := $(UNIT_B_BUILD)/eth
ETH_UNIT_SIM := $(ETH_UNIT_DIR)/obj/eth_unit_tb

$(ETH_UNIT_SIM): $(ETH_UNIT_SRC)
	rm -rf $(ETH_UNIT_DIR)/obj && mkdir -p $(ETH_UNIT_DIR)/obj
	$(UNIT_B_VLT) --top-module eth_unit_tb -Mdir $(ETH_UNIT_DIR)/obj -o eth_unit_tb $(ETH_UNIT_SRC) \
	    > $(ETH_UNIT_DIR)/obj/build.log 2>&1 \
	    || { tail -n 20 $(ETH_UNIT_DIR)/obj/build.log; echo "FAIL Ethernet unit testbench: build"; exit 1; }

TESTS += test-eth-bad-case test-eth-data test-eth-requests test-eth-request-order test-eth-pause \
         test-eth-rx-resets

.PHONY: test-eth-bad-case test-eth-data test-eth-requests test-eth-request-order test-eth-pause \
        test-eth-rx-resets

test-eth-bad-case: $(ETH_UNIT_SIM)
	$(call unit_b_expect_fail,$<,$(UNIT_B_CASES)/eth_flipped_byte.args,$(ETH_UNIT_DIR)/bad_case.log,eth-data,$@)

test-eth-data: $(ETH_UNIT_SIM)
	$(call unit_b_run,$<,+scenario=data,$(ETH_UNIT_DIR)/data.log,eth-data,$@)

test-eth-requests: $(ETH_UNIT_SIM)
	$(call unit_b_run,$<,+scenario=requests,$(ETH_UNIT_DIR)/requests.log,eth-requests,$@)

test-eth-request-order: $(ETH_UNIT_SIM)
	$(call unit_b_run,$<,+scenario=request-order,$(ETH_UNIT_DIR)/request_order.log,eth-request-order,$@)

test-eth-pause: $(ETH_UNIT_SIM)
	$(call unit_b_run,$<,+scenario=pause,$(ETH_UNIT_DIR)/pause.log,eth-pause,$@)

test-eth-rx-resets: $(ETH_UNIT_SIM)
	$(call unit_b_run,$<,+scenario=rx-resets,$(ETH_UNIT_DIR)/rx_resets.log,eth-rx-resets,$@)
