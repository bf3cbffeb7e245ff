# Netlist copy without the scan outputs

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        set net [$term getNet]
        $term disconnect
        odb::dbBTerm_destroy $term
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
write_verilog $::env(NETLIST_OUT)
