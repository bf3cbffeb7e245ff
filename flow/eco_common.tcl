# Shared steps of the functional ECO

# Settings
# New registers are scan flops of the smallest drive, like most of the
# design's; repair after the change runs at most this many rounds
set eco_flop SDFHx1_ASAP7_75t_L
set eco_tap_buffer BUFx4_ASAP7_75t_L
set eco_repair_rounds 3

proc existing_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

proc eco_name {name} {
    regsub -all {[^A-Za-z0-9_]+} $name _
}

# Connect a pin to a net that the flow keeps from repair, such as the scan
# enable tree's, and keep it so
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# The net that carries a picture context's closed flag at its true polarity:
# the output of the one inverter on the flag register's output
proc closed_flag {ctx} {
    set flag [[[existing_inst "u_rowtrack.ctx_closed\[$ctx\]\$_DFFE_PP_"] findITerm QN] getNet]
    set found {}
    foreach iterm [$flag getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
            lappend found [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {[llength $found] != 1} {
        error "eco: context $ctx's closed flag has [llength $found] inverters, not one"
    }
    return [lindex $found 0]
}

# The start database's scan flop of a unit nearest to a new flop
proc nearest_register {flop unit start_insts} {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match "$unit.*" $name] || ![dict exists $start_insts $name]} continue
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no scan flop of $unit near [$flop getName]"
    }
    return $best
}

# The leaf of a gated clock's tree nearest to a new flop: the tree of the
# clock gate that drives a register of the start database, and of its nets
# the one that clocks registers and whose driver stands nearest
proc nearest_clock_leaf {flop register} {
    set net [[$register findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: the clock of [$register getName] has no gate"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e30
    set open [list [[$driver findITerm GCLK] getNet]]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend open [[$inst findITerm Y] getNet]
            }
        }
        if {!$sinks} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# The branch of the scan enable tree nearest to a new flop whose buffer
# drives fewer loads than the tree's fanout
proc nearest_scan_enable {flop fanout} {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match scan_en_buffer_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= $fanout} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no branch of the scan enable tree has room for [$flop getName]"
    }
    return $best
}

# Put a new scan flop on the chain of a register beside it, just ahead of
# that register: the new flop takes the register's scan input, and its
# output becomes the register's scan input
proc insert_in_chain {flop register} {
    set scan_in [$register findITerm SI]
    set link [$scan_in getNet]
    if {$link eq "NULL"} {
        error "eco: [$register getName] is on no chain"
    }
    $scan_in disconnect
    [$flop findITerm SI] connect $link
    $scan_in connect [[$flop findITerm QN] getNet]
}

# Create the cells that eco_cells.py listed, named prefix_NAME, on nets of
# their own. The list's input bits become the start database's nets given in
# inputs, through a buffer of the given cell for those in taps. Each output
# bit becomes a new net that drives a pin given as {pin INSTANCE PIN}, or the
# loads of a net whose instances' names begin with a prefix, given as
# {loads NET PREFIX}.
proc read_eco_cells {file inputs outputs taps prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle

    set nets {}
    set driven {}
    set cells {}
    foreach line $lines {
        lassign $line kind first second third
        switch $kind {
            port {
                set table [expr {$first eq "input" ? $inputs : $outputs}]
                if {![dict exists $table $second]} {
                    error "eco: the change's $first $second has no place in the database"
                }
                if {$first eq "input"} {
                    set net [dict get $inputs $second]
                    if {$net eq "NULL"} {
                        error "eco: input $second meets an unconnected pin"
                    }
                    if {[dict exists $taps $second]} {
                        set tap [odb::dbInst_create $block [$db findMaster [dict get $taps $second]] \
                                     "${prefix}_tap_[eco_name $second]"]
                        [$tap findITerm A] connect $net
                        set net [odb::dbNet_create $block "${prefix}_tap_[eco_name $second]_y"]
                        [$tap findITerm Y] connect $net
                        lappend cells $tap
                    }
                    dict set nets $second $net
                } else {
                    set net [odb::dbNet_create $block "${prefix}_[eco_name $second]"]
                    lassign [dict get $outputs $second] kind target detail
                    if {$kind eq "pin"} {
                        set iterm [[existing_inst $target] findITerm $detail]
                        $iterm disconnect
                        $iterm connect $net
                    } else {
                        set moved 0
                        foreach iterm [$target getITerms] {
                            if {[$iterm isInputSignal] && [string match "$detail*" [[$iterm getInst] getName]]} {
                                $iterm disconnect
                                $iterm connect $net
                                incr moved
                            }
                        }
                        if {!$moved} {
                            error "eco: output $second finds no load of [$target getName] in $detail"
                        }
                    }
                    dict set nets $second $net
                    dict set driven $second 0
                }
            }
            cell {
                set master [$db findMaster $second]
                if {$master eq "NULL"} {
                    error "eco: no cell $second in the kit"
                }
                lappend cells [odb::dbInst_create $block $master "${prefix}_[eco_name $first]"]
            }
            pin {
                if {![dict exists $nets $third]} {
                    dict set nets $third [odb::dbNet_create $block "${prefix}_[eco_name $third]"]
                }
                set inst [$block findInst "${prefix}_[eco_name $first]"]
                set iterm [$inst findITerm $second]
                $iterm connect [dict get $nets $third]
                if {[dict exists $driven $third] && [$iterm isOutputSignal]} {
                    dict set driven $third 1
                }
            }
            default {
                error "eco: unknown line in $file: $line"
            }
        }
    }
    dict for {port done} $driven {
        if {!$done} {
            error "eco: output $port of the change has no driver"
        }
    }
    return $cells
}

