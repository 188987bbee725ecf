# ============================================================================
# Makefile  --  bretten-ccu build, test and sign-off targets
# ============================================================================
SHELL      := /bin/bash
BUILD      ?= build
export TMPDIR ?= /tmp

RTL_FILES  := rtl/common/ccu_pkg.sv
TESTS      :=
FULL       :=

include $(sort $(wildcard mk/*.mk))

.PHONY: all test ci lint full model
all: test

# --------------------------------------------------------------- tests
test:
	@scripts/run_tests.sh $(TESTS)

# --------------------------------------------------------------- CI
ci: lint test synth pack crossings plant-check

# --------------------------------------------------------------- outside CI
full: $(FULL)
