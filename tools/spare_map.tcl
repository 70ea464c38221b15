# -----------------------------------------------------------------------------
# spare_map.tcl : gatesyn mapping of a patch cone onto spare kinds
# -----------------------------------------------------------------------------
# gatesyn tools/spare_map.tcl CONE.v OUT.v CELL ...

lassign $argv cone out
set kinds [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ---------------------------------------------------------------- libraries
# The slow corner's RVT and LVT cells; only the kinds that the spare sets hold may be used.
foreach vt {RVT LVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
}
set_dont_use *
unset_dont_use $kinds
set_thread_count 1

# ---------------------------------------------------------------- build
read_rtl -top b1_cone $cone
synthesize -effort high -goal area
report_cell_usage
write_netlist $out
