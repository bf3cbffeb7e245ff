# Final views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Time the ports from the mean arrival of the tree that stands
set ::clock_tree_built 1
open_stage 11_eco $corners
set_propagated_clock [all_clocks]

# Write the layout for sign-off, its checkpoint, and the netlist without the
# physical cells
set physical [lsort -unique [concat $filler_cells [list $tap_cell]]]
write_def [file join $flow_dir final.def]
write_db [file join $flow_dir 12_final.odb]
write_verilog -remove_cells $physical [file join $flow_dir final.v]

# Report the clock trees and timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $flow_dir final.spef]
read_spef [file join $flow_dir final.spef]
time_ports_from_tree
report_clock_tree [dict keys $corners] $slew_corner $macro_clock_pin
foreach corner [dict keys $corners] {
    puts [format "final %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "final: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and [sta::max_fanout_violation_count] fanout violations"
lassign [slvt_cells] total cells
puts [format "final: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $cells] / $total}] $total]
report_stage final
report_design_area
