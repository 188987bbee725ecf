# ============================================================================
# engine.mk  --  cluster engine smoke test and out-of-context timing
# ============================================================================
ENGINE_RTL    := rtl/engine/engine_pkg.sv rtl/engine/engine_fifo.sv rtl/engine/engine_stream.sv \
                 rtl/engine/engine_rmw.sv rtl/engine/engine_output.sv rtl/engine/cluster_engine.sv
ENGINE_ALL    := rtl/common/ccu_pkg.sv $(ENGINE_RTL)
ENGINE_TB     := tb/engine_smoke/engine_smoke_tb.sv
ENGINE_BUILD  := $(BUILD)/engine
ENGINE_SIM    := $(ENGINE_BUILD)/smoke/Vengine_smoke_tb
ENGINE_CASES  := $(addprefix tests/cases/engine_smoke_,good.stim overload.stim flip.stim ends.stim)

RTL_FILES     += $(ENGINE_RTL)
TESTS         += test-engine-smoke
FULL          += engine-ooc

.PHONY: test-engine-smoke engine-ooc

# ---------------------------------------------------------------- smoke test
# The flip case inverts one charge bit of a record before the comparison,
# and the testbench must report it. The block-ends case puts hits on both
# ends of the chip's columns and rows at once, which a wrapped pixel test
# would join.
$(ENGINE_SIM): $(ENGINE_ALL) $(ENGINE_TB)
	@mkdir -p $(ENGINE_BUILD)/smoke
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint --top-module engine_smoke_tb \
	    -Mdir $(ENGINE_BUILD)/smoke $(ENGINE_ALL) $(ENGINE_TB) > $(ENGINE_BUILD)/build.log 2>&1 \
	    || { tail -n 20 $(ENGINE_BUILD)/build.log; exit 1; }

