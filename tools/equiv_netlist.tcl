# -----------------------------------------------------------------------------
# equiv_netlist.tcl : placed netlist without scan outputs
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
read_db build/$level/place.odb

# The chains' outputs have no counterpart in the RTL, so the check compares the rest.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} build/$level/equiv/netlist.v
