# ==============================================================================
# apply.tcl    Netlist edits of the r133c patch on r133m's free spares
# ==============================================================================

source [file join [file dirname [info script]] .. eco_lib.tcl]
package require json

set out_dir $::env(OUT_DIR)
set patch   [json::json2dict [read [open $::env(PATCH)]]]

open_round $::env(IN_DB) $::env(SPEF_DIR) func
write_snapshot $out_dir/before.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The database keeps the netlist's escapes on brackets
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "r133c: no instance $name in the database" }
    return $inst
}

proc iterm_xy {iterm} {
    return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------------------
# Start nets of the taps
# ------------------------------------------------------------------------------

# Each net of the patch that the start already has is found from its driver
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "r133c: [$inst getName]/$pin drives no net"
    }
    return [$iterm getNet]
}

set tap_net [dict create]
dict for {net tap} [dict get $patch taps] {
    if {[dict exists $tap driver]} {
        lassign [dict get $tap driver] inst_name pin
        dict set tap_net $net [output_net [find_inst $inst_name] $pin]
    } elseif {[dict exists $tap drivers]} {
        set found ""
        foreach driver [dict get $tap drivers] {
            lassign $driver inst_name pin
            set inst [$block findInst [db_name $inst_name]]
            if {$inst ne "NULL"} { set found [output_net $inst $pin]; break }
        }
        if {$found eq ""} { error "r133c: no driver of $net is left in the database" }
        dict set tap_net $net $found
    } else {
        error "r133c: tap $net on a port is not handled"
    }
}

# Nets that carry the same signal through buffers only, so that a new load
# can take the nearest copy of a distributed signal such as a reset
proc buffer_tree {net} {
    set out [list $net]
    for {set index 0} {$index < [llength $out]} {incr index} {
        foreach iterm [[lindex $out $index] getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { continue }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend out [$output getNet] }
            }
        }
    }
    return $out
}

proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [iterm_xy $iterm] }
    }
    foreach bterm [$net getBTerms] { return [lrange [$bterm getFirstPinLocation] 1 2] }
    error "r133c: net [$net getName] has no driver"
}

# The kit's Liberty allows a fanout of 8, on clock nets too, so a new load
# goes to the nearest copy that still has room. Antenna diodes are no load.
set max_fanout  8
set over_fanout {}

proc fanout {net} {
    return [llength [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? 1 : [continue]}
    }]]
}

proc nearest_net {nets xy} {
    set best ""
    foreach net $nets {
        if {[fanout $net] >= $::max_fanout} { continue }
        set gap [distance [driver_xy $net] $xy]
        if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
    }
    if {$best ne ""} { return $best }

    # With every copy full the nearest takes the load, and the repair
    # session buffers it
    foreach net $nets {
        set gap [distance [driver_xy $net] $xy]
        if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
    }
    lappend ::over_fanout [$best getName]
    return $best
}

# The top of a buffer tree, so that a net's copies can be found from any
# one of them
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return $net }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return $net }
        set net $input
    }
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Unused spares by master, those whose every signal pin is tied or open,
# since r133m's change already carries some. A used spare keeps its name,
# master and place.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        if {![string match spare_*_tie* [$net getName]]} { return 0 }
    }
    return 1
}
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_free $inst]} {
        dict lappend free_spares [[$inst getMaster] getName] $inst
    }
}

proc mterm_type {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} { error "r133c: $master has no pin $pin" }
    return [$mterm getIoType]
}

