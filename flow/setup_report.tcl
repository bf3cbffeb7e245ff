# Setup endpoint report

# Unit of an instance or pin: the first level of its hierarchical name, or
# top for cells that repair and the tree added at the top
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Register group of a pin: its instance name without the unit, bit index and
# cell suffix, so that the bits of one register fall together
proc register_of {name} {
    regsub {/[^/]+$} $name "" inst
    regsub {^u_[A-Za-z0-9_]+\.} $inst "" inst
    regsub {\$.*$} $inst "" inst
    regsub -all {\[[0-9]+\]} $inst "" inst
    return $inst
}

# Mean of the early and late rising clock arrival at a clock pin
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [format %.1f [expr {($early + $late) / 2.0}]]
    }
    return -
}

# One row for a path: its cells, how much of its delay is in cells and how
# much in wires, its largest fanout, and the clock arrivals at both ends
proc path_row {path_end} {
    set points [get_property $path_end points]
    set cells 0
    set slvt 0
    set cell_delay 0.0
    set wire_delay 0.0
    set fanout 0
    set masters {}
    set previous_pin ""
    set previous_arrival 0.0
    set first 1
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first} {
            set first 0
            set previous_pin $pin
            set previous_arrival $arrival
            continue
        }
        set delay [expr {$arrival - $previous_arrival}]
        set inst [get_property $pin full_name]
        regsub {/[^/]+$} $inst "" inst
        regsub {/[^/]+$} [get_property $previous_pin full_name] "" previous_inst
        if {[get_property $pin direction] eq "output" && $inst eq $previous_inst} {
            set cell_delay [expr {$cell_delay + $delay}]
            set master [get_property [get_cells $inst] ref_name]
            incr cells
            if {[string match *_SL $master]} {
                incr slvt
            }
            lappend masters $master
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                set fanout [expr {max($fanout, $loads)}]
            }
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set startpoint [get_full_name $start_pin]
    set endpoint [get_full_name $end_pin]
    set launch -
    set capture -
    set clock [get_name [get_property $path_end endpoint_clock]]
    if {[regexp {/} $startpoint]} {
        set clock_pin [get_pins -quiet [regsub {/[^/]+$} $startpoint ""]/CLK]
        if {[llength $clock_pin]} {
            set launch [clock_arrival $clock_pin $clock]
        }
    }
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$capture_pin ne "" && [regexp {/} $endpoint]} {
        set capture [clock_arrival $capture_pin $clock]
    }
    list $endpoint $startpoint [format %.2f [get_property $path_end slack]] \
        "[unit_of $startpoint]>[unit_of $endpoint]" [register_of $startpoint] [register_of $endpoint] \
        $cells $slvt [format %.1f $cell_delay] [format %.1f $wire_delay] $fanout $launch $capture [join $masters ,]
}

# Every setup endpoint under a slack, worst path each, one row a path
proc write_setup_endpoints {file slack_max} {
    set out [open $file w]
    puts $out [join {endpoint startpoint slack_ps units start_register end_register cells slvt_cells cell_ps wire_ps
                     max_fanout launch_clock_ps capture_clock_ps masters} \t]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
    foreach path_end $ends {
        puts $out [join [path_row $path_end] \t]
    }
    close $out
    puts "setup: [llength $ends] endpoints under [format %.1f $slack_max] ps"
}
