# ==============================================================================
# route.tcl    Fill, tie-net routing and outputs of r133s
# ==============================================================================

source [file join [file dirname [info script]] .. eco_lib.tcl]

set out_dir $::env(OUT_DIR)

read_db $::env(IN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Only the gaps that the spares left beside them are empty
check_placement
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------

# The tie nets are the only nets without wires. The detailed router keeps
# every routed net and connects those.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    lappend unrouted [$net getName]
}
set foreign [lsearch -all -inline -not -glob $unrouted spare_*_tie*]
if {[llength $foreign] > 0} {
    error "r133s: nets other than the spares' ties have no wires: [lrange $foreign 0 9]"
}
puts "r133s: [llength $unrouted] tie nets to route"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt
detailed_route \
    -output_drc      $out_dir/drc.rpt \
    -droute_end_iter $droute_end_iter \
    -or_seed         $droute_seed \
    -verbose 1

# A diode would be a cell that the plan does not hold, so an antenna miss on
# a tie net stops the step
set violations [check_antennas -report_file $out_dir/antenna.rpt]
if {$violations > 0} { error "r133s: $violations antenna violations on the routed ties" }

set open {}
foreach name $unrouted {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open] > 0} { error "r133s: [llength $open] tie nets left unrouted: [lrange $open 0 9]" }

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [lsearch -all -inline -glob $fill_cells *] $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [lsearch -all -inline -glob $fill_cells *] \
    $out_dir/${design}_power.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
tee -quiet -file $out_dir/area.rpt {report_design_area}