# Registers become spare scan flops and keep the RTL's names in the report
set new_registers [dict get $patch new_registers]
set scan_master [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1]
set cell_master [dict create]
foreach item [dict get $patch instances] {
    set name   [dict get $item name]
    set master [dict get $item cell]
    if {$name in $new_registers} {
        if {![dict exists $scan_master $master]} { error "r133c: no scan flop for $master ($name)" }
        set master [dict get $scan_master $master]
    }
    dict set cell_master $name $master
    dict set cell_pins $name [dict get $item pins]
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Each patch cell is first placed at the mean of the start's pins that it
# connects to, through the other patch cells where it has none, as in r133b.
# Distributed signals (resets, enables of many loads) pull nothing.
set anchors [dict create]
set links   [dict create]
dict for {name master} $cell_master {
    dict set anchors $name {}
    dict set links $name {}
}
proc anchor_of {net_key} {
    global tap_net
    set net [dict get $tap_net $net_key]
    if {[llength [$net getITerms]] > 24} { return "" }
    return [driver_xy $net]
}
dict for {name pins} $cell_pins {
    dict for {pin net} $pins {
        if {[dict exists $tap_net $net]} {
            set xy [anchor_of $net]
            if {$xy ne ""} { dict lappend anchors $name $xy }
        }
    }
}
set driver_of [dict create]
dict for {name pins} $cell_pins {
    dict for {pin net} $pins {
        if {[mterm_type [dict get $cell_master $name] $pin] eq "OUTPUT"} { dict set driver_of $net $name }
    }
}
foreach item [dict get $patch reconnect] {
    set load [find_inst [dict get $item instance]]
    set net  [dict get $item net]
    if {[dict exists $driver_of $net]} {
        dict lappend anchors [dict get $driver_of $net] [iterm_xy [$load findITerm [dict get $item pin]]]
    }
}
dict for {name pins} $cell_pins {
    dict for {pin net} $pins {
        if {$pin in {CLK RESET_B}} { continue }
        if {[mterm_type [dict get $cell_master $name] $pin] ne "INPUT"} { continue }
        if {[dict exists $driver_of $net] && [dict get $driver_of $net] ne $name} {
            dict lappend links $name [dict get $driver_of $net]
            dict lappend links [dict get $driver_of $net] $name
        }
    }
}

# A register on a gated branch of few sinks is also pulled to the middle of
# its siblings, where that branch's leaves lie
set siblings [dict get $patch clock_siblings]
foreach name $new_registers {
    set clock [dict get [dict get $cell_pins $name] CLK]
    set members [dict get $siblings $clock]
    if {[llength $members] > 100} { continue }
    set x 0
    set y 0
    foreach sibling $members {
        set xy [iterm_xy [[find_inst $sibling] findITerm CLK]]
        incr x [lindex $xy 0]
        incr y [lindex $xy 1]
    }
    set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set weight [expr {max(1, [llength [dict get $anchors $name]] + [llength [dict get $links $name]])}]
    for {set count 0} {$count < $weight} {incr count} { dict lappend anchors $name $centre }
}

set core [$block getCoreArea]
set place [dict create]
dict for {name points} $anchors {
    dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
proc relax {} {
    global anchors links place fixed
    for {set iteration 0} {$iteration < 200} {incr iteration} {
        dict for {name points} $anchors {
            if {[dict exists $fixed $name]} { continue }
            set all $points
            foreach other [dict get $links $name] { lappend all [dict get $place $other] }
            if {[llength $all] == 0} { continue }
            set x 0.0
            set y 0.0
            foreach point $all { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
            dict set place $name [list [expr {int($x / [llength $all])}] [expr {int($y / [llength $all])}]]
        }
    }
}

# Registers first, then the cells with the most pins on the start, each
# takes the nearest free spare of its master, and the rest settle again
# around the cells already taken
set fixed [dict create]
set cell_name [dict create]
set new_cells {}
relax
set order [lsort -command [list apply {{a b} {
    set ra [expr {[lsearch -exact $::new_registers $a] >= 0}]
    set rb [expr {[lsearch -exact $::new_registers $b] >= 0}]
    if {$ra != $rb} { return [expr {$rb - $ra}] }
    return [expr {[llength [dict get $::anchors $b]] - [llength [dict get $::anchors $a]]}]
}}] [dict keys $cell_master]]
# Spares are taken inside the box of the cone's fixed points widened by one
# cluster pitch, and outside it only where a master has run out there
set spare_pitch [expr {200 * $dbu}]
set fixed_x {}
set fixed_y {}
dict for {name points} $anchors {
    foreach point $points { lappend fixed_x [lindex $point 0]; lappend fixed_y [lindex $point 1] }
}
set cone_box [list [expr {[tcl::mathfunc::min {*}$fixed_x] - $spare_pitch}] [expr {[tcl::mathfunc::min {*}$fixed_y] - $spare_pitch}] \
                   [expr {[tcl::mathfunc::max {*}$fixed_x] + $spare_pitch}] [expr {[tcl::mathfunc::max {*}$fixed_y] + $spare_pitch}]]
proc in_cone_box {spare} {
    lassign [spare_xy $spare] x y
    lassign $::cone_box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc candidates {master} {
    set all [expr {[dict exists $::free_spares $master] ? [dict get $::free_spares $master] : {}}]
    set inside [lmap spare $all { expr {[in_cone_box $spare] ? $spare : [continue]} }]
    return [expr {[llength $inside] > 0 ? $inside : $all}]
}
proc spare_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "r133c: cone box [lmap value $cone_box { expr {$value / $dbu} }] um"

foreach name $order {
    set master [dict get $cell_master $name]
    set xy [dict get $place $name]
    set best ""
    foreach spare [candidates $master] {
        set box [$spare getBBox]
        set gap [distance [list [$box xMin] [$box yMin]] $xy]
        if {$best eq "" || $gap < $best_gap} { set best $spare; set best_gap $gap }
    }
    if {$best eq ""} { error "r133c: no free spare $master for $name" }
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    dict set cell_name $name $best
    lappend new_cells $best
    dict set fixed $name 1
    set box [$best getBBox]
    dict set place $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    relax
}

# The greedy choice runs out of a master near the cone and sends the last
# cells of a path to far clusters, which gave r133c_3 a path zigzagging
# across seven clusters. Moves to free spares and swaps between cells of one
# master then shorten the wire from each cell to its anchors and links.
proc wire_cost {name xy} {
    set cost 0
    foreach point [dict get $::anchors $name] { incr cost [distance $xy $point] }
    foreach other [dict get $::links $name] { incr cost [distance $xy [dict get $::place $other]] }
    return $cost
}
set improved_moves 0
for {set pass 0} {$pass < 20} {incr pass} {
    set moved 0
    foreach name $order {
        set master [dict get $cell_master $name]
        set here [dict get $place $name]
        set best_cost [wire_cost $name $here]
        set best ""
        foreach spare [candidates $master] {
            set cost [wire_cost $name [spare_xy $spare]]
            if {$cost < $best_cost} { set best_cost $cost; set best $spare }
        }
        if {$best ne ""} {
            dict set free_spares $master [concat [lsearch -all -inline -not -exact [dict get $free_spares $master] $best] \
                [list [dict get $cell_name $name]]]
            dict set cell_name $name $best
            dict set place $name [spare_xy $best]
            incr moved
        }
        foreach other $order {
            if {$other eq $name || [dict get $cell_master $other] ne $master} { continue }
            set there [dict get $place $other]
            set here  [dict get $place $name]
            set before [expr {[wire_cost $name $here] + [wire_cost $other $there]}]
            dict set place $name $there
            dict set place $other $here
            set after [expr {[wire_cost $name $there] + [wire_cost $other $here]}]
            if {$after < $before} {
                set spare [dict get $cell_name $name]
                dict set cell_name $name [dict get $cell_name $other]
                dict set cell_name $other $spare
                incr moved
            } else {
                dict set place $name $here
                dict set place $other $there
            }
        }
    }
    incr improved_moves $moved
    if {$moved == 0} { break }
}
set new_cells [dict values $cell_name]
puts "r133c: $improved_moves moves and swaps in [expr {$pass + 1}] passes shortened the cone's wires"

# ------------------------------------------------------------------------------
# Timing-driven choice
# ------------------------------------------------------------------------------

# The wire-length choice leaves long wires on spare nand2_1 and nor2_1
# outputs. In run r133c_5 four wires of 35 to 123 fF took 4.7 ns of the
# slowest path's 5.5 ns in the cone. place.py estimates each path from the
# registers' arrival at the slow corner to the required time at each pin
# that the patch reconnects, with the input slew of each stage, and anneals
# the choice of spares together with the spare buf_4 that drives each cone
# net, if any. In run r133c_6 the buffers were given out afterwards, first
# come, to nets that place.py had each reckoned with the same one, and an
# a21oi_1 was left driving 104 fF on the slowest path.
proc timer_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "r133c: no timer pin $name" }
    return $pin
}

proc latest_arrival {name} {
    set worst 0.0
    foreach vertex [[timer_pin $name] vertices] {
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
            if {$path ne "NULL" && [$path arrival] > $worst} { set worst [$path arrival] }
        }
    }
    return [expr {$worst * 1e9}]
}

sta::find_requireds
set cone_file $out_dir/place_cone.txt
set handle [open $cone_file w]
puts $handle "dbu $dbu"
puts $handle "box $cone_box"
dict for {name master} $cell_master {
    puts $handle "cell $name $master [[dict get $cell_name $name] getName]"
    dict for {pin net} [dict get $cell_pins $name] {
        puts $handle "pin $name $pin $net [mterm_type $master $pin]"
    }
}
dict for {net tap} [dict get $patch taps] {
    if {![dict exists $tap driver]} { continue }
    lassign [dict get $tap driver] inst_name pin
    puts $handle "tap $net [latest_arrival $inst_name/$pin]"
    puts $handle "fixed $net [driver_xy [dict get $tap_net $net]]"
}
foreach item [dict get $patch reconnect] {
    set pin_name "[dict get $item instance]/[dict get $item pin]"
    set slack [get_property [get_pins $pin_name] slack_max]
    set xy [iterm_xy [[find_inst [dict get $item instance]] findITerm [dict get $item pin]]]
    puts $handle "fixed [dict get $item net] $xy"
    puts $handle "end [dict get $item net] [expr {[latest_arrival $pin_name] + $slack}] $pin_name"
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_free $inst]} {
        puts $handle "free [$inst getName] [[$inst getMaster] getName] [spare_xy $inst]"
    }
}
close $handle

