# Scan stitch by location

source [file join [file dirname [info script]] common.tcl]
open_stage 5_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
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

# Order flops along a serpentine of horizontal bands, so that each chain
# stays in one part of the die
set band [expr {round(10.0 * $dbu)}]
proc serpentine {insts {payloads ""}} {
    global band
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
proc first_stage {inst} {
    global block domain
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

# Cut each clock's serpentine into chains of equal length
set chains {}
set core_flops [serpentine [lmap {inst clock} $domain { if {$clock ne "core_clk"} continue; set inst }]]
set fabric_flops [serpentine [lmap {inst clock} $domain { if {$clock ne "hclk"} continue; set inst }]]
set core_chains [expr {$scan_chains - 1}]
set size [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
dict set chains $fabric_chain $fabric_flops

# Wire each chain from scan_in through SI and QN to scan_out. The flops have
# only QN, so the chain inverts at each stage.
proc port_net {name} {
    global block
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}
# Remove the cells that only drove a net that nothing reads any more
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} return
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; $iterm getNet }]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            if {$input ne "NULL"} {
                remove_dead $input
            }
        }
    }
}

dict for {chain flops} $chains {
    if {![llength $flops]} {
        error "scan chain $chain is empty"
    }

    # Move a synchronizer's first stage off the end of the chain
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set end [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $end
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Hand scan_out over from its tie cell to the chain's last flop
    set term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$term getNet]
    $term disconnect
    if {$tied ne "NULL"} {
        remove_dead $tied
    }
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_$chain"]
        [$buffer findITerm Y] connect $previous
    }
    $term connect $previous
    puts "scan chain $chain: [llength $flops] flops on [dict get $domain [lindex $flops 0]]"
}

# Drive scan_en through a tree of buffers, each placed among its loads: the
# loads of each lane form subtrees inside the lane's fence
set scan_enable [[$block findBTerm scan_en] getNet]

# Undo the buffering that placement gave the net, down to its leaf pins
proc scan_enable_leaves {net {inverted 0}} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                lappend leaves {*}[scan_enable_leaves $output [expr {$inverted ^ [string match *INV $kind]}]]
                odb::dbNet_destroy $output
            }
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}
set sinks [scan_enable_leaves $scan_enable]
foreach iterm $sinks {
    if {[$iterm getNet] ne $scan_enable} {
        $iterm disconnect
        $iterm connect $scan_enable
    }
}
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
proc build_level {iterms group} {
    global block db scan_buffer scan_fanout scan_enable buffer_count
    set ordered [serpentine [lmap iterm $iterms { $iterm getInst }] $iterms]
    set inputs {}
    for {set start 0} {$start < [llength $ordered]} {incr start $scan_fanout} {
        set members [lrange $ordered $start [expr {$start + $scan_fanout - 1}]]
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_en_buffer_[incr buffer_count]"]
        set net [odb::dbNet_create $block "scan_en_$buffer_count"]
        lappend ::tree [list $buffer $net]
        [$buffer findITerm Y] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_enable
        lassign [centre $members] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}
set buffer_count 0
set tree {}
set by_group {}
foreach iterm $sinks {
    dict lappend by_group [[$iterm getInst] getGroup] $iterm
}
set level {}
dict for {group iterms} $by_group {
    set inputs [build_level $iterms $group]
    while {[llength $inputs] > $scan_fanout} {
        set inputs [build_level $inputs $group]
    }
    lappend level {*}$inputs
}
while {[llength $level] > $scan_fanout} {
    set level [build_level $level NULL]
}

# Keep timing repair from folding the tree, whose net is constant in
# functional mode
foreach entry $tree {
    lassign $entry buffer net
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "scan enable: [llength $sinks] loads behind $buffer_count buffers"

global_connect
run_hook scan_stitch
save_stage 6_stitch
