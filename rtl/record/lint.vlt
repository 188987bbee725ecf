// ============================================================================
// lint.vlt  --  Verilator waivers for the record path lint
// ============================================================================
`verilator_config

// The shared package serves every unit, so a record-only lint leaves most of
// its constants unused.
lint_off -rule UNUSEDPARAM -file "*/ccu_pkg.sv"
