# Bank clock report of the final design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "13_spare"}]
set routed_name [expr {[info exists ::env(ROUTED_NAME)] ? $::env(ROUTED_NAME) : "13_spare"}]
set ::clock_tree_built 1
open_stage $routed_stage $corners
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $flow_dir $routed_name.spef]
}
set_propagated_clock [all_clocks]
time_ports_from_tree
set block [ord::get_db_block]

# Mean insertion of the scan flops of core_clk at each corner
set flops {}
set banks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        lappend banks $pin
    } elseif {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend flops $pin
    }
}
set means {}
foreach corner [dict keys $corners] {
    set latencies [lmap pin $flops { clock_latency $pin $corner core_clk }]
    dict set means $corner [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Each bank's lead on that mean, its feed and its chain
foreach pin [lsort -dictionary -index 0 [lmap pin $banks { list [get_full_name $pin] $pin }]] {
    lassign $pin name pin
    set line "bank [file dirname [string map {/ /} $name]]:"
    foreach corner [dict keys $corners] {
        append line [format " %s %.1f ps ahead," $corner [expr {[dict get $means $corner] - [clock_latency $pin $corner core_clk]}]]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm $macro_clock_pin] getNet]
    set stages 0
    set gate "no gate"
    while {$net ne "NULL"} {
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
        if {$driver eq ""} break
        if {[string match bank_clock_buffer_* [$driver getName]]} {
            incr stages
            set net [[$driver findITerm A] getNet]
        } elseif {[string match $clock_gate_pattern [[$driver getMaster] getName]]} {
            set gate "gate [[$driver getMaster] getName]"
            set net [[$driver findITerm $clock_gate_clock_pin] getNet]
            break
        } else {
            break
        }
    }
    puts [format "%s %d chain buffers, %s, fed from %s" $line $stages $gate [$net getName]]
}
