// ============================================================================
// lint.vlt  --  Verilator waivers for the link receiver lint
// ============================================================================
`verilator_config

// The shared package serves every unit, so a link-only lint leaves most of
// its constants unused.
lint_off -rule UNUSEDPARAM -file "*/ccu_pkg.sv"

// The lane finds commas itself, so the comma bit of the decode table entry
// serves only the testbench sweep.
lint_off -rule UNUSEDSIGNAL -file "*/lane_receiver.sv" -match "*'entry'*"

// TRAIN_DWELL is limited to 400 by its register, so only its low nine bits
// are read.
lint_off -rule UNUSEDSIGNAL -file "*/link_receiver.sv" -match "*'train_dwell'*"
