# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints $sdc_file
set_wire_values
run_hook constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cell area as it will stand after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_cell_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_cell_map [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Take the outline fixed at RTL freeze, long west to east
set width $die_width
set height $die_height
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the banks: two rows, pairs facing across shared channels
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
if {[llength $macros] != 2 * $banks_per_row} {
    error "expected [expr {2 * $banks_per_row}] banks, found [llength $macros]"
}
set row_end 0.0
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getMaster] ne $macro_master_db || ![regexp "^$bank_pattern\$" $name -> bank]} {
        error "unexpected macro $name of [[$inst getMaster] getName]"
    }
    set column [expr {$bank % $banks_per_row}]

    # Even columns face east (FN), odd ones west (N): 0 and 1 share a channel,
    # 1 and 2 stand back to back, and the last faces east into open rows.
    set x [expr {$column * $macro_width + (($column + 1) / 2) * $macro_channel}]
    set y [expr {$bank < $banks_per_row ? $height - $macro_height : 0.0}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set row_end [expr {max($row_end, $x + $macro_width)}]
}

# Check the channels beside every macro
foreach first $macros {
    set box [$first getBBox]
    foreach second $macros {
        set other [$second getBBox]
        if {$first eq $second || [$other yMin] != [$box yMin] || [$other xMin] < [$box xMax]} continue
        set gap [expr {([$other xMin] - [$box xMax]) / double($dbu)}]
        if {$gap > 0 && ($gap < $macro_channel || $gap - 2 * $macro_halo < $min_row_length)} {
            error "channel of $gap um between [$first getName] and [$second getName]"
        }
    }
    set west_gap [expr {[$box xMin] / double($dbu)}]
    if {$west_gap > 0 && $west_gap - $macro_halo < $min_row_length} {
        error "rows of $west_gap um between [$first getName] and the west edge"
    }
}

# Regions beside the banks
set middle_bottom [expr {$macro_height + $macro_halo}]
set middle_top [expr {$height - $macro_height - $macro_halo}]
set lane_west [expr {max($row_end + $min_row_length, round((1.0 - $lane_share) * $width))}]
set lane_east [expr {$width - $strip_width}]
set lane_bottom $corner_height
set lane_height [expr {($height - $lane_bottom) / $lane_count}]
puts [format "middle band %.1f um tall, lanes %.1f x %.1f um each" \
          [expr {$middle_top - $middle_bottom}] [expr {$lane_east - $lane_west}] $lane_height]

# Keep the rows clear of the macros and their pins, then place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fence each lane in its slice, lane 0 in the south
proc snap {value step} {
    expr {round($value / $step) * $step}
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set bottom [snap [expr {$lane_bottom + $lane * $lane_height}] $row_height]
    set top [snap [expr {$lane_bottom + ($lane + 1) * $lane_height}] $row_height]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round([snap $lane_west $site_width] * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round([snap $lane_east $site_width] * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region lane_$lane]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_lane_$lane.*" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "lane $lane: $count cells fenced in [format %.2f $bottom] to [format %.2f $top] um"
}

# Place the pins by edge from the pin order file
proc expand_ports {words} {
    set ports {}
    foreach word $words {
        if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> base from to]} {
            set step [expr {$from <= $to ? 1 : -1}]
            for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $word
        }
    }
    return $ports
}
set spans [dict create \
    {west middle} [list west $middle_bottom $middle_top] \
    {east south} [list east 0.0 [expr {$height / 2}]] \
    {east north} [list east [expr {$height / 2}] $height] \
    {south east} [list south $lane_west $width]]
set sections {}
set section ""
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(\S+) (\S+) (\S+)\]$} $line -> edge stretch layer]} {
        set section [list $edge $stretch $layer]
        dict set sections $section {}
        continue
    }
    dict lappend sections $section {*}[expand_ports $line]
}
close $file
set placed {}
dict for {section ports} $sections {
    lassign $section edge stretch layer
    lassign [dict get $spans [list $edge $stretch]] side start end
    set step [expr {($end - $start) / [llength $ports]}]
    set index 0
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "pin order names $port, which the design lacks"
        }
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0 $along]; set size [list $pin_length 0.024] }
            east  { set location [list $width $along]; set size [list $pin_length 0.024] }
            south { set location [list $along 0]; set size [list 0.024 $pin_length] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed $port
        incr index
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} {
        error "pin order misses [$term getName]"
    }
}

# Record the regions for the later stages
set file [open [file join $flow_dir floorplan.tcl] w]
foreach variable {width height middle_bottom middle_top lane_west lane_east lane_bottom lane_height} {
    puts $file [list set $variable [set $variable]]
}
close $file

run_hook floorplan
save_stage 1_floorplan
