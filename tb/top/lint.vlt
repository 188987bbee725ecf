// ============================================================================
// lint.vlt  --  testbench waivers for Verilator -Wall
// ============================================================================
`verilator_config
// Models step their state with blocking assignments inside timed processes,
// which is the usual testbench form and safe because nothing samples them
// in the same time step.
lint_off -rule BLKSEQ -file "tb/models/chip_model.sv"
lint_off -rule BLKSEQ -file "tb/models/phy_model.sv"
lint_off -rule BLKSEQ -file "tb/top/*"
// The models hold state that the testbench sets and reads through
// hierarchical references, which lint cannot see.
lint_off -rule PROCASSINIT -file "tb/models/*"
lint_off -rule UNUSEDSIGNAL -file "tb/models/*"
lint_off -rule UNDRIVEN -file "tb/models/*"
// Clocks start from a declared value and toggle in an always block.
lint_off -rule PROCASSINIT -file "tb/top/*"
// The harnesses tie off the ring ports that their unit does not use.
lint_off -rule UNUSEDSIGNAL -file "tb/top/*"
lint_off -rule PINCONNECTEMPTY -file "tb/top/*"
// Bit and clock edges are placed by computed delays, which may be zero.
lint_off -rule ZERODLY -file "tb/models/*"
// running is set by the host sequence through start_clock.
lint_off -rule WAITCONST -file "tb/models/phy_model.sv"
// The chip's reference input keeps the board name.
lint_off -rule SYMRSVDWORD -file "tb/models/chip_model.sv"
