# -----------------------------------------------------------------------------
# wacke_vpu_eco.tcl : B1 regroup order on A0's top, metal only
# -----------------------------------------------------------------------------

source flow/b1/common.tcl

switch $step {
    patch {
        # ---------------------------------------------------------------- patch
        # The cone's gates and the new control bit go onto spares, and the data pin of regroup_select moves to the
        # cone. Every net whose pins changed loses its wires, to be routed again on M2 and above.
        read_libraries {}
        read_db $a0/final.odb
        set changed [apply_edits $build/edits.tsv]
        foreach name $changed {
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        set list [open $build/changed_nets.txt w]
        puts $list [join $changed \n]
        close $list
        puts "patch: [llength $changed] nets changed"
        write_def $build/patched.def
    }

    route {
        # ---------------------------------------------------------------- route
        # The scratch session from the patched DEF: the DEF, not the database, because making nets special in a
        # database read from an .odb stops the router.
        read_libraries {}
        read_def $build/patched.def
        set list [open $build/changed_nets.txt]
        set changed [split [string trim [read $list]] \n]
        close $list
        hold_wires $changed

        lassign [split $signal_layers -] bottom top
        set_routing_layers -signal $signal_layers
        global_route -verbose
        set routed [route_changed $changed $bottom $top]
        write_def $build/routed.def
        set list [open $build/routed_nets.txt w]
        puts $list [join $routed \n]
        close $list
    }

    finish {
        # ---------------------------------------------------------------- finish
        # The changed nets' routes, spliced into the patched DEF, make the B1 database.
        set stage_corners {slow fast}
        read_libraries $stage_corners
        read_def $build/spliced.def
        set ::clock_tree_built 1
        read_sdc_strict constraints/$level/func.sdc
        set_propagated_clock [all_clocks]
        source $platform/setRC.tcl

        check_supplies
        check_constrained
        drt::check_drc -output_file $build/final_drc.rpt
        set report [open $build/final_drc.rpt]
        puts "checks: [regexp -all {violation type} [read $report]] router markers"
        close $report

        write_db      $build/final.odb
        write_def     $build/final.def
        write_verilog $build/final.v

        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/final.spef
    }

    timing {
        # ---------------------------------------------------------------- timing
        # One mode at both corners, on the extracted database of B1 or, for the figures before the patch, of A0.
        set stage_corners {slow fast}
        set source [expr {$::env(B1_SOURCE) eq "a0" ? $a0 : $build}]
        read_libraries $stage_corners
        read_db $source/final.odb
        set ::clock_tree_built 1
        read_sdc_strict constraints/$level/$::env(B1_MODE).sdc
        set_propagated_clock [all_clocks]
        read_spef $source/final.spef
        report_patch "$::env(B1_SOURCE) $::env(B1_MODE)" [patch_nets $build/spares.tsv]
    }
}
