# ============================================================================
# netlist.mk  --  top-level smoke test on the synthesized netlist
# ============================================================================
NETLIST_DIR    := $(BUILD)/netlist
NETLIST_V      := $(NETLIST_DIR)/$(TOP)_netlist.v
NETLIST_SIM    := $(NETLIST_DIR)/netlist_sim
NETLIST_RUN    := $(NETLIST_DIR)/nominal

# Logic cells come from the installed yosys library, read in place. Block RAM
# and multipliers are blackboxes there, so their models are the project's own,
# and so is TRELLIS_IO, which is read first and takes the name (MODDUP).
YOSYS_ECP5     := /usr/local/share/yosys/ecp5
NETLIST_CELLS  := $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh
NETLIST_MODELS := $(sort $(wildcard sim/ecp5/netlist/*.sv))
NETLIST_TB     := rtl/common/ccu_pkg.sv tb/models/line_code_pkg.sv $(sort $(wildcard sim/ecp5/*.sv)) \
                  tb/models/chip_model.sv tb/models/phy_model.sv tb/models/sdram_model.sv tb/top/top_tb.sv
NETLIST_STIM   := tests/cases/toptb/nominal.stim

FULL += test-netlist-smoke

.PHONY: netlist-sim test-netlist-smoke

# ---------------------------------------------------------------- netlist
$(NETLIST_V): $(SYNTH_DIR)/$(TOP).json
	@mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<; write_verilog -noattr $@"

# ---------------------------------------------------------------- simulation
# NO_INCLUDES keeps the yosys I/O and flip-flop wrappers out, because the
# project's own models of the I/O primitives take their names. The run-once
# code is compiled without optimisation to shorten the build of the flat
# netlist.
NETLIST_JOBS ?= 3

$(NETLIST_SIM): $(NETLIST_V) $(NETLIST_MODELS) $(NETLIST_TB) tb/top/lint.vlt
	@for cells in $(NETLIST_CELLS); do \
	    test -f $$cells || { echo "FAIL test-netlist-smoke: $$cells is missing"; exit 1; }; done
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j $(NETLIST_JOBS) -MAKEFLAGS OPT_SLOW=-O0 \
	    +define+NO_INCLUDES \
	    +define+TOPTB_NETLIST -I$(YOSYS_ECP5) tb/top/lint.vlt --top-module top_tb \
	    -Mdir $(NETLIST_DIR)/obj -o ../netlist_sim $(NETLIST_MODELS) $(NETLIST_CELLS) $(NETLIST_V) \
	    $(NETLIST_TB) \
	    > $(NETLIST_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(NETLIST_DIR)/build.log; echo "FAIL test-netlist-smoke: build"; exit 1; }

netlist-sim: $(NETLIST_SIM)

# ---------------------------------------------------------------- smoke test
# The nominal scenario must pass the scoreboard exactly, and the same outputs
# with one record bit changed must fail it.
test-netlist-smoke: test-netlist-cells $(NETLIST_SIM) model-build
	@mkdir -p $(NETLIST_RUN)
	@rm -f $(NETLIST_RUN)/run.* $(NETLIST_RUN)/damaged.*
	@start=$$(date +%s); \
	timeout 14400 $(NETLIST_SIM) +stim=$(NETLIST_STIM) +out=$(NETLIST_RUN)/run +scenario=nominal \
	    > $(NETLIST_RUN)/sim.log 2>&1; \
	status=$$?; echo "netlist simulation: exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -E '^(error|FAIL|simulation done|chips up|frame)' $(NETLIST_RUN)/sim.log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q '^simulation done' $(NETLIST_RUN)/sim.log; then \
	    echo "FAIL test-netlist-smoke: simulation did not end normally"; exit 1; fi
	@tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(NETLIST_STIM) --prefix $(NETLIST_RUN)/run \
	    --name netlist-nominal --counts exact > $(NETLIST_RUN)/scoreboard.log 2>&1; \
	cat $(NETLIST_RUN)/scoreboard.log; \
	grep -q '^PASS netlist-nominal' $(NETLIST_RUN)/scoreboard.log \
	    || { echo "FAIL test-netlist-smoke: scoreboard"; exit 1; }
	@tb/top/damage_run.py --prefix $(NETLIST_RUN)/run --out $(NETLIST_RUN)/damaged \
	    $$(grep -v '^#' tests/cases/top_netlist_damage.args)
	@tb/top/scoreboard.py --model $(BUILD)/model/ccu_model --stim $(NETLIST_STIM) --prefix $(NETLIST_RUN)/damaged \
	    --name netlist-damaged --counts exact > $(NETLIST_RUN)/damaged.log 2>&1; \
	grep -q '^FAIL netlist-damaged' $(NETLIST_RUN)/damaged.log \
	    || { echo "FAIL test-netlist-smoke: damaged record not caught"; exit 1; }; \
	echo "caught damaged record"; echo "PASS test-netlist-smoke"

# ---------------------------------------------------------------- cell models
# The block RAM and multiplier uses of the device, synthesized alone, must
# match their RTL cycle by cycle on the cell models. The same netlist with
# one RAM read at a narrower width must not.
CELLS_DIR    := $(NETLIST_DIR)/cells
CELLS_RTL    := tests/cases/top_netlist_cells.sv
CELLS_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j 3 +define+NO_INCLUDES \
                --top-module netlist_cells_tb

FULL += test-netlist-cells

.PHONY: test-netlist-cells

$(CELLS_DIR)/cells_net.v: $(CELLS_RTL)
	@mkdir -p $(CELLS_DIR)
	yosys -q -l $(CELLS_DIR)/synth.log -p "read_slang $< --top top_netlist_cells; \
	    synth_ecp5 -top top_netlist_cells -nowidelut; rename top_netlist_cells top_netlist_cells_net; \
	    write_verilog -noattr $@"
	sed -f tests/cases/top_netlist_cells_fault.sed $@ > $(CELLS_DIR)/cells_fault.v
	@! cmp -s $@ $(CELLS_DIR)/cells_fault.v || { echo "FAIL test-netlist-cells: the fault changes nothing"; exit 1; }

test-netlist-cells: $(CELLS_DIR)/cells_net.v $(NETLIST_MODELS) tb/top/netlist_cells_tb.sv
	@for cells in $(NETLIST_CELLS); do \
	    test -f $$cells || { echo "FAIL test-netlist-cells: $$cells is missing"; exit 1; }; done
	@for run in good fault; do \
	    netlist=$(CELLS_DIR)/cells_net.v; [ $$run = fault ] && netlist=$(CELLS_DIR)/cells_fault.v; \
	    verilator $(CELLS_VFLAGS) -Mdir $(CELLS_DIR)/$$run -o ../cells_$$run $(NETLIST_MODELS) \
	        $(NETLIST_CELLS) $(CELLS_RTL) $$netlist tb/top/netlist_cells_tb.sv > $(CELLS_DIR)/$$run.build.log 2>&1 \
	        || { grep -m 10 '%Error' $(CELLS_DIR)/$$run.build.log; echo "FAIL test-netlist-cells: $$run build"; exit 1; }; \
	    $(CELLS_DIR)/cells_$$run > $(CELLS_DIR)/$$run.log 2>&1; \
	done
	@grep -q '^PASS netlist-cells' $(CELLS_DIR)/good.log \
	    || { grep -m 8 -E '^(cycle|FAIL)' $(CELLS_DIR)/good.log; echo "FAIL test-netlist-cells: models differ from the RTL"; exit 1; }
	@grep -q '^FAIL netlist-cells' $(CELLS_DIR)/fault.log \
	    || { echo "FAIL test-netlist-cells: the narrowed read was not caught"; exit 1; }
	@echo "caught narrowed read"; echo "PASS test-netlist-cells"
