# ============================================================================
# coverage.mk  --  RTL line coverage of the top-level testbench
# ============================================================================
COV_DIR    := $(BUILD)/coverage
COV_SIM    := $(COV_DIR)/top_sim
COV_CASES  := tests/cases/toptb
COV_VFLAGS := --binary --timing -Wall -Wno-fatal -j 3 --coverage-line tb/top/lint.vlt

# ---------------------------------------------------------------- sources
# The list of the device simulation, kept here because toptb.mk is read later.
COV_PKGS := rtl/common/ccu_pkg.sv $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
COV_RTL  := $(filter-out $(COV_PKGS),$(sort $(wildcard rtl/*/*.sv)))
COV_SRC  := $(COV_PKGS) tb/models/line_code_pkg.sv $(sort $(wildcard sim/ecp5/*.sv)) $(COV_RTL) \
            tb/models/chip_model.sv tb/models/phy_model.sv tb/models/sdram_model.sv tb/top/top_tb.sv

$(COV_SIM): $(COV_SRC) tb/top/lint.vlt $(wildcard rtl/*/lint.vlt)
	@mkdir -p $(COV_DIR)
	verilator $(COV_VFLAGS) $(wildcard rtl/*/lint.vlt) --top-module top_tb -Mdir $(COV_DIR)/top_obj \
	    -o ../top_sim $(COV_SRC) > $(COV_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(COV_DIR)/build.log; echo "FAIL coverage: build"; exit 1; }

# ---------------------------------------------------------------- scenarios
# The scenarios of make test: counter rule, stimulus and plusargs as in toptb.mk.
COV_SCENARIOS := nominal pause errors drift reset-word-left reset-word-right reset-core reset-ref \
                 reset-sys reset-rx0 reset-rx1 registers link-break faults patterns peak overload

COV_nominal          := exact   nominal.stim +scenario=nominal
COV_pause            := exact   pause.stim   +scenario=pause +pause_quanta=200
COV_errors           := exact   errors.stim  +scenario=errors +error_chip=3
COV_drift            := exact   nominal.stim +scenario=drift +drift
COV_reset-word-left  := balance nominal.stim +scenario=reset +reset_domain=0
COV_reset-word-right := balance nominal.stim +scenario=reset +reset_domain=1
COV_reset-core       := balance nominal.stim +scenario=reset +reset_domain=2
COV_reset-ref        := balance nominal.stim +scenario=reset +reset_domain=3
COV_reset-sys        := balance nominal.stim +scenario=reset +reset_domain=4
COV_reset-rx0        := exact   nominal.stim +scenario=reset +reset_domain=5
COV_reset-rx1        := exact   nominal.stim +scenario=reset +reset_domain=6
COV_registers        := exact   nominal.stim +scenario=registers
COV_link-break       := balance nominal.stim +scenario=link-break +break_chip=5
COV_faults           := exact   faults.stim  +scenario=faults
COV_patterns         := exact   patterns.stim +scenario=patterns
COV_peak             := balance peak.stim    +scenario=peak +judge=subset
COV_overload         := balance overload.stim +scenario=overload +judge=subset

COV_DATA := $(foreach s,$(COV_SCENARIOS),$(COV_DIR)/$(s)/coverage.dat)

# A run leaves its exit status and log for the report, which decides.
$(COV_DIR)/%/coverage.dat: $(COV_SIM)
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	timeout 3600 $(COV_SIM) +stim=$(COV_CASES)/$(word 2,$(COV_$*)) $(wordlist 3,9,$(COV_$*)) \
	    +out=$(@D)/run +verilator+coverage+file+$@ > $(@D)/sim.log 2>&1; \
	echo $$? > $(@D)/exit; echo $$(( $$(date +%s) - start )) > $(@D)/seconds; \
	echo "coverage run $*: exit $$(cat $(@D)/exit), $$(cat $(@D)/seconds) s"
	@tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(COV_CASES)/$(word 2,$(COV_$*)) \
	    --prefix $(@D)/run --name coverage-$* --counts $(word 1,$(COV_$*)) \
	    > $(@D)/scoreboard.log 2>&1; echo $$? > $(@D)/scoreboard

# ---------------------------------------------------------------- report
FULL += coverage

.PHONY: coverage coverage-runs

coverage-runs: $(COV_DATA)

# Every scenario runs again, so the figures never mix two builds or stimuli.
coverage: model-build
	@rm -rf $(addprefix $(COV_DIR)/,$(COV_SCENARIOS) merged) $(COV_DIR)/report.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 4 coverage-runs || exit 1; \
	echo "coverage build and runs: $$(( $$(date +%s) - start )) s wall"
	@scripts/coverage_report.py --dir $(COV_DIR) --scenarios $(COV_SCENARIOS) --selftest
	@scripts/coverage_report.py --dir $(COV_DIR) --scenarios $(COV_SCENARIOS) \
	    --report $(COV_DIR)/report.txt
