# Detailed route

source [file join [file dirname [info script]] common.tcl]

# Time the ports from the mean arrival of the tree that stands
set ::clock_tree_built 1
open_stage 9_global_route $corners

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill every gap in the rows around the taps, before the router sees them,
# so that no decap is added next to a finished wire
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route the signals on M2 to M7
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $flow_dir reports 10_routed_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Repair antennas with bridges, as the kit has no diode cell, and route what
# changed
set antennas [check_antennas]
puts "route: $antennas nets break the antenna rules"
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    puts "route: [check_antennas] nets break the antenna rules after repair"
}

# Save the routed design before any extraction, which drops the router's
# patches from the database
run_hook detail_route
save_stage 10_routed

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $flow_dir 10_routed.spef]
write_spef $spef
read_spef $spef
time_ports_from_tree
report_stage 10_routed
report_design_area
