# ==============================================================================
# routed.tcl   Routed database, netlist, parasitics and reports
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $root/flow_l2/corners.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(IN_DB)
set ::core_period_ns [lindex $slow_periods_ns 0]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first
write_db  $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [lsearch -all -inline -glob $fill_cells *] $stage_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [lsearch -all -inline -glob $fill_cells *] \
    $stage_dir/${design}_power.v
write_sdc $stage_dir/$design.sdc
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef

# The extraction's one process corner is not tied to the timing corners, so
# the reports below read the written parasitics into each of them
foreach corner $corner_names {
    read_spef -corner $corner $stage_dir/$design.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

foreach period $slow_periods_ns {
    set tag [string map {. p} $period]
    set ::core_period_ns $period
    read_sdc $root/constraints/func.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corner_names {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $stage_dir/setup_${tag}_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -digits 3 > $stage_dir/hold_${tag}_$corner.rpt
    }
}

set handle [open $stage_dir/slack.rpt w]
foreach period $slow_periods_ns {
    set ::core_period_ns $period
    read_sdc $root/constraints/func.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corner_names {
        puts $handle [format "%-7s %-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" \
            $period $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
tee -quiet -file $stage_dir/area.rpt {report_design_area}
