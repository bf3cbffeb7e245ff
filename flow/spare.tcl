# Spare cells in the free space of the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Settings
# One group's cells, as master and count: two registers with their enable
# and clear terms, a two-bit compare or count, gated and inverted terms, a
# two-input mux into a read path, and drive for a wire across the reach
set spare_mix {
    SDFHx1_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 2
    AO21x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    AND2x2_ASAP7_75t_L 2
    OR2x2_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    XNOR2x2_ASAP7_75t_L 2
    XOR2x2_ASAP7_75t_L 1
    AND4x1_ASAP7_75t_L 1
    FAx1_ASAP7_75t_L 1
    INVx2_ASAP7_75t_L 2
    INVx4_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 18
# Every register lies within the reach of a group; the grid aims within the
# margin, to leave room for the cells' spread about their site
set spare_reach 40.0
set spare_grid_margin 6.0
set band_pitch 37.0
set lane_columns 3
set strip_pitch 45.0
set corner_groups 2
# A group is laid out about its site in rows of at most this width, and
# keeps clear of the pins' access along the die's edges
set group_row_width 6.0
set edge_clearance 6.0

# Start and result stages: the routed design, or release 1.3's change on it
set start_stage [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "13_zero"}]
set spare_stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "14_spare"}]
set start_spef [expr {[info exists ::env(SPARE_START_SPEF)] ? $::env(SPARE_START_SPEF) : $start_stage}]
set ::clock_tree_built 1
open_stage $start_stage $corners

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
source [file join $flow_dir floorplan.tcl]
set start_count [llength [$block getInsts]]

proc decap_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match DECAP* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / double($dbu * $dbu)}
}
set decap_before [decap_area]
puts "spare: start database of $start_count instances"

# Record the start design's slack at its worst ends, to compare after
proc worst_ends {kind count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $ends
}
read_spef [file join $flow_dir $start_spef.spef]
time_ports_from_tree
set setup_before [worst_ends max 400]
set hold_before [worst_ends min 400]

# Group sites, from the floorplan: two rows along the middle band, two sites
# in each channel between facing banks and in the open rows east of each bank
# row, columns across each lane's slice, the east strip of intakes and output
# streams, and the south-east corner
set sites {}
set columns [expr {int(ceil($lane_west / $band_pitch))}]
set band_height [expr {$middle_top - $middle_bottom}]
foreach {row fraction} {0 0.25 1 0.75} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list band[expr {$row * $columns + $column}] \
                           [expr {($column + 0.5) * $lane_west / $columns}] \
                           [expr {$middle_bottom + $fraction * $band_height}] NULL]
    }
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getBBox]
    }
}
set channel 0
set open 0
set lane_edge [expr {round($lane_west * $dbu)}]
foreach west $banks {
    set east_edge $lane_edge
    foreach east $banks {
        if {[$east yMin] != [$west yMin] || [$east xMin] < [$west xMax]} continue
        set east_edge [expr {min($east_edge, [$east xMin])}]
    }
    if {$east_edge <= [$west xMax]} continue
    set x [expr {([$west xMax] + $east_edge) / 2.0 / $dbu}]
    foreach fraction {0.25 0.75} {
        set y [expr {([$west yMin] + $fraction * ([$west yMax] - [$west yMin])) / $dbu}]
        if {$east_edge == $lane_edge} {
            lappend sites [list open$open $x $y NULL]
            incr open
        } else {
            lappend sites [list channel$channel $x $y NULL]
            incr channel
        }
    }
}

foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set column 0} {$column < $lane_columns} {incr column} {
        lappend sites [list [string map {_ {}} [$region getName]]_$column \
                           [expr {$left + ($column + 0.5) * ($right - $left) / $lane_columns}] $y $group]
    }
}

set strip_sites [expr {int(ceil($height / $strip_pitch))}]
for {set index 0} {$index < $strip_sites} {incr index} {
    lappend sites [list strip$index [expr {($lane_east + $width) / 2.0}] \
                       [expr {($index + 0.5) * $height / $strip_sites}] NULL]
}
for {set index 0} {$index < $corner_groups} {incr index} {
    lappend sites [list corner$index [expr {$lane_west + ($index + 0.5) * ($lane_east - $lane_west) / $corner_groups}] \
                       [expr {$lane_bottom / 2.0}] NULL]
}
puts "spare: [llength $sites] group sites"

# Registers of the start design, with the fence that each may use
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getGroup]]
}

