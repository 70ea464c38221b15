# -----------------------------------------------------------------------------
# checks.tcl : stop on faults that later stages would hide
# -----------------------------------------------------------------------------

# Every macro is placed and fixed, inside the core, on the manufacturing grid, upright or mirrored, and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        if {[$inst getOrient] ni {R0 MX MY R180}} { error "macro $name is turned to [$inst getOrient]" }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {[$box xMin] < $ox2 && [$box xMax] > $ox1 && [$box yMin] < $oy2 && [$box yMax] > $oy1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "checks: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin is on its supply net, and each supply net is one connected grid.
proc check_supplies {args} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are not on their supply net" }
    foreach net {VDD VSS} { check_power_grid -net $net {*}$args }
    puts "checks: supplies connected"
}

# No endpoint is left untimed. An input port that drives nothing (the ingress tkeep, which the band ignores) starts no
# path, and is listed but not counted.
proc check_constrained {} {
    set report [sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }]
    set untimed {}
    set unread {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
                && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend unread $name
        } else {
            lappend untimed $name
        }
    }
    if {[llength $unread]} { puts "checks: [llength $unread] input ports drive nothing: [lrange $unread 0 3] .." }
    if {[llength $untimed] || ([string trim $text] ne "" && ![llength $unread])} {
        puts $text
        error "the constraints leave endpoints or clock pins untimed"
    }
    puts "checks: every endpoint constrained"
}

# Reads an SDC in which every query must match something.
proc read_sdc_strict {file} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::strict_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::strict_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
            return $found
        }]
    }
    set failed [catch { read_sdc $file } message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::strict_$command ::$command
    }
    if {$failed} { error "constraints $file: $message" }
}
