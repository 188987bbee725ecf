# ============================================================================
# Makefile  --  bretten-ccu build, test and sign-off targets
# ============================================================================
SHELL      := /bin/bash
BUILD      ?= build
export TMPDIR ?= /tmp

RTL_FILES    := rtl/common/ccu_pkg.sv
TESTS        :=
FULL         :=
SHARED_UNITS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: all test ci lint full model
all: test

# --------------------------------------------------------------- tests
test:
	@scripts/run_tests.sh $(TESTS)

# A unit in SHARED_UNITS names in SHARED_<unit> the builds that its test
# targets only read. scripts/run_tests.sh makes them once and then runs the
# unit's targets side by side, so each target keeps its outputs in its own folder.
.PHONY: shared-units
shared-units:
	@$(foreach unit,$(SHARED_UNITS),echo '$(unit) $(SHARED_$(unit))';)

# --------------------------------------------------------------- CI
# lint, test, synth, pack, crossings and plant-check, with synthesis run
# beside the tests
ci:
	@scripts/ci_stages.sh

# --------------------------------------------------------------- outside CI
full: $(FULL)
