# -----------------------------------------------------------------------------
# cell_libraries.tcl : cell and macro views of one corner
# -----------------------------------------------------------------------------

# The cells of every threshold flavour are read, so that none is linked as an empty box. Fill and tap cells have no
# timing view and link from their LEF.
proc read_cell_libraries {platform tag} {
    set lib_dir $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE AO OA INVBUF} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_liberty $lib_dir/fakeregfile_64x64.lib

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach library {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                     fakeram7_256x32 fakeregfile_64x64} {
        read_lef $platform/lef/$library.lef
    }
}