# Filler and decap cells, as a list of name, master, place and orientation
proc fillers {} {
    global filler_cells
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $filler_cells} continue
        lappend found [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] $inst]
    }
    return $found
}

# Take every filler out, so that the legalizer sees the free space
proc take_fillers {} {
    set taken [fillers]
    foreach entry $taken {
        odb::dbInst_destroy [lindex $entry 5]
    }
    return $taken
}

# Put back each taken filler that no placed cell now covers, under its old
# name and place, and fill what is left with new fillers
proc refill {taken} {
    global filler_cells
    set block [ord::get_db_block]
    set db [ord::get_db]

    # cells in each row, by their extent
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach entry $taken {
        lassign $entry name master x y orient
        set width [[$db findMaster $master] getWidth]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span left right
                if {$left < $x + $width && $right > $x} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} continue
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    set before [llength [$block getInsts]]
    filler_placement $filler_cells
    set added [expr {[llength [$block getInsts]] - $before}]
    puts "eco: [expr {[llength $taken] - $restored}] fillers gave way, $added new fillers close the gaps"
}

# Start each new cell at the mean place of the cells that it connects to,
# then legalize it with every other cell locked
proc place_new_cells {insts} {
    set block [ord::get_db_block]
    set placed {}
    foreach inst $insts {
        dict set placed $inst 0
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $insts {
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
                if {[[$iterm getMTerm] getName] in {SE SI}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $placed $peer] && ![dict get $placed $peer]} continue
                    lassign [$peer getLocation] px py
                    incr x $px
                    incr y $py
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
                $inst setPlacementStatus PLACED
                dict set placed $inst 1
            }
        }
    }
    dict for {inst done} $placed {
        if {!$done} {
            error "eco: [$inst getName] has no placed neighbour"
        }
    }
    set taken [take_fillers]
    set locked [lock_all_but $insts]
    detailed_placement
    unlock $locked
    return $taken
}

proc lock_all_but {insts} {
    set free {}
    foreach inst $insts {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Time the routed design on extracted wires
proc extract_and_read {name} {
    global extraction_rules flow_dir
    extract_parasitics -ext_model_file $extraction_rules
    set spef [file join $flow_dir $name.spef]
    write_spef $spef
    read_spef $spef
    time_ports_from_tree
}

# Worst setup slack through the new cells, and the design's worst slacks
proc report_change_timing {insts} {
    set change 1e30
    foreach inst $insts {
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            if {[get_property $pin direction] eq "output"} {
                set change [expr {min($change, [get_property $pin slack_max])}]
            }
        }
    }
    lassign [hold_slacks] internal port
    puts [format "eco: setup slack %.1f ps through the change, %.1f ps worst, TNS %.1f ps; hold %.1f ps, %.1f ps on port paths; %d slew and %d load violations" \
              $change [worst_slack -max] [total_negative_slack -max] $internal $port \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Whether the routed design still misses setup, hold under its margins, or
# a slew or load limit
proc eco_misses {} {
    global hold_margin port_hold_margin
    lassign [hold_slacks] internal port
    expr {[worst_slack -max] < 0 || $internal < $hold_margin || $port < $port_hold_margin ||
          [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}
}

# One round of repair on the extracted wires: only new cells and the cells
# that the repair adds may move, and no start cell changes
proc repair_round {round change} {
    global hold_margin port_hold_margin
    set block [ord::get_db_block]
    set before [$block getInsts]
    lassign [hold_slacks] internal port
    set setup [expr {[worst_slack -max] < 0}]
    set hold [expr {$internal < $hold_margin || $port < $port_hold_margin}]
    set electrical [expr {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]

    set taken [take_fillers]
    set start [lock_all_but $change]
    set held {}
    foreach inst $start {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    global_route -start_incremental
    if {$electrical} {
        repair_design
    }
    if {$setup} {
        repair_timing -setup -skip_pin_swap
    }
    if {$hold} {
        repair_hold
    }
    detailed_placement
    global_route -end_incremental
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    unlock $start
    puts "eco: repair round $round added [expr {[llength [$block getInsts]] - [llength $before] + [llength $taken]}] cells"
    refill $taken
    global_connect
}
