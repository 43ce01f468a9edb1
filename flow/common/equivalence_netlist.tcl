# Placed netlist for the equivalence check, without the scan outputs that the RTL ties low

read_db $::env(ODB_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap*} $::env(NETLIST_OUT)
