# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 4_slices

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop on an untimed endpoint, an unclocked register or a loop. The scan
# inputs of the flip-flops are stitched only after this placement, so their
# pins are the one kind of endpoint that may stay untimed here.
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set scan_pins [regexp -all -line -inline {^\s+\S+/SI$} $setup_log]
set faults [lmap line [split $setup_log \n] {
    if {[string trim $line] eq "" || [regexp {/SI$} $line] || [regexp {unconstrained endpoints\.$} $line]} continue
    set line
}]
set endpoints [regexp -inline {There are ([0-9]+) unconstrained endpoints} $setup_log]
if {[llength $endpoints] && [lindex $endpoints 1] != [llength $scan_pins]} {
    lappend faults "[lindex $endpoints 1] unconstrained endpoints, [llength $scan_pins] of them unstitched scan inputs"
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "constraints leave parts of the design untimed"
}
puts "checks: [llength $scan_pins] scan inputs wait for stitching, no other endpoint is untimed"

# Stop on a macro off the die, off the grid, overlapping or turned the wrong way
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name stands in [$inst getOrient], not N or FN"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

# Buffer the ports, which the RTL registers right behind them. Both kinds are
# named, because the plain command leaves out ports whose paths are tight.
buffer_ports -inputs -outputs
global_connect

# Stop on a supply pin off the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# Place, with timing and routes in view; the slice registers stay where they are
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_stage 5_global

run_hook global_place
save_stage 5_global
