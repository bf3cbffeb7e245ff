# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold_report.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
open_stage 7_placed $corners

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the bank clock pins off the clock net. The tree builder would put the
# banks on a macro tree of their own, clocked well apart from the registers;
# they are hung on the register tree once it stands. A bank whose clock comes
# through its own clock gate keeps the gate and its output net, and the gate
# comes off the tree with the bank, to head the bank's chain later.
set banks {}
set bank_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    dict set banks $inst $net
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
    if {$driver ne "" && [string match $clock_gate_pattern [[$driver getMaster] getName]]} {
        dict set bank_gates $inst $driver
        [$driver findITerm $clock_gate_clock_pin] disconnect
    }
    $pin disconnect
}
puts "clock: [dict size $banks] bank clock pins taken off the tree, [dict size $bank_gates] of them with their clock gates"

# Build both trees from strong buffers, with clock wires estimated on M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
puts "clock: [join_fenced_cells] tree cells joined their lane"
estimate_parasitics -placement

# Nets of the ungated core clock tree, each with its driver and the fast
# corner's latency at the driver's output; inverted nets are left out
proc tree_nets {clock} {
    global block
    set nets {}
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set output [lindex [lmap other [$inst getITerms] {
                if {![$other isOutputSignal]} continue
                set other
            }] 0]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            lappend pending [$output getNet]
            set latency [clock_latency [get_pins [$inst getName]/[[$output getMTerm] getName]] fast $clock]
            if {$latency ne ""} {
                lappend nets [list [$output getNet] $latency]
            }
        }
    }
    return $nets
}

