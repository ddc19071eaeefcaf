# ==============================================================================
# views.tcl    Liberty view of one revision at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# One corner a session, as flow/views.tcl does, with the sign-off's
# extraction of that corner and the revision's core period
set corner $::env(VIEW_CORNER)
set view_libs [dict create \
    slow [dict get $corner_libs slow] \
    fast [dict get $corner_libs fast] \
    typ  [list \
        $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $sram_views/lib/${spectrum_sram}_typ_1p20V_25C.lib \
        $sram_views/lib/${state_sram}_typ_1p20V_25C.lib]]
set view_spefs [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
foreach lib [dict get $view_libs $corner] { read_liberty $lib }

read_db $::env(IN_DB)
set ::core_period_ns $::env(ECO_PERIOD)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_DIR)/[dict get $view_spefs $corner].spef

write_timing_model -library_name ${design}_$corner $::env(OUT_LIB)
