# ==============================================================================
# clock_check.tcl    clk_core insertion delay and skew at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set nominal  [expr {[info exists ::env(CLOCK_NOMINAL)] && $::env(CLOCK_NOMINAL) eq "1"}]

proc fail {message} {
    puts "clock_check error $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Design and one corner
# ------------------------------------------------------------------------------

# Only this corner's views are read. With two corners loaded the reported
# latencies mixed figures of both. The flow times slow and fast alone, so the
# typical views are named here.
dict set corner_libs typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_views/lib/${spectrum_sram}_typ_1p20V_25C.lib \
    $sram_views/lib/${state_sram}_typ_1p20V_25C.lib]
if {![dict exists $corner_libs $corner]} { fail "unknown corner $corner" }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $database
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$nominal} { unset_timing_derate }

source $platform/setRC.tcl
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics placement
} else {
    read_spef $spef
    set parasitics "spef $spef"
}
sta::find_requireds

puts "clock_check corner $corner"
puts "clock_check database $database"
puts "clock_check parasitics $parasitics"
puts "clock_check derates [expr {$nominal ? {none} : {sdc}}]"

# ------------------------------------------------------------------------------
# Sinks of the tree
# ------------------------------------------------------------------------------

# The walk follows every cell that is not a sink, and passes through the
# clock gates, whose own clock pins count as sinks. The database escapes
# brackets in names, and the timer's names have no escapes.
proc is_clock_pin {iterm} {
    global clock_pin_of
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists clock_pin_of($key)]} {
        set lib_pins [get_lib_pins -quiet */$key]
        set clock_pin_of($key) [expr {[llength $lib_pins] > 0 && [get_property [lindex $lib_pins 0] is_clock]}]
    }
    return $clock_pin_of($key)
}

proc walk {net} {
    global sinks tree_cells other_loads seen_nets sink_xy
    if {[info exists seen_nets([$net getName])]} { return }
    set seen_nets([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        set sink_xy($name) [lrange [$iterm getAvgXY] 1 2]
        if {[$master isBlock]} {
            if {[[$iterm getMTerm] getName] eq "A_CLK"} {
                lappend sinks(sram) $name
            } else {
                lappend other_loads $name
            }
            continue
        }
        if {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
            if {![is_clock_pin $iterm]} { lappend other_loads $name; continue }
            lappend sinks(gate) $name
        } elseif {[$master isSequential]} {
            if {[is_clock_pin $iterm]} {
                lappend sinks(register) $name
            } else {
                lappend other_loads $name
            }
            continue
        } else {
            incr tree_cells
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk [$out getNet] }
        }
    }
}

set block [ord::get_db_block]
set pad [$block findInst u_pad_clk_core]
if {$pad eq "NULL"} { fail "no instance u_pad_clk_core" }
set sinks(register) {}
set sinks(gate)     {}
set sinks(sram)     {}
set tree_cells  0
set other_loads {}
walk [[$pad findITerm p2c] getNet]

puts "clock_check sinks registers [llength $sinks(register)] clock_gates [llength $sinks(gate)] srams [llength $sinks(sram)]"
puts "clock_check tree_cells $tree_cells"
puts "clock_check other_loads [llength $other_loads] [lindex $other_loads 0]"

# The timer's own list of clk_core register and SRAM clock pins must equal
# what the walk found
set walked [lsort [concat $sinks(register) $sinks(sram)]]
set timed  [lsort [lmap pin [all_registers -clock clk_core -clock_pins] {get_full_name $pin}]]
if {$walked ne $timed} {
    set only_walked [lmap name $walked {expr {$name in $timed ? [continue] : $name}}]
    set only_timed  [lmap name $timed  {expr {$name in $walked ? [continue] : $name}}]
    fail "walk and timer disagree: [llength $only_walked] pins only walked ([lindex $only_walked 0]),\
        [llength $only_timed] only timed ([lindex $only_timed 0])"
}

# ------------------------------------------------------------------------------
# Arrival at every sink
# ------------------------------------------------------------------------------

# Insertion is the arrival at the sink less the arrival of the same edge at
# the clk_core pad's input pin. That removes the half period of paths from
# the falling edge, and also the board driver that the constraints put on
# the port, which lies outside the chip. The late figure comes from max
# paths and the early one from min paths, so both carry the constraints'
# derates unless they were removed.
proc pad_arrival {edge delay} {
    set pin [sta::find_pin u_pad_clk_core/pad]
    if {$pin eq "NULL"} { fail "no timer pin u_pad_clk_core/pad" }
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
        if {$path ne "NULL"} { return [$path arrival] }
    }
    fail "no clk_core arrival at the pad ($edge, $delay)"
}

proc insertion {pin_name edge delay} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { fail "no timer pin $pin_name" }
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
        if {$path eq "NULL"} { continue }
        set start [$path start_path]
        if {[get_full_name [$start pin]] ne "clk_core"} {
            fail "$pin_name $edge $delay arrival starts at [get_full_name [$start pin]]"
        }
        return [expr {([$path arrival] - [pad_arrival $edge $delay]) * 1e9}]
    }
    fail "no clk_core arrival at $pin_name ($edge, $delay)"
}

# Every sink kind on its own, then all of them together
proc span {names edge} {
    set low  {}
    set high {}
    foreach name $names {
        set early [insertion $name $edge min]
        set late  [insertion $name $edge max]
        if {$low eq "" || $early < [lindex $low 0]} { set low [list $early $name] }
        if {$high eq "" || $late > [lindex $high 0]} { set high [list $late $name] }
    }
    return [format "min %.4f %s max %.4f %s" {*}$low {*}$high]
}

foreach edge {rise fall} {
    foreach kind {register gate sram} {
        puts "clock_check kind $kind $edge [span $sinks($kind) $edge]"
    }
    puts "clock_check edge $edge [span [concat $sinks(register) $sinks(gate) $sinks(sram)] $edge]"
}
# Worst slew at a clock pin of any sink, both edges
set worst_slew 0.0
set worst_slew_pin ""
foreach name [concat $sinks(register) $sinks(gate) $sinks(sram)] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
    }
}
puts [format "clock_check slew %.4f %s" $worst_slew $worst_slew_pin]

# Every sink with its place and rising-edge insertion, for the tree picture
if {[info exists ::env(CLOCK_SINKS)]} {
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $::env(CLOCK_SINKS) w]
    set die_um [expr {[[$block getDieArea] dx] / double($dbu)}]
    puts $handle "kind,pin,x_um,y_um,rise_ns,die_um"
    foreach kind {register gate sram} {
        foreach name $sinks($kind) {
            lassign $sink_xy($name) x y
            puts $handle [format "%s,%s,%.2f,%.2f,%.4f,%.2f" $kind $name [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] [insertion $name rise max] $die_um]
        }
    }
    close $handle
}

puts "clock_check end"
