`verilator_config
// A unit linted alone uses only some of the shared package constants
lint_off -rule UNUSEDPARAM -file "*/ilr_pkg.sv"
// Bits 255:240 of the macro word carry no samples
lint_off -rule UNUSEDSIGNAL -file "*/ilr_bank.sv" -match "*read_data*"
