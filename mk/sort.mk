# ============================================================================
# sort.mk  --  time sorter smoke test, packed cells and timing
# ============================================================================
SORT_RTL    := rtl/common/ccu_pkg.sv rtl/sort/sort_ram.sv rtl/sort/time_sorter.sv
SORT_TB     := tb/sort_smoke/sort_smoke_tb.sv
SORT_BUILD  := $(BUILD)/sort
SORT_CASES  := $(addprefix tests/cases/sort_smoke_,good.stim late.stim burst.stim)
SORT_SIM    := $(SORT_BUILD)/smoke/Vsort_smoke_tb
SORT_UNPACKED := tests/cases/sort_cells_unpacked.log

# true when a pack log reports the logic cells of the 85k device
sort_cells_check = grep -q 'TRELLIS_COMB: *[0-9]* */ *83640 ' $(1)

RTL_FILES   += rtl/sort/sort_ram.sv rtl/sort/time_sorter.sv
TESTS       += test-sort-smoke
FULL        += sort-ooc

.PHONY: test-sort-smoke sort-ooc

# ---------------------------------------------------------------- smoke test
# Lane 1 trails lane 0 by 375 ns and the shutter closes at 140.625 us. The
# burst case stalls the output for 20 us while one bucket holds 278 hits, so
# the pool fills. The late case breaks the 20 us bound of the chip, and the
# testbench must report it.
SORT_COMMON := +expect_late=2 +expect_range=2 +lane1_delay=400 +close_at=90000
SORT_GOOD   := +stim=tests/cases/sort_smoke_good.stim $(SORT_COMMON)
SORT_WRAP   := $(SORT_GOOD) +time_base=4294890496
SORT_BURST  := +stim=tests/cases/sort_smoke_burst.stim $(SORT_COMMON) \
               +stall_from=60000 +stall_for=12800 +range_at_least=1
SORT_LATE   := +stim=tests/cases/sort_smoke_late.stim $(SORT_COMMON)

test-sort-smoke: $(SORT_RTL) $(SORT_TB) $(SORT_CASES) $(SORT_UNPACKED)
	@mkdir -p $(SORT_BUILD)
	verilator --lint-only -Wall --timing --top-module sort_smoke_tb $(SORT_RTL) $(SORT_TB) \
	    > $(SORT_BUILD)/lint.log 2>&1 || true
	@! grep '%' $(SORT_BUILD)/lint.log | grep -q 'rtl/sort\|tb/sort_smoke' \
	    || { echo "FAIL test-sort-smoke: lint warnings"; grep 'rtl/sort\|tb/sort_smoke' $(SORT_BUILD)/lint.log; exit 1; }
	yosys -q -l $(SORT_BUILD)/read.log -p "read_slang $(SORT_RTL) --top time_sorter; hierarchy -check"
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint --top-module sort_smoke_tb \
	    -Mdir $(SORT_BUILD)/smoke $(SORT_RTL) $(SORT_TB) > $(SORT_BUILD)/build.log 2>&1
	$(SORT_SIM) $(SORT_GOOD) | tee $(SORT_BUILD)/good.log | grep -q '^PASS sort_smoke' \
	    || { echo "FAIL test-sort-smoke: good case"; tail -n 20 $(SORT_BUILD)/good.log; exit 1; }
	$(SORT_SIM) $(SORT_WRAP) | tee $(SORT_BUILD)/wrap.log | grep -q '^PASS sort_smoke' \
	    || { echo "FAIL test-sort-smoke: good case across the 2^32 wrap"; tail -n 20 $(SORT_BUILD)/wrap.log; exit 1; }
	$(SORT_SIM) $(SORT_BURST) | tee $(SORT_BUILD)/burst.log | grep -q '^PASS sort_smoke' \
	    || { echo "FAIL test-sort-smoke: burst case with a full pool"; tail -n 20 $(SORT_BUILD)/burst.log; exit 1; }
	! $(SORT_SIM) $(SORT_LATE) > $(SORT_BUILD)/late.log 2>&1 \
	    || { echo "FAIL test-sort-smoke: late case was not caught"; exit 1; }
	grep -q '^FAIL sort_smoke' $(SORT_BUILD)/late.log \
	    || { echo "FAIL test-sort-smoke: late case ended without a FAIL line"; exit 1; }
	iverilog -g2012 -s sort_smoke_tb -o $(SORT_BUILD)/smoke.vvp $(SORT_RTL) $(SORT_TB)
	vvp -n $(SORT_BUILD)/smoke.vvp $(SORT_GOOD) | tee $(SORT_BUILD)/icarus.log | grep -q '^PASS sort_smoke' \
	    || { echo "FAIL test-sort-smoke: Icarus good case"; tail -n 20 $(SORT_BUILD)/icarus.log; exit 1; }
	@! $(call sort_cells_check,$(SORT_UNPACKED)) \
	    || { echo "FAIL test-sort-smoke: the cell check passed a log without packed cells"; exit 1; }
	@echo "PASS test-sort-smoke"

# ---------------------------------------------------------------- out-of-context timing
# One sorter is placed and routed alone at 107 MHz, a third above clk_core.
SORT_OOC    := $(SORT_BUILD)/ooc
SORT_FREQ   := 107

$(SORT_OOC)/time_sorter.json: $(SORT_RTL)
	@mkdir -p $(SORT_OOC)
	yosys -l $(SORT_OOC)/synth.log -p "read_slang $(SORT_RTL) --top time_sorter; \
	    synth_ecp5 -top time_sorter -nowidelut -json $@; \
	    tee -o $(SORT_OOC)/stat.txt stat" > /dev/null

sort-ooc: $(SORT_OOC)/time_sorter.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --out-of-context \
	    --json $< --freq $(SORT_FREQ) --seed $(SEED) \
	    --report $(SORT_OOC)/report.json --log $(SORT_OOC)/pnr.log
	@grep 'Max frequency for clock' $(SORT_OOC)/pnr.log | tail -n 1 | grep -q 'PASS at' \
	    || { echo "FAIL sort-ooc: routed timing missing or failed"; exit 1; }
	@grep 'TRELLIS_COMB:\|DP16KD:\|Max frequency for clock' $(SORT_OOC)/pnr.log | tail -n 3
	@echo "PASS sort-ooc"

# ---------------------------------------------------------------- packed cells
# Logic cells of one sorter after packing, which the device total holds
# eight times, beside the LUT4 and CCU2C cells of the netlist.
.PHONY: sort-cells

sort-cells: $(SORT_OOC)/time_sorter.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --out-of-context \
	    --json $< --pack-only --log $(SORT_OOC)/pack.log > /dev/null 2>&1
	@$(call sort_cells_check,$(SORT_OOC)/pack.log) && grep -q ' CCU2C$$' $(SORT_OOC)/stat.txt \
	    || { echo "FAIL sort-cells: pack log or cell statistics incomplete"; exit 1; }
	@grep 'TRELLIS_COMB:\|TRELLIS_FF:\|DP16KD:' $(SORT_OOC)/pack.log
	@grep ' LUT4$$\| CCU2C$$' $(SORT_OOC)/stat.txt
