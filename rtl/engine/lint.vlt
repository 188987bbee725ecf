// ============================================================================
// lint.vlt  --  Verilator waivers for the cluster engine lint
// ============================================================================
`verilator_config

// The shared package serves every unit, so an engine-only lint leaves most of
// its constants unused.
lint_off -rule UNUSEDPARAM -file "*/ccu_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/engine_pkg.sv"

// The close, dropped-row and free-node queues are deeper than anything they
// can hold, so their full flags stay open.
lint_off -rule PINCONNECTEMPTY -file "*/cluster_engine.sv" -match "*'full'*"
