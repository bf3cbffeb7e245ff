# Hold endpoint report

# Clock leaf and gate of a register: the driver of its clock net, and the
# first clock gate above it, or the port
proc clock_parents {inst_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return {- -}
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
        return {- -}
    }
    set net [$clock_pin getNet]
    set leaf -
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list $leaf [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list $leaf -]
        }
        if {$leaf eq "-"} {
            set leaf [$driver getName]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [list $leaf [$driver getName]]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list $leaf -]
        }
        set net [$input getNet]
    }
    list $leaf -
}

# Every hold endpoint under the margin at each corner, one row each: the
# endpoint and its class, the startpoint, the slack, both registers' clock
# arrivals and their leaf buffers and gates
proc write_hold_endpoints {file corner_names margin} {
    set out [open $file w]
    puts $out [join {corner endpoint class startpoint slack_ps launch_ps capture_ps launch_leaf launch_gate capture_leaf capture_gate} \t]
    foreach corner $corner_names {
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin]
        set count 0
        foreach path_end $ends {
            set start_pin [get_property $path_end startpoint]
            set end_pin [get_property $path_end endpoint]
            set startpoint [get_full_name $start_pin]
            set endpoint [get_full_name $end_pin]
            set clock [get_name [get_property $path_end endpoint_clock]]
            set class other
            if {[regexp {/SI$} $endpoint]} {
                set class scan
            } elseif {[regexp {/D$} $endpoint]} {
                set class data
            }
            if {![regexp {/} $startpoint] || ![regexp {/} $endpoint]} {
                set class port
            }
            set launch ""
            set capture ""
            set launch_parents {- -}
            set capture_parents {- -}
            if {[regexp {/} $startpoint]} {
                set launch_clock [[$start_pin instance] find_pin CLK]
                if {$launch_clock ne "NULL" && $launch_clock ne ""} {
                    set launch [clock_latency $launch_clock $corner $clock]
                }
                set launch_parents [clock_parents [regsub {/[^/]+$} $startpoint ""]]
            }
            set clock_pin [get_property $path_end endpoint_clock_pin]
            if {$clock_pin ne "" && [regexp {/} $endpoint]} {
                set capture [clock_latency $clock_pin $corner $clock]
                set capture_parents [clock_parents [regsub {/[^/]+$} $endpoint ""]]
            }
            puts $out [join [list $corner $endpoint $class $startpoint [format %.2f [get_property $path_end slack]] \
                                 $launch $capture {*}$launch_parents {*}$capture_parents] \t]
            incr count
        }
        puts "hold: $count endpoints under [format %.1f $margin] ps at the $corner corner"
    }
    close $out
}

# Hold paths through some cells at one corner, in the timer's JSON form, one
# path a line
proc write_hold_paths {file pins corner} {
    set out [open $file w]
    foreach pin $pins {
        with_output_to_variable text {
            report_checks -path_delay min -corner $corner -through [get_pins $pin] -format json
        }
        regsub -all {\n} $text { } text
        puts $out $text
    }
    close $out
    puts "hold: [llength $pins] paths written at the $corner corner"
}
