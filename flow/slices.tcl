# Bit-slice placement of the aligner and lane pipeline registers

source [file join [file dirname [info script]] common.tcl]
open_stage 3_power
source [file join $flow_dir floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the pipeline registers by name: unit, stNN_name, indices. Each word (all
# indices but the last) is one column; the last index is the bit.
set words {}
set unit_area {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    set master [$inst getMaster]
    dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
    if {![regexp {^(u_aligner|u_lane_[0-9]+)\.(st([0-9][0-9])_[A-Za-z0-9_]+)((?:\[[0-9]+\])*)(\$.*)?$} \
              $name -> unit register edge indices]} continue
    if {![[$inst getMaster] isSequential]} continue
    set index_list [regexp -all -inline {[0-9]+} $indices]
    set bit [expr {[llength $index_list] ? [lindex $index_list end] : 0}]
    set word [list $unit $edge $register {*}[lrange $index_list 0 end-1]]
    dict lappend words $word [list $bit $inst]
}
if {![dict size $words]} {
    error "no stNN_ pipeline registers found in u_aligner or u_lane_N"
}

# Column pitch: the widest register cell and a gap for the logic's pins
set cell_width 0
dict for {word bits} $words {
    foreach entry $bits {
        set cell_width [expr {max($cell_width, [[[lindex $entry 1] getMaster] getWidth])}]
    }
}
set site_dbu [expr {round($site_width * $dbu)}]
set column_pitch [expr {$cell_width + $slice_gap * $site_dbu}]

# Rows that a box spans, south to north, with their orientation
proc rows_in {ylo yhi xlo xhi} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $ylo && [$box yMax] <= $yhi && [$box xMin] <= $xlo && [$box xMax] >= $xhi} {
            lappend found [list [$box yMin] [$row getOrient]]
        }
    }
    lsort -integer -index 0 -unique $found
}

# Fixed cells already in the rows (taps and end caps), to step around
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc free_x {x y width} {
    global obstacles site_dbu
    if {![dict exists $obstacles $y]} {
        return $x
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $obstacles $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {(($high + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                set moved 1
            }
        }
    }
    return $x
}

# Lay the words of one unit out as columns, west to east by edge and name,
# spread over the box; a word taller than the rows wraps into further columns
proc place_unit {unit box_um} {
    global words dbu column_pitch site_dbu obstacles slots
    lassign $box_um xlo ylo xhi yhi
    set xlo [expr {int(ceil($xlo * $dbu / $site_dbu)) * $site_dbu}]
    set xhi [expr {int(floor($xhi * $dbu / $site_dbu)) * $site_dbu}]
    set rows [rows_in [expr {round($ylo * $dbu)}] [expr {round($yhi * $dbu)}] $xlo [expr {$xlo + 1}]]
    if {![llength $rows]} {
        error "no rows for $unit in $box_um"
    }
    set unit_words [lsort -dictionary -index 1 [lsort -dictionary [lmap word [dict keys $words] {
        if {[lindex $word 0] ne $unit} continue
        set word
    }]]]
    set columns {}
    foreach word $unit_words {
        set bits [lsort -integer -index 0 [dict get $words $word]]
        for {set start 0} {$start < [llength $bits]} {incr start [llength $rows]} {
            lappend columns [list $word [lrange $bits $start [expr {$start + [llength $rows] - 1}]]]
        }
    }
    set count [llength $columns]
    set spacing [expr {($xhi - $xlo - $column_pitch) / max(1, $count - 1)}]
    if {$spacing < $column_pitch} {
        error "$count columns of $unit do not fit in [format %.1f [expr {($xhi - $xlo) / double($dbu)}]] um"
    }
    set column 0
    foreach entry $columns {
        lassign $entry word bits
        set x [expr {$xlo + (($column * $spacing) / $site_dbu) * $site_dbu}]
        set pitch [expr {[llength $rows] / [llength $bits]}]
        set row_index [expr {$pitch / 2}]
        foreach bit_inst $bits {
            lassign $bit_inst bit inst
            lassign [lindex $rows $row_index] y orient
            set width [[$inst getMaster] getWidth]
            set at [free_x $x $y $width]
            $inst setOrient $orient
            $inst setLocation $at $y
            $inst setPlacementStatus LOCKED
            dict lappend obstacles $y [list $at [expr {$at + $width}]]
            lappend slots [list [$inst getName] $unit [lindex $word 2] [lrange $word 3 end] $bit $at $y $orient]
            incr row_index $pitch
        }
        incr column
    }
    puts [format "slices: %s in %d columns, %.1f um apart" $unit $count [expr {$spacing / double($dbu)}]]
}

# Aligner at the east end of the middle band, as wide as its logic needs at
# half density
set slots {}
set band [expr {$middle_top - $middle_bottom}]
set aligner_width [expr {max(10.0, 2.0 * [dict get $unit_area u_aligner] / double($dbu * $dbu) / $band)}]
set aligner_east [expr {$lane_west - 2.0}]
place_unit u_aligner [list [expr {$aligner_east - $aligner_width}] $middle_bottom $aligner_east $middle_top]

# Each lane across its own slice
foreach region [$block getRegions] {
    if {![regexp {^lane_([0-9]+)$} [$region getName] -> lane]} continue
    set box [lindex [$region getBoundaries] 0]
    set margin 1.0
    place_unit u_lane_$lane [list [expr {[$box xMin] / double($dbu) + $margin}] [expr {[$box yMin] / double($dbu)}] \
                                  [expr {[$box xMax] / double($dbu) - $margin - $column_pitch / double($dbu)}] \
                                  [expr {[$box yMax] / double($dbu)}]]
}

# Write the slot list for the check on later databases
set file [open $slice_file w]
puts $file "instance\tunit\tregister\tword\tbit\tx_dbu\ty_dbu\torient"
foreach slot $slots {
    puts $file [join $slot \t]
}
close $file
puts "slices: [llength $slots] registers fixed, slots in $slice_file"

run_hook slices
save_stage 4_slices
