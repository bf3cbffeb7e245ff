# Metal-only fix on the spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set connections $::env(METAL_CONNECTIONS)
set start_stage $::env(METAL_START)
set metal_stage $::env(METAL_STAGE)
set grade_flow $::env(GRADE)
set spare_pattern {spare_*}
set tie_pattern {spare_*_tie_*}

set ::clock_tree_built 1
open_stage $start_stage $corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set start_count [llength [$block getInsts]]
puts "metal: start database of $start_count instances"

# Record the start design's slack at its worst ends, to compare after
proc worst_ends {kind count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $ends
}
read_spef [file join $flow_dir $start_stage.spef]
time_ports_from_tree
set setup_before [worst_ends max 400]
set hold_before [worst_ends min 400]

# Read the connection list
set cells {}
set pins {}
set moves {}
set handle [open $connections]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        cell {
            if {[llength $fields] != 3} { error "metal: $connections:$line_number: cell SPARE NAME" }
            lappend cells [lrange $fields 1 2]
        }
        pin {
            if {[llength $fields] != 4} { error "metal: $connections:$line_number: pin NAME PIN NET" }
            lappend pins [lrange $fields 1 3]
        }
        move {
            if {[llength $fields] != 4} { error "metal: $connections:$line_number: move INSTANCE PIN NET" }
            lappend moves [lrange $fields 1 3]
        }
        default {
            error "metal: $connections:$line_number: unknown entry [lindex $fields 0]"
        }
    }
}
close $handle
puts "metal: [llength $cells] spares, [llength $pins] spare pins and [llength $moves] moved pins in $connections"

# A net given by its driver is a start net; any other name is a net of the
# fix, made on first use
set fix_nets {}
proc fix_net {spec} {
    global block fix_nets
    if {[string first / $spec] >= 0} {
        set slash [string last / $spec]
        set inst [existing_inst [string range $spec 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            error "metal: $spec drives no net"
        }
        return [$iterm getNet]
    }
    if {![string match metal_* $spec]} {
        error "metal: a new net must be named metal_*, not $spec"
    }
    set net [$block findNet $spec]
    if {$net eq "NULL"} {
        # A netlist cannot hold a net and an instance of one name
        if {[$block findInst $spec] ne "NULL"} {
            error "metal: the new net $spec has the name of an instance"
        }
        set net [odb::dbNet_create $block $spec]
        lappend fix_nets $net
    }
    return $net
}

# Take each spare off its ties and give it the fix's name. A spare is free
# when every input is on a tie net of its group and every output is open.
set touched {}
set used {}
foreach entry $cells {
    lassign $entry spare name
    if {![string match $spare_pattern $spare]} {
        error "metal: $spare is not a spare"
    }
    set inst [existing_inst $spare]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "metal: an instance or net $name already exists"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "metal: $spare drives [$net getName], so it is taken"
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match $tie_pattern [$net getName]]} {
                error "metal: $spare/[[$iterm getMTerm] getName] is not on a tie net"
            }
            dict set touched [$net getName] $net
            $iterm disconnect
        }
    }
    # Store the name as the database stores the synthesized registers' names,
    # with the bus brackets escaped, so that the netlist, the extraction and
    # the timing read it as one name
    $inst rename [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    lappend used $inst
    puts "metal: $spare is now $name ([[$inst getMaster] getName])"
}

# Join the pins of the renamed spares
foreach entry $pins {
    lassign $entry name pin spec
    set inst [existing_inst $name]
    if {[lsearch -exact $used $inst] < 0} {
        error "metal: $name is not a spare of this fix"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $name has no pin $pin"
    }
    set net [fix_net $spec]
    connect_held $iterm $net
    dict set touched [$net getName] $net
}

# Move the start design's pins
foreach entry $moves {
    lassign $entry name pin spec
    if {[string match $spare_pattern $name]} {
        error "metal: $name is a spare, so it is joined with a pin entry"
    }
    set inst [existing_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        error "metal: $name/$pin is not a connected input"
    }
    set old [$iterm getNet]
    set net [fix_net $spec]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    connect_held $iterm $net
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    puts "metal: $name/$pin moves from [$old getName] to [$net getName]"
}

