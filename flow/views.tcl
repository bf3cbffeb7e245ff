# Hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views_dir
# The routed design to read: the change of release 1.3 by default
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "13_zero"}]
set routed_name [expr {[info exists ::env(ROUTED_NAME)] ? $::env(ROUTED_NAME) : "13_zero"}]

# Write the abstract from the final layout alone
if {$view eq "abstract"} {
    read_kit
    read_db [file join $flow_dir $routed_stage.odb]
    write_abstract_lef [file join $views_dir $design.lef]
    puts "views: abstract written"
    exit
}

# Load one corner only, so that the extraction and the clock figures are that
# corner's and not the slowest of those loaded
if {![dict exists $corners $view]} {
    error "views: no corner named $view, only [dict keys $corners]"
}
set ::clock_tree_built 1
open_stage $routed_stage [dict create $view [dict get $corners $view]]
set_propagated_clock [all_clocks]

# Extract the routed wires and time on them
set spef [file join $views_dir ${design}_$view.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
puts [format "views %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $view \
          [worst_slack -max] [worst_slack -min]]

# Report the clock trees at this corner, as the final stage does for all
report_clock_tree [list $view] $view $macro_clock_pin

# Report the spread of the port registers alone, which the top's paths into
# and out of the block see
set port_flops {}
foreach name [port_registers {core_clk hclk scan_en}] {
    dict set port_flops $name 1
}
set block [ord::get_db_block]
foreach clock {core_clk hclk} {
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![dict exists $port_flops [$inst getName]]} continue
        set latency [clock_latency $pin $view $clock]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    if {![llength $latencies]} {
        error "views $view: no port register is clocked by $clock"
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts [format "views %s: %s port registers %d, insertion %.1f to %.1f ps, skew %.1f ps" $view $clock \
              [llength $latencies] $low $high [expr {$high - $low}]]
}
