# ==============================================================================
# clock_stages.tcl    clk_core clock path stage by stage at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set database $::env(CLOCK_DB)
set spef     $::env(CLOCK_SPEF)
set sinks    [expr {[info exists ::env(CLOCK_SINK_PINS)] ? $::env(CLOCK_SINK_PINS) : ""}]
set report   [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) \
                  : "$root/build/clock_budget/stages_$corner.rpt"}]

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# Only this corner's views are read, as in the own clock check, and the
# derates are removed, so that every delay is nominal
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner" }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $database
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
source $platform/setRC.tcl
read_spef $spef
sta::find_requireds

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set pad   [$block findInst u_pad_clk_core]
if {$pad eq "NULL"} { error "no instance u_pad_clk_core" }

file mkdir [file dirname $report]
set handle [open $report w]

proc line {text} {
    puts $::handle $text
    puts $text
}

# ------------------------------------------------------------------------------
# Arrivals, names and wires
# ------------------------------------------------------------------------------

# Arrivals count from the same edge at the pad's input pin, as in the own
# check, which removes the board driver and the half period of the falling
# edge
proc arrival {name edge} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no timer pin $name" }
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL"} { return [expr {[$path arrival] * 1e9}] }
    }
    error "no clk_core arrival at $name ($edge)"
}

proc insertion {name edge} {
    return [expr {[arrival $name $edge] - $::pad_arrival($edge)}]
}

# Names in the database carry escaped brackets, the timer's do not
proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set walker [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    $walker begin $wire
    set length 0
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} { incr length [$shape getLength] }
        }
    }
    return [expr {$length / double($::dbu)}]
}

# Antenna diodes hang on some clock nets and are no load of the tree
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set pad_arrival(rise) [arrival u_pad_clk_core/pad rise]
set pad_arrival(fall) [arrival u_pad_clk_core/pad fall]

# ------------------------------------------------------------------------------
# Stages from the pad to a sink
# ------------------------------------------------------------------------------

