# Routed design repair

source [file join [file dirname [info script]] common.tcl]

# Time the ports from the mean arrival of the tree that stands
set ::clock_tree_built 1
open_stage 10_routed $corners

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Time the routed design on extracted wires
proc extract_and_read {name} {
    global extraction_rules flow_dir
    extract_parasitics -ext_model_file $extraction_rules
    set spef [file join $flow_dir $name.spef]
    write_spef $spef
    read_spef $spef
    time_ports_from_tree
}

# Misses that the routed design may still have: hold under its margins at
# any corner, and slew or load over a limit
proc misses {} {
    global hold_margin port_hold_margin
    lassign [hold_slacks] internal port
    list [expr {$internal < $hold_margin || $port < $port_hold_margin}] $internal $port \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

extract_and_read 11_eco_before
lassign [misses] hold internal port slews loads
puts [format "eco: before repair, worst hold slack %.1f ps, %.1f ps on port paths, %d slew and %d load violations" \
          $internal $port $slews $loads]

# Repair on the extracted wires, with only the new and changed cells moving,
# then route the nets that the repair touched
for {set round 1} {$round <= $eco_rounds && ($hold || $slews || $loads)} {incr round} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [$block getInsts]
    global_route -start_incremental
    if {$slews || $loads} {
        repair_design
    }
    if {$hold} {
        repair_hold
    }
    detailed_placement
    global_route -end_incremental
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: round $round added [expr {[llength [$block getInsts]] - [llength $before]}] cells"

    filler_placement $filler_cells
    global_connect
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    extract_and_read 11_eco_round_$round
    lassign [misses] hold internal port slews loads
    puts [format "eco: after round %d, worst hold slack %.1f ps, %.1f ps on port paths, %d slew and %d load violations" \
              $round $internal $port $slews $loads]
}
check_placement -verbose
puts "eco: [check_antennas] nets break the antenna rules"

run_hook eco
save_stage 11_eco
report_stage 11_eco
report_design_area
