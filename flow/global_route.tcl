# Global route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold_report.tcl]
# Time the ports from the mean arrival of the tree that stands
set ::clock_tree_built 1
open_stage 8_cts $corners

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route with no overflow allowed, so that the stage stops on congestion
set congestion [file join $flow_dir reports 9_congestion.rpt]
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
time_ports_from_tree
report_clock_tree [dict keys $corners] $slew_corner $macro_clock_pin
report_stage 9_routed_before_repair

# Repair slew and load, then timing at both corners, on the routed wires;
# legalize the repair cells and route the nets that they touched again
global_route -start_incremental
repair_design
puts "route: [join_lane_groups] repair cells joined their lane, [join_fenced_cells] more by place"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
write_hold_endpoints [file join $flow_dir reports 9_global_route_hold_before.tsv] {fast slow} [expr {max($hold_margin, $port_hold_margin)}]
global_route -start_incremental
repair_timing -setup -skip_vt_swap
repair_hold
estimate_parasitics -global_routing
return_slvt route
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap
repair_hold
puts "route: [join_lane_groups] repair cells joined their lane, [join_fenced_cells] more by place"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree [dict keys $corners] $slew_corner $macro_clock_pin
lassign [slvt_cells] total cells
puts [format "route: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $cells] / $total}] $total]
report_stage 9_global_route
report_design_area

run_hook global_route
save_stage 9_global_route
