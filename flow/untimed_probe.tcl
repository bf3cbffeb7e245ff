# Slack, arrival and timed paths of the inputs that start no timed path, in
# the hand-off constraints of each mode at the slow corner: the record of the
# scan_en port slack rests on this session. Run from the project's top after
# make views, with the views' libraries of the slow corner in LIB_FILES:
#   LIB_FILES="..." sta -no_init -no_splash -threads 2 -exit flow/untimed_probe.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/views"}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func_base func_fast shift"}]
set ports [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "scan_en haddr[0] htrans[0] bl_tdata[10] hsel"}]
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog [file join $views_dir ilr.v]
link_design ilr
read_spef [file join $views_dir ilr_slow.spef]
foreach mode $modes {
    read_sdc [file join $views_dir ilr_${mode}_slow.sdc]
    foreach name $ports {
        set port [get_ports $name]
        set pin [sta::find_pin $name]
        set slacks [lmap property {slack_max_rise slack_min_rise} {get_property $port $property}]
        set arrivals [lmap property {arrival_max_rise arrival_min_rise} {get_property $pin $property}]
        set paths [llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]]
        puts [format "probe %-9s %-12s slack max %9.1f min %7.1f  arrival max %7.1f min %7.1f  paths %d" \
                  $mode $name {*}$slacks {*}$arrivals $paths]
    }
}