# The nearest site to each register that it may use: a lane's registers only
# the sites in their own lane's fence, every other register only the sites
# outside the fences
proc nearest_site {register sites} {
    lassign $register name x y own
    set best [list 1e30 -1]
    set index 0
    foreach site $sites {
        lassign $site site_name sx sy fence
        if {$fence eq $own} {
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < [lindex $best 0]} {
                set best [list $distance $index]
            }
        }
        incr index
    }
    return $best
}
set served {}
foreach register $registers {
    lassign [nearest_site $register $sites] distance index
    dict lappend served $index $register
}

# Move each site to the emptiest window near it, so that a group fills free
# rows rather than the gaps between busy cells, where its tie wires would run
# beside the start design's wires; a move may not take any register that the
# site serves beyond the grid's reach
proc free_area {rows x y width height} {
    global dbu
    set left [expr {round(($x - $width / 2.0) * $dbu)}]
    set right [expr {round(($x + $width / 2.0) * $dbu)}]
    set bottom [expr {round(($y - $height / 2.0) * $dbu)}]
    set top [expr {round(($y + $height / 2.0) * $dbu)}]
    set area 0
    dict for {row_y spans} $rows {
        if {$row_y < $bottom || $row_y >= $top} continue
        foreach span $spans {
            lassign $span span_left span_right
            set overlap [expr {min($right, $span_right) - max($left, $span_left)}]
            if {$overlap > 0} {
                incr area $overlap
            }
        }
    }
    return $area
}
set fill_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set grid_reach [expr {$spare_reach - $spare_grid_margin}]
set window_height [expr {3 * $row_height}]
set moved_sites {}
set index 0
foreach site $sites {
    lassign $site name x y fence
    set best [list -1 0 $x $y]
    foreach dx {-6.0 -4.0 -2.0 0.0 2.0 4.0 6.0} {
        foreach rows {-6 -4 -2 0 2 4 6} {
            set new_x [expr {$x + $dx}]
            set new_y [expr {$y + $rows * $row_height}]
            set reached 1
            if {[dict exists $served $index]} {
                foreach register [dict get $served $index] {
                    lassign $register register_name rx ry
                    if {abs($new_x - $rx) + abs($new_y - $ry) > $grid_reach} {
                        set reached 0
                        break
                    }
                }
            }
            if {!$reached} continue
            if {$new_x - $group_row_width / 2.0 < $edge_clearance || $new_x + $group_row_width / 2.0 > $width - $edge_clearance ||
                $new_y - $window_height / 2.0 < $edge_clearance || $new_y + $window_height / 2.0 > $height - $edge_clearance} continue
            set area [free_area $fill_rows $new_x $new_y $group_row_width $window_height]
            set shift [expr {abs($dx) + abs($new_y - $y)}]
            if {$area > [lindex $best 0] || ($area == [lindex $best 0] && $shift < [lindex $best 1])} {
                set best [list $area $shift $new_x $new_y]
            }
        }
    }
    lappend moved_sites [list $name [lindex $best 2] [lindex $best 3] $fence]
    incr index
}
set sites $moved_sites

# Check the grid's reach before building it: the farthest register from the
# nearest site that it may use must lie within the reach less the margin
set farthest 0.0
foreach register $registers {
    lassign [nearest_site $register $sites] distance
    if {$distance > $farthest} {
        set farthest $distance
        lassign $register farthest_name farthest_x farthest_y
    }
}
puts [format "spare: farthest register %s at (%.1f, %.1f) lies %.1f um from a group site" \
          $farthest_name $farthest_x $farthest_y $farthest]
if {$farthest > $grid_reach} {
    error "spare: the grid leaves $farthest_name [format %.1f $farthest] um from a site"
}

