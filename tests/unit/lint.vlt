`verilator_config
// A unit linted alone uses only some of the shared package constants
lint_off -rule UNUSEDPARAM -file "*/ilr_pkg.sv"
