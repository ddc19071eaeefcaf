# ==============================================================================
# eco.tcl    Functional repair on the routed design, extracted parasitics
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
# Changed clock nets are estimated with the platform's clock figure, which
# came within 0.1 ns of the extracted tree in route_3; the Metal4 and Metal5
# figures came 0.5 ns short in closure_1
source $platform/setRC.tcl
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} { set_dont_use $cells }
}

# The extracted parasitics alone at first. With placement estimates made
# before them, insert_buffer stops on EST-0104.
foreach corner $corner_names {
    read_spef -corner $corner $::env(IN_SPEF)
}

proc write_slack {title} {
    set handle [open $::stage_dir/slack.rpt a]
    puts $handle $title
    foreach corner $::corner_names {
        puts $handle [format "  %-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    close $handle
}
file delete $stage_dir/slack.rpt
write_slack "routed, extracted, before repair"

# ------------------------------------------------------------------------------
# Netlist before repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]]
}
# The routing session after this one compares against it
set handle [open $stage_dir/before.tcl w]
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    puts $handle [list set ::pins_before([$net getName]) [net_pins $net]]
}
foreach inst [$block getInsts] {
    puts $handle [list set ::place_before([$inst getName]) \
        [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]]
}
close $handle

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill counts as used area, so it comes out before anything is added
remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { error "eco: fill left after remove_fillers" }
}

# ------------------------------------------------------------------------------
# Clock skew trim
# ------------------------------------------------------------------------------

# The tree was balanced on placement estimates, and the extracted wires
# spread the sinks again. Early branches get delay buffers ahead of them,
# each branch only as many as leave its latest sink below the tree's latest,
# so the insertion delay does not grow. One pass on the extracted arrivals.
source $root/flow_l2/clock_balance.tcl
set trim_window 0.30

# Each trim buffer is counted at its extracted delay. The tree stage's step
# of 0.10 ns left the trimmed tree late: the 49 trim buffers of run
# l2_route_2 read 0.096 to 0.244 ns (mean 0.138) at slow on the sign-off's
# extraction, and lane 0's branch, with four in its path, ended 0.10 ns
# later than the tree's latest sink before the trim.
set trim_step 0.14
set dbu [$block getDbUnitsPerMicron]

set split_moves {}
set clock_root_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
sta::find_requireds
lassign [clock_span $clock_root_net] early latest
set trim_buffers [trim_delay $clock_root_net $latest]
puts [format "skew trim: sinks from %.3f to %.3f ns, %d buffers added" $early $latest $trim_buffers]

# From here the nets that the trim or the repair adds or changes are
# estimated from placement, and every other net keeps its extracted
# parasitics
set trimmed_spef $stage_dir/trimmed.spef
puts "skew trim: [write_spef_moved $::env(IN_SPEF) $trimmed_spef $split_moves] trimmed pins moved in the SPEF"
estimate_parasitics -placement
foreach corner $corner_names {
    read_spef -corner $corner $trimmed_spef
}
sta::find_requireds
array unset span_of
lassign [clock_span $clock_root_net] early latest
puts [format "skew trim: sinks from %.3f to %.3f ns after the trim" $early $latest]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The clock-gate copies' test input is constant in func, so the resizer
# leaves its net alone unless the input is freed. The routed database of run
# l2_route_1 read a slew of 5.8 ns there at the slow corner. A repair at the
# tree stage buffered 556 long wires across the die as well, and global
# routing then overflowed in 5,093 tiles of the state column (run
# l2_route_2), so the repair is made here on extracted wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $root/flow_l2/clock_slew.tcl
sharpen_clock_pins 0.20

# The sign-off's slow corner takes 1.12 times the extracted capacitance, so
# setup (recovery included) is repaired with the flow's margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_pin_swap

# Hold in both modes. Shift paths from each flop to the next one's SCD are
# repaired with scan_en freed, as at the clock-tree stage, and the scan
# inputs, whose tester hold budget is zero, with the shift constraints.
# The margin of 0.05 ns left 6 ps at the sign-off's fast corner with minimum
# RC (route_3), so it is 0.10 ns.
set eco_hold_margin 0.10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

# Hold buffers load the nets that they split, so slew and capacitance are
# repaired once more
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_slack "func repaired"

write_db $stage_dir/func.odb
