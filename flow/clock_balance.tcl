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

# Latest sink arrival below a net, through buffers only, so that branches
# behind a clock gate are left out
proc free_latest {net} {
    set late ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            set high [free_latest [clock_output $inst]]
        } elseif {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
            continue
        } elseif {[$master isSequential] || [$master isBlock]} {
            set high [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
        } else {
            continue
        }
        if {$high ne "" && ($late eq "" || $high > $late)} { set late $high }
    }
    return $late
}

# A clock gate whose branch ends later than the free registers is moved up
# to the net that feeds its driver, past full nets if need be, but never
# onto the trunk above the builder's own buffers. The gate delay and the
# tree below it then start earlier, so the gated registers need not set the
# insertion delay of the whole tree.
proc promote_clock_gates {limit} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} { continue }
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} { continue }
        lassign [clock_span [clock_output $inst]] early late
        if {$late eq "" || $late <= $limit} { continue }
        set target ""
        set up $net
        while {1} {
            set driver ""
            foreach iterm [$up getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]
                || ![regexp {^(clkbuf_|clk_split)} [$driver getName]]} { break }
            set up [[$driver findITerm A] getNet]
            if {[load_count $up] < $::cts_cluster_size} {
                set target $up
                break
            }
        }
        if {$target eq ""} { continue }
        $clock_pin disconnect
        $clock_pin connect $target
        incr moved
    }
    return $moved
}
