# ============================================================================
# flow.mk  --  whole-device synthesis, packing, place and route
# ============================================================================
TOP        := bretten_ccu
DEVICE     := --85k --package CABGA381
SPEED      ?= 8
SEED       ?= 1
SEEDS      ?= 1 2 3 4
LPF        := constraints/bretten_ccu.lpf
SYNTH_DIR  := $(BUILD)/synth
PNR_DIR    := $(BUILD)/pnr-g$(SPEED)
FLOW_FILES  = $(ECP5_MODELS) $(RTL_FILES) scripts/flow/synth.sh

.PHONY: FORCE synth pack pnr pnr-seeds lint plant-check plant-check-rtl plant-check-flow

# ---------------------------------------------------------------- lint
lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall --timing -Wno-fatal --top-module $(TOP) \
	    $(LINT_WAIVERS) $(ECP5_MODELS) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint.log
	@! grep -q '%Warning\|%Error' $(BUILD)/lint.log || { echo "FAIL lint"; exit 1; }

# ---------------------------------------------------------------- synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/content_stamp.sh $@ $(FLOW_FILES)

$(SYNTH_DIR)/$(TOP).json: $(SYNTH_DIR)/inputs.sha
	scripts/flow/synth.sh $(TOP) $@ $(ECP5_MODELS) $(RTL_FILES)

synth: $(SYNTH_DIR)/$(TOP).json

# ---------------------------------------------------------------- packing
# The pack must report the 85k device's logic and put every port on its LPF
# site and standard.
pack: $(SYNTH_DIR)/$(TOP).json $(LPF)
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json $< --lpf $(LPF) --pack-only \
	    --pre-pack scripts/flow/prepack.py \
	    --write $(BUILD)/pack/packed.json --log $(BUILD)/pack/pack.log
	@grep -q 'TRELLIS_COMB: *[0-9]*/ *83640 ' $(BUILD)/pack/pack.log \
	    || { echo "FAIL pack: the log does not report the LFE5U-85F logic"; exit 1; }
	scripts/check_packed_io.py $(BUILD)/pack/packed.json $(LPF)

# ---------------------------------------------------------------- crossings
# Every clock crossing of the synthesized netlist against the crossing table
# of the clock document (scripts/check_crossings.py).
.PHONY: crossings
crossings: $(SYNTH_DIR)/$(TOP).json
	scripts/check_crossings.py $< doc/clocks_resets.rst

# ---------------------------------------------------------------- place and route
pnr: $(SYNTH_DIR)/$(TOP).json $(LPF)
	scripts/flow/pnr.sh $(SPEED) $(SEED) $< $(LPF) $(PNR_DIR)/seed$(SEED)

# The committed seed and three others run side by side. A release needs the
# committed seed and at least one other to pass, and all four are reported.
FULL += pnr-seeds

pnr-seeds: $(SYNTH_DIR)/$(TOP).json $(LPF)
	mkdir -p $(PNR_DIR)
	for seed in $(SEEDS); do \
	    scripts/flow/pnr.sh $(SPEED) $$seed $< $(LPF) $(PNR_DIR)/seed$$seed \
	        > $(PNR_DIR)/seed$$seed.out 2>&1 & \
	done; wait
	@passed=0; for seed in $(SEEDS); do \
	    tail -n 1 $(PNR_DIR)/seed$$seed.out; \
	    grep -q '^PASS pnr' $(PNR_DIR)/seed$$seed.out && passed=$$((passed + 1)); \
	done; \
	grep -q '^PASS pnr' $(PNR_DIR)/seed$(SEED).out \
	    || { echo "FAIL pnr-seeds: committed seed $(SEED) failed"; exit 1; }; \
	[ $$passed -ge 2 ] || { echo "FAIL pnr-seeds: no seed but the committed one passed"; exit 1; }; \
	echo "PASS pnr-seeds: $$passed of $(words $(SEEDS)) seeds"

# ---------------------------------------------------------------- planted faults
# The constraint and flow rows take the netlist into their copies, so only
# they wait for synthesis.
plant-check: plant-check-rtl plant-check-flow

plant-check-rtl:
	scripts/plant_faults.py check --kind rtl

plant-check-flow: synth
	scripts/plant_faults.py check --kind constraints --kind flow
