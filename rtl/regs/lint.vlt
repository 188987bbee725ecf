// ============================================================================
// lint.vlt  --  Verilator waivers for the register unit lint
// ============================================================================
`verilator_config

// The shared package serves every unit, so a lint of this unit alone leaves
// most of its constants unused.
lint_off -rule UNUSEDPARAM -file "*/ccu_pkg.sv"
