# Timing model of one mode and corner

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set process [dict get $corners $corner]

# Read the netlist and the corner's extraction, with that corner's libraries alone
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
read_verilog [file join $views_dir $design.v]
link_design $design
read_spef [file join $views_dir ${design}_$corner.spef]

# Read the constraints, and stop on any error or any command that matched nothing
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

# Leave the uncertainty out of the arcs, because the top adds its own at the
# block's pins. The derates stay in.
set_clock_uncertainty 0 [all_clocks]

# Table points: slew at the clock pins and at the data inputs (ps), and the
# load on the outputs (fF)
set clock_slews {0 20 40 80}
set data_slews {0 20 40 80 160 320}
set loads {1.44 2.16 2.88 4.32 5.76 8.64 11.52 17.28 23.04 34.56 46.08 69.12 92.16}

# Sort the ports by clock, and stop on any port path that the model cannot
# hold: a port timed by both clocks, a crossing bound or logic from an input
# straight to an output
set clock_names {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_names [get_full_name $source] [get_name $clock]
        lappend clock_ports [get_ports [get_full_name $source]]
    }
}
set port_clock {}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_names $name]} continue
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
        foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_check]} {
                error "views $mode $corner: $name ends at [get_full_name [$end pin]] without a register check, which the model cannot hold"
            }
            dict set port_clock $name [get_name [$end target_clk]] 1
        }
        continue
    }
    lappend outputs $port
    foreach clock [all_clocks] {
        foreach end [find_timing_paths -from $clock -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_output_delay] || [get_name [$end target_clk]] ne [get_name $clock]} {
                error "views $mode $corner: $name is launched by [get_name $clock] and timed against another clock or bound"
            }
            dict set port_clock $name [get_name $clock] 1
        }
    }
}
dict for {name clocks} $port_clock {
    if {[dict size $clocks] > 1} {
        error "views $mode $corner: $name is timed by [dict keys $clocks]"
    }
    dict set port_clock $name [lindex [dict keys $clocks] 0]
}

# Find every arc over the table points. Setup and hold count from the clock
# edge at the block's clock pin to the data at the input pin, and
# clock-to-output from that edge, as a top sees them. The insertion is that
# of the registers, without the banks, which lead them.
set scene [sta::cmd_scene]
set arcs {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    worst_slack -max
    foreach clock [all_clocks] {
        set edge_times [lmap time [$clock waveform] {sta::time_sta_ui $time}]
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
            foreach edge {rise fall} time $edge_times {
                dict lappend early $edge [expr {[get_property $pin arrival_min_$edge] - $time}]
                dict lappend late $edge [expr {[get_property $pin arrival_max_$edge] - $time}]
            }
        }
        foreach edge {rise fall} {
            dict lappend arcs [list [get_name $clock] insertion min $edge] [tcl::mathfunc::min {*}[dict get $early $edge]]
            dict lappend arcs [list [get_name $clock] insertion max $edge] [tcl::mathfunc::max {*}[dict get $late $edge]]
        }
    }

    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        worst_slack -max
        foreach port $inputs {
            set name [get_full_name $port]
            if {![dict exists $port_clock $name]} continue
            set period [get_property [get_clocks [dict get $port_clock $name]] period]
            set pin [sta::find_pin $name]
            foreach edge {rise fall} {
                foreach side {max min} {
                    if {![string is double -strict [get_property $port slack_${side}_$edge]]} {
                        error "views $mode $corner: $name has no $side slack at a $edge"
                    }
                }
                set setup [expr {$period - [get_property $port slack_max_$edge] - [get_property $pin arrival_max_$edge]}]
                set hold [expr {[get_property $pin arrival_min_$edge] - [get_property $port slack_min_$edge]}]
                dict lappend arcs [list $name setup $edge] $setup
                dict lappend arcs [list $name hold $edge] $hold
            }
        }
    }

    foreach load $loads {
        set_load $load $outputs
        worst_slack -max
        foreach port $outputs {
            set name [get_full_name $port]
            if {![dict exists $port_clock $name]} continue
            set pin [sta::find_pin $name]
            foreach edge {rise fall} {
                foreach side {max min} {
                    dict lappend arcs [list $name delay $side $edge] [get_property $pin arrival_${side}_$edge]
                    dict lappend arcs [list $name slew $side $edge] [get_property $pin slew_${side}_$edge]
                }
            }
        }
    }
}

# Write the model
proc table_values {values columns {margin ""}} {
    set rows {}
    for {set index 0} {$index < [llength $values]} {incr index $columns} {
        lappend rows "\"[join [lmap value [lrange $values $index [expr {$index + $columns - 1}]] {format %.3f $value}] {, }]\""
    }
    return "values ([join $rows ", \\\n$margin        "]) ;"
}

