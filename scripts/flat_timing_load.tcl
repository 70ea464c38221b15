# -----------------------------------------------------------------------------
# flat_timing_load.tcl : flat design with every level's parasitics
# -----------------------------------------------------------------------------

set mode     $::env(MODE)
set corner   $::env(CORNER)
set platform $::env(PLATFORM_DIR)

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# A name as a query that matches only itself, bus indexes included.
proc exact {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }

# ---------------------------------------------------------------- inputs
# Each level's final netlist and extracted parasitics; a copy of a partition reads its level's file under its own
# instance name.
set levels {wacke_vpu lane_cluster scratchpad}
set copies [dict create u_cluster0 lane_cluster u_cluster1 lane_cluster u_cluster2 lane_cluster u_cluster3 lane_cluster \
                        u_scratchpad scratchpad]
foreach level $levels {
    dict set netlists $level [setting NETLIST_$level build/$level/final.v]
    dict set parasitics $level [setting SPEF_$level build/$level/final.spef]
}
set sdc [setting SDC constraints/wacke_vpu/$mode.sdc]

set missing 0
foreach file [list {*}[dict values $netlists] {*}[dict values $parasitics] $sdc] {
    if {![file readable $file]} {
        puts "flat: FAIL missing file $file"
        incr missing
    }
}
if {$missing} {
    puts "flat: $mode $corner FAIL"
    exit 1
}

set_thread_count [setting THREADS 4]

# ---------------------------------------------------------------- libraries
# One corner a session.
source scripts/cell_libraries.tcl
read_cell_libraries $platform [dict get {slow SS fast FF} $corner]

# ---------------------------------------------------------------- design
foreach level $levels { read_verilog [dict get $netlists $level] }
if {![link_design -hier -no_black_boxes wacke_vpu]} {
    puts "flat: FAIL a cell of the netlists is in no library"
    exit 1
}

proc read_parasitics {} {
    global parasitics copies
    read_spef [dict get $parasitics wacke_vpu]
    dict for {instance level} $copies {
        read_spef -path $instance [dict get $parasitics $level]
    }
}

# The constraints find the registers' mean clock arrival, so the wires are annotated before they are read. Loads that
# the constraints set afterwards count only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The clusters' register macros have a typical view only. Their doubled derate stands in the cluster's constraints,
# which this session does not read, so it is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
read_parasitics

# ---------------------------------------------------------------- annotation
# The timer lists every driver without parasitics, unused outputs of spare cells and of adders among them. Only a
# driver whose net has a load fails.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts "flat: FAIL the annotation report names $name, which is no pin"
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} { lappend unannotated $name }
}
if {![regexp {Found (\d+) unannotated} $text -> listed]} {
    puts "flat: FAIL the annotation report could not be read"
    exit 1
}

# The timer counts a net that crosses a boundary as annotated once the driver's side is, so each side of every
# crossing net is looked up in its own level's file.
proc spef_nets {file} {
    set names [exec awk {
        /^\*NAME_MAP/ { mapping = 1; next }
        mapping && /^\*[0-9]+ / { name[$1] = $2; next }
        /^\*D_NET/ { net = ($2 in name) ? name[$2] : $2; gsub(/\\/, "", net); print net }
    } $file]
    set found [dict create]
    foreach name [split $names \n] { dict set found $name 1 }
    return $found
}

set crossing_nets 0
set one_sided {}
set top_nets [spef_nets [dict get $parasitics wacke_vpu]]
dict for {level file} $parasitics {
    if {$level ne "wacke_vpu"} { dict set level_nets $level [spef_nets $file] }
}
dict for {instance level} $copies {
    foreach boundary [get_pins $instance/*] {
        set pin_name [string range [get_full_name $boundary] [string length $instance/] end]
        foreach net [get_nets -quiet -of_objects $boundary] {
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
            if {$ends < 2} continue
            incr crossing_nets
            if {![dict exists $top_nets [get_full_name $net]]} { lappend one_sided "[get_full_name $net] (top side)" }
        }
        foreach net [get_nets -quiet [exact $instance/$pin_name]] {
            if {![llength [get_pins -quiet -of_objects $net]]} continue
            if {![dict exists $level_nets $level $pin_name]} { lappend one_sided "[get_full_name $net] ($level side)" }
        }
    }
}

set failed [expr {[llength $unannotated] + [llength $one_sided] > 0}]
puts [format "flat: %s annotation %s %s: %d loaded nets and %d of %d crossing nets without parasitics (at most 0),\
    %d unloaded drivers passed by" \
    [expr {$failed ? "FAIL" : "PASS"}] $mode $corner [llength $unannotated] [llength $one_sided] $crossing_nets \
    [expr {$listed - [llength $unannotated]}]]
foreach name [lrange [concat $unannotated $one_sided] 0 9] { puts "flat:   $name" }
set load_failures $failed
