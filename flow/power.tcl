# Power grid

source [file join [file dirname [info script]] common.tcl]
open_stage 2_scan
source [file join $flow_dir floorplan.tcl]

# Supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 straps, via stacks up to the M8 and M9 mesh.
# Each rail's M9 straps repeat at the bump pitch, the other rail's half a pitch
# away, so that a checkerboard of bumps lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked cuts to the deck's V6 and V8 rules, which the default
# via arrays break. Eight rows at most keep the M6 landing of an M5 to M8
# stack under M6's greatest width (0.64 um), and give V6 and V7 the same
# rows, so that the M7 landing encloses V7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: the M5 straps cross the macros' M4 supply pins
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not on the grid"
}

# Bump sites: each rail on a square lattice over its own M9 straps, the two
# rails offset by half a pitch in both directions
set file [open [file join $flow_dir bumps.tsv] w]
puts $file "net\tlayer\tx_um\ty_um"
foreach net {VDD VSS} start [list [expr {$m9_pitch / 4}] [expr {3 * $m9_pitch / 4}]] {
    for {set x $start} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $start} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
            puts $file [format "%s\tM9\t%.3f\t%.3f" $net $x $y]
        }
    }
}
close $file
puts "power grid: bump sites in [file join $flow_dir bumps.tsv]"

run_hook power
save_stage 3_power
