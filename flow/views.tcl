# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views_dir

# Write the abstract from the final layout alone
if {$view eq "abstract"} {
    read_kit
    read_db [file join $flow_dir 12_final.odb]
    write_abstract_lef [file join $views_dir $design.lef]
    puts "views: abstract written"
    exit
}

# Load one corner only, so that every arc of the model comes from that
# corner's libraries and not from the slowest of those loaded
if {![dict exists $corners $view]} {
    error "views: no corner named $view, only [dict keys $corners]"
}
set ::clock_tree_built 1
open_stage 12_final [dict create $view [dict get $corners $view]]
set_propagated_clock [all_clocks]

# Extract the routed wires and time on them
set spef [file join $views_dir ${design}_$view.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
puts [format "views %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $view \
          [worst_slack -max] [worst_slack -min]]

# Write the block's timing model
write_timing_model -library_name ${design}_$view -cell_name $design [file join $views_dir ${design}_$view.lib]
puts "views $view: timing model written"
