# Scan chain wiring

# Scan flops of each clock, as a dictionary from instance to clock
proc scan_domains {} {
    set block [ord::get_db_block]
    set domain {}
    foreach clock {core_clk hclk} {
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
            if {[dict exists $domain $inst]} {
                error "[$inst getName] takes both clocks"
            }
            dict set domain $inst $clock
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $domain $inst]} {
            error "scan flop [$inst getName] takes no clock"
        }
    }
    return $domain
}

# Order instances, or payloads that go with them, along a serpentine of
# horizontal bands
proc serpentine {insts {payloads ""} {band_um 10.0}} {
    set band [expr {round($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$payloads eq ""} {
        set payloads $insts
    }
    set keyed [lmap inst $insts payload $payloads {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $payload
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A flop fed through buffers alone by a port or by a flop of the other clock
# is a synchronizer's first stage, which must not end a chain
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[dict exists $domain $driver]} {
            return [expr {[dict get $domain $driver] ne [dict get $domain $inst]}]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set net [[lindex [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] 0] getNet]
    }
    return 0
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Remove the buffers and inverters that only drove a net that nothing reads
# any more, with the nets between them
proc remove_dead_buffers {net} {
    if {[llength [$net getBTerms]]} return
    if {[llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]} return
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength $drivers] != 1 || ![regexp {^(BUF|HB|INV)} [[[lindex $drivers 0] getMaster] getName]]} return
    set driver [lindex $drivers 0]
    set input [[$driver findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    if {$input ne "NULL"} {
        remove_dead_buffers $input
    }
}

# Cut an ordered list of flops into chains whose lengths differ by one flop at
# most, and move a synchronizer's first stage off the end of each
proc cut_chains {flops count domain} {
    set total [llength $flops]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count)}]
        set members [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
        if {![llength $members]} {
            error "scan chain $chain is empty"
        }
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index >= 0 && [first_stage [lindex $members $index] $domain]} {incr index -1} {}
        if {$index < 0} {
            error "scan chain $chain holds only synchronizer first stages"
        }
        if {$index != $last} {
            set end [lindex $members $index]
            set members [concat [lreplace $members $index $index] [list $end]]
        }
        lappend chains $members
    }
    return $chains
}

# Wire a chain from scan_in through SI and QN to scan_out. The flops have
# only QN, so the chain inverts at each stage. A last flop whose net already
# reaches a port drives scan_out through a buffer of its own.
proc wire_chain {chain flops buffer_master} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_$chain"]
        [$buffer findITerm Y] connect $previous
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
}

# Order flops by the leaf of the clock tree that drives them: the leaves'
# groups along a serpentine of their centres, and each group's flops along a
# serpentine of their own, so that consecutive flops share a leaf
proc order_by_leaf {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set centres {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $net]
    }
    set band [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed [lmap centre $centres {
        lassign $centre x y net
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $net
    }]
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]]]
    }
    return $ordered
}
