# Resampler synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries, the macro's last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Keep every register of the source under its own name, with the value that
# the source gives it, so that sign-off can pair registers with the RTL.
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by unit, optimised across the unit borders, so that the
# layout finds each unit's logic by its instance name
set_keep_hierarchy -all -across

# Read the design and its functional constraints
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Build for the core clock
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/ilr.v
