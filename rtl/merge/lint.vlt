`verilator_config
// ============================================================================
// lint.vlt  --  lint waivers for the seam merger
// ============================================================================
// The shared package serves every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*rtl/common/ccu_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/merge/merge_pkg.sv"
// A stream word is kept whole although no kind uses payload bits [67:64].
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge/seam_merger.sv" -match "*'word'[67:64]*"
// The release scan reads a whole row entry but needs only its state.
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge/seam_merger.sv" -match "*'info_scan'*"
// The commit rewrites only the two own entries, so their own bit is known.
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge/seam_merger.sv" -match "*'rewrite_*'[13]*"
// Stamp and epoch helpers take whole fields and return their low or top bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge/seam_merger.sv" -match "*function variable*'mark'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge/seam_merger.sv" -match "*function variable*'stamp'*"
