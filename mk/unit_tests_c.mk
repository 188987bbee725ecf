# ============================================================================
# unit_tests_c.mk  --  cluster engine and seam merger unit testbenches
# ============================================================================
UNIT_C_BUILD := $(BUILD)/unit_c
UNIT_C_CASES := tests/cases/unit_c
UNIT_C_MODEL := $(BUILD)/model/ccu_model

# ---------------------------------------------------------------- engines and merger
CLUSTER_TB_SRC := rtl/common/ccu_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/engine_fifo.sv rtl/engine/engine_stream.sv \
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
# Each target runs one list of tests/cases/unit_c into its own folder, and the
# lists run side by side on one testbench build. The bad-case list must end
# with every run failing for the reason it names.
SHARED_UNITS   += cluster
SHARED_cluster := $(CLUSTER_TB_SIM) model-build

CLUSTER_LISTS := bad mb1 mb2 mb3 mb4 ma1 ma2 ma3 ma4 r4 r5 r8 r10 r11 review5 window reuse reset restart overload traffic refire ring ring3 wrap
CLUSTER_TESTS := $(addprefix test-cluster-,$(CLUSTER_LISTS))

TESTS += $(CLUSTER_TESTS)

.PHONY: $(CLUSTER_TESTS)

$(CLUSTER_TESTS): test-cluster-%: $(CLUSTER_TB_SIM) model-build
	@tb/cluster/run_list.sh $@ $(or $(CLUSTER_RUNS_$*),$(UNIT_C_CASES)/$*.runs) $(CLUSTER_TB_SIM) $(UNIT_C_MODEL) \
	    $(or $(CLUSTER_OUT_$*),$(CLUSTER_TB_DIR)/$*)

# ---------------------------------------------------------------- known-failure judgement
# The test runner on test-cluster-ring3 with one passing run made to fail
# must fail and name that run, although the target is a listed one. Its runs
# go to a folder of their own, because test-cluster-ring3 may run alongside.
TESTS += test-cluster-known

.PHONY: test-cluster-known
test-cluster-known: $(CLUSTER_TB_SIM) model-build
	@rm -rf $(CLUSTER_TB_DIR)/known && mkdir -p $(CLUSTER_TB_DIR)/known
	@if CLUSTER_RUNS_ring3=$(UNIT_C_CASES)/ring3_planted.runs CLUSTER_OUT_ring3=$(CLUSTER_TB_DIR)/known/ring3 \
	    TEST_LOGS=$(CLUSTER_TB_DIR)/known JOBS=1 \
	    scripts/run_tests.sh test-cluster-ring3 > $(CLUSTER_TB_DIR)/known/runner.log 2>&1; then \
	    cat $(CLUSTER_TB_DIR)/known/runner.log; echo "FAIL test-cluster-known: the runner passed"; exit 1; fi
	@grep '^FAIL test-cluster-ring3: ring3_drop_margin_w1 fails beyond' $(CLUSTER_TB_DIR)/known/runner.log \
	    || { cat $(CLUSTER_TB_DIR)/known/runner.log; echo "FAIL test-cluster-known: planted failure not reported"; exit 1; }
	@echo "PASS test-cluster-known"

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

# ---------------------------------------------------------------- merger stream words
MERGE_PROTOCOL_SRC := rtl/common/ccu_pkg.sv rtl/merge/merge_pkg.sv rtl/merge/merge_ram.sv \
                      rtl/merge/seam_merger.sv tb/merge/merge_protocol_tb.sv
MERGE_PROTOCOL_DIR := $(UNIT_C_BUILD)/merge
MERGE_PROTOCOL_SIM := $(MERGE_PROTOCOL_DIR)/obj/merge_protocol_tb
MERGE_SCENARIOS    := legal sum-between end-between mark-after-edge sums-out-of-order invalid-kind \
                      edge-below-mark poison-below-mark mark-below-mark edge-at-mark \
                      blackout-after-edge blackout-between

$(MERGE_PROTOCOL_SIM): $(MERGE_PROTOCOL_SRC)
	rm -rf $(MERGE_PROTOCOL_DIR)/obj && mkdir -p $(MERGE_PROTOCOL_DIR)/obj
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module merge_protocol_tb \
	    -Mdir $(MERGE_PROTOCOL_DIR)/obj -o merge_protocol_tb $(MERGE_PROTOCOL_SRC) \
	    > $(MERGE_PROTOCOL_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(MERGE_PROTOCOL_DIR)/build.log; echo "FAIL test-merge-protocol: build"; exit 1; }

TESTS += test-merge-protocol

# The legal scenario run with the expectation inverted is the bad case.
.PHONY: test-merge-protocol
test-merge-protocol: $(MERGE_PROTOCOL_SIM)
	@$< +scenario=legal $$(grep -v '^#' $(UNIT_C_CASES)/merge_protocol_inverted.args) \
	    > $(MERGE_PROTOCOL_DIR)/inverted.log 2>&1 || true
	@grep -q '^FAIL merge-protocol legal' $(MERGE_PROTOCOL_DIR)/inverted.log \
	    || { echo "FAIL test-merge-protocol: inverted expectation was not reported"; exit 1; }
	@echo "bad case caught: $$(grep '^error' $(MERGE_PROTOCOL_DIR)/inverted.log)"
	@failed=""; for scenario in $(MERGE_SCENARIOS); do \
	    $< +scenario=$$scenario > $(MERGE_PROTOCOL_DIR)/$$scenario.log 2>&1; \
	    grep '^PASS\|^FAIL\|^error' $(MERGE_PROTOCOL_DIR)/$$scenario.log; \
	    grep -q "^PASS merge-protocol $$scenario" $(MERGE_PROTOCOL_DIR)/$$scenario.log || failed="$$failed $$scenario"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL test-merge-protocol:$$failed"; exit 1; }
	@echo "PASS test-merge-protocol"

# ---------------------------------------------------------------- many seeds, outside CI
FULL += cluster-fuzz

.PHONY: cluster-fuzz
cluster-fuzz: $(CLUSTER_TB_SIM) model-build
	@tb/cluster/fuzz.sh $(CLUSTER_TB_SIM) $(BUILD)/model $(CLUSTER_TB_DIR)/fuzz 48
