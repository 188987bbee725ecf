# ============================================================================
# unit_tests_a.mk  --  link, sorter and divider unit testbenches
# ============================================================================
UNIT_A_BUILD := $(BUILD)/unit_a
UNIT_A_CASES := tests/cases/unit_a
UNIT_A_VLT   := verilator --binary --timing -Wall -Wno-fatal

# Each target runs its bad case first and needs a FAIL line from it, so a
# checker that cannot fail is caught before the real run counts.
define unit_a_expect_fail
	$(1) $$(grep -v '^#' $(2)) > $(3) 2>&1 || true
	@grep -q '^FAIL $(4)' $(3) && grep -q '$(6)' $(3) || { echo "FAIL $(5): bad case $(2) was not caught"; exit 1; }
endef

# ---------------------------------------------------------------- divider
DIVIDE_UNIT_SRC := rtl/common/ccu_pkg.sv $(sort $(wildcard rtl/divide/*.sv)) tb/divide/divide_unit_tb.sv
DIVIDE_UNIT_DIR := $(UNIT_A_BUILD)/divide
DIVIDE_UNIT_SIM := $(DIVIDE_UNIT_DIR)/obj/divide_unit_tb

TESTS += test-divide-unit

.PHONY: test-divide-unit

$(DIVIDE_UNIT_SIM): $(DIVIDE_UNIT_SRC)
	@mkdir -p $(DIVIDE_UNIT_DIR)
	$(UNIT_A_VLT) --top-module divide_unit_tb -Mdir $(DIVIDE_UNIT_DIR)/obj -o divide_unit_tb \
	    $(DIVIDE_UNIT_SRC) > $(DIVIDE_UNIT_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(DIVIDE_UNIT_DIR)/build.log; echo "FAIL test-divide-unit: build"; exit 1; }

test-divide-unit: $(DIVIDE_UNIT_SIM)
	$(call unit_a_expect_fail,$(DIVIDE_UNIT_SIM),$(UNIT_A_CASES)/divide_floor_model.args,$(DIVIDE_UNIT_DIR)/floor.log,divide-unit,test-divide-unit,^error: source .* expected)
	$(DIVIDE_UNIT_SIM) +count=100000 > $(DIVIDE_UNIT_DIR)/verilator.log 2>&1 || true
	@grep -v '^- ' $(DIVIDE_UNIT_DIR)/verilator.log
	@grep -q '^PASS divide-unit' $(DIVIDE_UNIT_DIR)/verilator.log || { echo "FAIL test-divide-unit: Verilator run"; exit 1; }
	iverilog -g2012 -s divide_unit_tb -o $(DIVIDE_UNIT_DIR)/divide_unit_tb.vvp $(DIVIDE_UNIT_SRC) \
	    > $(DIVIDE_UNIT_DIR)/icarus_build.log 2>&1 \
	    || { cat $(DIVIDE_UNIT_DIR)/icarus_build.log; echo "FAIL test-divide-unit: Icarus build"; exit 1; }
	vvp -n $(DIVIDE_UNIT_DIR)/divide_unit_tb.vvp +count=3000 > $(DIVIDE_UNIT_DIR)/icarus.log 2>&1 || true
	@grep -q '^PASS divide-unit' $(DIVIDE_UNIT_DIR)/icarus.log || { tail -n 20 $(DIVIDE_UNIT_DIR)/icarus.log; echo "FAIL test-divide-unit: Icarus run"; exit 1; }
	@echo "PASS test-divide-unit"

# ---------------------------------------------------------------- time sorter
SORT_UNIT_SRC := rtl/common/ccu_pkg.sv rtl/sort/sort_ram.sv rtl/sort/time_sorter.sv tb/sort/sort_unit_tb.sv
SORT_UNIT_DIR := $(UNIT_A_BUILD)/sort
SORT_UNIT_SIM := $(SORT_UNIT_DIR)/obj/sort_unit_tb

TESTS += test-sort-unit

.PHONY: test-sort-unit

$(SORT_UNIT_SIM): $(SORT_UNIT_SRC)
	@mkdir -p $(SORT_UNIT_DIR)
	$(UNIT_A_VLT) --top-module sort_unit_tb -Mdir $(SORT_UNIT_DIR)/obj -o sort_unit_tb \
	    $(SORT_UNIT_SRC) > $(SORT_UNIT_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(SORT_UNIT_DIR)/build.log; echo "FAIL test-sort-unit: build"; exit 1; }

test-sort-unit: $(SORT_UNIT_SIM)
	$(call unit_a_expect_fail,$(SORT_UNIT_SIM),$(UNIT_A_CASES)/sort_disorder_22us.args,$(SORT_UNIT_DIR)/disorder_22us.log,sort-unit,test-sort-unit,late drops, 0 expected)
	$(SORT_UNIT_SIM) > $(SORT_UNIT_DIR)/verilator.log 2>&1 || true
	@grep -v '^- ' $(SORT_UNIT_DIR)/verilator.log
	@grep -q '^PASS sort-unit' $(SORT_UNIT_DIR)/verilator.log || { echo "FAIL test-sort-unit: Verilator run"; exit 1; }
	@echo "PASS test-sort-unit"

# A chip that falls quiet without a loss is proven again by a marker within
# 140 ticks of module time, one declared down in the frame stays unproven.
TESTS += test-sort-reproof

.PHONY: test-sort-reproof

test-sort-reproof: $(SORT_UNIT_SIM)
	$(call unit_a_expect_fail,$(SORT_UNIT_SIM),$(UNIT_A_CASES)/sort_reproof_opened.args,$(SORT_UNIT_DIR)/reproof_opened.log,sort-reproof,test-sort-reproof,down chip: unproven cleared)
	$(SORT_UNIT_SIM) +reproof > $(SORT_UNIT_DIR)/reproof.log 2>&1 || true
	@grep -v '^- ' $(SORT_UNIT_DIR)/reproof.log
	@grep -q '^PASS sort-reproof' $(SORT_UNIT_DIR)/reproof.log || { echo "FAIL test-sort-reproof: Verilator run"; exit 1; }
	@echo "PASS test-sort-reproof"

# ---------------------------------------------------------------- link receiver
LINK_UNIT_SRC := rtl/common/ccu_pkg.sv $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                 $(sort $(wildcard rtl/link/*.sv)) tb/link/link_unit_tb.sv
LINK_UNIT_DIR := $(UNIT_A_BUILD)/link
LINK_UNIT_SIM := $(LINK_UNIT_DIR)/obj/link_unit_tb

TESTS += test-link-unit

.PHONY: test-link-unit

$(LINK_UNIT_SIM): $(LINK_UNIT_SRC)
	@mkdir -p $(LINK_UNIT_DIR)
	$(UNIT_A_VLT) -O2 --top-module link_unit_tb -Mdir $(LINK_UNIT_DIR)/obj -o link_unit_tb \
	    $(LINK_UNIT_SRC) > $(LINK_UNIT_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(LINK_UNIT_DIR)/build.log; echo "FAIL test-link-unit: build"; exit 1; }

# The second run repeats the sequence at the largest TRAIN_DWELL, the third
# at the least LOSS_SILENCE, which one below it must fail.
test-link-unit: $(LINK_UNIT_SIM)
	$(call unit_a_expect_fail,$(LINK_UNIT_SIM),$(UNIT_A_CASES)/link_wrong_word.args,$(LINK_UNIT_DIR)/wrong_word.log,link-unit,test-link-unit,delivered a word that was not sent)
	$(call unit_a_expect_fail,$(LINK_UNIT_SIM),$(UNIT_A_CASES)/link_silence_16.args,$(LINK_UNIT_DIR)/silence_16.log,link-unit,test-link-unit,link_lost 1)
	$(LINK_UNIT_SIM) > $(LINK_UNIT_DIR)/default_dwell.log 2>&1 || true
	$(LINK_UNIT_SIM) $$(grep -v '^#' $(UNIT_A_CASES)/link_dwell_400.args) > $(LINK_UNIT_DIR)/dwell_400.log 2>&1 || true
	@grep -v '^- ' $(LINK_UNIT_DIR)/default_dwell.log
	@grep -v '^- ' $(LINK_UNIT_DIR)/dwell_400.log | grep 'power cycle\|^error\|^PASS\|^FAIL'
	@grep -q '^PASS link-unit' $(LINK_UNIT_DIR)/default_dwell.log || { echo "FAIL test-link-unit: run at TRAIN_DWELL 384"; exit 1; }
	$(LINK_UNIT_SIM) $$(grep -v '^#' $(UNIT_A_CASES)/link_silence_17.args) > $(LINK_UNIT_DIR)/silence_17.log 2>&1 || true
	@grep -q '^PASS link-unit' $(LINK_UNIT_DIR)/dwell_400.log || { echo "FAIL test-link-unit: run at TRAIN_DWELL 400"; exit 1; }
	@grep -q '^PASS link-unit' $(LINK_UNIT_DIR)/silence_17.log || { grep '^error' $(LINK_UNIT_DIR)/silence_17.log | cut -c1-200; echo "FAIL test-link-unit: run at LOSS_SILENCE 17"; exit 1; }
	@echo "PASS test-link-unit"
