# -----------------------------------------------------------------------------
# scan_swap.tcl : replace flops by their scan twins
# -----------------------------------------------------------------------------

# ASAP7's scan flop has QN only, so each DFFHQN keeps its polarity and the chains invert. The reset synchronizers'
# DFFASRHQN has no twin and stays off the chains. The new cell takes the old name, so equivalence still pairs it.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
