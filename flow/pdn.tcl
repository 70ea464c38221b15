# -----------------------------------------------------------------------------
# pdn.tcl : supply rails, straps and macro grids
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard-cell grid
# M5 and M6 straps at a 5.4 um pitch carry the supply to the rails. A partition's supply pins are its M6 straps, which
# the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {"M7" in $strap_layers} {
    # Sign-off draws the current of each partition supply pin at the middle of the pin, and the M6 between that
    # point and the nearest M7 strap carries the pin's whole current. Each partition's middle line therefore lies
    # between the two straps of a pair, and the pitch is a whole fraction of the distance between the lines.
    set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
    set middles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $partitions} continue
        set box [[$inst findITerm VDD] getBBox]
        lappend middles [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set middles [lsort -real -unique $middles]
    set step   [expr {$m7_width + $m7_spacing}]
    set offset [expr {fmod([lindex $middles 0] - $step / 2 - $core_x, $m7_pitch)}]
    set first  [expr {$core_x + $offset + $step / 2}]
    foreach middle $middles {
        set pair [expr {$first + round(($middle - $first) / $m7_pitch) * $m7_pitch}]
        puts [format "grid: partition middle line %.3f um, %.3f um from its strap pair" $middle [expr {$middle - $pair}]]
        if {abs($middle - $pair) > 0.1} { error "partition middle line $middle um lies off the strap pairs at $m7_pitch um" }
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $offset

    # pdngen's default cuts between M6 and M7 break the V6 spacing rule, so the top gives them a pitch of its own.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# ---------------------------------------------------------------- macro grids
# A partition's supply pins are its M6 straps, reached from the top's M7 straps.
if {[llength $partitions]} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Macro supply bars are on M4. A macro draws several milliwatts through a few square microns, so it gets M5 straps
# of its own at half the core pitch, joined to its bars and to the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
