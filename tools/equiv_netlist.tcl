# -----------------------------------------------------------------------------
# equiv_netlist.tcl : netlist for equivalence, scan outputs removed
# -----------------------------------------------------------------------------

set level $::env(LEVEL)

# A level's placed database by default. EQUIV_NETLIST names a Verilog netlist instead, linked against the abstracts in
# EQUIV_LEFS, and EQUIV_OUT the file written.
if {[info exists ::env(EQUIV_NETLIST)]} {
    foreach lef $::env(EQUIV_LEFS) { read_lef $lef }
    read_verilog $::env(EQUIV_NETLIST)
    link_design $level
} else {
    read_db build/$level/place.odb
}
set out [expr {[info exists ::env(EQUIV_OUT)] ? $::env(EQUIV_OUT) : "build/$level/equiv/netlist.v"}]
set removed [expr {[info exists ::env(EQUIV_REMOVE_CELLS)] ? $::env(EQUIV_REMOVE_CELLS) : {TAPCELL_ASAP7_75t_R}}]

# The chains' outputs have no counterpart in the RTL, so the check compares the rest.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $removed $out
