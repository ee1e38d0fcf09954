// ============================================================================
// vrf_spine_lint.vlt : lint waivers for the spine's unit runs
// ============================================================================
`verilator_config

// The package serves every level, so each unit uses only part of it.
lint_off -rule UNUSEDPARAM -file "*vrf_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*vrf_pkg.sv"
