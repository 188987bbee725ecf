// ============================================================================
// lint.vlt  --  Verilator waivers for the record path lint
// ============================================================================
`verilator_config

// The shared package serves every unit, so a record-only lint leaves most of
// its constants unused.
lint_off -rule UNUSEDPARAM -file "*/ccu_pkg.sv"

// powered takes its value from configuration and is never reset, so that a
// clk_sys reset can tell a running SDRAM from one that has just powered up.
lint_off -rule PROCASSINIT -file "*/sdram_ctrl.sv" -match "*'powered'*"
