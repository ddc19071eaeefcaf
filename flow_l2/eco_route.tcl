# ==============================================================================
# eco_route.tcl    Shift hold repair, legalization and ECO routing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $root/flow_l2/corners.tcl

set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/func.odb
read_sdc $root/constraints/shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} { set_dont_use $cells }
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Shift hold
# ------------------------------------------------------------------------------

# The functional constraints hold scan_in's paths false for hold, so the
# scan inputs, whose tester hold budget is zero, are repaired here with the
# shift constraints. The functional session's changes have no extracted
# parasitics, so this session estimates every net from placement.
estimate_parasitics -placement
set eco_hold_margin 0.10
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# Antenna diodes come after this repair and load the nets that they guard,
# and the sign-off's slow corner takes 1.12 times the extracted capacitance,
# which runs above these placement estimates. At a margin of 30% three pins
# stayed 2 to 4.5% over (route_3), so the margin is 40%. Clock pins are
# sharpened again on the final netlist, since hold buffers and reroutes
# moved their slews. A pin far from a buf_16 gets a buffer of its own.
repair_design -slew_margin $slew_margin -cap_margin 40
source $root/flow_l2/clock_slew.tcl
sharpen_clock_pins 0.22
puts "far clock pins buffered: [buffer_far_clock_pins 0.22 300]"
set handle [open $stage_dir/slack.rpt a]
puts $handle "shift repaired, placement parasitics"
foreach corner $corner_names {
    puts $handle [format "  %-5s setup wns %7.3f   hold wns %7.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
close $handle

detailed_placement -max_displacement $max_displacement
check_placement
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# ECO routing
# ------------------------------------------------------------------------------

# Nets whose pins changed in either session, or whose cells moved or were
# resized, lose their wires, and the detailed router connects every net
# without wires along fresh global routes. The incremental global router
# missed nets that the functional session had made (531 opens in eco_1).
source $stage_dir/before.tcl
set block [ord::get_db_block]

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]]
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set key [[$iterm getInst] getName]
            if {![info exists place_before($key)] ||
                $place_before($key) ne [list {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient] \
                                      [[[$iterm getInst] getMaster] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
# A few overflowing tiles are left to the detailed router, whose own DRC
# report judges the result. On the first routed database one tile at the
# corner of state bank 2's channel stayed at capacity 0 and usage 1 after
# every congestion iteration (GRT-0116), with the design otherwise clear.
set eco_overflow_limit 10
file delete -force $stage_dir/congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
set overflow_tiles 0
if {[file exists $stage_dir/congestion.rpt]} {
    set handle [open $stage_dir/congestion.rpt]
    set overflow_tiles [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
puts "eco: $overflow_tiles overflowing tiles after global routing"
if {$overflow_tiles > $eco_overflow_limit} {
    error "eco: $overflow_tiles overflowing tiles, over the limit of $eco_overflow_limit"
}

proc route_all {tag} {
    detailed_route \
        -output_drc           $::stage_dir/drc_$tag.rpt \
        -droute_end_iter      $::droute_end_iter \
        -or_seed              $::droute_seed \
        -verbose 1
}
route_all 1

# Antennas as at the routing stage, one repair iteration a round. Two more
# rounds than there: eco_2 ended its third with two nets over the ratio.
set violations [check_antennas -report_file $stage_dir/antenna_1.rpt]
for {set round 2} {$round <= $antenna_rounds + 2 && $violations > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin $antenna_margin -iterations 1
    filler_placement $fill_cells
    global_connect
    # The repair's own incremental route marks the guides congested where
    # tiles overflow, and the detailed router then refuses them (DRT-0352),
    # so the guides are made again with the overflow allowed. Each call names
    # its report: without the option the router wrote it at a name left over
    # from the first call, into the folder that the session started in.
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $stage_dir/congestion_$round.rpt
    route_all $round
    set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
}

tee -quiet -file $stage_dir/area.rpt {report_design_area}
write_db $stage_dir/bsf_chip.odb
