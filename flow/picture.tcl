# -----------------------------------------------------------------------------
# picture.tcl : placement, routing and congestion pictures of a level
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform $::env(PLATFORM_DIR)
set stage    $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach block $::env(PARTITIONS) {
    read_lef [expr {[info exists ::env(VIEWS_$block)] ? $::env(VIEWS_$block) : "build/$block"}]/$block.lef
}
read_def $build/$stage.def

# ---------------------------------------------------------------- objects
# Spare cells are known by the names that the spare step gives them.
set macros     {}
set partitions {}
set spares     {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
    } elseif {[$master getName] in $::env(PARTITIONS)} {
        lappend partitions [$inst getName]
    } elseif {[$master isBlock]} {
        lappend macros [$inst getName]
    }
}

set strap_layers {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $strap_layers} { lappend strap_layers $layer }
        }
    }
}
puts "picture: [llength $macros] macros, [llength $partitions] partitions, [llength $spares] spare cells, supply on $strap_layers"

set width  [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set output [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build/$stage.png"}]

# ---------------------------------------------------------------- drawing
# Highlight groups: 0 green for macros, 1 yellow for partitions, 4 red for spare cells. The placement picture draws
# only the supply straps as wires. The routed picture leaves the supply out and draws the signal layers faint, so
# the highlights stay readable over the wiring. Highlights and display controls work only inside the viewer, so the
# drawing is a proc that the viewer runs.
set colors      {M1 #606060 M2 #405080 M3 #407060 M4 #706040 M5 #4070ff M6 #30b0b0 M7 #b070ff}
set strap_names {M5 blue M6 teal M7 violet}

proc draw {} {
    global macros partitions spares strap_layers stage colors strap_names width output

    foreach name $macros     { gui::highlight_inst $name 0 }
    foreach name $partitions { gui::highlight_inst $name 1 }
    foreach name $spares     { gui::highlight_inst $name 4 }
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Layers/*" visible false

    set legend "macros green, spare cells red"
    if {[llength $partitions]} { set legend "partitions yellow, $legend" }
    if {$stage eq "place"} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
        dict for {layer name} $strap_names {
            if {$layer ni $strap_layers} continue
            gui::set_display_controls "Layers/$layer" visible true
            gui::set_display_controls "Layers/$layer" color [dict get $colors $layer]48
            append legend ", $layer straps $name"
        }
    } else {
        gui::set_display_controls "Instances/Physical/Fill cell" visible false
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        dict for {layer color} $colors {
            gui::set_display_controls "Layers/$layer" visible true
            gui::set_display_controls "Layers/$layer" color ${color}38
        }
        append legend ", supply not drawn"
    }

    set die [[ord::get_db_block] getDieArea]
    add_label -position [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]]] -anchor "top left" \
        -color white -size 10 $legend
    save_image -width $width $output
}
gui::show draw false

# ---------------------------------------------------------------- congestion
# The layout tool draws no picture, so its overflow markers are loaded here and drawn over the placement.
if {[file exists $build/congestion.rpt] && $stage eq "route"} {
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $build/congestion.rpt
    save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} $build/congestion.png
}
