# ==============================================================================
# clock_balance.tcl    Delay buffers ahead of early clock branches
# ==============================================================================

proc clock_arrival {pin_name} {
    set arrival ""
    foreach vertex [[get_pins $pin_name] vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} { set arrival [expr {[$path arrival] * 1e9}] }
    }
    return $arrival
}

proc clock_output {inst} {
    if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]]} { return "NULL" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Earliest and latest sink arrival below a net
proc clock_span {net} {
    global span_of
    if {[info exists span_of($net)]} { return $span_of($net) }
    set early ""
    set late ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set below [clock_output $inst]
        if {$below ne "NULL"} {
            lassign [clock_span $below] low high
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            set low [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
            set high $low
        } else {
            continue
        }
        if {$low eq ""} { continue }
        if {$early eq "" || $low < $early} { set early $low }
        if {$late eq "" || $high > $late} { set late $high }
    }
    set span_of($net) [list $early $late]
    return $span_of($net)
}

# Delay goes in front of the highest branch whose latest sink leaves room
# for it; where there is no room, the branches below are tried
proc add_delay {net latest window} {
    global cts_balance_step cts_balance_buffer dbu
    set added 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set below [clock_output $inst]
        if {$below eq "NULL"} { continue }
        lassign [clock_span $below] early late
        if {$early eq ""} { continue }
        set short [expr {$latest - $window - $early}]
        if {$short <= 0} { continue }
        set count [expr {min(int(ceil($short / $cts_balance_step)), int(($latest - $late) / $cts_balance_step))}]
        if {$count < 1} {
            incr added [add_delay $below $latest $window]
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cts_balance_buffer -load_pins $pin -location $location \
                -buffer_name clk_balance -net_name clk_balance
        }
        incr added $count
    }
    return $added
}
