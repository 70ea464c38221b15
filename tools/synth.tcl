# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC FILE..

lassign $argv level out sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# ---------------------------------------------------------------- libraries
# Slow corner, LVT and RVT only, so the SLVT share is zero. Macro views come last because the first file sets the units.
set libs {}
foreach vt {RVT LVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin. The fractional sizes crowd the pins and the scan and gate cells are placed
# by the flow or the wrappers alone.
foreach lib $libs {
    read_liberty -dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source $platform/setRC.tcl

# ---------------------------------------------------------------- settings
set_thread_count 4

# Registers keep their names and polarity, so that equivalence pairs them with the RTL and sign-off's rtl check can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- read
# The top keeps the hardened partitions as blocks.
set boxes {}
if {$level eq "wacke_vpu"} {
    set boxes {-blackbox lane_cluster -blackbox scratchpad}
}
read_rtl -top $level {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- build
synthesize -effort medium -stages $out/stages

report_results
report_cell_usage
write_netlist $out/synth.v
write_register_record $out/registers.tsv
