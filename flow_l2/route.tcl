# ==============================================================================
# route.tcl    Antenna repair, fill cells and detailed routing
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

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The guides of the previous stage are kept in the database
if {![grt::have_routes]} {
    global_route -congestion_iterations 50 -verbose
}

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

# Diodes go in while the rows still have room, and fill follows. Decap
# cells break the kit's Metal1 spacing rule, so only plain fill is used.
# The channel fences are dropped first: the diodes of the banks' pins
# belong to no fence but must stand inside the channels, and placement is
# final from here on.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}
repair_antennas -ratio_margin $antenna_margin -iterations 5
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

proc route_all {tag} {
    detailed_route \
        -output_drc           $::stage_dir/drc_$tag.rpt \
        -droute_end_iter      $::droute_end_iter \
        -or_seed              $::droute_seed \
        -drc_report_iter_step 10 \
        -verbose 1
}

route_all 1
write_db $stage_dir/route_1.odb

# Antennas that routing leaves are repaired once more: the fill around the
# new diodes is taken out, put back after, and the touched nets rerouted.
# On a routed design the repair takes one iteration a round.
set violations [check_antennas -report_file $stage_dir/antenna_1.rpt]
for {set round 2} {$round <= $antenna_rounds && $violations > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin $antenna_margin -iterations 1
    filler_placement $fill_cells
    global_connect
    route_all $round
    set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $stage_dir/slack.rpt
report_worst_slack -min -digits 3 >> $stage_dir/slack.rpt
report_design_area > $stage_dir/area.rpt

write_db $stage_dir/bsf_chip.odb
