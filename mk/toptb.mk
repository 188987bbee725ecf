# ============================================================================
# toptb.mk  --  top-level testbench, its models and their harnesses
# ============================================================================
TOPTB_DIR    := $(BUILD)/toptb
TOPTB_CASES  := tests/cases/toptb
TOPTB_VFLAGS := --binary --timing -Wall -Wno-fatal -j 8 tb/top/lint.vlt
TOPTB_MODELS := tb/models/line_code_pkg.sv tb/models/chip_model.sv tb/models/phy_model.sv
TOPTB_COMMON := rtl/common/ccu_pkg.sv $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TOPTB_ECP5   := $(sort $(wildcard sim/ecp5/*.sv))

.PHONY: test-toptb-link test-toptb-phy lint-toptb

# ---------------------------------------------------------------- link harness
# Chip model through the I/O ring into one link receiver.
LINK_HARNESS     := $(TOPTB_DIR)/link_harness
LINK_HARNESS_SRC := $(TOPTB_COMMON) tb/models/line_code_pkg.sv $(TOPTB_ECP5) rtl/top/ccu_io.sv \
                    $(sort $(wildcard rtl/link/*.sv)) rtl/regs/serial_control.sv \
                    tb/models/chip_model.sv tb/top/link_harness_tb.sv

TESTS += test-toptb-link

$(LINK_HARNESS): $(LINK_HARNESS_SRC) tb/top/lint.vlt
	@mkdir -p $(TOPTB_DIR)
	verilator $(TOPTB_VFLAGS) --top-module link_harness_tb -Mdir $(TOPTB_DIR)/link_obj \
	    -o ../link_harness $(LINK_HARNESS_SRC) > $(TOPTB_DIR)/link_build.log 2>&1 \
	    || { cat $(TOPTB_DIR)/link_build.log; echo "FAIL test-toptb-link: build"; exit 1; }

# Nominal and error runs must pass. The blind flip must be caught.
test-toptb-link: $(LINK_HARNESS)
	@status=0; \
	for run in nominal errors blind; do \
	    timeout 600 $(LINK_HARNESS) $$(grep -v '^#' $(TOPTB_CASES)/link_harness_$$run.args) \
	        > $(TOPTB_DIR)/link_$$run.log 2>&1; \
	done; \
	for run in nominal errors; do \
	    if grep -q '^PASS link-harness' $(TOPTB_DIR)/link_$$run.log; then echo "pass link-harness $$run"; \
	    else grep -E '^(error|FAIL)' $(TOPTB_DIR)/link_$$run.log | head -8; echo "failed link-harness $$run"; status=1; fi; \
	done; \
	if grep -q '^FAIL link-harness' $(TOPTB_DIR)/link_blind.log && \
	   grep -q 'which the link rules deliver' $(TOPTB_DIR)/link_blind.log; then echo "caught blind flip"; \
	else echo "blind flip not caught"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS test-toptb-link"; else echo "FAIL test-toptb-link: see $(TOPTB_DIR)/link_*.log"; exit 1; fi

# ---------------------------------------------------------------- PHY harness
# PHY models through the I/O ring into the Ethernet unit.
PHY_HARNESS     := $(TOPTB_DIR)/phy_harness
PHY_HARNESS_SRC := $(TOPTB_COMMON) tb/models/line_code_pkg.sv $(TOPTB_ECP5) rtl/top/ccu_io.sv \
                   rtl/eth/eth_pkg.sv $(filter-out rtl/eth/eth_pkg.sv,$(sort $(wildcard rtl/eth/*.sv))) \
                   tb/models/phy_model.sv tb/top/phy_harness_tb.sv

TESTS += test-toptb-phy

$(PHY_HARNESS): $(PHY_HARNESS_SRC) tb/top/lint.vlt
	@mkdir -p $(TOPTB_DIR)
	verilator $(TOPTB_VFLAGS) --top-module phy_harness_tb -Mdir $(TOPTB_DIR)/phy_obj \
	    -o ../phy_harness $(PHY_HARNESS_SRC) > $(TOPTB_DIR)/phy_build.log 2>&1 \
	    || { cat $(TOPTB_DIR)/phy_build.log; echo "FAIL test-toptb-phy: build"; exit 1; }

# The nominal run must pass, and a damaged frame must fail the FCS check.
test-toptb-phy: $(PHY_HARNESS)
	@timeout 600 $(PHY_HARNESS) +out=$(TOPTB_DIR)/phy_nominal > $(TOPTB_DIR)/phy_nominal.log 2>&1; \
	timeout 600 $(PHY_HARNESS) +out=$(TOPTB_DIR)/phy_corrupt $$(grep -v '^#' $(TOPTB_CASES)/phy_harness_corrupt.args) \
	    > $(TOPTB_DIR)/phy_corrupt.log 2>&1; \
	grep -q '^PASS phy-harness' $(TOPTB_DIR)/phy_nominal.log \
	    || { grep -E '^(error|FAIL|phy_model)' $(TOPTB_DIR)/phy_nominal.log | head; echo "FAIL test-toptb-phy: nominal run"; exit 1; }; \
	grep -q '^FAIL phy-harness' $(TOPTB_DIR)/phy_corrupt.log && grep -q 'bad FCS' $(TOPTB_DIR)/phy_corrupt.log \
	    || { echo "FAIL test-toptb-phy: damaged frame not caught"; exit 1; }; \
	echo "caught damaged frame"; echo "PASS test-toptb-phy"

# ---------------------------------------------------------------- scoreboard check
# Files that a device matching the model would give must pass, and the same
# files with one record bit changed must fail.
TESTS += test-toptb-scoreboard

.PHONY: test-toptb-scoreboard

test-toptb-scoreboard: model-build
	@mkdir -p $(TOPTB_DIR)/fake
	@rm -f $(TOPTB_DIR)/fake/*
	@tb/top/fake_run.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/good
	@tb/top/fake_run.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/damaged --damage
	@tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/good --name scoreboard-good > $(TOPTB_DIR)/fake/good.log 2>&1; \
	tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/damaged --name scoreboard-damaged > $(TOPTB_DIR)/fake/damaged.log 2>&1; \
	grep -q '^PASS scoreboard-good' $(TOPTB_DIR)/fake/good.log \
	    || { cat $(TOPTB_DIR)/fake/good.log; echo "FAIL test-toptb-scoreboard: matching run rejected"; exit 1; }; \
	grep -q '^FAIL scoreboard-damaged' $(TOPTB_DIR)/fake/damaged.log \
	    || { echo "FAIL test-toptb-scoreboard: damaged record not caught"; exit 1; }; \
	echo "caught damaged record"; echo "PASS test-toptb-scoreboard"
