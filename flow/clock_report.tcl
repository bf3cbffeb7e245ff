# Clock tree report

# Latency of a pin's rising clock edge at one corner, midway between its
# early and late arrival; empty where the clock does not arrive rising
proc clock_latency {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Registers that a port reaches, or that reach a port, through logic alone
proc port_registers {skip_ports} {
    set block [ord::get_db_block]
    set found {}
    set seen {}
    set pending {}
    foreach term [$block getBTerms] {
        if {[$term getName] in $skip_ports || [$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
        lappend pending [list [$term getNet] [$term getIoType]]
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net direction
        if {[dict exists $seen $net $direction]} continue
        dict set seen $net $direction 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
            if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {[$inst findITerm SI] ne "NULL"} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
                    lappend pending [list $next $direction]
                }
            }
        }
    }
    dict keys $found
}

# Insertion delay, skew, the spread of the port registers about the mean,
# the lead of the bank clocks and the slew at the register clock pins, for
# each clock at each corner
proc report_clock_tree {corners slew_corner {bank_pin clk}} {
    set block [ord::get_db_block]
    set port_flops [port_registers {core_clk hclk scan_en}]
    set report {}
    foreach clock {core_clk hclk} {
        set flops {}
        set banks {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[[$inst getMaster] isBlock]} {
                lappend banks $pin
            } elseif {[[$inst getMaster] findMTerm SI] ne "NULL"} {
                lappend flops [list [$inst getName] $pin]
            }
        }
        foreach corner $corners {
            set latencies {}
            set port_latencies {}
            foreach entry $flops {
                lassign $entry name pin
                set latency [clock_latency $pin $corner $clock]
                if {$latency eq ""} continue
                lappend latencies $latency
                if {$name in $port_flops} {
                    lappend port_latencies $latency
                }
            }
            if {![llength $latencies]} {
                lappend report "clock $clock $corner: no register is clocked by the tree"
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set spread 0.0
            foreach latency $port_latencies {
                set spread [expr {max($spread, abs($latency - $mean))}]
            }
            set line [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d port registers within %.1f ps of the mean" \
                          $clock $corner [llength $latencies] $low $high $mean [expr {$high - $low}] [llength $port_latencies] $spread]
            if {[llength $banks]} {
                set leads [lmap pin $banks {
                    set latency [clock_latency $pin $corner $clock]
                    if {$latency eq ""} continue
                    expr {$mean - $latency}
                }]
                append line [format ", banks %.1f to %.1f ps ahead" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
            }
            lappend report $line
        }

        # Slew at the register and bank clock pins
        set worst 0.0
        set worst_pin ""
        foreach pin [concat [lmap entry $flops { lindex $entry 1 }] $banks] {
            with_output_to_variable text { report_slews -scenes $slew_corner -digits 3 $pin }
            foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
                if {$value > $worst} {
                    set worst $value
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        lappend report [format "clock %s %s: slew at most %.1f ps at the clock pins (%s)" $clock $slew_corner $worst $worst_pin]
    }
    foreach line $report {
        puts $line
    }
    return $report
}
