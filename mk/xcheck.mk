# ============================================================================
# xcheck.mk  --  four-state Icarus run of the whole device
# ============================================================================
DEVICE_XCHECK_DIR  := $(BUILD)/xcheck
DEVICE_XCHECK_VVP  := $(DEVICE_XCHECK_DIR)/device_xcheck.vvp
DEVICE_XCHECK_TB   := tb/xcheck/device_xcheck_tb.sv

# The nominal run takes about four minutes of wall time, too long for CI.
FULL += test-device-xcheck

.PHONY: test-device-xcheck

# The testbench goes first so that its timescale covers every file after it.
# The PLL models lock after 10 us instead of 2 ms to keep the run short.
$(DEVICE_XCHECK_VVP): $(DEVICE_XCHECK_TB) $(ECP5_MODELS) $(RTL_FILES)
	@mkdir -p $(DEVICE_XCHECK_DIR)
	@iverilog -g2012 -DECP5_PLL_LOCK_PS=10000000 -s device_xcheck_tb -o $@ $(DEVICE_XCHECK_TB) \
	    rtl/common/ccu_pkg.sv $(filter-out rtl/common/ccu_pkg.sv,$(ECP5_MODELS) $(RTL_FILES)) \
	    > $(DEVICE_XCHECK_DIR)/build.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(DEVICE_XCHECK_DIR)/build.log | head -20; \
	         echo "FAIL test-device-xcheck: Icarus build"; rm -f $@; exit 1; }

# ---------------------------------------------------------------- runs
# The nominal run must pass. Two bad runs must fail for the right reason:
# the core's SDRAM clock enable forced to X after reset, and the oscillator
# left undriven so that no domain leaves reset. The three run side by side.
test-device-xcheck: $(DEVICE_XCHECK_VVP)
	@cd $(DEVICE_XCHECK_DIR) && start=$$(date +%s) && \
	{ timeout 900 vvp -n device_xcheck.vvp > nominal.log 2>&1 & \
	  timeout 900 vvp -n device_xcheck.vvp +force_unknown > forced.log 2>&1 & \
	  timeout 900 vvp -n device_xcheck.vvp +no_osc > no_osc.log 2>&1 & \
	  wait; }; \
	echo "xcheck wall time $$(( $$(date +%s) - start )) s" | tee wall.txt; \
	status=0; \
	grep '^xcheck:' nominal.log; \
	if grep -q '^PASS device-xcheck' nominal.log; then echo "pass nominal run"; \
	else grep '^FAIL' nominal.log || echo "nominal run gave no verdict"; status=1; fi; \
	if grep -q '^FAIL device-xcheck: sdram_cke unknown' forced.log; then echo "caught forced sdram_cke"; \
	else echo "forced unknown not caught"; status=1; fi; \
	if grep -q '^FAIL device-xcheck: domain reset not released' no_osc.log; then echo "caught undriven oscillator"; \
	else echo "undriven oscillator not caught"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS test-device-xcheck"; \
	else echo "FAIL test-device-xcheck: see $(DEVICE_XCHECK_DIR)/*.log"; exit 1; fi