set chosen_file $out_dir/place_chosen.txt
puts [exec python3 [file join [file dirname [info script]] place.py] $cone_file $chosen_file]
set handle [open $chosen_file]
set chosen {}
set chosen_buffers {}
foreach line [split [string trim [read $handle]] \n] {
    switch [lindex $line 0] {
        cell    { lappend chosen [lrange $line 1 2] }
        buffer  { lappend chosen_buffers [lrange $line 1 2] }
        default { error "r133c: place.py wrote an unknown line: $line" }
    }
}
close $handle
if {[llength $chosen] != [dict size $cell_master]} { error "r133c: place.py chose [llength $chosen] spares" }
dict for {master spares} $free_spares {
    dict set free_spares $master [concat $spares [lmap name [dict keys $cell_master] {
        expr {[dict get $cell_master $name] eq $master ? [dict get $cell_name $name] : [continue]}
    }]]
}
foreach line $chosen {
    lassign $line name spare_name
    set spare [$block findInst $spare_name]
    set master [dict get $cell_master $name]
    if {$spare eq "NULL" || [[$spare getMaster] getName] ne $master} { error "r133c: $spare_name is no spare $master" }
    dict set cell_name $name $spare
    dict set place $name [spare_xy $spare]
}
dict for {name spare} $cell_name {
    set master [dict get $cell_master $name]
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $spare]
}
set new_cells [dict values $cell_name]

