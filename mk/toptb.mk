# ============================================================================
# toptb.mk  --  top-level testbench, its models and their harnesses
# ============================================================================
TOPTB_DIR    := $(BUILD)/toptb
TOPTB_CASES  := tests/cases/toptb
TOPTB_VFLAGS := --binary --timing -Wall -Wno-fatal -j 3 tb/top/lint.vlt
TOPTB_MODELS := tb/models/line_code_pkg.sv tb/models/chip_model.sv tb/models/phy_model.sv
TOPTB_COMMON := rtl/common/ccu_pkg.sv $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TOPTB_ECP5   := $(sort $(wildcard sim/ecp5/*.sv))

.PHONY: test-toptb-link test-toptb-phy lint-toptb

# ---------------------------------------------------------------- link harness
# Chip model through the I/O ring into one link receiver.
LINK_HARNESS     := $(TOPTB_DIR)/link_harness
LINK_HARNESS_SRC := $(TOPTB_COMMON) tb/models/line_code_pkg.sv $(TOPTB_ECP5) rtl/top/ccu_io.sv \
                    $(sort $(wildcard rtl/link/*.sv)) rtl/regs/serial_control.sv \
                    tb/models/chip_model.sv tb/top/link_harness_tb.sv

TESTS += test-toptb-link

$(LINK_HARNESS): $(LINK_HARNESS_SRC) tb/top/lint.vlt
	@mkdir -p $(TOPTB_DIR)
	verilator $(TOPTB_VFLAGS) --top-module link_harness_tb -Mdir $(TOPTB_DIR)/link_obj \
	    -o ../link_harness $(LINK_HARNESS_SRC) > $(TOPTB_DIR)/link_build.log 2>&1 \
	    || { cat $(TOPTB_DIR)/link_build.log; echo "FAIL test-toptb-link: build"; exit 1; }

# Nominal and error runs must pass. The blind flip must be caught.
test-toptb-link: $(LINK_HARNESS)
	@status=0; \
	for run in nominal errors blind; do \
	    timeout 600 $(LINK_HARNESS) $$(grep -v '^#' $(TOPTB_CASES)/link_harness_$$run.args) \
	        > $(TOPTB_DIR)/link_$$run.log 2>&1; \
	done; \
	for run in nominal errors; do \
	    if grep -q '^PASS link-harness' $(TOPTB_DIR)/link_$$run.log; then echo "pass link-harness $$run"; \
	    else grep -E '^(error|FAIL)' $(TOPTB_DIR)/link_$$run.log | head -8; echo "failed link-harness $$run"; status=1; fi; \
	done; \
	if grep -q '^FAIL link-harness' $(TOPTB_DIR)/link_blind.log && \
	   grep -q 'which the link rules deliver' $(TOPTB_DIR)/link_blind.log; then echo "caught blind flip"; \
	else echo "blind flip not caught"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS test-toptb-link"; else echo "FAIL test-toptb-link: see $(TOPTB_DIR)/link_*.log"; exit 1; fi

# ---------------------------------------------------------------- PHY harness
# PHY models through the I/O ring into the Ethernet unit.
PHY_HARNESS     := $(TOPTB_DIR)/phy_harness
PHY_HARNESS_SRC := $(TOPTB_COMMON) tb/models/line_code_pkg.sv $(TOPTB_ECP5) rtl/top/ccu_io.sv \
                   rtl/eth/eth_pkg.sv $(filter-out rtl/eth/eth_pkg.sv,$(sort $(wildcard rtl/eth/*.sv))) \
                   tb/models/phy_model.sv tb/top/phy_harness_tb.sv

TESTS += test-toptb-phy

$(PHY_HARNESS): $(PHY_HARNESS_SRC) tb/top/lint.vlt
	@mkdir -p $(TOPTB_DIR)
	verilator $(TOPTB_VFLAGS) --top-module phy_harness_tb -Mdir $(TOPTB_DIR)/phy_obj \
	    -o ../phy_harness $(PHY_HARNESS_SRC) > $(TOPTB_DIR)/phy_build.log 2>&1 \
	    || { cat $(TOPTB_DIR)/phy_build.log; echo "FAIL test-toptb-phy: build"; exit 1; }

# The nominal run must pass, and a damaged frame must fail the FCS check.
test-toptb-phy: $(PHY_HARNESS)
	@timeout 600 $(PHY_HARNESS) +out=$(TOPTB_DIR)/phy_nominal > $(TOPTB_DIR)/phy_nominal.log 2>&1; \
	timeout 600 $(PHY_HARNESS) +out=$(TOPTB_DIR)/phy_corrupt $$(grep -v '^#' $(TOPTB_CASES)/phy_harness_corrupt.args) \
	    > $(TOPTB_DIR)/phy_corrupt.log 2>&1; \
	grep -q '^PASS phy-harness' $(TOPTB_DIR)/phy_nominal.log \
	    || { grep -E '^(error|FAIL|phy_model)' $(TOPTB_DIR)/phy_nominal.log | head; echo "FAIL test-toptb-phy: nominal run"; exit 1; }; \
	grep -q '^FAIL phy-harness' $(TOPTB_DIR)/phy_corrupt.log && grep -q 'bad FCS' $(TOPTB_DIR)/phy_corrupt.log \
	    || { echo "FAIL test-toptb-phy: damaged frame not caught"; exit 1; }; \
	echo "caught damaged frame"; echo "PASS test-toptb-phy"

# ---------------------------------------------------------------- clk_ref reset
# time_base alone through a reset of clk_ref in an open frame, with an open,
# a calibration and a restart in the first cycle after a release. The same
# run expecting T_close one tick late must fail.
REF_RESET     := $(TOPTB_DIR)/ref_reset
REF_RESET_SRC := rtl/common/ccu_pkg.sv rtl/regs/time_base.sv tb/top/ref_reset_tb.sv

TESTS += test-toptb-ref-reset

.PHONY: test-toptb-ref-reset

$(REF_RESET): $(REF_RESET_SRC) tb/top/lint.vlt
	@mkdir -p $(TOPTB_DIR)
	verilator $(TOPTB_VFLAGS) --top-module ref_reset_tb -Mdir $(TOPTB_DIR)/ref_reset_obj \
	    -o ../ref_reset $(REF_RESET_SRC) > $(TOPTB_DIR)/ref_reset_build.log 2>&1 \
	    || { cat $(TOPTB_DIR)/ref_reset_build.log; echo "FAIL test-toptb-ref-reset: build"; exit 1; }

test-toptb-ref-reset: $(REF_RESET)
	@timeout 60 $(REF_RESET) > $(TOPTB_DIR)/ref_reset.log 2>&1; \
	timeout 60 $(REF_RESET) $$(grep -v '^#' $(TOPTB_CASES)/ref_reset_skew.args) > $(TOPTB_DIR)/ref_reset_skew.log 2>&1; \
	grep -q '^PASS ref-reset' $(TOPTB_DIR)/ref_reset.log \
	    || { grep -E '^(error|FAIL)' $(TOPTB_DIR)/ref_reset.log; echo "FAIL test-toptb-ref-reset: nominal run"; exit 1; }; \
	grep -q 'T_close .* line fell' $(TOPTB_DIR)/ref_reset_skew.log \
	    || { echo "FAIL test-toptb-ref-reset: skewed T_close not caught"; exit 1; }; \
	echo "caught skewed T_close"; echo "PASS test-toptb-ref-reset"

# ---------------------------------------------------------------- PHY reset
# phy_reset alone at its full 10 ms hold, through power-up, PORT_CONTROL
# bit 1 and a loss of lock with clk_sys stopped. The same run expecting a
# longer hold must fail.
PHY_RESET     := $(TOPTB_DIR)/phy_reset
PHY_RESET_SRC := rtl/common/reset_sync.sv rtl/top/phy_reset.sv tb/top/phy_reset_tb.sv

TESTS += test-toptb-phy-reset

.PHONY: test-toptb-phy-reset

$(PHY_RESET): $(PHY_RESET_SRC) tb/top/lint.vlt
	@mkdir -p $(TOPTB_DIR)
	verilator $(TOPTB_VFLAGS) --top-module phy_reset_tb -Mdir $(TOPTB_DIR)/phy_reset_obj \
	    -o ../phy_reset $(PHY_RESET_SRC) > $(TOPTB_DIR)/phy_reset_build.log 2>&1 \
	    || { cat $(TOPTB_DIR)/phy_reset_build.log; echo "FAIL test-toptb-phy-reset: build"; exit 1; }

test-toptb-phy-reset: $(PHY_RESET)
	@timeout 60 $(PHY_RESET) > $(TOPTB_DIR)/phy_reset.log 2>&1; \
	timeout 60 $(PHY_RESET) $$(grep -v '^#' $(TOPTB_CASES)/phy_reset_long.args) > $(TOPTB_DIR)/phy_reset_long.log 2>&1; \
	grep -q '^PASS phy-reset' $(TOPTB_DIR)/phy_reset.log \
	    || { grep -E '^(error|FAIL)' $(TOPTB_DIR)/phy_reset.log; echo "FAIL test-toptb-phy-reset: nominal run"; exit 1; }; \
	grep -q 'reset released .* after the lock' $(TOPTB_DIR)/phy_reset_long.log \
	    || { echo "FAIL test-toptb-phy-reset: longer hold not caught"; exit 1; }; \
	grep -E 'released [0-9.]+ us' $(TOPTB_DIR)/phy_reset.log; \
	echo "caught longer hold"; echo "PASS test-toptb-phy-reset"

# ---------------------------------------------------------------- scoreboard check
# Files that a device matching the model would give must pass, and the same
# files with one record bit changed must fail. A record left out with its
# hits counted as dropped must pass, and one hit more must fail.
TESTS += test-toptb-scoreboard

.PHONY: test-toptb-scoreboard

test-toptb-scoreboard: model-build
	@mkdir -p $(TOPTB_DIR)/fake
	@rm -f $(TOPTB_DIR)/fake/*
	@tb/top/fake_run.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/good
	@tb/top/fake_run.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/damaged --damage
	@tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/good --name scoreboard-good > $(TOPTB_DIR)/fake/good.log 2>&1; \
	tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	    --prefix $(TOPTB_DIR)/fake/damaged --name scoreboard-damaged > $(TOPTB_DIR)/fake/damaged.log 2>&1; \
	grep -q '^PASS scoreboard-good' $(TOPTB_DIR)/fake/good.log \
	    || { cat $(TOPTB_DIR)/fake/good.log; echo "FAIL test-toptb-scoreboard: matching run rejected"; exit 1; }; \
	grep -q '^FAIL scoreboard-damaged' $(TOPTB_DIR)/fake/damaged.log \
	    || { echo "FAIL test-toptb-scoreboard: damaged record not caught"; exit 1; }; \
	echo "caught damaged record"
	@for run in whole partial; do \
	    tb/top/fake_run.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	        --prefix $(TOPTB_DIR)/fake/$$run $$(grep -v '^#' $(TOPTB_CASES)/scoreboard_$$run.args); \
	    tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	        --prefix $(TOPTB_DIR)/fake/$$run --name scoreboard-$$run --counts balance \
	        > $(TOPTB_DIR)/fake/$$run.log 2>&1; \
	done; \
	grep -q '^PASS scoreboard-whole' $(TOPTB_DIR)/fake/whole.log \
	    || { cat $(TOPTB_DIR)/fake/whole.log; echo "FAIL test-toptb-scoreboard: whole drop rejected"; exit 1; }; \
	grep -q 'hits dropped as overload or buffer full' $(TOPTB_DIR)/fake/partial.log \
	    || { echo "FAIL test-toptb-scoreboard: partial drop not caught"; exit 1; }; \
	echo "caught partial drop"
	@for run in range foreign; do \
	    tb/top/fake_run.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	        --prefix $(TOPTB_DIR)/fake/$$run $$(grep -v '^#' $(TOPTB_CASES)/scoreboard_$$run.args); \
	    tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(TOPTB_CASES)/nominal.stim \
	        --prefix $(TOPTB_DIR)/fake/$$run --name scoreboard-$$run --counts balance \
	        > $(TOPTB_DIR)/fake/$$run.log 2>&1; \
	done; \
	grep -q 'hits dropped as overload or buffer full' $(TOPTB_DIR)/fake/range.log \
	    || { echo "FAIL test-toptb-scoreboard: out-of-range drop not caught"; exit 1; }; \
	grep -q '^FAIL scoreboard-foreign' $(TOPTB_DIR)/fake/foreign.log \
	    || { echo "FAIL test-toptb-scoreboard: record that is no model cluster not caught"; exit 1; }; \
	echo "caught out-of-range drop and foreign record"; echo "PASS test-toptb-scoreboard"

# ---------------------------------------------------------------- top-level scenarios
# The whole device with eight chips, two PHYs and the SDRAM. Each scenario
# runs the bench on its stimulus and then the scoreboard on its outputs. The
# scenarios run side by side on one simulation build, so each one writes only
# into its own folder.
TOP_PKGS    := rtl/common/ccu_pkg.sv $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
TOP_RTL     := $(filter-out $(TOP_PKGS),$(sort $(wildcard rtl/*/*.sv)))
TOP_SIM_SRC := $(TOP_PKGS) tb/models/line_code_pkg.sv $(TOPTB_ECP5) $(TOP_RTL) \
               tb/models/chip_model.sv tb/models/phy_model.sv tb/models/sdram_model.sv tb/top/top_tb.sv
