# Detailed placement with repair

source [file join [file dirname [info script]] common.tcl]
open_stage 6_stitch

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a new cell whose nets stay inside one lane into that lane's fence, so
# that legalization does not push it out of the slice
proc join_lane_groups {} {
    global block
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getBTerms]]} {
                dict set groups NULL 1
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    dict set groups [[$other getInst] getGroup] 1
                }
            }
        }
        if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL"} {
            [lindex [dict keys $groups] 0] addInst $inst
            incr joined
        }
    }
    return $joined
}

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
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_placed
report_design_area

run_hook detail_place
save_stage 7_placed
write_verilog [file join $flow_dir 7_placed.v]
