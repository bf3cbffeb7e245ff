# Setup report of a routed design at the grade of the constraints

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] setup_report.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
time_ports_from_tree

# Every end within reach of the worst, and the worst core clock paths in full
write_setup_endpoints $::env(SETUP_ENDPOINTS) $::env(SETUP_SLACK_MAX)
with_output_to_variable text {
    report_checks -path_delay max -path_group core_clk -group_path_count $::env(SETUP_PATHS) -endpoint_path_count 1 \
        -fields {fanout capacitance slew input_pins} -format full_clock_expanded -digits 1
}
set out [open $::env(SETUP_PATHS_FILE) w]
puts $out $text
close $out
