# ==============================================================================
# round_2.tcl    ECO round 2, repair with buffering in both modes
# ==============================================================================

source [file join [file dirname [info script]] eco_lib.tcl]

set out_dir $::env(OUT_DIR)
set mode    $::env(ECO_MODE)
set in_db   [expr {$mode eq "func" ? $::env(IN_DB) : "$out_dir/repaired_func.odb"}]
open_round $in_db $::env(SPEF_DIR) $mode 1 1
if {$mode eq "func"} { write_snapshot $out_dir/before.tcl }

set eco_setup_margin 0.05
set eco_hold_margin  0.03
set handle [open $out_dir/repair_$mode.rpt w]

# ------------------------------------------------------------------------------
# Setup with buffers
# ------------------------------------------------------------------------------

set setup_before [sta::worst_slack -max]
puts $handle [format "$mode setup wns before %7.3f ns" $setup_before]
if {$setup_before < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
        -skip_pin_swap -skip_gate_cloning
} else {
    puts $handle "$mode setup met in every corner, nothing repaired"
}
puts $handle [format "$mode setup wns after  %7.3f ns" [sta::worst_slack -max]]

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Shift hold from flop to flop is repaired in the shift session, where
# scan_en holds every scan multiplexer on its chain side
set hold_before [sta::worst_slack -min]
puts $handle [format "$mode hold wns before  %7.3f ns" $hold_before]
if {$hold_before < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
} else {
    puts $handle "$mode hold met in every corner, nothing repaired"
}
puts $handle [format "$mode hold wns after   %7.3f ns" [sta::worst_slack -min]]
close $handle

global_route -end_incremental
write_db $out_dir/repaired_$mode.odb
