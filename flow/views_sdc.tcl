# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set reference_dir $::env(REFERENCE_DIR)
set process [dict get $corners $corner]
# The routed design to read: the change of release 1.3 by default
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "13_zero"}]
set routed_name [expr {[info exists ::env(ROUTED_NAME)] ? $::env(ROUTED_NAME) : "13_zero"}]

# Time the routed block as sign-off does: the final DEF with one corner's
# libraries and extraction, the committed constraints and propagated clocks
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
read_def [file join $flow_dir $routed_name.def]
read_spef [file join $views_dir ${design}_$corner.spef]
set ::clock_tree_built 1

# Read the constraints, and stop on any error or any command that matched
# nothing. OpenROAD's with_output_to_variable runs its body in a frame of its
# own and keeps any error as its result, so the output is caught here instead.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    error "views $mode $corner: $sdc_file: $message"
}
set misses [regexp -all -line -inline {^.*(not found|does nothing|Warning|Error).*$} $log]
if {[llength $misses]} {
    error "views $mode $corner: $sdc_file:\n[join $misses \n]"
}
set_propagated_clock [all_clocks]

# Resolve each budget to the register that the mean arrival picks at this
# corner; the pick differs between corners, so each corner has its own file
set source_file [open $sdc_file]
set text [read $source_file]
close $source_file
set resolve [lindex [concat [info commands ::at_mean_arrival] [info commands ::sta::at_mean_arrival]] 0]
if {$resolve eq ""} {
    error "views $mode $corner: $sdc_file defines no at_mean_arrival"
}
set references {}
foreach {match variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [$resolve $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "views $mode $corner: $clock has no reference register ($words); is the tree built?"
    }
    dict set references $clock [get_full_name [lindex $words 3]]
}

# Name the grade in constraints that follow it, and set it at the top so that
# the file reads the same in any session and environment
set title [string trimleft [lindex [split $text \n] 0] {# }]
set grade_lines {}
if {[regexp {\mGRADE\M} $text]} {
    set grade $::env(GRADE)
    if {![string match *_$grade $mode]} {
        error "views $mode $corner: $sdc_file follows the grade, and the mode does not name grade $grade"
    }
    append title ", $grade grade"
    set grade_lines [list "" "# Speed grade" "set GRADE $grade"]
}

# Write the constraints with the references in place of the sign-off procedures
set lines [list "# $title, $corner corner" "# Written by flow/views_sdc.tcl from $sdc_file for the routed block" {*}$grade_lines]
foreach line [lrange [split [string trimright $text] \n] 1 end] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        lappend lines "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\](.*)$} $line -> head clock tail]} {
        set line "$head\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]$tail"
    }
    lappend lines $line
}
set handoff [join $lines \n]
if {[regexp -line {at_mean_arrival|mean_clock_arrival|^\s*source\s.*$} $handoff word]} {
    error "views $mode $corner: $word is left in the hand-off constraints"
}
set out [open [file join $views_dir ${design}_${mode}_$corner.sdc] w]
puts $out $handoff
close $out

# Slacks of a port, setup then hold, rising then falling. An input that starts
# no timed path (scan_en under case analysis, or an unread input) gets no
# required time, and the timer reads its slack as its arrival against 0, so
# such an input is written as untimed. Only inputs whose slack reads so are
# searched, because a search from every input takes half a minute.
proc port_slacks {port} {
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {get_property $port $property}]
    if {[get_property $port direction] ne "input"} {
        return $slacks
    }
    set pin [sta::find_pin [get_full_name $port]]
    set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {get_property $pin $property}]
    foreach slack $slacks arrival $arrivals sign {-1 -1 1 1} {
        if {![string is double -strict $slack] || ![string is double -strict $arrival] || $slack != $sign * $arrival} {
            return $slacks
        }
    }
    if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]]} {
        return $slacks
    }
    return {untimed untimed untimed untimed}
}

# Record the clock periods and port slacks that the hand-off constraints must
# give again
set block [ord::get_db_block]
file mkdir $reference_dir
set out [open [file join $reference_dir ${mode}_$corner.txt] w]
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] [get_property $clock period]"
}
set untimed {}
foreach port [get_ports *] {
    set term [$block findBTerm [get_full_name $port]]
    if {$term eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    set slacks [port_slacks $port]
    if {[lindex $slacks 0] eq "untimed"} {
        lappend untimed [get_full_name $port]
    }
    puts $out "[get_full_name $port] $slacks"
}
close $out
set groups {}
foreach name $untimed {
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend groups $bus $name
}
set names [lmap {bus bits} $groups {expr {[llength $bits] == 1 ? [lindex $bits 0] : "$bus ([llength $bits] bits)"}}]
puts "views $mode $corner: [llength $untimed] inputs start no timed path: [join $names {, }]"
dict for {clock pin} $references {
    puts "views $mode $corner: $clock budgets count from $pin"
}
puts [format "views %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