# The spares leave their ties. A tie net left without loads goes with its
# wire, and the tie cell's output stays open as before.
set released_ties {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} { continue }
        set net [$iterm getNet]
        if {![string match spare_*_tie* [$net getName]]} { error "r133c: [$inst getName] is not tied ([$net getName])" }
        $iterm disconnect
        if {[lsearch -exact $released_ties $net] < 0} { lappend released_ties $net }
    }
}
set removed_ties {}
foreach net $released_ties {
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] > 0} { continue }
    lappend removed_ties [$net getName]
    odb::dbNet_destroy $net
}

# Nets that the patch cells drive. Register outputs keep the RTL's names.
proc new_net_name {net} {
    if {[regexp {^_(\d+)_$} $net -> number]} { return r133c_net_$number }
    if {[string match r133c_* $net]} { return $net }
    return [db_name $net]
}

set new_net [dict create]
dict for {name inst} $cell_name {
    dict for {pin net} [dict get $cell_pins $name] {
        if {[mterm_type [dict get $cell_master $name] $pin] ne "OUTPUT"} { continue }
        set db_net_name [new_net_name $net]
        if {[$block findNet $db_net_name] ne "NULL"} { error "r133c: net $db_net_name exists already" }
        set db_net [odb::dbNet_create $block $db_net_name]
        [$inst findITerm $pin] connect $db_net
        dict set new_net $net $db_net
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Constants come from the nearest tie cell of the start
proc tie_net {value xy} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
    }
    if {[llength $nets] == 0} { error "r133c: no tie cell for $value" }
    return [nearest_net $nets $xy]
}

