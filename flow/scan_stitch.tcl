# Scan stitch by location

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
open_stage 5_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
set domain [scan_domains]

# Order each clock's flops along a serpentine of horizontal bands, so that
# each chain stays in one part of the die, and cut them into chains of equal
# length
set core_flops [serpentine [lmap {inst clock} $domain { if {$clock ne "core_clk"} continue; set inst }]]
set fabric_flops [serpentine [lmap {inst clock} $domain { if {$clock ne "hclk"} continue; set inst }]]
set chains {}
set chain 0
foreach members [cut_chains $core_flops [expr {$scan_chains - 1}] $domain] {
    dict set chains $chain $members
    incr chain
}
dict set chains $fabric_chain [lindex [cut_chains $fabric_flops 1 $domain] 0]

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

# Hand each scan_out over from its tie cell to the chain's last flop
dict for {chain flops} $chains {
    set term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$term getNet]
    $term disconnect
    if {$tied ne "NULL"} {
        remove_dead $tied
    }
    wire_chain $chain $flops $scan_buffer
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
proc build_level {iterms group fanout} {
    global block db scan_buffer scan_enable buffer_count
    set ordered [serpentine [lmap iterm $iterms { $iterm getInst }] $iterms]
    set inputs {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
        set members [lrange $ordered $start [expr {$start + $fanout - 1}]]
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
# Each branch that drives flops keeps room for the flops of a spare group, so
# that a later fix can join them to the branch without splitting it
set spare_room [expr {[info exists ::env(SCAN_SPARE_ROOM)] ? $::env(SCAN_SPARE_ROOM) : 0}]
set leaf_fanout [expr {$scan_fanout - $spare_room}]
set level {}
dict for {group iterms} $by_group {
    set inputs [build_level $iterms $group $leaf_fanout]
    while {[llength $inputs] > $scan_fanout} {
        set inputs [build_level $inputs $group $scan_fanout]
    }
    lappend level {*}$inputs
}
while {[llength $level] > $scan_fanout} {
    set level [build_level $level NULL $scan_fanout]
}

# Keep timing repair from folding the tree, whose net is constant in
# functional mode
foreach entry $tree {
    lassign $entry buffer net
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "scan enable: [llength $sinks] loads behind $buffer_count buffers, each branch with at most $leaf_fanout flops"

global_connect
run_hook scan_stitch
save_stage 6_stitch
