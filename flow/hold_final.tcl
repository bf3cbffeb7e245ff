# Hold report of the final design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold_report.tcl]
# The routed design to read: the change of release 1.3 by default
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "13_zero"}]
set routed_name [expr {[info exists ::env(ROUTED_NAME)] ? $::env(ROUTED_NAME) : "13_zero"}]
set ::clock_tree_built 1
open_stage $routed_stage $corners
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $flow_dir $routed_name.spef]
}
set_propagated_clock [all_clocks]
time_ports_from_tree

# Every end within a few picoseconds of its margin at both corners
write_hold_endpoints [file join $flow_dir reports final_hold.tsv] {fast slow} [expr {$port_hold_margin + 4.0}]

# Paths through hold cells of each class, evenly spread over the netlist
set cells {}
set table [open [file join $flow_dir reports hold_cells.tsv]]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] cell master class
    if {$class in {"scan-in link" "data input"}} {
        dict lappend cells $class $cell
    }
}
close $table
set samples {}
dict for {class members} $cells {
    set step [expr {max(1, [llength $members] / $::env(HOLD_SAMPLES))}]
    for {set index 0} {$index < [llength $members] && $index < $step * $::env(HOLD_SAMPLES)} {incr index $step} {
        lappend samples [lindex $members $index]/A
    }
}
write_hold_paths [file join $flow_dir reports final_hold_paths.json] $samples fast
