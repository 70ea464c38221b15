# -----------------------------------------------------------------------------
# picture.tcl : layout and congestion pictures of a level
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform $::env(PLATFORM_DIR)
set stage    $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach block $::env(PARTITIONS) { read_lef build/$block/$block.lef }
read_def $build/$stage.def

# ---------------------------------------------------------------- layout
# The README's small picture is written by the same step with a width and a path of its own.
set width  [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set output [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build/$stage.png"}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $output

# ---------------------------------------------------------------- congestion
# The layout tool draws no picture, so its overflow markers are loaded here and drawn over the placement.
if {[file exists $build/congestion.rpt] && $stage eq "route"} {
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $build/congestion.rpt
    save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} $build/congestion.png
}
