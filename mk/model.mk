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
