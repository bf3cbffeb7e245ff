# Zero answer change on the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Time the ports from the mean arrival of the tree that stands
set ::clock_tree_built 1
open_stage 12_final $corners

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
puts "eco zero: start database of [dict size $start_insts] instances"

# Registers of the change, each made as a scan flop on the gated clock of a
# register of its unit that the RTL clocks alike
set new_flops {}
foreach core {0 1} {
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend new_flops "u_req_$core.settle\\\[$bit\\\]\$_DFFE_PP_" "u_req_$core.port_x\[0\]\$_DFF_P_"
    }
    lappend new_flops "u_req_$core.head_zero\$_DFF_P_" "u_req_$core.head_x\[0\]\$_DFF_P_"
    lappend new_flops "u_sched.g_block\\\[$core\\\].zero_q\$_DFF_P_" "u_sched.g_block\[$core\].y_q\[0\]\$_DFF_P_"
}
lappend new_flops "u_sched.walk_zero\$_DFF_P_" "u_sched.walk\[86\]\$_DFF_P_"

# Route the touched nets from the routing that stands
global_route -start_incremental

set flop_master [$db findMaster $eco_flop]
set added {}
set siblings {}
foreach {name sibling} $new_flops {
    set twin [existing_inst $sibling]
    set flop [odb::dbInst_create $block $flop_master $name]
    connect_held [$flop findITerm CLK] [[$twin findITerm CLK] getNet]
    set qn [odb::dbNet_create $block "[eco_name $name]_qn"]
    [$flop findITerm QN] connect $qn
    lappend added $flop
    dict set siblings $flop $twin
}
set flops $added
puts "eco zero: [llength $flops] scan flops added on their units' gated clocks"

# Inputs of the change's logic: register outputs (inverted) and the next
# states that two registers had before the change
proc qn {name} { [[existing_inst $name] findITerm QN] getNet }
proc next_state {name} { [[existing_inst $name] findITerm D] getNet }
set inputs {}
set outputs {}
foreach core {0 1} {
    set intake "u_req_$core"
    for {set bit 0} {$bit < 15} {incr bit} {
        dict set inputs "core${core}_s3_row_n\[$bit\]" [qn "$intake.s3_row\[$bit\]\$_DFF_P_"]
    }
    for {set bit 0} {$bit < 11} {incr bit} {
        dict set inputs "core${core}_s3_height_n\[$bit\]" [qn "$intake.s3_height\[$bit\]\$_DFF_P_"]
    }
    foreach register {s3_luma s3_ctx s1_cross s1_valid} {
        dict set inputs "core${core}_${register}_n" [qn "$intake.$register\$_DFF_P_"]
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        dict set inputs "core${core}_settle_n\[$bit\]" [qn "$intake.settle\[$bit\]\$_DFFE_PP_"]
        dict set outputs "core${core}_settle_next\[$bit\]" [list pin "$intake.settle\[$bit\]\$_DFFE_PP_" D]
    }
    for {set bit 0} {$bit < 5} {incr bit} {
        dict set inputs "core${core}_tail_count_n\[$bit\]" [qn "u_sched.tail_count\[$core\]\[$bit\]\$_DFFE_PP_"]
    }
    # Synthesis numbers the registers of the scheduler's block_busy output
    # array from its other end: core 0's is block_busy[1].
    dict set inputs "core${core}_block_busy_n" [qn "u_sched.block_busy\[[expr {1 - $core}]\]\$_DFFE_PP_"]
    foreach ctx {0 1} {
        set entry "u_rowtrack.g_hold_ctx\[$ctx\].g_hold_core\[$core\]"
        dict set inputs "core${core}_hold_n\[$ctx\]" [qn "$entry.hold_q\$_DFFE_PP_"]
        for {set bit 0} {$bit < 11} {incr bit} {
            dict set inputs "core${core}_luma_n\[[expr {11 * $ctx + $bit}]\]" [qn "$entry.luma_q\[$bit\]\$_DFFE_PP_"]
        }
        for {set bit 0} {$bit < 10} {incr bit} {
            dict set inputs "core${core}_chroma_n\[[expr {10 * $ctx + $bit}]\]" [qn "$entry.chroma_q\[$bit\]\$_DFFE_PP_"]
        }
    }
    dict set outputs "core${core}_head_zero_next" [list pin "$intake.head_zero\$_DFF_P_" D]
    foreach ctx {0 1} {
        dict set outputs "core${core}_closed_or_zero\[$ctx\]" [list loads [closed_flag $ctx] "$intake."]
    }
    dict set inputs "head_zero_n\[$core\]" [qn "$intake.head_zero\$_DFF_P_"]
    dict set inputs "zero_q_n\[$core\]" [qn "u_sched.g_block\[$core\].zero_q\$_DFF_P_"]
    dict set outputs "zero_q_next\[$core\]" [list pin "u_sched.g_block\[$core\].zero_q\$_DFF_P_" D]
}
foreach ctx {0 1} {
    dict set inputs "closed_n\[$ctx\]" [qn "u_rowtrack.ctx_closed\[$ctx\]\$_DFFE_PP_"]
}
dict set inputs form_core_n [qn "u_sched.form_core\$_DFFE_PP_"]
dict set inputs walk_zero_n [qn "u_sched.walk_zero\$_DFF_P_"]
dict set outputs walk_zero_next [list pin "u_sched.walk_zero\$_DFF_P_" D]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set inputs "row_lanes_next_before\[$bit\]" [next_state "u_posgen.row_lanes\[$bit\]\$_DFF_P_"]
    dict set outputs "row_lanes_next\[$bit\]" [list pin "u_posgen.row_lanes\[$bit\]\$_DFF_P_" D]
}

