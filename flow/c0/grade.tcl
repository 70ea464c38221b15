# -----------------------------------------------------------------------------
# vt.tcl : threshold flavours of revision C0
# -----------------------------------------------------------------------------

# SLVT is read at every stage but barred from synthesis-time sizing, placement and the tree. Once a stage has sized
# and buffered, the logic cells of paths that still miss may swap to SLVT in place. Flops, clock gates, delay cells,
# ties and the tree's inverters never take it, since the flops alone would use most of the 25% allowed.
set vt_flavours   {RVT LVT SLVT}
set vt_barred     {*_ASAP7_75t_SL}
set vt_swap_cells [lmap family {A2O1A1* AND* AO* BUF* FA* HA* INV* MAJ* NAND* NOR* O2A1O1I* OA* OR* XNOR* XOR*} {
    string cat $family _ASAP7_75t_SL
}]

# ---------------------------------------------------------------- fill
# SLVT cells sit on their own implant, which only SLVT fillers continue.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
