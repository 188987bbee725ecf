# ============================================================================
# unit_tests_c.mk  --  cluster engine and seam merger unit testbenches
# ============================================================================
UNIT_C_BUILD := $(BUILD)/unit_c
UNIT_C_CASES := tests/cases/unit_c
UNIT_C_MODEL := $(BUILD)/model/ccu_model

# ---------------------------------------------------------------- engines and merger
CLUSTER_TB_SRC := rtl/common/ccu_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/engine_fifo.sv \
                  rtl/engine/engine_rmw.sv rtl/engine/engine_output.sv rtl/engine/cluster_engine.sv \
                  rtl/merge/merge_pkg.sv rtl/merge/merge_ram.sv rtl/merge/seam_merger.sv \
                  tb/cluster/cluster_tb.sv
CLUSTER_TB_DIR := $(UNIT_C_BUILD)/cluster
CLUSTER_TB_SIM := $(CLUSTER_TB_DIR)/obj/cluster_tb
CLUSTER_RUN    := tb/cluster/run_case.sh

# A fresh object folder each time, because a stale precompiled header
# breaks Verilator's incremental build.
$(CLUSTER_TB_SIM): $(CLUSTER_TB_SRC)
	rm -rf $(CLUSTER_TB_DIR)/obj && mkdir -p $(CLUSTER_TB_DIR)/obj
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module cluster_tb -Mdir $(CLUSTER_TB_DIR)/obj \
	    -o cluster_tb $(CLUSTER_TB_SRC) > $(CLUSTER_TB_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(CLUSTER_TB_DIR)/build.log; echo "FAIL cluster testbench: build"; exit 1; }

.PHONY: cluster-tb-build
cluster-tb-build: $(CLUSTER_TB_SIM) model-build

# ---------------------------------------------------------------- case lists
# Each target runs one list of tests/cases/unit_c. The bad-case list must end
# with every run failing for the reason it names.
CLUSTER_LISTS := bad mb1 mb2 mb3 mb4 ma1 ma2 ma3 ma4 r4 r5 r8 r10 r11 review5 window reuse reset overload traffic
CLUSTER_TESTS := $(addprefix test-cluster-,$(CLUSTER_LISTS))

TESTS += $(CLUSTER_TESTS)

.PHONY: $(CLUSTER_TESTS)

$(CLUSTER_TESTS): test-cluster-%: $(CLUSTER_TB_SIM) model-build
	@tb/cluster/run_list.sh $@ $(UNIT_C_CASES)/$*.runs $(CLUSTER_TB_SIM) $(UNIT_C_MODEL) $(CLUSTER_TB_DIR)/$*

# ---------------------------------------------------------------- case files
.PHONY: cluster-cases
cluster-cases: model-build
	python3 tb/cluster/make_cases.py $(UNIT_C_CASES) --generator $(BUILD)/model/ccu_gen

# ---------------------------------------------------------------- Icarus
CLUSTER_VVP := $(CLUSTER_TB_DIR)/icarus/cluster_tb.vvp

$(CLUSTER_VVP): $(CLUSTER_TB_SRC)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s cluster_tb -o $@ $(CLUSTER_TB_SRC) > $(CLUSTER_TB_DIR)/icarus/build.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(CLUSTER_TB_DIR)/icarus/build.log | tail -n 20; \
	         echo "FAIL test-cluster-icarus: build"; exit 1; }

TESTS += test-cluster-icarus

.PHONY: test-cluster-icarus
test-cluster-icarus: $(CLUSTER_VVP) model-build
	@tb/cluster/run_list.sh $@ $(UNIT_C_CASES)/icarus.runs $(CLUSTER_VVP) $(UNIT_C_MODEL) $(CLUSTER_TB_DIR)/icarus
