# Detailed placement with repair

source [file join [file dirname [info script]] common.tcl]
open_stage 6_stitch

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Share of SLVT among the standard cells, and the cells that could go back to
# LVT, with the worst slack at their outputs
proc slvt_cells {} {
    global block slvt_cells
    set db [ord::get_db]
    set total 0
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr total
        if {![string match $slvt_cells [$master getName]]} continue
        set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
        set slack 1e30
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            if {[get_property $pin direction] eq "output"} {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
        }
        lappend cells [list $slack $inst $twin]
    }
    list $total $cells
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

# Hand the SLVT cells with the most slack back to LVT, down to the target share
estimate_parasitics -placement
lassign [slvt_cells] total cells
set count [llength $cells]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $cells] {
    lassign $entry slack inst twin
    if {$count <= $slvt_target * $total || $slack < $slvt_margin} break
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr count -1
        incr swapped
    }
}
puts [format "placed: %d cells back to LVT, SLVT %.1f%% of %d cells" $swapped [expr {100.0 * $count / $total}] $total]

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
