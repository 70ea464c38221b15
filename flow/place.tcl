# -----------------------------------------------------------------------------
# place.tcl : global placement, scan stitch and legalization
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

read_db $build/floorplan.odb
read_sdc_strict $sdc_file
source $platform/setRC.tcl

# ---------------------------------------------------------------- global placement
set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# Soft and partial blockages only steer global placement. They are removed here, because clock feeds and repair
# buffers are later legalized into them, and the placed database is checked for cells inside any blockage.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# ---------------------------------------------------------------- scan chains
source flow/scan_stitch.tcl

# ---------------------------------------------------------------- repair
# The revision's change nets keep their setup reserve through this stage's repairs (bound_reserve in common.tcl).
bound_reserve

# Slew, capacitance and fanout first, then setup on the placement estimate. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# ---------------------------------------------------------------- output ports
# Every output port needs a buffer of its own. Repair buffers most outputs that a partition drives, but leaves a few
# (s_axis_tready) on the partition's pin, so each of those gets one beside its port. The port keeps a net of its own
# name and the partition's side is renamed, so that the netlist has no loop.
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $partitions} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$index]
    $bterm disconnect
    $net rename partition_out_$index
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "output port: $name on [$buffer getName]"
    incr index
}
if {$index} { global_connect }

# ---------------------------------------------------------------- legalization
# Cells that global placement left over a macro edge or a blockage are moved to legal sites before any check.
detailed_placement
check_placement

# ---------------------------------------------------------------- checks
check_macros
check_supplies -floorplanning
check_constrained

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

write_db      $build/place.odb
write_def     $build/place.def
write_verilog $build/place.v
