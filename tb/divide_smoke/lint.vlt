`verilator_config
// ============================================================================
// lint.vlt  --  lint waivers for the divider unit check
// ============================================================================
// The shared package holds constants for every unit, so most of them are
// unused when the divider is linted on its own.
lint_off -rule UNUSEDPARAM -file "*rtl/common/ccu_pkg.sv"
