# ==============================================================================
# place_detail.tcl    Setup repair, legal placement and timing at both periods
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $root/flow_l2/corners.tcl
source $root/flow_l2/fences.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(IN_DB)
set ::core_period_ns [lindex $slow_periods_ns 0]
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Legal placement and setup repair
# ------------------------------------------------------------------------------

# Global placement leaves some cells inside the channel fences, and the
# default search window can't move them out (DPL-0036)
join_fences
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -skip_pin_swap
join_fences
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing at both periods
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach period $slow_periods_ns {
    set ::core_period_ns $period
    read_sdc $root/constraints/func.sdc
    set tag [string map {. p} $period]
    set report $stage_dir/timing_$tag.rpt
    set handle [open $report w]
    puts $handle "clk_core period $period ns, slow corner, placed, ideal clocks"
    puts $handle "wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $handle "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
    close $handle
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 3 >> $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
}

tee -quiet -file $stage_dir/area.rpt {report_design_area}
write_db $stage_dir/bsf_chip.odb
