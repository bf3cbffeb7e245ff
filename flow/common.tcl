# Shared steps of the layout stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the kit, with the slow corner's libraries alone, or with each corner's
# when a list of corners and their process names is given
proc read_kit {{corners {}}} {
    global platform_dir tech_lef cell_lefs macro_lefs lib_files
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {![llength $corners]} {
        foreach lib $lib_files {
            read_liberty $lib
        }
        return
    }
    define_corners {*}[dict keys $corners]
    dict for {corner process} $corners {
        foreach lib $lib_files {
            read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
        }
    }
}

# Read the constraints and stop on any command that matched nothing, so that a
# renamed register or port cannot silently drop a constraint.
proc read_constraints {sdc} {
    with_output_to_variable log { read_sdc $sdc }
    puts -nonewline $log
    set misses [regexp -all -line -inline {^.*(not found|does nothing).*$} $log]
    if {[llength $misses]} {
        error "constraints in $sdc match nothing:\n[join $misses \n]"
    }
}

proc set_wire_values {} {
    global platform_dir
    source [file join $platform_dir setRC.tcl]
}

proc open_stage {name {corners {}}} {
    global flow_dir sdc_file
    read_kit $corners
    read_db [file join $flow_dir $name.odb]
    read_constraints $sdc_file
    set_wire_values
    run_hook constraints
}

# Read the constraints again once the tree and its wires are timed. The port
# budgets count from the register whose clock arrives nearest the mean, and
# that register is chosen when the constraints are read, so a choice made
# before the wires are known can be 7 ps away from the one that sign-off makes.
proc time_ports_from_tree {} {
    global sdc_file
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
    run_hook constraints
}

proc save_stage {name} {
    global flow_dir
    write_db [file join $flow_dir $name.odb]
    write_def [file join $flow_dir $name.def]
}

proc report_stage {name} {
    global flow_dir
    set report [file join $flow_dir reports $name.rpt]
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    puts "$name: worst setup slack [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"
}

# Repair hold with the hold cells freed for this repair alone: every path to
# the internal margin, then the paths from and to ports to their own, with the
# paths between registers set aside for that pass. The tools may add options
# of their own repair in hold_repair_options.
set hold_repair_options {}
proc repair_hold {} {
    global hold_cells hold_margin port_hold_margin hold_repair_options
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    set internal_from [all_registers -clock_pins]
    set internal_to [all_registers -data_pins]
    set_false_path -hold -from $internal_from -to $internal_to
    repair_timing -hold -hold_margin $port_hold_margin {*}$hold_repair_options
    unset_path_exceptions -hold -from $internal_from -to $internal_to
    set_dont_use $hold_cells
}

# Worst hold slack of every path, and of the paths from and to ports
proc hold_slacks {} {
    set worst_port 1e30
    foreach path_end [concat [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1] \
                          [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1]] {
        set worst_port [expr {min($worst_port, [get_property $path_end slack])}]
    }
    list [worst_slack -min] $worst_port
}

# Put a new cell whose nets stay inside one lane into that lane's fence, so
# that legalization does not push it out of the slice
proc join_lane_groups {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getBTerms]]} {
                dict set groups NULL 1
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    dict set groups [[$other getInst] getGroup] 1
                }
            }
        }
        if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL"} {
            [lindex [dict keys $groups] 0] addInst $inst
            incr joined
        }
    }
    return $joined
}

# Put a new cell that stands inside a lane's fence into that lane's group,
# as the tree builder and repair leave their cells in no group
proc join_fenced_cells {} {
    set block [ord::get_db_block]
    set joined 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {$group eq ""} continue
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    return $joined
}

# Share of SLVT among the standard cells, and the cells that could go back to
# LVT, with the worst slack at their outputs
proc slvt_cells {} {
    global slvt_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total 0
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr total
        if {![string match $slvt_cells [$master getName]]} continue
        set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
        set slack 1e30
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            if {[get_property $pin direction] eq "output"} {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
        }
        lappend cells [list $slack $inst $twin]
    }
    list $total $cells
}

# Hand the SLVT cells with the most slack back to LVT, down to the target
# share, never one with less slack than the margin
proc return_slvt {stage} {
    global slvt_target slvt_margin
    lassign [slvt_cells] total cells
    set count [llength $cells]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $cells] {
        lassign $entry slack inst twin
        if {$count <= $slvt_target * $total || $slack < $slvt_margin} break
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr count -1
            incr swapped
        }
    }
    puts [format "%s: %d cells back to LVT, SLVT %.1f%% of %d cells" $stage $swapped [expr {100.0 * $count / $total}] $total]
}

# Run a stage's own hook, if the tools provide one
proc run_hook {name} {
    global hook_dir
    if {$hook_dir ne ""} {
        set hook [file join $hook_dir $name.tcl]
        if {[file exists $hook]} {
            source $hook
        }
    }
}
