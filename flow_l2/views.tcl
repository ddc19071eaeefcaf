# ==============================================================================
# views.tcl    Liberty timing view of the chip at one corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, a view took the slow corner's
# clock-to-output at the fast corner too
set corner    $::env(VIEW_CORNER)
set stage_dir $::env(STAGE_DIR)
set view_libs [dict create \
    slow [dict get $corner_libs slow] \
    fast [dict get $corner_libs fast] \
    typ  [list \
        $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $sram_views/lib/${spectrum_sram}_typ_1p20V_25C.lib \
        $sram_views/lib/${state_sram}_typ_1p20V_25C.lib]]
foreach lib [dict get $view_libs $corner] { read_liberty $lib }

read_db $stage_dir/$design.odb
set ::core_period_ns [lindex $slow_periods_ns 0]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $stage_dir/$design.spef

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
