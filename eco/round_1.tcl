# ==============================================================================
# round_1.tcl    ECO round 1, setup repair by sizing alone
# ==============================================================================

source [file join [file dirname [info script]] eco_lib.tcl]

set out_dir $::env(OUT_DIR)
set mode    $::env(ECO_MODE)
set in_db   [expr {$mode eq "func" ? $::env(IN_DB) : "$out_dir/repaired_func.odb"}]
open_round $in_db $::env(SPEF_DIR) $mode 1 0
if {$mode eq "func"} { write_snapshot $out_dir/before.tcl }

# ------------------------------------------------------------------------------
# Setup by sizing
# ------------------------------------------------------------------------------

# The parasitics already carry the slow corner's 1.12 times the extracted
# capacitance, so the margin only covers the rerouting of resized cells
set eco_setup_margin 0.05
set handle [open $out_dir/repair_$mode.rpt w]
set setup_before [sta::worst_slack -max]
puts $handle [format "$mode setup wns before %7.3f ns" $setup_before]
if {$setup_before < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
        -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap
} else {
    puts $handle "$mode setup met in every corner, nothing sized"
}
puts $handle [format "$mode setup wns after  %7.3f ns" [sta::worst_slack -max]]

# Hold takes delay cells, which wait for the buffering round
puts $handle [format "$mode hold wns         %7.3f ns" [sta::worst_slack -min]]
close $handle

global_route -end_incremental
write_db $out_dir/repaired_$mode.odb
