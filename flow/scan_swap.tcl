# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flip-flop by the scan flop of the same drive. The cells differ
# in their pins, so the scan flop is made anew and takes the old one's name,
# nets and fence.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_cell_map [$master getName]]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set scan_master [$db findMaster [dict get $scan_cell_map [$master getName]]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

# Leave no plain flip-flop behind
foreach inst [$block getInsts] {
    if {[string match {DFF*} [[$inst getMaster] getName]]} {
        error "flip-flop [$inst getName] of [[$inst getMaster] getName] has no scan twin"
    }
}
puts "scan swap: $swapped flip-flops now scan flops"

run_hook scan_swap
save_stage 2_scan
