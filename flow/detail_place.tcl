# Detailed placement with repair

source [file join [file dirname [info script]] common.tcl]
open_stage 6_stitch

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# Keep the port buffers through repair, which can take one out to win time on
# a port's path and leave the port on logic. The chains are stitched by now,
# so the scan outputs' buffers have their last drivers.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "placed: $port_buffers port buffers kept from repair"
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, capacitance and fan-out, then legalize
estimate_parasitics -placement
repair_design
puts "placed: [join_lane_groups] repair cells joined their lane"
detailed_placement

# Repair setup on the placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup
puts "placed: [join_lane_groups] repair cells joined their lane"
detailed_placement

# Hand the SLVT cells with the most slack back to LVT, down to the target share
estimate_parasitics -placement
return_slvt placed

# Repair what the swap cost, by sizes and buffers alone, then settle the placement
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
puts "placed: [join_lane_groups] repair cells joined their lane"
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
lassign [slvt_cells] total cells
puts [format "placed: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $cells] / $total}] $total]
if {[llength $cells] > $slvt_limit * $total} {
    error "SLVT share over [expr {100 * $slvt_limit}]%"
}
report_stage 7_placed
report_design_area

run_hook detail_place
save_stage 7_placed
write_verilog [file join $flow_dir 7_placed.v]
