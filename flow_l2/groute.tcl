# ==============================================================================
# groute.tcl    Global routing, congestion report and congestion map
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
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

global_route \
    -congestion_iterations 50 \
    -congestion_report_file $stage_dir/congestion.rpt \
    -allow_congestion \
    -verbose

# ------------------------------------------------------------------------------
# Repair with global-route parasitics
# ------------------------------------------------------------------------------

# Placement estimates miss the detours of long nets, so the drivers of the
# slowest ones are sized and buffered again here. Cells that move are
# legalized and only their nets are routed again.
source $root/flow_l2/fences.tcl
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
join_fences
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $stage_dir/slack.rpt
report_tns -digits 3 >> $stage_dir/slack.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -format end -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 >> $stage_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/electrical.rpt

# The map needs the router's data, so it is drawn in this session
if {[info exists ::env(CONGESTION)]} {
    save_image -width 800 \
        -display_option {Nets/* false} \
        -display_option {Heat\ Maps/Routing\ Congestion true} \
        $::env(CONGESTION)
}

write_db $stage_dir/bsf_chip.odb