# The logic itself, as synthesis built it alone, under names of its own. The
# intake's plane and context flags feed most of it, and also the frozen
# rows-written check, which has the least slack of the intake: the change
# takes them through buffers of its own.
set taps {}
foreach core {0 1} {
    foreach register {s3_luma s3_ctx} {
        dict set taps "core${core}_${register}_n" $eco_tap_buffer
    }
}
set logic [read_eco_cells $::env(ECO_CELLS) $inputs $outputs $taps eco_zero]
lappend added {*}$logic
puts "eco zero: [llength $logic] logic cells added"

# Place the new cells in the free space, every start cell locked where it
# stands, then give the rest of the space its fill back
set taken [place_new_cells $added]

# Clock each new register from the nearest leaf of its gate's tree, put it on
# the chain of the nearest register of its unit, just ahead of it, and on the
# nearest branch of the scan enable tree that has room for one more load
foreach flop $flops {
    set clock [$flop findITerm CLK]
    set leaf [nearest_clock_leaf $flop [dict get $siblings $flop]]
    $clock disconnect
    connect_held $clock $leaf
    set twin [nearest_register $flop [lindex [split [$flop getName] .] 0] $start_insts]
    insert_in_chain $flop $twin
    connect_held [$flop findITerm SE] [nearest_scan_enable $flop $scan_fanout]
}
global_route -end_incremental
refill $taken
check_placement -verbose
global_connect
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Time the change on extracted wires and repair it: setup at the flow's
# grade, hold, slew and load
extract_and_read 13_zero_before
report_change_timing $added
for {set round 1} {$round <= $eco_repair_rounds && [eco_misses]} {incr round} {
    repair_round $round $added
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    extract_and_read 13_zero_round_$round
    report_change_timing $added
}
check_placement -verbose
puts "eco zero: [check_antennas] nets break the antenna rules"

# Count the change against the start database
set end_insts {}
foreach inst [$block getInsts] {
    dict set end_insts [$inst getName] 1
}
set added_count 0
dict for {name present} $end_insts {
    if {![dict exists $start_insts $name]} {
        incr added_count
    }
}
set removed_count 0
dict for {name present} $start_insts {
    if {![dict exists $end_insts $name]} {
        incr removed_count
    }
}
puts "eco zero: $added_count instances added and $removed_count removed, fillers included"

# Write the changed layout, its netlist without the physical cells, and its
# extraction
save_stage 13_zero
set physical [lsort -unique [concat $filler_cells [list $tap_cell]]]
write_verilog -remove_cells $physical [file join $flow_dir 13_zero.v]
extract_and_read 13_zero
foreach corner [dict keys $corners] {
    puts [format "eco zero %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
lassign [slvt_cells] total cells
puts [format "eco zero: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $cells] / $total}] $total]
report_stage 13_zero
report_design_area
