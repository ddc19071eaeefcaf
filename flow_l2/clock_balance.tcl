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

# Unlike the tree stage's passes, a branch that has too little room for all
# the delay its early sinks need passes the rest down to its own branches
proc trim_delay {net latest} {
    global trim_window trim_step cts_balance_buffer dbu
    set added 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set below [clock_output $inst]
        if {$below eq "NULL"} { continue }
        lassign [clock_span $below] early late
        if {$early eq ""} { continue }
        set short [expr {$latest - $trim_window - $early}]
        if {$short <= 0} { continue }
        set count [expr {max(0, min(int(ceil($short / $trim_step)),
                                     int(($latest - $late) / $trim_step)))}]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set split_net [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cts_balance_buffer -load_pins $pin -location $location \
                -buffer_name clk_trim -net_name clk_trim_net
            if {$index == 0} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set first [[$other getInst] getName] }
                }
                lappend ::split_moves [list $split_net [$inst getName] [[$iterm getMTerm] getName] $first]
            }
        }
        incr added $count
        if {$short > $count * $trim_step} {
            incr added [trim_delay $below [expr {$latest - $count * $trim_step}]]
        }
    }
    return $added
}

# The trim's buffers stand at the pins that they now drive, so a split net
# keeps its extracted wire, which ends at the first buffer's input instead of
# the old load. The SPEF is rewritten to say so, since an estimate of such a
# net came up to 0.6 ns off its extraction.
proc write_spef_moved {source target moves} {
    set plain {s {string map {\\ {}} $s}}
    set by_net [dict create]
    foreach move $moves {
        lassign $move net inst pin buffer
        dict lappend by_net [apply $plain $net] [list [apply $plain $inst] $pin $buffer]
    }
    set names [dict create]
    set applied 0
    set current {}
    set in  [open $source r]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
                dict set names $id [apply $plain $name]
            } elseif {[regexp {^\*D_NET (\S+) } $line -> ref]} {
                set name [expr {[dict exists $names $ref] ? [dict get $names $ref] : [apply $plain $ref]}]
                set current [expr {[dict exists $by_net $name] ? [dict get $by_net $name] : {}}]
            } elseif {[string match {\*END*} $line]} {
                set current {}
            }
        }
        if {[llength $current] > 0 && [string first : $line] >= 0} {
            set words {}
            foreach word [split $line " "] {
                set colon [string last : $word]
                if {$colon > 0} {
                    set ref [string range $word 0 [expr {$colon - 1}]]
                    set term [string range $word [expr {$colon + 1}] end]
                    set owner [expr {[dict exists $names $ref] ? [dict get $names $ref] : [apply $plain $ref]}]
                    foreach move $current {
                        lassign $move inst pin buffer
                        if {$owner eq $inst && $term eq $pin} {
                            set word $buffer:A
                            incr applied
                        }
                    }
                }
                lappend words $word
            }
            set line [join $words " "]
        }
        puts $out $line
    }
    close $in
    close $out
    if {[llength $moves] > 0 && $applied < [llength $moves]} {
        error "eco: [llength $moves] trimmed pins, but only $applied references moved in the SPEF"
    }
    return [llength $moves]
}