TOP_SIM     := $(TOPTB_DIR)/top_sim
TOP_MODEL   := $(BUILD)/model/ccu_model

SHARED_UNITS += top
SHARED_top   := $(TOP_SIM) model-build

$(TOP_SIM): $(TOP_SIM_SRC) tb/top/lint.vlt
	@mkdir -p $(TOPTB_DIR)
	@test -f rtl/top/bretten_ccu.sv || { echo "FAIL top-sim: rtl/top/bretten_ccu.sv is missing"; exit 1; }
	verilator $(TOPTB_VFLAGS) $(wildcard rtl/*/lint.vlt) --top-module top_tb -Mdir $(TOPTB_DIR)/top_obj \
	    -o ../top_sim $(TOP_SIM_SRC) > $(TOPTB_DIR)/top_build.log 2>&1 \
	    || { grep -m 20 '%Error' $(TOPTB_DIR)/top_build.log; echo "FAIL top-sim: build"; exit 1; }

# simulate_top,<name>,<stimulus>,<plusargs>
define simulate_top
	@mkdir -p $(TOPTB_DIR)/$(1)
	@rm -f $(TOPTB_DIR)/$(1)/run.*
	@start=$$(date +%s); \
	timeout 1800 $(TOP_SIM) +stim=$(2) +out=$(TOPTB_DIR)/$(1)/run $(3) > $(TOPTB_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; echo "simulation of $(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -E '^(error|FAIL|simulation done|chips up|chip|frame|domain)' $(TOPTB_DIR)/$(1)/sim.log | head -40; \
	if [ $$status -ne 0 ] || ! grep -q '^simulation done' $(TOPTB_DIR)/$(1)/sim.log; then \
	    echo "FAIL test-top-$(1): simulation did not end normally"; exit 1; fi
endef

# run_top,<name>,<stimulus>,<plusargs>,<counter rule>
define run_top
	$(call simulate_top,$(1),$(2),$(3))
	@tb/top/scoreboard.py --model $(TOP_MODEL) --stim $(2) --prefix $(TOPTB_DIR)/$(1)/run \
	    --name test-top-$(1) --counts $(4)
endef

# judge_top,<name>,<stimulus>,<counter rule>,<record check>
# The model comparison and a direct check of the records against the rule
# both run, and the last line names the cases that failed.
define judge_top
	@failed=""; \
	tb/top/scoreboard.py --model $(TOP_MODEL) --stim $(2) --prefix $(TOPTB_DIR)/$(1)/run \
	    --name test-top-$(1)/model --counts $(3) || failed=model; \
	tb/top/record_check.py --prefix $(TOPTB_DIR)/$(1)/run --name test-top-$(1) --failed "$$failed" $(4)
endef

TOP_SCENARIOS := nominal pause errors drift reset-word-left reset-word-right reset-core reset-ref \
                 reset-sys reset-rx0 reset-rx1 registers link-break faults patterns peak overload \
                 overload-engines store-full
TESTS += $(addprefix test-top-,$(TOP_SCENARIOS))

.PHONY: top-sim $(addprefix test-top-,$(TOP_SCENARIOS)) top-long-sustained top-long-peak

top-sim: $(TOP_SIM)

test-top-nominal: $(TOP_SIM) model-build
	$(call run_top,nominal,$(TOPTB_CASES)/nominal.stim,+scenario=nominal,exact)

test-top-pause: $(TOP_SIM) model-build
	$(call run_top,pause,$(TOPTB_CASES)/pause.stim,+scenario=pause +pause_quanta=200,exact)

test-top-errors: $(TOP_SIM) model-build
	$(call run_top,errors,$(TOPTB_CASES)/errors.stim,+scenario=errors +error_chip=3,exact)

test-top-drift: $(TOP_SIM) model-build
	$(call run_top,drift,$(TOPTB_CASES)/nominal.stim,+scenario=drift +drift,exact)

test-top-reset-word-left: $(TOP_SIM) model-build
	$(call run_top,reset-word-left,$(TOPTB_CASES)/nominal.stim,+scenario=reset +reset_domain=0,balance)

test-top-reset-word-right: $(TOP_SIM) model-build
	$(call run_top,reset-word-right,$(TOPTB_CASES)/nominal.stim,+scenario=reset +reset_domain=1,balance)

test-top-reset-core: $(TOP_SIM) model-build
	$(call run_top,reset-core,$(TOPTB_CASES)/nominal.stim,+scenario=reset +reset_domain=2,balance)

test-top-reset-ref: $(TOP_SIM) model-build
	$(call run_top,reset-ref,$(TOPTB_CASES)/nominal.stim,+scenario=reset +reset_domain=3,balance)

test-top-reset-sys: $(TOP_SIM) model-build
	$(call run_top,reset-sys,$(TOPTB_CASES)/nominal.stim,+scenario=reset +reset_domain=4,balance)

test-top-reset-rx0: $(TOP_SIM) model-build
	$(call run_top,reset-rx0,$(TOPTB_CASES)/nominal.stim,+scenario=reset +reset_domain=5,exact)

test-top-reset-rx1: $(TOP_SIM) model-build
	$(call run_top,reset-rx1,$(TOPTB_CASES)/nominal.stim,+scenario=reset +reset_domain=6,exact)

# Register error paths, malformed and ARP requests, counter clear, and the
# busy answers while the shutter is open.
test-top-registers: $(TOP_SIM) model-build
	$(call run_top,registers,$(TOPTB_CASES)/nominal.stim,+scenario=registers,exact)

# One chip loses its lanes between the frames and is trained again.
test-top-link-break: $(TOP_SIM) model-build
	$(call run_top,link-break,$(TOPTB_CASES)/nominal.stim,+scenario=link-break +break_chip=5,balance)

# Invalid words, late hits and hits ahead of their send time.
test-top-faults: $(TOP_SIM) model-build
	$(call run_top,faults,$(TOPTB_CASES)/faults.stim,+scenario=faults,exact)

# Saturating sums and a six-cluster merge.
test-top-patterns: $(TOP_SIM) model-build
	$(call run_top,patterns,$(TOPTB_CASES)/patterns.stim,+scenario=patterns,exact)

# 20 us at link peak on every chip with seam photons: seam fragments
# overload the merger, which must drop whole unions.
test-top-peak: $(TOP_SIM) model-build
	$(call run_top,peak,$(TOPTB_CASES)/peak.stim,+scenario=peak +judge=subset,balance)

# A burst of 45 hits in two ticks at the chip 0|1 seam fills the live-hit
# store of engine 1, whose quarantine the merger must honour by dropping the
# seam union whole. The same frame crosses an epoch boundary and merges
# clusters in an engine and unions in the merger.
test-top-overload: $(TOP_SIM) model-build
	$(call run_top,overload,$(TOPTB_CASES)/overload.stim,+scenario=overload +judge=subset,balance)

# The straddle, the merge and an overload in each of the eight engines. Each
# overload is two blocks that fill the store, a hit that joins them and a
# later hit that meets the region after the first block has left.
test-top-overload-engines: $(TOP_SIM) model-build
	$(call run_top,overload-engines,$(TOPTB_CASES)/overload_engines.stim,+scenario=overload +judge=subset,balance)

# The same blocks without the joining hits. They fill every store to exactly
# 32 entries and drop nothing, so the records must be exact.
test-top-store-full: $(TOP_SIM) model-build
	$(call run_top,store-full,$(TOPTB_CASES)/store_full.stim,+scenario=store-full,exact)

# ---------------------------------------------------------------- calibration busy
# The first calibration is polled until SHUTTER_STATUS bit 2 clears, and the
# request that finds it clear must hold every new MEASURED_DELAY.
TESTS += test-top-calibration-busy

.PHONY: test-top-calibration-busy

test-top-calibration-busy: $(TOP_SIM) model-build
	$(call run_top,calibration-busy,$(TOPTB_CASES)/nominal.stim,+scenario=calibration-busy,exact)

# ---------------------------------------------------------------- seam peak
# 80 us with every chip at about its link peak and 5 % of the photons on a
# seam edge, each hit sent at most 2 us after its time. Seam fragments come
# faster than the merger takes them, which must never hold an engine back:
# every record is a model cluster, the drops are whole clusters counted as
# overload or buffer full, and no hit is late or out of range.
TESTS         += test-top-seam-peak

.PHONY: test-top-seam-peak

test-top-seam-peak: $(TOP_SIM) model-build
	$(call run_top,seam-peak,$(TOPTB_CASES)/seam_peak.stim,+scenario=seam-peak +judge=subset,balance)
	@grep '^count' $(TOPTB_DIR)/seam-peak/run.info | awk '$$12 + $$14 > 0 { bad = 1; print "  chip " $$2 ": late " $$12 ", out_of_range " $$14 } \
	    END { if (bad) { print "FAIL test-top-seam-peak: hits dropped as late or out of range"; exit 1 } }'

# ---------------------------------------------------------------- lost chip
# Chip 4 lost in the frame by one corrupted character, and chip 4 down at
# the opening. Both return in the frame, and every cluster that touches
# chip 4 from 20 us and W + 1 ticks before its last trusted time ahead of
# the loss on must carry the degraded flag.
TESTS += test-top-lost-in-frame test-top-lost-at-opening

.PHONY: test-top-lost-in-frame test-top-lost-at-opening

test-top-lost-in-frame: $(TOP_SIM) model-build
	$(call run_top,lost-in-frame,$(TOPTB_CASES)/lost_in_frame.stim,+scenario=lost-chip +lost_mode=error,balance)

test-top-lost-at-opening: $(TOP_SIM) model-build
	$(call run_top,lost-at-opening,$(TOPTB_CASES)/lost_at_opening.stim,+scenario=lost-chip +lost_mode=open,balance)

# ---------------------------------------------------------------- long runs, outside CI
# Stimuli are generated here from fixed seeds and never committed.
FULL += top-long-sustained top-long-peak

$(TOPTB_DIR)/long_sustained.stim: model-build
	@mkdir -p $(TOPTB_DIR)
	$(BUILD)/model/ccu_gen --seed 404 --duration-us 500 --rate 48 --seam-fraction 0.1 -o $@

$(TOPTB_DIR)/long_peak.stim: model-build
	@mkdir -p $(TOPTB_DIR)
	$(BUILD)/model/ccu_gen --seed 405 --duration-us 100 --rate 128 -o $@

top-long-sustained: $(TOP_SIM) $(TOPTB_DIR)/long_sustained.stim
	$(call run_top,long-sustained,$(TOPTB_DIR)/long_sustained.stim,+scenario=long +limit_us=20000,exact)

# At link peak on all chips records are dropped whole at the accept point,
# so every record must be a model cluster and the counters must balance.
top-long-peak: $(TOP_SIM) $(TOPTB_DIR)/long_peak.stim
	$(call run_top,long-peak,$(TOPTB_DIR)/long_peak.stim,+scenario=long +judge=subset +limit_us=20000,balance)

# ---------------------------------------------------------------- frame close and drain
# ccu_regs with clk_ref and clk_core reset in an open frame, the clk_core
# reset from 600 ns before to 600 ns after the clk_ref reset. Every frame
# must end with one closing marker, restart module time and let the next
# one open.
CLOSE_RESET     := $(TOPTB_DIR)/close_reset
CLOSE_RESET_SRC := rtl/common/ccu_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_bridge.sv \
                   rtl/common/handshake_xfer.sv rtl/regs/counter_totals.sv rtl/regs/snapshot_xfer.sv \
                   rtl/regs/core_counters.sv rtl/regs/sys_counters.sv rtl/regs/time_base.sv \
                   rtl/regs/time_core.sv rtl/regs/serial_control.sv rtl/regs/register_file.sv \
                   rtl/regs/word_side.sv rtl/regs/ccu_regs.sv tb/top/close_reset_tb.sv

TESTS += test-toptb-close-reset test-top-close-order test-top-reset-core-ref

.PHONY: test-toptb-close-reset test-top-close-order test-top-reset-core-ref

$(CLOSE_RESET): $(CLOSE_RESET_SRC)
	@mkdir -p $(TOPTB_DIR)
	verilator --binary --timing -Wall -Wno-fatal -O2 --top-module close_reset_tb -Mdir $(TOPTB_DIR)/close_reset_obj \
	    -o ../close_reset rtl/regs/lint.vlt $(CLOSE_RESET_SRC) > $(TOPTB_DIR)/close_reset_build.log 2>&1 \
	    || { tail -30 $(TOPTB_DIR)/close_reset_build.log; echo "FAIL test-toptb-close-reset: build"; exit 1; }

test-toptb-close-reset: $(CLOSE_RESET)
	@timeout 600 $(CLOSE_RESET) > $(TOPTB_DIR)/close_reset.log 2>&1; \
	grep -E '^(error|PASS|FAIL|[0-9]+ of)' $(TOPTB_DIR)/close_reset.log | head -24; \
	grep -q '^PASS close-reset' $(TOPTB_DIR)/close_reset.log \
	    || { echo "FAIL test-toptb-close-reset"; exit 1; }; \
	echo "PASS test-toptb-close-reset"

# A short frame of three photons and two loaded ones, each next open sent
# while the frame before drains. Every record must lie between the opening
# and closing markers of its own frame.
test-top-close-order: $(TOP_SIM) model-build
	$(call run_top,close-order,$(TOPTB_CASES)/close_order.stim,+scenario=close-order,exact)

# clk_core and clk_ref reset by one DOMAIN_RESET write in an open frame,
# then the next frame.
test-top-reset-core-ref: $(TOP_SIM) model-build
	$(call run_top,reset-core-ref,$(TOPTB_CASES)/nominal.stim,+scenario=reset-pair +reset_mask=0C,balance)

# ---------------------------------------------------------------- last hit at the close
# The last hit of frame 0 lands eight fine bins ahead of T_close, so it is
# still in its engine's search when the sorters pass T_close. Its record
# must come before the closing marker.
TESTS += test-top-close-last

.PHONY: test-top-close-last

test-top-close-last: $(TOP_SIM) model-build
	$(call run_top,close-last,$(TOPTB_CASES)/close_last.stim,+scenario=nominal,exact)

# ---------------------------------------------------------------- power cycle in a frame
# Chip 1 is switched off and on inside the frame, retrains at a dwell of 24
# and sends twelve photons once it is up. Its offset is rebuilt from its first
# marker, so the records must match the model for an offset within 2 fine bins
# of the true one. The stimulus comes from retrain_gen.py --up-us 112.
TESTS += test-top-retrain

.PHONY: test-top-retrain

test-top-retrain: $(TOP_SIM) model-build
	$(call run_top,retrain,$(TOPTB_CASES)/retrain.stim,+scenario=retrain +dwell=24,balance)

# The same on chip 6 of the right side, switched on 66.37 us after the
# opening so that its time starts at another phase of the fine bin. The
# stimulus comes from retrain_gen.py --chip 6 --on-us 66.37 --up-us 112.4.
TESTS += test-top-retrain-right

.PHONY: test-top-retrain-right

test-top-retrain-right: $(TOP_SIM) model-build
	$(call run_top,retrain-right,$(TOPTB_CASES)/retrain_right.stim,+scenario=retrain +dwell=24 +retrain_chip=6 +retrain_on_us=66.37,balance)

# ---------------------------------------------------------------- lost with hits held
# Chip 4 loses power 19 us after six photons whose third hits it still holds,
# so it never sends them. Every record of the six must carry the chip link
# degraded flag, whatever the delay of the loss. The slow run takes that
# delay to its longest with LOSS_SILENCE 65535 and LOSS_ERRORS 255. The
# stimuli come from lost_held_gen.py.
TESTS += test-top-lost-held test-top-lost-held-slow

.PHONY: test-top-lost-held test-top-lost-held-slow

LOST_HELD_CHECK := degraded --chip 4 --records 6 --size 2

test-top-lost-held: $(TOP_SIM) model-build
	$(call simulate_top,lost-held,$(TOPTB_CASES)/lost_held.stim,+scenario=lost-chip +lost_mode=power +lost_after_us=49)
	$(call judge_top,lost-held,$(TOPTB_CASES)/lost_held.stim,balance,$(LOST_HELD_CHECK))

test-top-lost-held-slow: $(TOP_SIM) model-build
	$(call simulate_top,lost-held-slow,$(TOPTB_CASES)/lost_held_slow.stim,+scenario=lost-chip +lost_mode=power +lost_after_us=49 +loss_silence=65535 +loss_errors=255 +limit_us=3000)
	$(call judge_top,lost-held-slow,$(TOPTB_CASES)/lost_held_slow.stim,balance,$(LOST_HELD_CHECK))

# ---------------------------------------------------------------- marker lost to a link error
# A code error in the second character of one marker of chip 2, 30 us after
# the opening, discards the marker and the hit after it on its lane. The
# markers on either side are 3.96 us apart, so the sorter of chip 2 goes
# unproven before the next one arrives, while LOSS_ERRORS 255 keeps the chip
# up. The chip's hits leave 3.6 to 8 us after their times, so only that next
# marker can prove it again. From then on no record of chip 2 may carry the
# chip link degraded flag. Only records whose last hit lies before the
# release point at the next marker (its send time - 23.5 us) + 1 us may
# carry it, at most two of them, and no record of another chip. The 1 us
# covers the link latency that the model leaves out, and no photon of chip 2
# ends within 1 us of that point. The stimulus comes from marker_lost_gen.py.
TESTS += test-top-marker-lost

.PHONY: test-top-marker-lost

MARKER_LOST_CHECK := reproven --chip 2 --limit 2 --margin-us 1 --least-gap-us 3.8 --least-records 20

test-top-marker-lost: $(TOP_SIM) model-build
	$(call simulate_top,marker-lost,$(TOPTB_CASES)/marker_lost.stim,+scenario=marker-lost +error_chip=2 +flip_line=265 +loss_errors=255)
	$(call judge_top,marker-lost,$(TOPTB_CASES)/marker_lost.stim,exact,$(MARKER_LOST_CHECK))

# ---------------------------------------------------------------- link errors on live chips
# Chips 0, 2, 3, 5 and 6 take 53 code errors, disparity errors and commas
# inside words in one 80 us frame, on single markers, on two markers in a
# row and on hits, with markers every 1.3 to 1.5 us on every chip and
# LOSS_ERRORS 255, so no chip is declared down. A record may carry the chip
# link degraded flag only where its chip was unproven: it must end between
# the proof point of an unproven window, predicted from the delivered words,
# less W + 1 ticks and the point that the word ending the window releases,
# each widened by 1 us of link latency. That span is W + 1 ticks longer
# than the window, the windows of this stimulus last 2.4 us at most, and the
# photons of a chip come 1.5 us apart at least, so one window can flag two
# records at most. The stimulus and its list of errors come from
# marker_errors_gen.py.
TESTS += test-top-marker-errors

MARKER_ERRORS_CHECK := live --frame-us 80 --limit 2 --margin-us 1 --least-windows 4

.PHONY: test-top-marker-errors

test-top-marker-errors: $(TOP_SIM) model-build
	$(call simulate_top,marker-errors,$(TOPTB_CASES)/marker_errors.stim,+scenario=marker-errors +loss_errors=255 +line_errors=$(TOPTB_CASES)/marker_errors.errors)
	$(call judge_top,marker-errors,$(TOPTB_CASES)/marker_errors.stim,exact,$(MARKER_ERRORS_CHECK))

# ---------------------------------------------------------------- trim after a retrain
# OFFSET_TRIM +6 on chip 1 and chip 5, chip 1 off 46 us after the opening
# and on 21 us later, 20 us after its loss. Twelve single hits on each chip
# once chip 1 is up must come out at their photon time plus the trim, within
# one fine bin on chip 5 and within the 2 fine bins of a rebuilt offset on
# chip 1. The stimulus comes from retrain_gen.py --on-us 67 --up-us 113
# --single-chip 5.
TESTS += test-top-retrain-trim

.PHONY: test-top-retrain-trim

test-top-retrain-trim: $(TOP_SIM) model-build
	$(call simulate_top,retrain-trim,$(TOPTB_CASES)/retrain_trim.stim,+scenario=retrain +dwell=24 +retrain_on_us=67 +trim=6 +trim_chips=22)
	$(call judge_top,retrain-trim,$(TOPTB_CASES)/retrain_trim.stim,balance,times --stim $(TOPTB_CASES)/retrain_trim.stim --chips 1 5 --rebuilt 1 --rebuilt-limit 2 --hits 12)