# A signal that the start carries through buffers only (a reset, say) is
# taken from its copy nearest the spare that still has room
dict for {name pins} $cell_pins {
    set inst [dict get $cell_name $name]
    set xy   [dict get $place $name]
    dict for {pin net} $pins {
        if {[[[$inst getMaster] findMTerm $pin] getIoType] ne "INPUT"} { continue }
        if {$pin eq "CLK"} { continue }
        if {[dict exists $new_net $net]} {
            set target [dict get $new_net $net]
        } elseif {[dict exists $tap_net $net] && [dict exists [dict get $patch taps $net] direct]} {
            set target [dict get $tap_net $net]
        } elseif {[dict exists $tap_net $net]} {
            set target [nearest_net [buffer_tree [tree_root [dict get $tap_net $net]]] $xy]
        } elseif {$net in {0 1}} {
            set target [tie_net $net $xy]
        } else {
            error "r133c: input $name/$pin on $net has no source"
        }
        [$inst findITerm $pin] connect $target
        lappend connection_report [format "%-60s %-6s %s" [$inst getName] $pin [$target getName]]
    }
}

# Pins of the start whose logic changed move to the new cone. A net of the
# start left without loads goes with its wire, and its driver's output stays
# open, since no cell may be removed.
set released_nets {}
foreach item [dict get $patch reconnect] {
    set load  [find_inst [dict get $item instance]]
    set iterm [$load findITerm [dict get $item pin]]
    set net   [dict get $item net]
    if {[dict exists $new_net $net]} {
        set target [dict get $new_net $net]
    } elseif {[dict exists $tap_net $net]} {
        set target [dict get $tap_net $net]
    } else {
        error "r133c: reconnected pin [dict get $item instance]/[dict get $item pin] has no source"
    }
    set old_net [$iterm getNet]
    lappend released_nets $old_net
    $iterm disconnect
    $iterm connect $target
    lappend connection_report [format "%-60s %-6s %s (was %s)" [$load getName] [dict get $item pin] \
        [$target getName] [$old_net getName]]
}

set opened {}
foreach net $released_nets {
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] > 0} { continue }
    foreach iterm [$net getITerms] { lappend opened "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# A new register joins a leaf net of the tree that clocks its siblings (the
# start's registers on the same clock net of the synthesis). Among the
# leaves with room and a sink within 80 um, the one with the earliest late
# arrival at its sinks is taken, since falling insertion is the tree's
# tightest figure. With none that near, the nearest leaf with room is
# taken, and with every leaf full, the nearest net above the leaves.
proc pin_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "r133c: no timer pin $name" }
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
            if {$path ne "NULL" && [$path arrival] > $worst} { set worst [$path arrival] }
        }
    }
    return [expr {$worst * 1e9}]
}

proc sink_arrival {inst} {
    return [pin_arrival "[string map {\\ {}} [$inst getName]]/CLK"]
}

sta::find_requireds
set leaf_radius [expr {80 * $dbu}]
set branch_nets [dict create]
set leaf_report {}

proc branch_leaves {clock} {
    global branch_nets siblings block
    if {[dict exists $branch_nets $clock]} { return [dict get $branch_nets $clock] }
    set leaves [dict create]
    foreach sibling [dict get $siblings $clock] {
        set other [$block findInst [db_name $sibling]]
        if {$other eq "NULL"} { continue }

        # Clock gates sit on leaves of their own, early by design, which
        # would put a register 0.4 ns ahead of the others (run r133m_1)
        if {[[$other getMaster] getName] eq "sg13g2_slgcp_1"} { continue }
        set net [[$other findITerm CLK] getNet]
        if {![dict exists $leaves [$net getName]]} {
            dict set leaves [$net getName] [list $net [sink_arrival $other] 0]
        }
    }
    if {[dict size $leaves] == 0} { error "r133c: no clock leaf on $clock" }

    # Nets above the leaves, up to the branch's gate or pad, take a sink
    # where the leaves are full, at their driver's arrival
    dict for {leaf_name item} $leaves {
        set net [lindex $item 0]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} { break }
            set input ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
            }
            if {$input eq "" || [dict exists $leaves [$input getName]]} { break }
            set arrival [pin_arrival "[string map {\\ {}} [[$driver getInst] getName]]/A"]
            dict set leaves [$input getName] [list $input $arrival 1]
            set net $input
        }
    }
    dict set branch_nets $clock $leaves
    return $leaves
}

