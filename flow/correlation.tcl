# Flow timing against sign-off's, endpoint by endpoint

source [file join [file dirname [info script]] common.tcl]

# Time the final design as the final stage does
# The routed design to read: the change of release 1.3 by default
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "13_zero"}]
set routed_name [expr {[info exists ::env(ROUTED_NAME)] ? $::env(ROUTED_NAME) : "13_zero"}]
set ::clock_tree_built 1
open_stage $routed_stage $corners
set_propagated_clock [all_clocks]
read_spef [file join $flow_dir $routed_name.spef]
time_ports_from_tree

# Read the endpoint slacks that sign-off wrote for one corner of a mode,
# as a list of {check endpoint slack_ps}
proc signoff_slacks {file} {
    set rows {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - - check - slack endpoint
        set check [lindex $check end]
        lappend rows [list $check $endpoint [expr {$slack * 1000.0}]]
    }
    close $channel
    if {![llength $rows]} {
        error "no endpoint slacks in $file"
    }
    return $rows
}

# Flow slack at one endpoint, a register pin or an output port
proc flow_slack {endpoint delay corner} {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
        set pin [get_ports -quiet $endpoint]
    }
    if {![llength $pin]} {
        error "sign-off's endpoint $endpoint is not in the design"
    }
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
        return ""
    }
    sta::time_sta_ui [$path slack]
}

# Write the ten worst endpoints of each timer with both slacks
set out [open $::env(CORRELATION_FILE) w]
puts $out "corner\tcheck\tworst_of\tendpoint\tflow_ps\tsignoff_ps"
foreach {corner process} $corners {
    set rows [signoff_slacks [file join $::env(SIGNOFF_TIMING) $process sta.tsv]]
    foreach {check delay} {setup max hold min} {
        set theirs [dict create]
        foreach row [lsearch -all -inline -index 0 $rows $check] {
            lassign $row - endpoint slack
            if {![dict exists $theirs $endpoint] || $slack < [dict get $theirs $endpoint]} {
                dict set theirs $endpoint $slack
            }
        }
        set ranked [lsort -real -stride 2 -index 1 $theirs]
        foreach {endpoint slack} [lrange $ranked 0 19] {
            puts $out [join [list $corner $check signoff $endpoint [flow_slack $endpoint $delay $corner] $slack] \t]
        }
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        foreach path [lrange $paths 0 9] {
            set endpoint [get_full_name [$path pin]]
            set slack [expr {[dict exists $theirs $endpoint] ? [dict get $theirs $endpoint] : ""}]
            puts $out [join [list $corner $check flow $endpoint [sta::time_sta_ui [$path slack]] $slack] \t]
        }
        puts "correlation $corner $check: [llength $paths] flow paths, [dict size $theirs] sign-off endpoints"
    }
}
close $out