# Nearest pin of a net to a point, the bank feeds' own aside: distance in
# microns, and the pin's place
proc nearest_pin {net x y} {
    global dbu
    set best [list 1e30 $x $y]
    foreach iterm [$net getITerms] {
        if {[string match bank_clock_* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return $best
}

# Mean latency of the scan flops at one corner
proc register_mean {clock corner} {
    global block
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        set latency [clock_latency $pin $corner $clock]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# Hang each bank on the register tree so that its clock leads the registers'
# mean by the bank lead at the fast corner, which pays the macro's 50 ps of
# input hold at every corner. The ungated tree has no net near most bank
# pins, so each bank gets a chain of buffers, a segment apart, from a tree net
# of the right latency. The nets that an estimate of the chain's delay ranks
# best are tried in turn, and the one measured nearest the aim is kept.
set candidates [tree_nets core_clk]
set mean [register_mean core_clk fast]
set target [expr {$mean - $bank_lead}]
puts [format "clock: core_clk registers at %.1f ps mean latency (fast), banks aimed at %.1f ps, %d tree nets to choose from" \
          $mean $target [llength $candidates]]

# Rank the tree nets for a bank pin by the latency that a chain from each
# would give, with a small price on distance
proc rank_feeds {x y gated} {
    global candidates target bank_segment bank_stage_delay bank_gate_delay
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net latency
        lassign [nearest_pin $net $x $y] distance px py
        set stages [expr {int(ceil($distance / $bank_segment)) + 1}]
        set delay [expr {$stages * $bank_stage_delay + ($gated ? $bank_gate_delay : 0.0)}]
        set cost [expr {abs($latency + $delay - $target) + 0.05 * $distance}]
        lappend ranked [list $cost $net $px $py $stages]
    }
    lsort -real -index 0 $ranked
}

# Lay buffers evenly along the way from the feed pin across, then up or down
# to the bank pin: the first stands at the feed pin, so that the tree takes
# on almost no wire, and the last beside the bank pin, so that the pin's load
# sees no long wire. A bank's clock gate stands at the feed pin ahead of the
# first buffer, so that the whole chain is still while the bank is idle.
proc build_feed {bank feed px py x y stages} {
    global block db bank_buffer macro_clock_pin dbu bank_gates clock_gate_clock_pin clock_gate_output_pin
    set master [$db findMaster $bank_buffer]
    set box [$bank getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set end_x [expr {$x + $side * round(1.5 * $dbu)}]
    set length [expr {abs($end_x - $px) + abs($y - $py)}]
    set net $feed
    if {[dict exists $bank_gates $bank]} {
        set gate [dict get $bank_gates $bank]
        [$gate findITerm $clock_gate_clock_pin] connect $feed
        set gate_master [$gate getMaster]
        $gate setLocation [expr {$px - ($side < 0 ? 0 : [$gate_master getWidth])}] [expr {$py - [$gate_master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        set net [[$gate findITerm $clock_gate_output_pin] getNet]
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * ($stage - 1) / double($stages - 1)}]
        set across [expr {min($along, abs($end_x - $px))}]
        set bx [expr {$px + ($end_x >= $px ? 1 : -1) * $across}]
        set by [expr {$py + ($y >= $py ? 1 : -1) * ($along - $across)}]
        set buffer [odb::dbInst_create $block $master "bank_clock_buffer_[$bank getName]_$stage"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "bank_clock_[$bank getName]_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($bx) - ($side < 0 ? [$master getWidth] : 0)}] [expr {round($by) - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
    }
    [$bank findITerm $macro_clock_pin] connect $net
}

# Take a bank's chain apart again, and its clock gate off the feed
proc remove_feed {bank} {
    global block macro_clock_pin bank_gates clock_gate_clock_pin
    set pin [$bank findITerm $macro_clock_pin]
    set net [$pin getNet]
    $pin disconnect
    while {$net ne "NULL" && [string match bank_clock_* [$net getName]]} {
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
    if {[dict exists $bank_gates $bank]} {
        [[dict get $bank_gates $bank] findITerm $clock_gate_clock_pin] disconnect
    }
}

# Try the best ranked feeds for each bank and build the one nearest the aim
dict for {bank old_net} $banks {
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    lassign [[$bank findITerm $macro_clock_pin] getAvgXY] found x y
    set best ""
    foreach trial [lrange [rank_feeds $x $y [dict exists $bank_gates $bank]] 0 [expr {$bank_trials - 1}]] {
        lassign $trial cost feed px py stages
        build_feed $bank $feed $px $py $x $y $stages
        estimate_parasitics -placement
        set lead [expr {$mean - [clock_latency [get_pins [$bank getName]/$macro_clock_pin] fast core_clk]}]
        if {$best eq "" || abs($lead - $bank_lead) < abs([lindex $best 0] - $bank_lead)} {
            set best [list $lead $feed $px $py $stages]
        }
        remove_feed $bank
    }
    lassign $best lead feed px py stages
    if {$lead < $bank_lead_floor} {
        error [format "clock: %s leads the registers' mean by %.1f ps at best, under the floor of %.1f ps" \
                   [$bank getName] $lead $bank_lead_floor]
    }
    build_feed $bank $feed $px $py $x $y $stages
    puts [format "clock: %s fed from %s through %s%d buffers, %.1f ps ahead of the mean (fast)" \
              [$bank getName] [$feed getName] [expr {[dict exists $bank_gates $bank] ? "its clock gate and " : ""}] $stages $lead]
}
# Keep repair off the bank chains and their gates
foreach inst [$block getInsts] {
    if {[string match bank_clock_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
dict for {bank gate} $bank_gates {
    $gate setDoNotTouch 1
    [[$gate findITerm $clock_gate_output_pin] getNet] setDoNotTouch 1
}

# Stitch the chains again in the order of the tree's leaves. Flops on one
# leaf see almost no skew between them, so a scan-in link then needs no hold
# delay; chains stitched by place alone often join flops of different gates.
set domain [scan_domains]
set old_nets {}
foreach inst [dict keys $domain] {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
        dict set old_nets [$pin getNet] 1
    }
    $pin disconnect
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_out\[$chain\]"]
    if {[$term getNet] ne "NULL"} {
        dict set old_nets [$term getNet] 1
    }
    $term disconnect
}
dict for {net unused} $old_nets {
    remove_dead_buffers $net
}
set core_flops [order_by_leaf [lmap {inst clock} $domain { if {$clock ne "core_clk"} continue; set inst }]]
set fabric_flops [order_by_leaf [lmap {inst clock} $domain { if {$clock ne "hclk"} continue; set inst }]]
set chain 0
foreach flops [concat [cut_chains $core_flops [expr {$scan_chains - 1}] $domain] [cut_chains $fabric_flops 1 $domain]] {
    if {$chain == $scan_chains - 1} {
        set chain $fabric_chain
    }
    wire_chain $chain $flops $scan_buffer
    set leaves [llength [lsort -unique [lmap inst $flops { [$inst findITerm CLK] getNet }]]]
    puts "scan chain $chain: [llength $flops] flops on $leaves clock leaves"
    incr chain
}
detailed_placement

# Time the ports from the mean clock arrival, now that the tree stands
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
time_ports_from_tree
report_clock_tree [dict keys $corners] $slew_corner $macro_clock_pin
write_hold_endpoints [file join $flow_dir reports 8_cts_hold_before.tsv] {fast slow} [expr {max($hold_margin, $port_hold_margin)}]

# Repair setup, then hold at both corners, on the tree as built. Hold repair
# also swaps cells to SLVT to win back setup, so the cells with slack to
# spare go back to LVT, setup is repaired again by sizes and buffers, and
# hold once more for the paths that this repair shortened.
repair_timing -setup -skip_vt_swap
repair_hold
estimate_parasitics -placement
return_slvt clock
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
repair_hold
puts "clock: [join_lane_groups] repair cells joined their lane, [join_fenced_cells] more by place"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree [dict keys $corners] $slew_corner $macro_clock_pin
report_stage 8_cts
report_design_area

run_hook cts
save_stage 8_cts