# The best leaf with room, the nearest one, and the nearest net above them
proc pick_leaf {leaves xy} {
    global max_fanout leaf_radius
    set best ""
    set nearest ""
    set upper ""
    dict for {leaf_name item} $leaves {
        lassign $item net arrival level
        if {[fanout $net] >= $max_fanout} { continue }
        set gap ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set pin_gap [distance [iterm_xy $iterm] $xy]
            if {$gap eq "" || $pin_gap < $gap} { set gap $pin_gap }
        }
        if {$level > 0} {
            if {$upper eq "" || $gap < [lindex $upper 2]} { set upper [list $net $arrival $gap] }
            continue
        }
        if {$nearest eq "" || $gap < [lindex $nearest 2]} { set nearest [list $net $arrival $gap] }
        if {$gap > $leaf_radius} { continue }
        if {$best eq "" || $arrival < [lindex $best 1]} { set best [list $net $arrival $gap] }
    }
    if {$best eq ""} { set best $nearest }
    return [list $best $upper]
}

foreach name $new_registers {
    set inst [dict get $cell_name $name]
    set clock [dict get [dict get $cell_pins $name] CLK]
    lassign [pick_leaf [branch_leaves $clock] [dict get $place $name]] best upper
    if {$best eq ""} { set best $upper }
    if {$best eq ""} { error "r133c: every net of the clock branch of $name is at fanout $max_fanout" }
    lassign $best net arrival gap
    [$inst findITerm CLK] connect $net
    lappend leaf_report [format "%-56s %-44s %6.3f ns %7.1f um" [$inst getName] [$net getName] \
        $arrival [expr {double($gap) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The chains are traced from their scan_in pads as the chain check does:
# from a flop's Q through buffers and delay cells to the next SCD
proc scan_targets {net} {
    set out {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {$pin eq "SCD" || ($name eq "scan_lockup_3" && $pin eq "D")
            || ([string match scan_out_gate_* $name] && $pin eq "B")} {
            lappend out $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend out {*}[scan_targets [$output getNet]]
                }
            }
        }
    }
    return $out
}

# Flops of a chain in order, the lockup latch as the word "lockup"
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set order {}
    while {1} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} { error "r133c: chain $chain forks or stops after [lindex $order end]" }
        set inst [[lindex $targets 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} { break }
        lappend order [expr {[$inst getName] eq "scan_lockup_3" ? "lockup" : $inst}]
        set net [[$inst findITerm Q] getNet]
    }
    return $order
}

# Each new flop goes into a chain of its clock domain, ahead of
# the chain's flop nearest to the group; the ring-side bits go behind the
# lockup latch of chain 3, among the clk_ring flops
set groups [dict create \
    0 {u_core.u_control.st_waited*} \
    2 {u_core.u_ring.snapshot*} \
    3 {u_core.u_ring.status_image*}]
set scan_report {}
dict for {chain pattern} $groups {
    set members [lmap name $new_registers { expr {[string match $pattern $name] ? $name : [continue]} }]
    if {[llength $members] == 0} { continue }
    set x 0
    set y 0
    foreach name $members { incr x [lindex [dict get $place $name] 0]; incr y [lindex [dict get $place $name] 1] }
    set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]

    set order [trace_chain $chain]
    set start [expr {$chain == 3 ? [lsearch -exact $order lockup] + 2 : 1}]
    set before ""
    for {set index $start} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        set gap [distance [lrange [[$inst findITerm SCD] getAvgXY] 1 2] $centre]
        if {$before eq "" || $gap < $before_gap} { set before $inst; set before_gap $gap }
    }
    set before_xy [lrange [[$before findITerm SCD] getAvgXY] 1 2]
    set members [lsort -command [list apply {{xy a b} {
        expr {[distance [dict get $::place $b] $xy] - [distance [dict get $::place $a] $xy]}
    }} $before_xy] $members]

    set scan_in [[$before findITerm SCD] getNet]
    set enables [buffer_tree [tree_root [[$before findITerm SCE] getNet]]]
    [$before findITerm SCD] disconnect
    foreach name $members {
        set inst [dict get $cell_name $name]
        [$inst findITerm SCD] connect $scan_in
        [$inst findITerm SCE] connect [nearest_net $enables [dict get $place $name]]
        set scan_in [[$inst findITerm Q] getNet]
    }

    # The new flop sits on a leaf that may be early against its neighbour,
    # so its scan output reaches the neighbour through a spare delay cell
    set delay ""
    set target [lrange [[$before findITerm SCD] getAvgXY] 1 2]
    foreach spare [dict get $free_spares sg13g2_dlygate4sd3_1] {
        set box [$spare getBBox]
        set gap [distance [list [$box xMin] [$box yMin]] $target]
        if {$delay eq "" || $gap < $delay_gap} { set delay $spare; set delay_gap $gap }
    }
    if {$delay eq ""} { error "r133c: no free spare delay cell for chain $chain" }
    dict set free_spares sg13g2_dlygate4sd3_1 \
        [lsearch -all -inline -not -exact [dict get $free_spares sg13g2_dlygate4sd3_1] $delay]
    [$delay findITerm A] disconnect
    set delayed [odb::dbNet_create $block r133c_scan_delay_$chain]
    [$delay findITerm A] connect $scan_in
    [$delay findITerm X] connect $delayed
    [$before findITerm SCD] connect $delayed
    lappend new_cells $delay
    dict set cell_name r133c_scan_delay_$chain $delay
    set box [$delay getBBox]
    dict set place r133c_scan_delay_$chain [list [$box xMin] [$box yMin]]
    lappend scan_report "chain $chain: [llength $members] flops ahead of [$before getName], through [$delay getName]"
}