proc pin_group {name indent} {
    global arcs port_clock clock_names scene clock_slews data_slews loads
    set port [get_ports $name]
    set direction [get_property $port direction]
    set lines [list "pin (\"$name\") {" "  direction : $direction ;"]
    if {$direction eq "input"} {
        set capacitance [expr {[[get_nets $name] capacitance $scene max] * 1e15}]
        lappend lines [format "  capacitance : %.4f ;" $capacitance]
    }
    if {[dict exists $clock_names $name]} {
        set clock [dict get $clock_names $name]
        lappend lines "  clock : true ;"
        foreach side {min max} {
            lappend lines "  timing () {" "    timing_type : ${side}_clock_tree_path ;" "    timing_sense : positive_unate ;"
            foreach edge {rise fall} {
                lappend lines "    cell_$edge (insertion) { [table_values [dict get $arcs [list $clock insertion $side $edge]] [llength $clock_slews]] }"
            }
            lappend lines "  }"
        }
    } elseif {[dict exists $port_clock $name]} {
        set clock [dict get $port_clock $name]
        if {$direction eq "input"} {
            foreach check {setup hold} {
                lappend lines "  timing () {" "    related_pin : \"$clock\" ;" "    timing_type : ${check}_rising ;"
                foreach edge {rise fall} {
                    lappend lines "    ${edge}_constraint (check) {" \
                        "      [table_values [dict get $arcs [list $name $check $edge]] [llength $data_slews] "$indent      "]" "    }"
                }
                lappend lines "  }"
            }
        } else {
            foreach side {max min} {
                lappend lines "  timing () {" "    related_pin : \"$clock\" ;" "    timing_type : rising_edge ;"
                if {$side eq "min"} {
                    lappend lines "    sdf_cond : \"1'b1\" ;"
                }
                foreach edge {rise fall} {
                    lappend lines "    cell_$edge (delay) {" \
                        "      [table_values [dict get $arcs [list $name delay $side $edge]] [llength $loads] "$indent      "]" "    }" \
                        "    ${edge}_transition (delay) {" \
                        "      [table_values [dict get $arcs [list $name slew $side $edge]] [llength $loads] "$indent      "]" "    }"
                }
                lappend lines "  }"
            }
        }
    }
    lappend lines "}"
    return [join [lmap line $lines {string cat $indent $line}] \n]
}

set model_name ${design}_${mode}_$corner
set out [open [file join $views_dir $model_name.lib] w]
puts $out "/* Timing model of $design from the $mode constraints at the $corner corner ($process), written by flow/views_model.tcl */"
puts $out "/* Early clock-to-output arcs are the groups with an sdf_cond. */"
puts $out "library ($model_name) {"
puts $out "  delay_model : table_lookup ;"
puts $out "  time_unit : \"1ps\" ;"
puts $out "  capacitive_load_unit (1, ff) ;"
puts $out "  voltage_unit : \"1V\" ;"
puts $out "  current_unit : \"1mA\" ;"
puts $out "  pulling_resistance_unit : \"1kohm\" ;"
foreach edge {rise fall} {
    puts $out "  input_threshold_pct_$edge : 50 ;"
    puts $out "  output_threshold_pct_$edge : 50 ;"
    puts $out "  slew_lower_threshold_pct_$edge : 10 ;"
    puts $out "  slew_upper_threshold_pct_$edge : 90 ;"
}
set clock_index "\"[join $clock_slews {, }]\""
puts $out "  lu_table_template (check) {"
puts $out "    variable_1 : related_pin_transition ;"
puts $out "    variable_2 : constrained_pin_transition ;"
puts $out "    index_1 ($clock_index) ;"
puts $out "    index_2 (\"[join $data_slews {, }]\") ;"
puts $out "  }"
puts $out "  lu_table_template (delay) {"
puts $out "    variable_1 : input_net_transition ;"
puts $out "    variable_2 : total_output_net_capacitance ;"
puts $out "    index_1 ($clock_index) ;"
puts $out "    index_2 (\"[join $loads {, }]\") ;"
puts $out "  }"
puts $out "  lu_table_template (insertion) {"
puts $out "    variable_1 : input_net_transition ;"
puts $out "    index_1 ($clock_index) ;"
puts $out "  }"

# Group the bits of each bus
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    }
}
set types {}
dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    dict set buses $bus [list $high $low]
    if {[dict exists $types $high,$low]} continue
    dict set types $high,$low 1
    puts $out "  type (bus_${high}_$low) {"
    puts $out "    base_type : array ;"
    puts $out "    data_type : bit ;"
    puts $out "    bit_width : [expr {$high - $low + 1}] ;"
    puts $out "    bit_from : $high ;"
    puts $out "    bit_to : $low ;"
    puts $out "    downto : true ;"
    puts $out "  }"
}

puts $out "  cell ($design) {"
set done {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
        puts $out [pin_group $name "    "]
        continue
    }
    if {[dict exists $done $bus]} continue
    dict set done $bus 1
    lassign [dict get $buses $bus] high low
    puts $out "    bus ($bus) {"
    puts $out "      bus_type : bus_${high}_$low ;"
    puts $out "      direction : [get_property $port direction] ;"
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        puts $out [pin_group "$bus\[$bit\]" "      "]
    }
    puts $out "    }"
}
puts $out "  }"
puts $out "}"
close $out
puts "views $mode $corner: timing model of [dict size $port_clock] timed ports written"
