// ============================================================================
// lint.vlt  --  Verilator waivers for the device top
// ============================================================================
`verilator_config

// The package serves every unit; constants that only testbenches use stay.
lint_off -rule UNUSEDPARAM -file "*/ccu_pkg.sv"

// The loopback search steps its taps from 0 and never past 127, so their
// end flags are not read.
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'loop_delay_cflag'*"

// MDIO master not built: the pin inputs and the command outputs are not used.
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'mdio_in'*"
lint_off -rule PINCONNECTEMPTY -file "*/ccu_core.sv" -match "*'mdio_*'*"

// The loopback search tells a calibration by its pulses alone.
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'calibration_toggle'*"

// Reserved for the second-moment change.
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'pileup_threshold'*"

// Both lanes share one crossing per chip, so the lane tag and second sorter
// input are not used; the crossing overflow is already counted as link error.
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'core_lane'*"
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'lane_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'overflow'*"

// The merger's protocol error bit has no register yet.
lint_off -rule UNUSEDSIGNAL -file "*/ccu_core.sv" -match "*'protocol_error'*"

// rst_sys also enters reset synchronizers of other domains as their
// asynchronous input, which is the intended use.
lint_off -rule SYNCASYNCNET -file "*/bretten_ccu.sv" -match "*'bretten_ccu.rst_sys'*"