# Every pin of a used spare is joined, and every new net has one driver and
# a load
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
            error "metal: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
foreach net $fix_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1 || $loads < 1} {
        error "metal: [$net getName] has $drivers drivers and $loads loads"
    }
}

# A tie keeps at least one load, so that no tie net is left open
dict for {name net} $touched {
    if {![string match $tie_pattern $name]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        error "metal: tie net $name is left with no load"
    }
}
puts "metal: [llength $used] spares used, [llength $fix_nets] new nets, [dict size $touched] nets touched"

# Route the touched nets again, with every cell where it stands
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set antenna_nets [check_antennas]
puts "metal: $antenna_nets nets break the antenna rules"

# Count the change against the start database
if {[llength [$block getInsts]] != $start_count} {
    error "metal: the database has [llength [$block getInsts]] instances, not $start_count"
}

# Write the layout, its netlist without the physical cells, and its extraction
save_stage $metal_stage
set physical [lsort -unique [concat $filler_cells [list $tap_cell]]]
write_verilog -remove_cells $physical [file join $flow_dir $metal_stage.v]
extract_and_read $metal_stage

# Wire length of each net of the fix, from its routed shapes
proc routed_length {net} {
    set length 0
    foreach swire [list [$net getWire]] {
        if {$swire eq "NULL"} continue
        set length [$swire getLength]
    }
    expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set fix_net_names {}
foreach entry [concat $pins $moves] {
    set spec [lindex $entry 2]
    set net [fix_net $spec]
    if {[lsearch -exact $fix_net_names [$net getName]] < 0} {
        lappend fix_net_names [$net getName]
    }
}

# Slack of every path that the fix adds or loads, at both grades and in
# shift mode: through each net of the fix, and at each moved pin
proc fix_slacks {label} {
    global fix_net_names moves block
    foreach name $fix_net_names {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set pin [get_pins $driver]
        puts [format "metal %s: net %-28s %6.1f um  setup %8.1f ps  hold %8.1f ps" $label $name [routed_length $net] \
                  [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    set ends {}
    foreach entry $::pins {
        lassign $entry name pin
        if {$pin in {D SI}} {
            lappend ends [list $name $pin]
        }
    }
    foreach entry [concat $ends $moves] {
        lassign $entry name pin
        set sta_pin [get_pins "$name/$pin"]
        puts [format "metal %s: pin %-37s  setup %8.1f ps  hold %8.1f ps" $label "$name/$pin" \
                  [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
    }
}
# The constraints take the grade from GRADE, once it is set, before the
# environment
foreach grade {fast base} {
    set ::GRADE $grade
    time_ports_from_tree
    fix_slacks $grade
    foreach corner [dict keys $corners] {
        puts [format "metal %s %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $grade $corner \
                  [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
set shift_sdc [file join [file dirname $sdc_file] shift.sdc]
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
fix_slacks shift
puts [format "metal shift: worst hold slack %.1f ps" [worst_slack -min]]

# Compare the worst ends' slack with the start design's, at the flow's grade
set ::GRADE $grade_flow
time_ports_from_tree
foreach {kind before} [list max $setup_before min $hold_before] {
    set after [worst_ends $kind 400]
    set lost 0
    dict for {end slack} $before {
        if {![dict exists $after $end]} continue
        set change [expr {[dict get $after $end] - $slack}]
        if {$change < -0.05} {
            puts [format "metal: %s slack of %s fell %.2f ps to %.1f ps" \
                      [expr {$kind eq "max" ? "setup" : "hold"}] $end [expr {-$change}] [dict get $after $end]]
            incr lost
        }
    }
    puts "metal: $lost of the [dict size $before] worst [expr {$kind eq "max" ? "setup" : "hold"}] ends lost slack"
}
lassign [slvt_cells] total slvt
puts [format "metal: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $slvt] / $total}] $total]
report_stage $metal_stage
report_design_area
