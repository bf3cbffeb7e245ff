`verilator_config
// A unit uses only some of the shared package constants
lint_off -rule UNUSEDPARAM -file "*/ilr_pkg.sv"
// Bits 255:240 of the macro word carry no samples
lint_off -rule UNUSEDSIGNAL -file "*/ilr_bank.sv" -match "*'read_data'*"
// The scan chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*/ilr.sv" -match "*'scan_in'*"
// Word registers without bursts: HADDR[1:0] and HTRANS[0] are not decoded
lint_off -rule UNUSEDSIGNAL -file "*/ilr_ahb.sv" -match "*'haddr'*"
lint_off -rule UNUSEDSIGNAL -file "*/ilr_ahb.sv" -match "*'htrans'*"
// A unit reads only the configuration fields that it needs
lint_off -rule UNUSEDSIGNAL -file "*/ilr_packer.sv" -match "*'base_cfg'*"
lint_off -rule UNUSEDSIGNAL -file "*/ilr_req.sv" -match "*'cfg'*"
lint_off -rule UNUSEDSIGNAL -file "*/ilr_rowtrack.sv" -match "*'pair_cfg'*"
lint_off -rule UNUSEDSIGNAL -file "*/ilr_sched.sv" -match "*'cfg'*"
// Row sums below the reference row's bit are dropped by the shift
lint_off -rule UNUSEDSIGNAL -file "*/ilr_req.sv" -match "*'position'*"
lint_off -rule UNUSEDSIGNAL -file "*/ilr_rowtrack.sv" -match "*_sum'*"