# Chain report in the flow's format, for the shift simulation
set handle [open $out_dir/scan_chains.rpt w]
set lockup_line ""
for {set chain 0} {$chain < 4} {incr chain} {
    set order [trace_chain $chain]
    set flops [lmap item $order { expr {$item eq "lockup" ? [continue] : $item} }]
    puts $handle "chain $chain length [llength $flops] first [[lindex $flops 0] getName]\
        last [[lindex $flops end] getName]"
    set at [lsearch -exact $order lockup]
    if {$at >= 0} {
        set lockup_line "lockup scan_lockup_3 after [[lindex $order [expr {$at - 1}]] getName]\
            before [[lindex $order [expr {$at + 1}]] getName]"
    }
    lappend scan_report "chain $chain length [llength $flops]"
}
puts $handle $lockup_line
close $handle

# ------------------------------------------------------------------------------
# Fanout and long wires
# ------------------------------------------------------------------------------

# A spare's own net gets the spare buf_4 that place.py chose for it, which
# then drives all of its loads, or none. A net of the start that takes new
# loads keeps them off its own wire when it was full before the patch or
# when they lie far from its driver, and takes a spare buf_4 only where one
# lies near the driver, since a buffer a cluster away adds a wire of its
# own. The other nets stay as they are, are listed, and are judged by the
# slew, capacitance and timing checks.
set long_wire    [expr {150 * $dbu}]
set buffer_reach [expr {40 * $dbu}]

proc net_span {iterms xy} {
    set span 0
    foreach iterm $iterms {
        set gap [distance [iterm_xy $iterm] $xy]
        if {$gap > $span} { set span $gap }
    }
    return $span
}

proc is_new {inst} { return [expr {[lsearch -exact $::new_cells $inst] >= 0}] }

proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"}]
}

set drive_buffers {}
set unbuffered {}
proc add_buffer {net loads xy reason} {
    global free_spares buffer_reach unbuffered
    set buffer ""
    foreach spare [dict get $free_spares sg13g2_buf_4] {
        set box [$spare getBBox]
        set gap [distance [list [$box xMin] [$box yMin]] $xy]
        if {$buffer eq "" || $gap < $buffer_gap} { set buffer $spare; set buffer_gap $gap }
    }
    if {$buffer eq "" || $buffer_gap > $buffer_reach} {
        lappend unbuffered [list [$net getName] [llength $loads] $reason]
        return
    }
    connect_buffer $net $loads $buffer $buffer_gap $reason
}

