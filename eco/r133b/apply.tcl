# ==============================================================================
# apply.tcl    Netlist edits of the r133b patch on r133's database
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
    if {$inst eq "NULL"} { error "r133b: no instance $name in the database" }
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
        error "r133b: [$inst getName]/$pin drives no net"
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
        if {$found eq ""} { error "r133b: no driver of $net is left in the database" }
        dict set tap_net $net $found
    } else {
        error "r133b: tap $net on a port is not handled"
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
    error "r133b: net [$net getName] has no driver"
}

# The kit's Liberty allows a fanout of 8, on clock nets too, so a new load
# goes to the nearest copy that still has room
set max_fanout  8
set over_fanout {}

proc fanout {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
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
# New cells
# ------------------------------------------------------------------------------

# Registers become the scan flops of the flow's mapping and keep their RTL
# names. Cone cells and their nets take the prefix r133b_, since the
# synthesis numbers repeat names of the start.
set new_registers [dict get $patch new_registers]
set scan_master [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1]
set new_cells {}
set cell_name [dict create]
foreach item [dict get $patch instances] {
    set name   [dict get $item name]
    set master [dict get $item cell]
    if {$name in $new_registers} {
        if {![dict exists $scan_master $master]} { error "r133b: no scan flop for $master ($name)" }
        set master [dict get $scan_master $master]
        set db_inst_name [db_name $name]
    } else {
        set db_inst_name r133b[string trim $name _]
    }
    if {[$block findInst $db_inst_name] ne "NULL"} { error "r133b: instance $db_inst_name exists already" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $db_inst_name]
    if {$inst eq "NULL"} { error "r133b: no master $master" }
    lappend new_cells $inst
    dict set cell_name $name $inst
    dict set cell_pins $name [dict get $item pins]
}

# Nets that new cells drive: register outputs keep the RTL's names
proc new_net_name {net} {
    if {[regexp {^_(\d+)_$} $net -> number]} { return r133b_net_$number }
    return [db_name $net]
}

set new_net [dict create]
foreach inst $new_cells {
    set name [lindex [dict keys [dict filter $cell_name value $inst]] 0]
    dict for {pin net} [dict get $cell_pins $name] {
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL"} { error "r133b: [$inst getName] has no pin $pin" }
        if {[$mterm getIoType] ne "OUTPUT"} { continue }
        set db_net_name [new_net_name $net]
        if {[$block findNet $db_net_name] ne "NULL"} { error "r133b: net $db_net_name exists already" }
        set db_net [odb::dbNet_create $block $db_net_name]
        [$inst findITerm $pin] connect $db_net
        dict set new_net $net $db_net
    }
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the start's pins that it connects to,
# through the other new cells where it has none. Distributed signals
# (resets, enables of many loads) pull nothing.
set anchors [dict create]
set links   [dict create]
foreach inst $new_cells {
    set name [lindex [dict keys [dict filter $cell_name value $inst]] 0]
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
foreach item [dict get $patch reconnect] {
    set load [find_inst [dict get $item instance]]
    set xy [iterm_xy [$load findITerm [dict get $item pin]]]
    foreach {name pins} $cell_pins {
        foreach {pin net} $pins {
            if {$net eq [dict get $item net] && [dict exists $new_net $net]
                && [[[dict get $cell_name $name] getMaster] findMTerm $pin] ne "NULL"
                && [[[[dict get $cell_name $name] getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
                dict lappend anchors $name $xy
            }
        }
    }
}

# Links between new cells, both ways
set driver_of [dict create]
dict for {name pins} $cell_pins {
    set inst [dict get $cell_name $name]
    dict for {pin net} $pins {
        if {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} { dict set driver_of $net $name }
    }
}
dict for {name pins} $cell_pins {
    set inst [dict get $cell_name $name]
    dict for {pin net} $pins {
        if {$pin in {CLK RESET_B}} { continue }
        if {[[[$inst getMaster] findMTerm $pin] getIoType] ne "INPUT"} { continue }
        if {[dict exists $driver_of $net] && [dict get $driver_of $net] ne $name} {
            dict lappend links $name [dict get $driver_of $net]
            dict lappend links [dict get $driver_of $net] $name
        }
    }
}

# A register on a gated branch of few sinks is also pulled to the middle of
# its siblings, where that branch's leaves lie, as strongly as by all its
# logic together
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
for {set iteration 0} {$iteration < 200} {incr iteration} {
    dict for {name points} $anchors {
        set all $points
        foreach other [dict get $links $name] { lappend all [dict get $place $other] }
        if {[llength $all] == 0} { continue }
        set x 0.0
        set y 0.0
        foreach point $all { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set place $name [list [expr {int($x / [llength $all])}] [expr {int($y / [llength $all])}]]
    }
}
dict for {name xy} $place {
    set inst [dict get $cell_name $name]
    $inst setOrient R0
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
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
    if {[llength $nets] == 0} { error "r133b: no tie cell for $value" }
    return [nearest_net $nets $xy]
}

dict for {name pins} $cell_pins {
    set inst [dict get $cell_name $name]
    set xy   [dict get $place $name]
    dict for {pin net} $pins {
        if {[[[$inst getMaster] findMTerm $pin] getIoType] ne "INPUT"} { continue }
        if {$pin eq "CLK"} { continue }
        if {[dict exists $new_net $net]} {
            set target [dict get $new_net $net]
        } elseif {[dict exists $tap_net $net]} {
            set target [nearest_net [buffer_tree [dict get $tap_net $net]] $xy]
        } elseif {$net in {0 1}} {
            set target [tie_net $net $xy]
        } else {
            error "r133b: input $name/$pin on $net has no source"
        }
        [$inst findITerm $pin] connect $target
        lappend connection_report [format "%-60s %-6s %s" [$inst getName] $pin [$target getName]]
    }
}

# Pins of the start whose logic changed move to the new cone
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
        error "r133b: reconnected pin [dict get $item instance]/[dict get $item pin] has no source"
    }
    set old_net [$iterm getNet]
    lappend released_nets $old_net
    $iterm disconnect
    $iterm connect $target
    lappend connection_report [format "%-60s %-6s %s (was %s)" [$load getName] [dict get $item pin] \
        [$target getName] [$old_net getName]]
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# Cells of the start that drove only the reconnected pins now drive
# nothing. They are removed, back through their inputs, with their nets.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
    if {[regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set removed {}
set removed_nets {}
set candidates [lmap net $released_nets { net_driver $net }]
while {[llength $candidates] > 0} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {$inst eq "" || [lsearch -exact [lmap item $removed { lindex $item 2 }] $inst] >= 0} { continue }
    if {![is_dead $inst]} { continue }
    lappend removed [list [$inst getName] [[$inst getMaster] getName] $inst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        $iterm disconnect
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            lappend removed_nets [$net getName]
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs { lappend candidates [net_driver $net] }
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
    if {$pin eq "NULL"} { error "r133b: no timer pin $name" }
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
foreach name $new_registers {
    set inst [dict get $cell_name $name]
    set clock [dict get [dict get $cell_pins $name] CLK]
    if {![dict exists $branch_nets $clock]} {
        set leaves [dict create]
        foreach sibling [dict get $siblings $clock] {
            set other [$block findInst [db_name $sibling]]
            if {$other eq "NULL"} { continue }
            set net [[$other findITerm CLK] getNet]
            if {![dict exists $leaves [$net getName]]} {
                dict set leaves [$net getName] [list $net [sink_arrival $other] 0]
            }
        }
        if {[dict size $leaves] == 0} { error "r133b: no clock leaf for $name" }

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
    }
    set leaves [dict get $branch_nets $clock]
    set xy [dict get $place $name]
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
    if {$best eq ""} { set best $upper }
    if {$best eq ""} { error "r133b: every net of the clock branch of $name is at fanout $max_fanout" }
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
        if {[llength $targets] != 1} { error "r133b: chain $chain forks or stops after [lindex $order end]" }
        set inst [[lindex $targets 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} { break }
        lappend order [expr {[$inst getName] eq "scan_lockup_3" ? "lockup" : $inst}]
        set net [[$inst findITerm Q] getNet]
    }
    return $order
}

# Each group of new flops goes into a chain of its clock domain, ahead of
# the chain's flop nearest to the group; the ring-side bits go behind the
# lockup latch of chain 3, among the clk_ring flops
set groups [dict create \
    0 {u_core.u_control.st_passes*} \
    1 {u_core.u_control.st_failed*} \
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
    [$before findITerm SCD] connect $scan_in
    lappend scan_report "chain $chain: [llength $members] flops ahead of [$before getName]"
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

# A net of the start that takes new loads keeps them off its own wire when
# it was full before the patch or when they lie far from its driver: a
# buf_4 next to the driver takes the new loads. Where the buffer's input
# would take the net over the limit, the start's load nearest to the driver
# moves behind the buffer as well. A new cell's own net that runs far gets
# a buf_4 next to its driver for all its loads, since most of the kit's
# complex gates come in one size only.
set long_wire [expr {150 * $dbu}]

proc net_span {iterms xy} {
    set span 0
    foreach iterm $iterms {
        set gap [distance [iterm_xy $iterm] $xy]
        if {$gap > $span} { set span $gap }
    }
    return $span
}

proc is_new {inst} { return [expr {[lsearch -exact $::new_cells $inst] >= 0}] }

set drive_buffers {}
proc add_buffer {net loads xy reason} {
    global block db new_cells cell_name place drive_buffers connection_report
    set index [llength $drive_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] r133b_drive_buf_$index]
    set branch [odb::dbNet_create $block r133b_drive_net_$index]
    $buffer setOrient R0
    $buffer setLocation {*}$xy
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend new_cells $buffer
    dict set cell_name r133b_drive_buf_$index $buffer
    dict set place r133b_drive_buf_$index $xy
    lappend drive_buffers [list r133b_drive_buf_$index [$net getName] [llength $loads] $reason]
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
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[is_new [$driver getInst]]} {
        if {[net_span $loads $xy] > $long_wire} { add_buffer $net $loads $xy "long wire of a new cell" }
        continue
    }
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

set handle [open $out_dir/apply.rpt w]
puts $handle "# generated by eco/r133b/apply.tcl: the patch as applied to [file tail $::env(IN_DB)]"
puts $handle "added [llength $new_cells] cells ([llength $new_registers] registers), removed [llength $removed]"
puts $handle ""
puts $handle "clock leaves of the new registers (late arrival at the leaf's sinks, distance to its nearest sink)"
foreach line $leaf_report { puts $handle "  $line" }
puts $handle ""
puts $handle "buffers on nets that are full or long (buffer, net, loads moved, reason)"
foreach item $drive_buffers { puts $handle [format "  %-20s %-40s %2d  %s" {*}$item] }
puts $handle ""
puts $handle "scan chains"
foreach line $scan_report { puts $handle "  $line" }
puts $handle ""
puts $handle "removed cells of the start"
foreach item $removed { puts $handle [format "  %-40s %s" [lindex $item 0] [lindex $item 1]] }
puts $handle ""
puts $handle "connections"
foreach line $connection_report { puts $handle "  $line" }
close $handle

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every cell of the start is locked while the new ones find free sites, so
# that none of the start moves
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
filler_placement $fill_cells
global_connect

set handle [open $out_dir/places.rpt w]
puts $handle "# generated by eco/r133b/apply.tcl: new cells, first place and legal place (um)"
foreach inst $new_cells {
    set name [lindex [dict keys [dict filter $cell_name value $inst]] 0]
    lassign [dict get $place $name] x0 y0
    lassign [$inst getLocation] x1 y1
    puts $handle [format "%-56s %9.2f %9.2f   %9.2f %9.2f" [$inst getName] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $handle

# Names that r133's extraction holds and the patched netlist lacks
set handle [open $out_dir/removed.txt w]
foreach item $removed { puts $handle "instance [lindex $item 0]" }
foreach name $removed_nets { puts $handle "net $name" }
close $handle

write_db $out_dir/patched.odb
