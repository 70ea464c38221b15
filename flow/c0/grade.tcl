# -----------------------------------------------------------------------------
# grade.tcl : settings that every level of revision C0 shares
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- threshold flavours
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

# ---------------------------------------------------------------- hold repair
# Hold repair stops at the margin. Kept slack in hand padded A0's egress ends by a median of 88 ps at the top's
# global route, 2,471 cells there, and cost the egress ports about 350 ps of setup slack at SS (run egress_hold_cause).
set hold_at_margin 1

# The routed ECO repairs every hold slack under the flow's own margin, not only the negative ones.
set routed_hold_floor $hold_margin