test-engine-smoke: $(ENGINE_SIM) $(ENGINE_CASES)
	verilator --lint-only -Wall --top-module cluster_engine rtl/engine/lint.vlt $(ENGINE_ALL) \
	    > $(ENGINE_BUILD)/lint.log 2>&1 || true
	@! grep -q '%Warning\|%Error' $(ENGINE_BUILD)/lint.log \
	    || { cat $(ENGINE_BUILD)/lint.log; echo "FAIL test-engine-smoke: lint"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(ENGINE_BUILD)/read.log -p "read_slang $(ENGINE_ALL) --top cluster_engine; hierarchy -check" \
	    > /dev/null 2>&1 || { tail -n 20 $(ENGINE_BUILD)/read.log; echo "FAIL test-engine-smoke: read_slang"; exit 1; }
	@for stall in 0 20 50; do \
	    $(ENGINE_SIM) +stim=tests/cases/engine_smoke_good.stim +stall=$$stall +seed=$$stall \
	        > $(ENGINE_BUILD)/good_$$stall.log 2>&1 || true; \
	    grep -q '^PASS engine_smoke' $(ENGINE_BUILD)/good_$$stall.log \
	        || { tail -n 20 $(ENGINE_BUILD)/good_$$stall.log; echo "FAIL test-engine-smoke: good case, stall $$stall"; exit 1; }; \
	    $(ENGINE_SIM) +stim=tests/cases/engine_smoke_overload.stim +stall=$$stall +seed=$$stall \
	        > $(ENGINE_BUILD)/overload_$$stall.log 2>&1 || true; \
	    grep -q '^PASS engine_smoke' $(ENGINE_BUILD)/overload_$$stall.log \
	        || { tail -n 20 $(ENGINE_BUILD)/overload_$$stall.log; echo "FAIL test-engine-smoke: overload case, stall $$stall"; exit 1; }; \
	    $(ENGINE_SIM) +stim=tests/cases/engine_smoke_ends.stim +stall=$$stall +seed=$$stall \
	        > $(ENGINE_BUILD)/ends_$$stall.log 2>&1 || true; \
	    grep -q '^PASS engine_smoke' $(ENGINE_BUILD)/ends_$$stall.log \
	        || { tail -n 20 $(ENGINE_BUILD)/ends_$$stall.log; echo "FAIL test-engine-smoke: block-ends case, stall $$stall"; exit 1; }; \
	done
	! $(ENGINE_SIM) +stim=tests/cases/engine_smoke_flip.stim > $(ENGINE_BUILD)/flip.log 2>&1 \
	    || { echo "FAIL test-engine-smoke: flipped record was not caught"; exit 1; }
	@grep -q '^FAIL engine_smoke' $(ENGINE_BUILD)/flip.log \
	    || { echo "FAIL test-engine-smoke: flip case ended without a FAIL line"; exit 1; }
	iverilog -g2012 -s engine_smoke_tb -o $(ENGINE_BUILD)/smoke.vvp $(ENGINE_ALL) $(ENGINE_TB) \
	    > $(ENGINE_BUILD)/icarus_build.log 2>&1 || { cat $(ENGINE_BUILD)/icarus_build.log; exit 1; }
	@for case in good overload; do \
	    vvp -n $(ENGINE_BUILD)/smoke.vvp +stim=tests/cases/engine_smoke_$$case.stim \
	        > $(ENGINE_BUILD)/icarus_$$case.log 2>&1 || true; \
	    grep -q '^PASS engine_smoke' $(ENGINE_BUILD)/icarus_$$case.log \
	        || { tail -n 20 $(ENGINE_BUILD)/icarus_$$case.log; echo "FAIL test-engine-smoke: Icarus $$case case"; exit 1; }; \
	done
	@echo "PASS test-engine-smoke"

# ---------------------------------------------------------------- out-of-context timing
# The read-merge-write loop and the whole engine are placed and routed alone
# at 107 MHz, a third above clk_core.
ENGINE_OOC    := $(ENGINE_BUILD)/ooc
ENGINE_FREQ   := 107

$(ENGINE_OOC)/%.json: $(ENGINE_ALL)
	@mkdir -p $(ENGINE_OOC)
	TMPDIR=/tmp yosys -l $(ENGINE_OOC)/$*_synth.log -p "read_slang $(ENGINE_ALL) --top $*; \
	    synth_ecp5 -top $* -nowidelut -json $@; tee -o $(ENGINE_OOC)/$*_stat.txt stat" > /dev/null

engine-ooc: $(ENGINE_OOC)/engine_rmw.json $(ENGINE_OOC)/cluster_engine.json
	@failed=""; for top in engine_rmw cluster_engine; do \
	    rm -f $(ENGINE_OOC)/$${top}_pnr.log; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --out-of-context \
	        --json $(ENGINE_OOC)/$$top.json --freq $(ENGINE_FREQ) --seed $(SEED) \
	        --report $(ENGINE_OOC)/$${top}_report.json --write $(ENGINE_OOC)/$${top}_routed.json \
	        --log $(ENGINE_OOC)/$${top}_pnr.log > /dev/null 2>&1; \
	    status=$$?; \
	    scripts/check_routed.py engine-ooc-$$top $$status $(ENGINE_OOC)/$${top}_pnr.log clk || failed="$$failed $$top"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL engine-ooc:$$failed"; exit 1; }
	@echo "PASS engine-ooc"

# ---------------------------------------------------------------- routed-log check
# A log cut off after placement, with its estimated frequencies, must fail.
TESTS += test-engine-ooc-check

.PHONY: test-engine-ooc-check
test-engine-ooc-check:
	@mkdir -p $(ENGINE_BUILD)
	@scripts/check_routed.py engine-ooc-unrouted 0 tests/cases/engine_ooc_unrouted.log clk > $(ENGINE_BUILD)/unrouted.log; \
	grep '^FAIL engine-ooc-unrouted: .*no completed routing' $(ENGINE_BUILD)/unrouted.log \
	    || { cat $(ENGINE_BUILD)/unrouted.log; echo "FAIL test-engine-ooc-check: an unrouted log passed"; exit 1; }
	@echo "PASS test-engine-ooc-check"

# ---------------------------------------------------------------- placement picture
# Drawn from the routed engine of the last engine-ooc run, for the run record.
ENGINE_GROUPS := loop='^loop\.' output='^out\.' scan='g_lane|order_|found_|near_|across_|collect|sweep' \
                 selection='entry_|pending|select|relabel|split_|staged' rows='row_|late_|newest|popped|close' \
                 lists='list_|node_|join|op_list|free_fifo|fresh_nodes' watermark='scan_|fold|watermark'

.PHONY: engine-placement
engine-placement:
	@test -f $(ENGINE_OOC)/cluster_engine_routed.json \
	    || { echo "FAIL engine-placement: run make engine-ooc first"; exit 1; }
	scripts/placement_png.py $(ENGINE_OOC)/cluster_engine_routed.json runs/engine-ooc/placement.png $(ENGINE_GROUPS)