proc connect_buffer {net loads buffer buffer_gap reason} {
    global block new_cells cell_name place drive_buffers free_spares
    if {[lsearch -exact [dict get $free_spares sg13g2_buf_4] $buffer] < 0} {
        error "r133c: [$buffer getName] is no free spare buf_4"
    }
    dict set free_spares sg13g2_buf_4 [lsearch -all -inline -not -exact [dict get $free_spares sg13g2_buf_4] $buffer]
    set tie [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {[llength [lmap iterm [$tie getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] == 0} {
        lappend ::removed_ties [$tie getName]
        odb::dbNet_destroy $tie
    }
    set index [llength $drive_buffers]
    set branch [odb::dbNet_create $block r133c_drive_net_$index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend new_cells $buffer
    dict set cell_name r133c_drive_buf_$index $buffer
    set box [$buffer getBBox]
    dict set place r133c_drive_buf_$index [list [$box xMin] [$box yMin]]
    lappend drive_buffers [list [$buffer getName] [$net getName] [llength $loads] \
        [format "%.0f um from the driver" [expr {double($buffer_gap) / [$block getDbUnitsPerMicron]}]] $reason]
}

foreach item $chosen_buffers {
    lassign $item net_name buffer_name
    if {![dict exists $new_net $net_name]} { error "r133c: place.py buffers $net_name, which no cone cell drives" }
    set net [dict get $new_net $net_name]
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} { error "r133c: no spare $buffer_name" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set loads [lmap iterm [$net getITerms] { expr {[is_load $iterm] ? $iterm : [continue]} }]
    set box [$buffer getBBox]
    connect_buffer $net $loads $buffer [distance [list [$box xMin] [$box yMin]] [iterm_xy $driver]] "chosen by place.py"
}

set candidates {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $candidates $net] < 0} { lappend candidates $net }
    }
}
foreach net $candidates {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} { continue }
    if {[string match clknet* [$net getName]] || [string match *clk* [$net getName]]} { continue }
    set xy [iterm_xy $driver]
    set loads [lmap iterm [$net getITerms] { expr {[is_load $iterm] ? $iterm : [continue]} }]
    if {[is_new [$driver getInst]]} { continue }
    set new_loads [lmap iterm $loads { expr {[is_new [$iterm getInst]] ? $iterm : [continue]} }]
    if {[llength $new_loads] == 0} { continue }
    set full [expr {[llength $loads] > $max_fanout}]
    set far  [expr {[net_span $new_loads $xy] > $long_wire}]
    if {!$full && !$far} { continue }
    set moved $new_loads
    if {[llength $loads] - [llength $new_loads] + 1 > $max_fanout} {
        set old_loads [lmap iterm $loads { expr {[is_new [$iterm getInst]] ? [continue] : $iterm} }]
        set nearest ""
        foreach iterm $old_loads {
            set gap [distance [iterm_xy $iterm] $xy]
            if {$nearest eq "" || $gap < $nearest_gap} { set nearest $iterm; set nearest_gap $gap }
        }
        lappend moved $nearest
    }
    add_buffer $net $moved $xy [expr {$full ? "full before the patch" : "new loads far from the driver"}]
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# Every used spare and every net that the change touched, by name
set handle [open $out_dir/used.txt w]
puts $handle "# generated by eco/r133c/apply.tcl: spares of r133s that the mend of r133c uses, with the patch cell each carries"
dict for {name inst} $cell_name {
    set box [$inst getBBox]
    puts $handle [format "%-20s %-22s %-44s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $handle

set handle [open $out_dir/apply.rpt w]
puts $handle "# generated by eco/r133c/apply.tcl: the patch as applied to [file tail $::env(IN_DB)]"
puts $handle "spares used [llength $new_cells] ([llength $new_registers] registers), tie nets removed [llength $removed_ties]"
puts $handle ""
puts $handle "clock leaves of the new registers (late arrival at the leaf's sinks, distance to its nearest sink)"
foreach line $leaf_report { puts $handle "  $line" }
puts $handle ""
puts $handle "spare buffers on nets that are full or long (buffer, net, loads moved, place, reason)"
foreach item $drive_buffers { puts $handle [format "  %-20s %-40s %2d  %s, %s" {*}$item] }
puts $handle ""
puts $handle "full or long nets without a spare buffer near their driver (net, loads, reason)"
foreach item $unbuffered { puts $handle [format "  %-40s %2d  %s" {*}$item] }
puts $handle ""
puts $handle "scan chains"
foreach line $scan_report { puts $handle "  $line" }
puts $handle ""
puts $handle "outputs of the start left open (their nets had only the reconnected loads)"
foreach item $opened { puts $handle "  $item" }
puts $handle ""
puts $handle "tie nets removed with the last load"
foreach item $removed_ties { puts $handle "  $item" }
puts $handle ""
puts $handle "connections"
foreach line $connection_report { puts $handle "  $line" }
close $handle

write_db $out_dir/patched.odb
