# Bad copy: bank 0's clock gate left open, or on bank 1's enable

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set mode [expr {[info exists ::env(BAD_GATE)] ? $::env(BAD_GATE) : "open"}]

# Find both banks' gates by their RTL names
set gates {}
foreach bank {0 1} {
    set inst [$block findInst "u_linebuf.u_bank_$bank.u_gate_ram.u_cell"]
    if {$inst eq "NULL"} {
        error "bad_gate_enable: no clock gate of bank $bank"
    }
    lappend gates $inst
}
lassign $gates gate_0 gate_1
set pin [$gate_0 findITerm ENA]
set old_net [[$pin getNet] getName]

# Take the enable from bank 1, or from a tie cell beside the gate
if {$mode eq "swap"} {
    set new_net [[$gate_1 findITerm ENA] getNet]
} elseif {$mode eq "open"} {
    set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] bad_gate_enable_tie]
    lassign [$gate_0 getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block bad_gate_enable_high]
    [$tie findITerm H] connect $new_net
} else {
    error "bad_gate_enable: BAD_GATE must be open or swap, not $mode"
}
$gate_0 setDoNotTouch 0
$pin disconnect
$pin connect $new_net
puts "bad_gate_enable: [$gate_0 getName]/ENA moved from $old_net to [$new_net getName] ($mode)"
write_db $::env(LAYOUT_OUT)
