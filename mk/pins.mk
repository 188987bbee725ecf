# ============================================================================
# pins.mk  --  pin check, I/O ring models and the pinout proof run
# ============================================================================
PINS_DIR    := $(BUILD)/pins
PINS_LPF    := constraints/bretten_ccu.lpf
PINS_PORTS  := $(firstword $(wildcard rtl/top/bretten_ccu.sv) constraints/ports.txt)
PINS_CASES  := tests/cases/pins

TESTS += test-pins test-ring

# ccu_io goes into the design. Synthesis must read ECP5_MODELS ahead of it,
# where read_slang takes them as blackboxes and yosys swaps in its own cells.
ECP5_MODELS := $(sort $(wildcard sim/ecp5/*.sv))
RTL_FILES   += rtl/top/ccu_io.sv

.PHONY: test-pins test-ring

# ---------------------------------------------------------------- pin check
# The real LPF must pass, and every faulty copy must fail with its message.
test-pins:
	@mkdir -p $(PINS_DIR)
	@scripts/check_pins.py $(PINS_LPF) --ports $(PINS_PORTS) --name pins-real \
	    || { echo "FAIL test-pins: the real LPF fails the check"; exit 1; }
	@test -s $(PINS_CASES)/expected.txt || { echo "FAIL test-pins: no fault cases"; exit 1; }
	@failed=0; cases=0; \
	while IFS='|' read -r case message; do \
	    case "$$case" in ''|'#'*) continue ;; esac; \
	    cases=$$((cases + 1)); \
	    if scripts/check_pins.py $(PINS_CASES)/$$case --ports $(PINS_PORTS) \
	        >$(PINS_DIR)/$$case.log 2>&1; then \
	        echo "FAIL test-pins: $$case passed the check"; failed=1; \
	    elif ! grep -qF "$$message" $(PINS_DIR)/$$case.log; then \
	        echo "FAIL test-pins: $$case did not report '$$message'"; failed=1; \
	    else \
	        echo "caught $$case: $$message"; \
	    fi; \
	done < $(PINS_CASES)/expected.txt; \
	if scripts/check_pins.py $(PINS_LPF) --ports $(PINS_PORTS) \
	    --iodb $(PINS_DIR)/missing-iodb.json >$(PINS_DIR)/missing-iodb.log 2>&1; then \
	    echo "FAIL test-pins: check passed without the device database"; failed=1; \
	elif ! grep -qF "device database" $(PINS_DIR)/missing-iodb.log; then \
	    echo "FAIL test-pins: missing database not reported"; failed=1; \
	else \
	    echo "caught missing device database"; \
	fi; \
	if [ $$cases -lt 3 ]; then echo "FAIL test-pins: only $$cases fault cases"; exit 1; fi; \
	[ $$failed -eq 0 ] && echo "PASS test-pins ($$cases faulty copies caught)" || exit 1

# ---------------------------------------------------------------- ring on the own models
# The ring testbench must pass in Verilator and in Icarus. ccu_pkg goes ahead
# of the testbench, whose timescale then covers every model after it.
RING_SIM := rtl/common/ccu_pkg.sv tests/cases/pins/ccu_io_tb.sv rtl/common/sync_bits.sv \
            rtl/common/reset_sync.sv $(ECP5_MODELS) rtl/top/ccu_io.sv

test-ring:
	@mkdir -p $(PINS_DIR)/verilator $(PINS_DIR)/iverilog
	@for top in $(patsubst sim/ecp5/%.sv,%,$(ECP5_MODELS)); do \
	    verilator --lint-only -Wall --timing sim/ecp5/$$top.sv --top-module $$top; \
	done > $(PINS_DIR)/models_lint.log 2>&1; \
	! grep -q '%Warning\|%Error' $(PINS_DIR)/models_lint.log \
	    || { echo "FAIL test-ring: model lint, see $(PINS_DIR)/models_lint.log"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ccu_io_tb \
	    -Mdir $(PINS_DIR)/verilator -o ring_tb $(RING_SIM) >$(PINS_DIR)/verilator.log 2>&1 \
	    || { echo "FAIL test-ring: Verilator build"; exit 1; }
	@$(PINS_DIR)/verilator/ring_tb > $(PINS_DIR)/verilator_run.log 2>&1; \
	grep -q "^PASS ccu_io_tb" $(PINS_DIR)/verilator_run.log \
	    || { cat $(PINS_DIR)/verilator_run.log; echo "FAIL test-ring: Verilator run"; exit 1; }
	@iverilog -g2012 -s ccu_io_tb -o $(PINS_DIR)/iverilog/ring.vvp $(RING_SIM) \
	    || { echo "FAIL test-ring: Icarus build"; exit 1; }
	@timeout 600 vvp -n $(PINS_DIR)/iverilog/ring.vvp > $(PINS_DIR)/iverilog_run.log 2>&1; \
	grep -q "^PASS ccu_io_tb" $(PINS_DIR)/iverilog_run.log \
	    || { cat $(PINS_DIR)/iverilog_run.log; echo "FAIL test-ring: Icarus run"; exit 1; }
	@echo "PASS test-ring (Verilator and Icarus)"

# ---------------------------------------------------------------- pinout proof
# The I/O ring with a token core, placed and routed with the real LPF, then
# packed. Run outside CI, record in runs/pins-ring/.
PINS_TOP    := bretten_ccu_ring_test
PINS_SEED   ?= 1
PINS_RTL    := rtl/common/ccu_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
               $(ECP5_MODELS) rtl/top/ccu_io.sv tests/cases/pins/$(PINS_TOP).sv

FULL += pins-pnr

.PHONY: pins-pnr

pins-pnr:
	@mkdir -p $(PINS_DIR)
	yosys -q -l $(PINS_DIR)/synth.log -p "read_slang $(PINS_RTL) --top $(PINS_TOP); \
	    synth_ecp5 -top $(PINS_TOP) -json $(PINS_DIR)/ring.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed $(PINS_SEED) \
	    --json $(PINS_DIR)/ring.json --lpf $(PINS_LPF) \
	    --textcfg $(PINS_DIR)/ring.config --write $(PINS_DIR)/ring_routed.json \
	    --log $(PINS_DIR)/pnr.log >/dev/null 2>&1 \
	    || { echo "FAIL pins-pnr: nextpnr stopped, see $(PINS_DIR)/pnr.log"; exit 1; }
	ecppack --compress $(PINS_DIR)/ring.config $(PINS_DIR)/ring.bit \
	    || { echo "FAIL pins-pnr: ecppack"; exit 1; }
	@sed -n '/Routing complete/,$$p' $(PINS_DIR)/pnr.log > $(PINS_DIR)/routed_timing.log
	@test $$(grep -c "Max frequency for clock.*PASS" $(PINS_DIR)/routed_timing.log) -eq 8 \
	    || { echo "FAIL pins-pnr: routed report lacks eight passing clocks"; exit 1; }
	@! grep -E "FAIL at" $(PINS_DIR)/routed_timing.log \
	    || { echo "FAIL pins-pnr: routed timing failure"; exit 1; }
	@! grep -E "^Warning" $(PINS_DIR)/pnr.log \
	    || { echo "FAIL pins-pnr: nextpnr warning in $(PINS_DIR)/pnr.log"; exit 1; }
	scripts/placement_png.py $(PINS_DIR)/ring_routed.json $(PINS_DIR)/placement.png \
	    lanes='lane|loop|g_divider|edge' references='ref_p|shutter_p|g_reference|shutter_out' rgmii='g_rgmii|eth' sdram='g_data|g_command|g_address|sdram|mem_' control='ctl_|chip_' \
	    clocks='pll|reset|osc_sync|g_edge_start' core='.'
	@echo "PASS pins-pnr"
