// ============================================================================
// lint.vlt  --  Verilator waivers for the Ethernet unit lint
// ============================================================================
`verilator_config

// The pointer handshakes always offer a value, so their ready is not needed.
lint_off -rule UNUSEDSIGNAL -file "*/eth_rx_buffer.sv" -match "*_src_ready*"

// Each block reads only the port settings it needs.
lint_off -rule UNUSEDSIGNAL -file "*/eth_rx_parse.sv" -match "*'settings'*"
lint_off -rule UNUSEDSIGNAL -file "*/eth_tx.sv" -match "*'settings'*"

// The spare byte of an operation is not echoed, the status takes its place.
lint_off -rule UNUSEDSIGNAL -file "*/eth_requests.sv" -match "*'op_word'*"
