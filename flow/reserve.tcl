# -----------------------------------------------------------------------------
# reserve.tcl : setup reserve on the revision's change nets
# -----------------------------------------------------------------------------

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build/$stage.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- nets
# The level's setup names the nets that the metal-only revision cuts in on, and the reserve its spare gates need.
if {![llength $reserve_nets]} {
    puts "reserve: no change net at $level"
    exit 0
}

# ---------------------------------------------------------------- report
set failures 0
foreach name $reserve_nets {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        puts "reserve: FAIL net $name is missing from the $stage database"
        incr failures
        continue
    }
    set paths [find_timing_paths -through $net -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "reserve: FAIL no timed path through $name"
        incr failures
        continue
    }
    set worst 1e9
    set short 0
    foreach path $paths {
        set slack [expr {[get_property $path slack] * 1.0}]
        if {$slack < $worst} { set worst $slack }
        if {$slack < $reserve_ps} { incr short }
    }
    set verdict [expr {$short ? "FAIL" : "PASS"}]
    puts [format "reserve: %s %s: %d endpoints, worst %.1f ps, %d under %.0f ps" $verdict $name [llength $paths] $worst $short $reserve_ps]
    if {$short} { incr failures }
}
exit [expr {$failures ? 1 : 0}]
