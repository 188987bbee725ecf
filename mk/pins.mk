# ============================================================================
# pins.mk  --  pin check, I/O ring models and the pinout proof run
# ============================================================================
PINS_DIR    := $(BUILD)/pins
PINS_LPF    := constraints/bretten_ccu.lpf
PINS_PORTS  := $(firstword $(wildcard rtl/top/bretten_ccu.sv) constraints/ports.txt)
PINS_CASES  := tests/cases/pins

TESTS += test-pins

.PHONY: test-pins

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