# Create each group's cells, laid out in short rows about the site; cells in
# a lane's fence join the lane's group, so that they stay in its slice
proc snap_to {value step} {
    expr {int(round($value / $step)) * $step}
}
set spares {}
set by_group {}
foreach site $sites {
    lassign $site group x y fence
    set cells {}
    foreach {master count} $spare_mix {
        set base [string tolower [lindex [split $master _] 0]]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master "spare_${group}_${base}_$index"]
        }
    }
    set cells_width 0.0
    foreach cell $cells {
        set cells_width [expr {$cells_width + [[$db findMaster [lindex $cell 0]] getWidth] / double($dbu)}]
    }
    set row_count [expr {int(ceil($cells_width / $group_row_width))}]
    set left [expr {$x - $group_row_width / 2.0}]
    set row_y [expr {$y - $row_count * $row_height / 2.0}]
    set cursor $left
    foreach cell $cells {
        lassign $cell master name
        set master_db [$db findMaster $master]
        if {$master_db eq "NULL"} {
            error "spare: no cell $master in the kit"
        }
        set inst [odb::dbInst_create $block $master_db $name]
        set cell_width [expr {[$master_db getWidth] / double($dbu)}]
        if {$cursor + $cell_width > $left + $group_row_width} {
            set cursor $left
            set row_y [expr {$row_y + $row_height}]
        }
        $inst setLocation [expr {round([snap_to $cursor $site_width] * $dbu)}] \
            [expr {round([snap_to $row_y $row_height] * $dbu)}]
        $inst setPlacementStatus PLACED
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
        set cursor [expr {$cursor + $cell_width}]
        lappend spares $inst
        dict lappend by_group $group $inst
    }
}
puts "spare: [llength $spares] spare cells in [dict size $by_group] groups"

# Legalize the spares in the free space with every start cell locked
set taken [take_fillers]
set locked [lock_all_but $spares]
detailed_placement
unlock $locked

# Tie every input of each group low, at most a tie cell's share of inputs to
# one tie, each tie started at the mean place of its inputs; outputs stay open
global_route -start_incremental
set tie_base [string tolower [lindex [split $spare_tie _] 0]]
set ties {}
dict for {group insts} $by_group {
    set inputs {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$inst getLocation] x y
                lappend inputs [list $x $y $iterm]
            }
        }
    }
    set inputs [lsort -integer -index 0 [lsort -integer -index 1 $inputs]]
    set share [expr {int(ceil([llength $inputs] / double($spare_tie_loads)))}]
    set fence [[lindex $insts 0] getGroup]
    for {set index 0} {$index < $share} {incr index} {
        set loads [lrange $inputs [expr {$index * $spare_tie_loads}] [expr {($index + 1) * $spare_tie_loads - 1}]]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${group}_${tie_base}_$index"]
        set net [odb::dbNet_create $block "spare_${group}_tie_$index"]
        [$tie findITerm L] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $tie setPlacementStatus PLACED
        if {$fence ne "NULL"} {
            $fence addInst $tie
        }
        lappend ties $tie
    }
}
puts "spare: [llength $ties] tie cells"
set locked [lock_all_but $ties]
detailed_placement
unlock $locked
global_route -end_incremental

# Give back the fill, less the fillers under a tie cell, which the refill
# does not count as a placed cell
set kept {}
foreach entry $taken {
    lassign $entry name master x y
    set master_db [$db findMaster $master]
    set right [expr {$x + [$master_db getWidth]}]
    set covered 0
    foreach tie $ties {
        set box [$tie getBBox]
        if {[$box yMin] == $y && [$box xMin] < $right && [$box xMax] > $x} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend kept $entry
    }
}
refill $kept
puts [format "spare: decap from %.1f to %.1f um2" $decap_before [decap_area]]
check_placement -verbose
global_connect
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "spare: [check_antennas] nets break the antenna rules"

# Count the change against the start database
set added [expr {[llength $spares] + [llength $ties]}]
set area 0.0
foreach inst [concat $spares $ties] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare: %d spares and %d ties added, %.1f um2" [llength $spares] [llength $ties] $area]

# Write the layout, its netlist without the physical cells, and its extraction
save_stage $spare_stage
set physical [lsort -unique [concat $filler_cells [list $tap_cell]]]
write_verilog -remove_cells $physical [file join $flow_dir $spare_stage.v]
extract_and_read $spare_stage

# Compare the worst ends' slack with the start design's
foreach {kind before} [list max $setup_before min $hold_before] {
    set after [worst_ends $kind 400]
    set lost 0
    dict for {end slack} $before {
        if {![dict exists $after $end]} continue
        set change [expr {[dict get $after $end] - $slack}]
        if {$change < -0.05} {
            puts [format "spare: %s slack of %s fell %.2f ps to %.1f ps" \
                      [expr {$kind eq "max" ? "setup" : "hold"}] $end [expr {-$change}] [dict get $after $end]]
            incr lost
        }
    }
    puts "spare: $lost of the [dict size $before] worst [expr {$kind eq "max" ? "setup" : "hold"}] ends lost slack"
}
foreach corner [dict keys $corners] {
    puts [format "spare %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
lassign [slvt_cells] total cells
puts [format "spare: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $cells] / $total}] $total]
report_stage $spare_stage
report_design_area
