`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the lane unit test
// ============================================================================

// Kit models and the corrected SRAM copies are not part of the design
lint_off -file "*tb/models/*"
lint_off -file "*build/decode/*"
// Scan pins are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_lane.sv" -match "*scan_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_lane.sv" -match "*scan_in*"
// Source addresses are 64-byte aligned
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_lane.sv" -match "*pg_src*"
// Destination addresses are 64-byte aligned
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_line_asm.sv" -match "*page_dst*"
