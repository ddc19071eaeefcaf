# ==============================================================================
# finish.tcl    Legalization, ECO routing and outputs of one round
# ==============================================================================

source [file join [file dirname [info script]] eco_lib.tcl]

set out_dir $::env(OUT_DIR)
set round   $::env(ECO_ROUND)

read_db $::env(IN_DB)
source $out_dir/before.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells the repair touched
# ------------------------------------------------------------------------------

# Fill is removed and placed again, so it takes no part in the comparison
proc is_fill {name} {
    set master [lindex $::place_before($name) 3]
    return [expr {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"}]
}

# Added, resized, moved and removed cells against the start of the round
proc compare_cells {} {
    set block [ord::get_db_block]
    set changes [dict create added {} resized {} moved {} removed {}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
        set name [$inst getName]
        if {![info exists ::place_before($name)]} {
            dict lappend changes added $name
            continue
        }
        set state [inst_state $inst]
        if {[lindex $::place_before($name) 3] ne [lindex $state 3]} { dict lappend changes resized $name }
        if {[lrange $::place_before($name) 0 2] ne [lrange $state 0 2]} { dict lappend changes moved $name }
    }
    foreach name [array names ::place_before] {
        if {[$block findInst $name] eq "NULL" && ![is_fill $name]} { dict lappend changes removed $name }
    }
    return $changes
}

set changes [compare_cells]
puts "eco: round $round added [llength [dict get $changes added]],\
    resized [llength [dict get $changes resized]], removed [llength [dict get $changes removed]]"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every cell that is neither new nor resized is locked while the new and
# resized ones are legalized, so that only those move
set changed [concat [dict get $changes added] [dict get $changes resized]]
if {[llength $changed] > 0} {
    remove_fillers
    foreach name $changed { set is_changed($name) 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[info exists is_changed([$inst getName])]} { continue }
        if {[$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    filler_placement $fill_cells
    global_connect
    foreach name [dict get [compare_cells] moved] { set is_changed($name) 1 }
}

# The closing repair of the base takes the fill out in its sessions, so the
# fill goes back here when no cell had to be legalized
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_count }
}
if {$fill_count == 0} {
    filler_placement $fill_cells
    global_connect
}

# ------------------------------------------------------------------------------
# ECO routing
# ------------------------------------------------------------------------------

# Nets whose pins changed, or whose cells were added, resized or moved, lose
# their wires. A full global route then gives them fresh guides, and the
# detailed router connects every net that has no wire.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[info exists is_changed([[$iterm getInst] getName])]} { set touched 1; break }
        }
    }
    if {!$touched} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
puts "eco: round $round, [llength $rerouted] nets rerouted"

if {[llength $rerouted] > 0} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # Overflow left to the detailed router, as at the routed stage
    file delete -force $out_dir/congestion.rpt
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out_dir/congestion.rpt
    set overflow_tiles 0
    if {[file exists $out_dir/congestion.rpt]} {
        set handle [open $out_dir/congestion.rpt]
        set overflow_tiles [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    puts "eco: round $round, $overflow_tiles overflowing tiles after global routing"
    if {$overflow_tiles > 10} { error "eco: $overflow_tiles overflowing tiles, over the limit of 10" }

    proc route_all {tag} {
        detailed_route \
            -output_drc      $::out_dir/drc_$tag.rpt \
            -droute_end_iter $::droute_end_iter \
            -or_seed         $::droute_seed \
            -verbose 1
    }
    route_all 1

    set violations [check_antennas -report_file $out_dir/antenna_1.rpt]
    for {set pass 2} {$pass <= $antenna_rounds + 2 && $violations > 0} {incr pass} {
        remove_fillers
        repair_antennas -ratio_margin $antenna_margin -iterations 1
        filler_placement $fill_cells
        global_connect
        # The repair's own incremental route marks the guides congested where
        # tiles overflow, and the detailed router then refuses them (DRT-0352),
        # so the guides are made again with the overflow allowed, each call
        # with a report of its own in the round's folder
        global_route -congestion_iterations 50 -allow_congestion \
            -congestion_report_file $out_dir/congestion_$pass.rpt
        route_all $pass
        set violations [check_antennas -report_file $out_dir/antenna_$pass.rpt]
    }
} else {
    puts "eco: round $round touched no cell, so the routing stands as it was"
}

# ------------------------------------------------------------------------------
# Touched list
# ------------------------------------------------------------------------------

# Antenna repair may have added diodes, so the cells are compared again
set changes [compare_cells]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out_dir/touched.txt w]
puts $handle "# generated by l2/finish.tcl, round $round: added, resized, moved and removed instances"
foreach name [dict get $changes added] {
    puts $handle [format "added    %-60s %s" $name [[[$block findInst $name] getMaster] getName]]
}
foreach name [dict get $changes resized] {
    puts $handle [format "resized  %-60s %s -> %s" $name [lindex $place_before($name) 3] \
        [[[$block findInst $name] getMaster] getName]]
}
foreach name [dict get $changes moved] {
    lassign $place_before($name) x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    puts $handle [format "moved    %-60s %8.3f %8.3f um" $name \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}
foreach name [dict get $changes removed] { puts $handle "removed  $name" }
close $handle

# ------------------------------------------------------------------------------
# Count against the base
# ------------------------------------------------------------------------------

# Added and moved cells of every round so far, each name once, against the
# base's standard cells (eco/base_cells.py)
set base_cells $::env(BASE_CELLS)
foreach name [concat [dict get $changes added] [dict get $changes moved]] { set counted($name) 1 }
foreach list $::env(PRIOR_LISTS) {
    set stream [open $list]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(added|moved)\s+(\S+)} $line -> kind name]} { set counted($name) 1 }
    }
    close $stream
}
set total [array size counted]
set share [expr {100.0 * $total / $base_cells}]
set handle [open $out_dir/count.rpt w]
puts $handle [format "round %s: added %d, resized %d, moved %d, removed %d, nets rerouted %d" $round \
    {*}[lmap key {added resized moved removed} { llength [dict get $changes $key] }] [llength $rerouted]]
puts $handle [format "all rounds: %d added or moved of %d base cells, %.3f %% (limit 2 %%)" \
    $total $base_cells $share]
close $handle
if {$share >= 2.0} { error "eco: $total added or moved cells, $share % of the base, reach the 2 % limit" }

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first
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
