# ==============================================================================
# repair.tcl    Slew, setup and hold repair of the r133b patch
# ==============================================================================

source [file join [file dirname [info script]] .. eco_lib.tcl]

set out_dir $::env(OUT_DIR)
set mode    $::env(ECO_MODE)
set in_db   [expr {$mode eq "func" ? "$out_dir/patched.odb" : "$out_dir/repaired_func.odb"}]

# Every net is estimated from placement. r133's extraction is not read:
# read_spef drops the estimates of the nets that it lacks, which timed the
# patch's long nets with no wire at all (0.065 ns here against -6.1 ns
# extracted).
read_db $in_db
source $platform/setRC.tcl
start_route_tracking
estimate_parasitics -placement
read_mode $mode
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} { set_dont_use $cells }
}

# ------------------------------------------------------------------------------
# Scope
# ------------------------------------------------------------------------------

# Cells of r133 are not touched, and only nets with a pin on a new cell may
# be buffered, so that estimates on the rest of the design change nothing
source $out_dir/before.tcl
set block [ord::get_db_block]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set free_cells 0
set free_nets  0
foreach inst [$block getInsts] {
    if {[info exists place_before([$inst getName])]} { continue }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    unset_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
    incr free_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [info exists freed([$net getName])]} { continue }
        set freed([$net getName]) 1
        unset_dont_touch [get_nets [string map {\\ {}} [$net getName]]]
        incr free_nets
    }
}

# Estimates run short of the routed wires, most on long nets, so the new
# paths are repaired to a margin that covers the difference
set eco_setup_margin 0.3
set eco_hold_margin  0.05
set handle [open $out_dir/repair_$mode.rpt w]
puts $handle "$mode: $free_cells new cells and $free_nets nets with a pin on one may change"

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    repair_design -max_utilization $max_utilization
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

set setup_before [sta::worst_slack -max]
puts $handle [format "$mode setup wns before %7.3f ns" $setup_before]
if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
        -skip_pin_swap -skip_gate_cloning
}
puts $handle [format "$mode setup wns after  %7.3f ns" [sta::worst_slack -max]]

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

set hold_before [sta::worst_slack -min]
puts $handle [format "$mode hold wns before  %7.3f ns" $hold_before]
if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
}
puts $handle [format "$mode hold wns after   %7.3f ns" [sta::worst_slack -min]]
close $handle

# The hold on r133's cells is for this session only, so none is saved
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
global_route -end_incremental
write_db $out_dir/repaired_$mode.odb
