# ==============================================================================
# route.tcl    Metal routing of the nets that r133c changed
# ==============================================================================

source [file join [file dirname [info script]] .. eco_lib.tcl]

set out_dir $::env(OUT_DIR)

read_db $::env(IN_DB)
source $out_dir/before.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------

# Every instance, fill and diodes included, keeps its master and place
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists place_before($name)] || $place_before($name) ne [inst_state $inst]} { lappend changed $name }
}
foreach name [array names place_before] {
    if {[$block findInst $name] eq "NULL"} { lappend changed $name }
}
if {[llength $changed] > 0} { error "r133c: cells added, moved, resized or removed: [lrange $changed 0 9]" }

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net whose pins changed loses its wire, and the detailed router connects
# it again with every other wire kept
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
set removed {}
foreach name [array names pins_before] {
    if {[$block findNet $name] eq "NULL"} { lappend removed $name }
}
puts "r133c: [llength $rerouted] nets to route, [llength $removed] nets removed"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc route_changed {tag} {
    global_route -congestion_iterations 50 -congestion_report_file $::out_dir/congestion_$tag.rpt
    detailed_route \
        -output_drc      $::out_dir/drc_$tag.rpt \
        -droute_end_iter $::droute_end_iter \
        -or_seed         $::droute_seed \
        -verbose 1
}
route_changed 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# A diode would be an added cell. A gate pin over the ratio takes the
# nearest spare diode instead, whose tie net and the pin's net are routed
# again.
proc antenna_pins {file} {
    set found {}
    set net ""
    set pin ""
    foreach line [split [read [set handle [open $file]]] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} { set pin "" }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst term]} { set pin [list $net $inst $term] }
        if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $found $pin] < 0} { lappend found $pin }
    }
    close $handle
    return $found
}

proc free_diodes {} {
    set out {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} { continue }
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [string match spare_*_tie* [$net getName]]} { lappend out $inst }
    }
    return $out
}

set diode_report {}
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $out_dir/antenna_$round.rpt]
    if {$violations == 0} { break }
    foreach item [antenna_pins $out_dir/antenna_$round.rpt] {
        lassign $item net_name inst_name term
        set net  [$block findNet $net_name]
        set gate [[$block findInst $inst_name] findITerm $term]
        lassign [lrange [$gate getAvgXY] 1 2] x y
        set diode ""
        foreach candidate [free_diodes] {
            set box [$candidate getBBox]
            set gap [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$diode eq "" || $gap < $diode_gap} { set diode $candidate; set diode_gap $gap }
        }
        if {$diode eq ""} { error "r133c: no free spare diode for $net_name" }
        set tie [[$diode findITerm A] getNet]
        [$diode findITerm A] disconnect
        if {[$tie getWire] ne "NULL"} { odb::dbWire_destroy [$tie getWire] }

        # A tie net whose last diode is taken has only its driver left, which
        # the router cannot reach, so it goes as in apply.tcl
        if {[llength [lmap iterm [$tie getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] == 0} {
            lappend removed [$tie getName]
            odb::dbNet_destroy $tie
        }
        [$diode findITerm A] connect $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend diode_report [format "%-20s %-40s %s/%s, %.0f um" [$diode getName] $net_name $inst_name $term \
            [expr {double($diode_gap) / [$block getDbUnitsPerMicron]}]]
    }
    route_changed [expr {$round + 1}]
}
# A gate that stays over the ratio once the diodes near it are taken gets
# both inputs of the nearest free spare xor2_1, within 40 um, on its net. Their gate
# area (0.89 um2, against 0.24 um2 for an inv_1 or nor2_1 input) lowers the
# ratio that the gate sees, and the spare's output stays open as before.
# Layer jumpers were tried here and the global route's estimate, which sees
# the diodes, never found a violation to repair (run r133c_1).
set gate_reach [expr {40 * [$block getDbUnitsPerMicron]}]
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas -report_file $out_dir/antenna_gate_$round.rpt] == 0} { break }
    foreach item [antenna_pins $out_dir/antenna_gate_$round.rpt] {
        lassign $item net_name inst_name term
        set net  [$block findNet $net_name]
        set gate [[$block findInst $inst_name] findITerm $term]
        lassign [lrange [$gate getAvgXY] 1 2] x y
        set extra ""
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_xor2_1"} { continue }
            set tie [[$inst findITerm A] getNet]
            if {$tie eq "NULL" || ![string match spare_*_tie* [$tie getName]]} { continue }
            set box [$inst getBBox]
            set gap [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$extra eq "" || $gap < $extra_gap} { set extra $inst; set extra_gap $gap }
        }
        if {$extra eq "" || $extra_gap > $gate_reach} { error "r133c: no free spare xor2_1 near $inst_name for $net_name" }
        set tie [[$extra findITerm A] getNet]
        foreach pin {A B} {
            [$extra findITerm $pin] disconnect
            [$extra findITerm $pin] connect $net
        }
        if {[$tie getWire] ne "NULL"} { odb::dbWire_destroy [$tie getWire] }
        if {[llength [lmap iterm [$tie getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] == 0} {
            lappend removed [$tie getName]
            odb::dbNet_destroy $tie
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend diode_report [format "%-20s %-40s %s/%s, %.0f um (xor2_1 inputs)" [$extra getName] $net_name \
            $inst_name $term [expr {double($extra_gap) / [$block getDbUnitsPerMicron]}]]
    }
    route_changed gate_$round
}
if {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {
    write_db $out_dir/failed.odb
    error "r133c: antenna violations left after the diode and gate-area rounds, database in failed.odb"
}

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} { lappend rerouted $name }
}

set open {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open] > 0} { error "r133c: [llength $open] changed nets left unrouted: [lrange $open 0 9]" }

# ------------------------------------------------------------------------------
# Nets changed
# ------------------------------------------------------------------------------

set handle [open $out_dir/nets.txt w]
puts $handle "# generated by eco/r133c/route.tcl: nets of r133s that r133c changed (rerouted or removed)"
foreach name [lsort $rerouted] {
    puts $handle [format "%-9s %s" [expr {[info exists pins_before($name)] ? "rerouted" : "new"}] $name]
}
foreach name [lsort $removed] { puts $handle [format "%-9s %s" removed $name] }
close $handle

set handle [open $out_dir/diodes.txt w]
puts $handle "# generated by eco/r133c/route.tcl: spare diodes and spare gate inputs that r133c connects against antennas (spare, net, gate pin, distance)"
foreach line $diode_report { puts $handle $line }
close $handle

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
