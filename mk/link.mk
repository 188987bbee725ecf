# ============================================================================
# link.mk  --  crossing blocks, link receiver checks and timing
# ============================================================================
COMMON_RTL := $(filter-out rtl/common/ccu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LINK_RTL   := $(sort $(wildcard rtl/link/*.sv))
LINK_DIR   := $(BUILD)/link

RTL_FILES  += $(COMMON_RTL) $(LINK_RTL)

.PHONY: lint-link

# ---------------------------------------------------------------- lint
LINK_TOPS  := cdc_fifo handshake_xfer reset_sync link_receiver loop_search round_trip frame_phase

lint-link:
	@mkdir -p $(LINK_DIR)
	@rm -f $(LINK_DIR)/lint.log
	for top in $(LINK_TOPS); do \
	    verilator --lint-only -Wall rtl/link/lint.vlt rtl/common/ccu_pkg.sv \
	        $(COMMON_RTL) $(LINK_RTL) --top-module $$top 2>&1 | tee -a $(LINK_DIR)/lint.log; \
	done
	@! grep -q '%Warning\|%Error' $(LINK_DIR)/lint.log || { echo "FAIL lint-link"; exit 1; }
	@echo "PASS lint-link"

# ---------------------------------------------------------------- smoke test
SMOKE_DIR  := $(LINK_DIR)/smoke
SMOKE_SIM  := $(SMOKE_DIR)/link_smoke
SMOKE_SRC  := rtl/common/ccu_pkg.sv $(COMMON_RTL) $(LINK_RTL) tb/link_smoke/link_smoke_tb.sv

TESTS      += test-link-smoke

.PHONY: test-link-smoke

$(SMOKE_SIM): $(SMOKE_SRC)
	@mkdir -p $(SMOKE_DIR)
	verilator --binary --timing -Wall -Wno-fatal -Mdir $(SMOKE_DIR)/obj \
	    --top-module link_smoke_tb -o ../link_smoke $(SMOKE_SRC) > $(SMOKE_DIR)/build.log 2>&1

# The wrong-reference case must fail its round-trip check, or the check is blind.
test-link-smoke: $(SMOKE_SIM)
	$(SMOKE_SIM) $$(grep -v '^#' tests/cases/link_smoke_nominal.args) > $(SMOKE_DIR)/nominal.log 2>&1 || true
	$(SMOKE_SIM) $$(grep -v '^#' tests/cases/link_smoke_wrong_reference.args) > $(SMOKE_DIR)/wrong.log 2>&1 || true
	@cat $(SMOKE_DIR)/nominal.log
	@grep -q '^PASS link-smoke' $(SMOKE_DIR)/nominal.log || { echo "FAIL test-link-smoke: nominal run failed"; exit 1; }
	@grep -q 'error: round trip off' $(SMOKE_DIR)/wrong.log && grep -q '^FAIL link-smoke' $(SMOKE_DIR)/wrong.log || \
	    { echo "FAIL test-link-smoke: wrong reference was not caught"; exit 1; }
	@echo "PASS test-link-smoke"

# ---------------------------------------------------------------- out-of-context timing
# One chip's receiver, both lanes, with clk_word asked a third above 120 MHz.
OOC_DIR    := $(LINK_DIR)/ooc
OOC_SRC    := rtl/common/ccu_pkg.sv $(COMMON_RTL) $(LINK_RTL)

FULL       += link-ooc

.PHONY: link-ooc

link-ooc:
	@mkdir -p $(OOC_DIR)
	yosys -l $(OOC_DIR)/synth.log -p "read_slang $(OOC_SRC) --top link_receiver; \
	    synth_ecp5 -top link_receiver -nowidelut -json $(OOC_DIR)/link_receiver.json; \
	    tee -o $(OOC_DIR)/stat.txt stat" > /dev/null
	@! grep -v 'The network is combinational' $(OOC_DIR)/synth.log | grep -q '^Warning' || \
	    { grep '^Warning' $(OOC_DIR)/synth.log | sort -u | head; echo "FAIL link-ooc: synthesis warnings"; exit 1; }
	printf 'ctx.addClock("clk_word", 160)\nctx.addClock("clk_core", 107)\n' > $(OOC_DIR)/clocks.py
	rc=0; nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1 \
	    --json $(OOC_DIR)/link_receiver.json --pre-pack $(OOC_DIR)/clocks.py \
	    --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log > /dev/null 2>&1 || rc=$$?; \
	grep -q 'Max frequency for clock .clk_word' $(OOC_DIR)/pnr.log || { echo "FAIL link-ooc: no timing report"; exit 1; }; \
	grep 'Max frequency for clock' $(OOC_DIR)/pnr.log | tail -n 2; \
	[ $$rc -eq 0 ] || { echo "FAIL link-ooc: nextpnr exit $$rc, timing not met"; exit 1; }
	@echo "PASS link-ooc"

# ---------------------------------------------------------------- per-side timing size
# The loopback search and the round trip of one side, each synthesized and
# packed on its own, out of context.
SIDE_DIR   := $(LINK_DIR)/side

FULL       += link-side-pack

.PHONY: link-side-pack

link-side-pack:
	@mkdir -p $(SIDE_DIR)
	@for top in loop_search round_trip; do \
	    yosys -l $(SIDE_DIR)/$$top.synth.log -p "read_slang rtl/link/$$top.sv --top $$top; \
	        synth_ecp5 -top $$top -nowidelut -json $(SIDE_DIR)/$$top.json" > /dev/null || \
	        { echo "FAIL link-side-pack: synthesis of $$top"; exit 1; }; \
	    ! grep -v 'The network is combinational' $(SIDE_DIR)/$$top.synth.log | grep -q '^Warning' || \
	        { echo "FAIL link-side-pack: synthesis warnings in $$top"; exit 1; }; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only \
	        --json $(SIDE_DIR)/$$top.json --log $(SIDE_DIR)/$$top.pack.log > /dev/null 2>&1 || \
	        { echo "FAIL link-side-pack: packing of $$top"; exit 1; }; \
	    grep -q 'TRELLIS_COMB: *[0-9]*/' $(SIDE_DIR)/$$top.pack.log || \
	        { echo "FAIL link-side-pack: no cell count for $$top"; exit 1; }; \
	    echo "$$top:"; grep -E 'TRELLIS_(COMB|FF):' $(SIDE_DIR)/$$top.pack.log; \
	done
	@echo "PASS link-side-pack"

# ---------------------------------------------------------------- decode table netlist
# The table is built by a function at elaboration, so the contents that yosys
# computes are checked entry by entry against the simulated RTL. The check
# stops before technology mapping, where the contents become EBR init words.
ROM_DIR    := $(LINK_DIR)/rom

TESTS      += test-link-rom

.PHONY: test-link-rom

# The bad case sets the invalid-code flag in a default arm, which yosys
# evaluates for every entry, so its check must fail.
define link_rom_check
	yosys -q -l $(ROM_DIR)/$(1).synth.log -p "read_slang $(2) --top decode_rom; \
	    proc; opt_clean; rename decode_rom decode_rom_netlist; \
	    write_verilog -noattr $(ROM_DIR)/$(1).v" > /dev/null
	iverilog -g2012 -o $(ROM_DIR)/$(1).vvp -s decode_rom_netlist_tb tb/link_smoke/decode_rom_netlist_tb.sv \
	    $(2) $(ROM_DIR)/$(1).v > $(ROM_DIR)/$(1).build.log 2>&1
	vvp -n $(ROM_DIR)/$(1).vvp > $(ROM_DIR)/$(1).log
endef

test-link-rom:
	@mkdir -p $(ROM_DIR)
	$(call link_rom_check,table,rtl/link/decode_rom.sv)
	$(call link_rom_check,default_arm,tests/cases/decode_rom_default_arm.sv)
	@cat $(ROM_DIR)/table.log
	@grep -q '^PASS decode-rom-netlist' $(ROM_DIR)/table.log || { echo "FAIL test-link-rom: table differs"; exit 1; }
	@grep -q '^FAIL decode-rom-netlist' $(ROM_DIR)/default_arm.log || \
	    { echo "FAIL test-link-rom: default-arm case was not caught"; exit 1; }
	@echo "PASS test-link-rom"

# ---------------------------------------------------------------- decode table against the code
CODE_DIR   := $(LINK_DIR)/code

TESTS      += test-link-code

.PHONY: test-link-code

# Every ten-bit pattern at both running disparities. The reference that
# allows D.x.P7 for every x must fail, or the check is blind.
test-link-code:
	@mkdir -p $(CODE_DIR)
	iverilog -g2012 -o $(CODE_DIR)/code.vvp -s decode_code_tb rtl/link/decode_rom.sv \
	    tb/link_smoke/decode_code_tb.sv > $(CODE_DIR)/build.log 2>&1
	vvp -n $(CODE_DIR)/code.vvp > $(CODE_DIR)/code.log
	vvp -n $(CODE_DIR)/code.vvp +primary_only > $(CODE_DIR)/primary_only.log
	@cat $(CODE_DIR)/code.log
	@grep -q '^PASS decode-code' $(CODE_DIR)/code.log || { echo "FAIL test-link-code"; exit 1; }
	@grep -q '^FAIL decode-code' $(CODE_DIR)/primary_only.log || \
	    { echo "FAIL test-link-code: primary-only reference was not caught"; exit 1; }
	@echo "PASS test-link-code"

# ---------------------------------------------------------------- four-state reset check
XCHECK_DIR := $(LINK_DIR)/xcheck

TESTS      += test-link-xcheck

.PHONY: test-link-xcheck

# The forced-unknown case must fail, or the check is blind.
test-link-xcheck:
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s link_reset_tb rtl/common/ccu_pkg.sv $(COMMON_RTL) \
	    $(LINK_RTL) tb/link_smoke/link_reset_tb.sv > $(XCHECK_DIR)/build.log 2>&1
	vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log
	vvp -n $(XCHECK_DIR)/xcheck.vvp $$(grep -v '^#' tests/cases/link_xcheck_forced_unknown.args) \
	    > $(XCHECK_DIR)/forced.log
	@grep -q '^PASS link-reset-xcheck' $(XCHECK_DIR)/xcheck.log || { echo "FAIL test-link-xcheck"; exit 1; }
	@grep -q '^FAIL link-reset-xcheck' $(XCHECK_DIR)/forced.log || \
	    { echo "FAIL test-link-xcheck: forced unknown was not caught"; exit 1; }
	@echo "PASS test-link-xcheck"

# ---------------------------------------------------------------- crossing resets
CROSS_DIR  := $(LINK_DIR)/crossing

TESTS      += test-link-crossing

.PHONY: test-link-crossing

# The run that ignores the discard reports must fail, or the balance is blind.
test-link-crossing:
	@mkdir -p $(CROSS_DIR)
	verilator --binary --timing -Wall -Wno-fatal -Mdir $(CROSS_DIR)/obj --top-module crossing_reset_tb \
	    -o ../crossing $(COMMON_RTL) tb/link_smoke/crossing_reset_tb.sv > $(CROSS_DIR)/build.log 2>&1
	iverilog -g2012 -o $(CROSS_DIR)/crossing.vvp -s crossing_reset_tb $(COMMON_RTL) \
	    tb/link_smoke/crossing_reset_tb.sv >> $(CROSS_DIR)/build.log 2>&1
	$(CROSS_DIR)/crossing > $(CROSS_DIR)/verilator.log 2>&1 || true
	vvp -n $(CROSS_DIR)/crossing.vvp > $(CROSS_DIR)/icarus.log 2>&1 || true
	$(CROSS_DIR)/crossing $$(grep -v '^#' tests/cases/crossing_reset_ignore_discards.args) \
	    > $(CROSS_DIR)/ignored.log 2>&1 || true
	@grep -h 'FIFO:\|PASS\|FAIL' $(CROSS_DIR)/verilator.log $(CROSS_DIR)/icarus.log
	@grep -q '^PASS crossing-reset' $(CROSS_DIR)/verilator.log || { echo "FAIL test-link-crossing: Verilator"; exit 1; }
	@grep -q '^PASS crossing-reset' $(CROSS_DIR)/icarus.log || { echo "FAIL test-link-crossing: Icarus"; exit 1; }
	@grep -q '^FAIL crossing-reset' $(CROSS_DIR)/ignored.log || \
	    { echo "FAIL test-link-crossing: ignored discards were not caught"; exit 1; }
	@echo "PASS test-link-crossing"

# ---------------------------------------------------------------- round-trip timer
RTT_DIR    := $(LINK_DIR)/round_trip
RTT_SRC    := rtl/link/loop_search.sv rtl/link/round_trip.sv tb/link_smoke/round_trip_tb.sv

TESTS      += test-link-round-trip

.PHONY: test-link-round-trip

# The case that weighs the tap one unit light must fail, or the formula check is blind.
# Every calibration takes eight pulses, so Icarus runs fewer of them.
test-link-round-trip:
	@mkdir -p $(RTT_DIR)
	verilator --binary --timing -Wall -Wno-fatal -Mdir $(RTT_DIR)/obj --top-module round_trip_tb \
	    -o ../round_trip $(RTT_SRC) > $(RTT_DIR)/build.log 2>&1
	iverilog -g2012 -o $(RTT_DIR)/round_trip.vvp -s round_trip_tb $(RTT_SRC) >> $(RTT_DIR)/build.log 2>&1
	$(RTT_DIR)/round_trip > $(RTT_DIR)/verilator.log 2>&1 || true
	vvp -n $(RTT_DIR)/round_trip.vvp +calibrations=60 +sweep_step=125 > $(RTT_DIR)/icarus.log 2>&1 || true
	$(RTT_DIR)/round_trip $$(grep -v '^#' tests/cases/round_trip_tap_weight_wrong.args) > $(RTT_DIR)/weight.log 2>&1 || true
	@grep -h '^round trip\|^calibration after\|^error\|PASS\|FAIL' $(RTT_DIR)/verilator.log $(RTT_DIR)/icarus.log
	@grep -q '^PASS round-trip' $(RTT_DIR)/verilator.log || { echo "FAIL test-link-round-trip: Verilator"; exit 1; }
	@grep -q '^PASS round-trip' $(RTT_DIR)/icarus.log || { echo "FAIL test-link-round-trip: Icarus"; exit 1; }
	@grep -q '^FAIL round-trip' $(RTT_DIR)/weight.log || \
	    { echo "FAIL test-link-round-trip: wrong tap weight was not caught"; exit 1; }
	@echo "PASS test-link-round-trip"
