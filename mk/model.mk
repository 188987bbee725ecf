# ============================================================================
# model.mk  --  reference model, stimulus generator and their checks
# ============================================================================
MODEL_DIR   := $(BUILD)/model
CCU_MODEL   := $(MODEL_DIR)/ccu_model

.PHONY: model-build

# ---------------------------------------------------------------- build
model-build:
	cmake -S model -B $(MODEL_DIR) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(MODEL_DIR) -j 8

# ---------------------------------------------------------------- committed cases
.PHONY: model-cases test-model-smoke test-model-cases test-model-unit
model-cases: model-build
	model/scripts/model_cases.sh $(MODEL_DIR)

# ---------------------------------------------------------------- tests
TESTS += test-model-smoke test-model-cases test-model-unit

test-model-smoke: model-build
	@model/scripts/model_smoke.sh $(MODEL_DIR) $(MODEL_DIR)/smoke

test-model-cases: model-build
	@model/scripts/model_cases_check.sh $(MODEL_DIR) $(MODEL_DIR)/cases

# The unit tests live in model/tests; without them this check cannot run, so it fails.
test-model-unit: model-build
	@if [ ! -f model/tests/CMakeLists.txt ]; then echo "FAIL test-model-unit: model/tests/CMakeLists.txt missing"; exit 1; fi
	@cd $(MODEL_DIR) && ctest --output-on-failure > ctest.log 2>&1 \
	    || { tail -n 30 ctest.log; echo "FAIL test-model-unit: ctest failed"; exit 1; }
	@count=$$(sed -n 's/.* 0 tests failed out of \([0-9][0-9]*\)$$/\1/p' $(MODEL_DIR)/ctest.log); \
	if [ -z "$$count" ] || [ "$$count" -eq 0 ]; then \
	    echo "FAIL test-model-unit: no passing test count in $(MODEL_DIR)/ctest.log"; exit 1; fi; \
	echo "PASS test-model-unit ($$count tests passed)"