# Each stage is a cell from its clock input to its output, then the net from
# that output to the next cell on the path. The tree holds buffers, delay
# cells and clock gates only, so an edge keeps its sense through every stage.
proc clock_stages {sink} {
    set slash [string last / $sink]
    set inst  [$::block findInst [string map {[ \\[ ] \\]} [string range $sink 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { error "no instance of $sink in the database" }
    set load [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
    if {$load eq "NULL"} { error "no pin $sink in the database" }
    set stages {}
    while {1} {
        set net [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[regexp {_inv} [[$inst getMaster] getName]]} {
            error "[$inst getName] inverts, and the stage delays assume that no cell does"
        }
        foreach pin {CLK A pad} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { break }
        }
        if {$input eq "NULL"} { error "no clock input on [$inst getName]" }
        set stages [linsert $stages 0 [list $input $driver $load]]
        if {$inst eq $::pad} { break }
        set load $input
    }
    return $stages
}

proc report_stages {title sink} {
    line ""
    line "$title: $sink"
    line [format "%5s %8s %8s  %6s %6s  %6s %6s  %5s %7s %7s %7s %-11s  %6s %6s  %-16s %s" \
        stage x y cell cell wire wire loads dist routed wire rule arrival arrival master instance]
    line [format "%5s %8s %8s  %6s %6s  %6s %6s  %5s %7s %7s %7s %-11s  %6s %6s  %-16s %s" \
        "" um um rise fall rise fall "" um um pF "" rise fall "" ""]
    line [format "%5s %8s %8s  %6s %6s  %6s %6s  %5s %7s %7s %7s %-11s  %6.3f %6.3f  %-16s %s" \
        0 "" "" "" "" "" "" "" "" "" "" "" 0 0 "" u_pad_clk_core/pad]

    set branched 0
    set trunk_wire(rise) 0.0
    set trunk_wire(fall) 0.0
    set trunk_cell(rise) 0.0
    set trunk_cell(fall) 0.0
    set trunk_distance 0.0
    set trunk_routed   0.0
    set trunk_stages   0
    set index 0
    foreach stage [clock_stages $sink] {
        lassign $stage input output load
        incr index
        set inst [$output getInst]
        set net  [$output getNet]
        lassign [$output getAvgXY] found out_x out_y
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr {(abs($load_x - $out_x) + abs($load_y - $out_y)) / double($::dbu)}]
        set routed   [routed_length $net]
        set wire_pf  [expr {[[sta::find_net [string map {\\ {}} [$net getName]]] wire_capacitance $::scene max] * 1e12}]
        set rule     [$net getNonDefaultRule]
        set rule     [expr {$rule eq "NULL" ? "" : [$rule getName]}]
        set loads    [load_count $net]
        foreach edge {rise fall} {
            set at_input($edge)  [insertion [pin_name $input] $edge]
            set at_output($edge) [insertion [pin_name $output] $edge]
            set at_load($edge)   [insertion [pin_name $load] $edge]
            set cell($edge) [expr {$at_output($edge) - $at_input($edge)}]
            set wire($edge) [expr {$at_load($edge) - $at_output($edge)}]
        }
        line [format "%5d %8.1f %8.1f  %6.3f %6.3f  %6.3f %6.3f  %5d %7.0f %7.0f %7.3f %-11s  %6.3f %6.3f  %-16s %s" \
            $index [expr {$out_x / double($::dbu)}] [expr {$out_y / double($::dbu)}] \
            $cell(rise) $cell(fall) $wire(rise) $wire(fall) $loads $distance $routed $wire_pf $rule \
            $at_load(rise) $at_load(fall) [[$inst getMaster] getName] [string map {\\ {}} [$inst getName]]]

        # Trunk: the stages up to the first net with more than one load
        if {!$branched} {
            foreach edge {rise fall} {
                set trunk_wire($edge) [expr {$trunk_wire($edge) + $wire($edge)}]
                set trunk_cell($edge) [expr {$trunk_cell($edge) + $cell($edge)}]
            }
            set trunk_distance [expr {$trunk_distance + $distance}]
            set trunk_routed   [expr {$trunk_routed + $routed}]
            incr trunk_stages
            if {$loads > 1} { set branched 1 }
        }
    }

    line [format "trunk to the first branch: %d stages, %.0f um driver to load, %.0f um routed" \
        $trunk_stages $trunk_distance $trunk_routed]
    foreach edge {rise fall} {
        line [format "  %-4s cells %.3f ns with the pad, wires %.3f ns, wire %.1f ps/mm driver to load, %.1f ps/mm routed" \
            $edge $trunk_cell($edge) $trunk_wire($edge) \
            [expr {$trunk_wire($edge) / $trunk_distance * 1e6}] [expr {$trunk_wire($edge) / $trunk_routed * 1e6}]]
    }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set sram_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} { continue }
    set name [pin_name [$inst findITerm A_CLK]]
    lappend sram_rows [list $name [insertion $name rise] [insertion $name fall]]
}
set sram_rows   [lsort -real -decreasing -index 2 $sram_rows]
set latest_sram [lindex $sram_rows 0 0]

set register_count  0
set latest_register ""
set latest_fall     0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact -index 0 $sram_rows $name] >= 0} { continue }
    incr register_count
    set fall [insertion $name fall]
    if {$latest_register eq "" || $fall > $latest_fall} {
        set latest_register $name
        set latest_fall     $fall
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

line "clk_core stages of $database"
line "corner $corner, parasitics $spef, nominal delays (no OCV derate)"
line "delays in ns from the same edge at u_pad_clk_core/pad"
line [format "pad input arrival: rise %.3f ns, fall %.3f ns (board driver, not counted)" \
    $pad_arrival(rise) $pad_arrival(fall)]
line [format "sinks: %d SRAM clock pins, %d register clock pins" [llength $sram_rows] $register_count]

line ""
line "SRAM clock pins by falling insertion"
line [format "  %6s %6s" rise fall]
foreach row $sram_rows {
    lassign $row name rise fall
    line [format "  %6.3f %6.3f  %s" $rise $fall $name]
}

if {$sinks eq ""} {
    report_stages "latest SRAM clock pin (falling)" $latest_sram
} else {
    foreach sink $sinks { report_stages "sink" $sink }
}
report_stages "latest register clock pin (falling)" $latest_register

close $handle
