# ==============================================================================
# eco.tcl    Functional repair on the routed design, extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $root/flow_l2/corners.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(IN_DB)
set ::core_period_ns [lindex $slow_periods_ns 0]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
# Changed clock nets are estimated with the platform's clock figure, which
# came within 0.1 ns of the extracted tree in route_3; the Metal4 and Metal5
# figures came 0.5 ns short in closure_1
source $platform/setRC.tcl
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} { set_dont_use $cells }
}

# The extracted parasitics alone at first. With placement estimates made
# before them, insert_buffer stops on EST-0104.
foreach corner $corner_names {
    read_spef -corner $corner $::env(IN_SPEF)
}

proc write_slack {title} {
    set handle [open $::stage_dir/slack.rpt a]
    puts $handle $title
    foreach corner $::corner_names {
        puts $handle [format "  %-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    close $handle
}
file delete $stage_dir/slack.rpt
write_slack "routed, extracted, before repair"

# ------------------------------------------------------------------------------
# Netlist before repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]]
}
# The routing session after this one compares against it
set handle [open $stage_dir/before.tcl w]
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    puts $handle [list set ::pins_before([$net getName]) [net_pins $net]]
}
foreach inst [$block getInsts] {
    puts $handle [list set ::place_before([$inst getName]) \
        [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]]
}
close $handle

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill counts as used area, so it comes out before anything is added
remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { error "eco: fill left after remove_fillers" }
}

# ------------------------------------------------------------------------------
# Clock skew trim
# ------------------------------------------------------------------------------

# The tree was balanced on placement estimates, and the extracted wires
# spread the sinks again. Early branches get delay buffers ahead of them,
# each branch only as many as leave its latest sink below the tree's latest,
# so the insertion delay does not grow. One pass on the extracted arrivals.
source $root/flow_l2/clock_balance.tcl
set eco_skew_window 0.30

# Each trim buffer is counted at its extracted delay. The tree stage's step
# of 0.10 ns left the trimmed tree late: the 49 trim buffers of run
# l2_route_2 read 0.096 to 0.244 ns (mean 0.138) at slow on the sign-off's
# extraction, and lane 0's branch, with four in its path, ended 0.10 ns
# later than the tree's latest sink before the trim.
set eco_trim_step 0.14
set dbu [$block getDbUnitsPerMicron]

# Unlike the tree stage's passes, a branch that has too little room for all
# the delay its early sinks need passes the rest down to its own branches
proc trim_delay {net latest} {
    global eco_skew_window eco_trim_step cts_balance_buffer dbu
    set added 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set below [clock_output $inst]
        if {$below eq "NULL"} { continue }
        lassign [clock_span $below] early late
        if {$early eq ""} { continue }
        set short [expr {$latest - $eco_skew_window - $early}]
        if {$short <= 0} { continue }
        set count [expr {max(0, min(int(ceil($short / $eco_trim_step)),
                                     int(($latest - $late) / $eco_trim_step)))}]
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
        if {$short > $count * $eco_trim_step} {
            incr added [trim_delay $below [expr {$latest - $count * $eco_trim_step}]]
        }
    }
    return $added
}

# The builder's buf_8 and buf_4 were chosen on placement estimates, and the
# extracted tree came out 0.5 ns later than estimated (closure_1). Every
# branch buffer of the builder goes to buf_16 and every leaf buffer to
# buf_8, which took the latest extracted arrival from 3.454 to 3.097 ns on
# the same database, and the trim then balances the faster tree.
proc size_clock_tree {} {
    set db [ord::get_db]
    set branch 0
    set leaf 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf_|clk_split)} [$inst getName]]} { continue }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} { continue }
        set drives_tree 0
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|s?lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
                set drives_tree 1
            }
        }
        set master [[$inst getMaster] getName]
        if {$drives_tree && $master eq "sg13g2_buf_8"} {
            $inst swapMaster [$db findMaster sg13g2_buf_16]
            incr branch
        } elseif {!$drives_tree && $master eq "sg13g2_buf_4"} {
            $inst swapMaster [$db findMaster sg13g2_buf_8]
            incr leaf
        }
    }
    puts "clock tree sized: $branch branch buffers to buf_16, $leaf leaf buffers to buf_8"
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

set split_moves {}
set clock_root_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
sta::find_requireds
lassign [clock_span $clock_root_net] early latest
puts [format "clock tree before sizing: sinks from %.3f to %.3f ns" $early $latest]
size_clock_tree
sta::find_requireds
array unset span_of
lassign [clock_span $clock_root_net] early latest
set trim_buffers [trim_delay $clock_root_net $latest]
puts [format "skew trim: sinks from %.3f to %.3f ns, %d buffers added" $early $latest $trim_buffers]

# From here the nets that the trim or the repair adds or changes are
# estimated from placement, and every other net keeps its extracted
# parasitics
set trimmed_spef $stage_dir/trimmed.spef
puts "skew trim: [write_spef_moved $::env(IN_SPEF) $trimmed_spef $split_moves] trimmed pins moved in the SPEF"
estimate_parasitics -placement
foreach corner $corner_names {
    read_spef -corner $corner $trimmed_spef
}
sta::find_requireds
array unset span_of
lassign [clock_span $clock_root_net] early latest
puts [format "skew trim: sinks from %.3f to %.3f ns after the trim" $early $latest]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The clock-gate copies' test input is constant in func, so the resizer
# leaves its net alone unless the input is freed. The routed database of run
# l2_route_1 read a slew of 5.8 ns there at the slow corner. A repair at the
# tree stage buffered 556 long wires across the die as well, and global
# routing then overflowed in 5,093 tiles of the state column (run
# l2_route_2), so the repair is made here on extracted wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $root/flow_l2/clock_slew.tcl
sharpen_clock_pins 0.20

# The sign-off's slow corner takes 1.12 times the extracted capacitance, so
# setup (recovery included) is repaired with the flow's margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_pin_swap

# Hold in both modes. Shift paths from each flop to the next one's SCD are
# repaired with scan_en freed, as at the clock-tree stage, and the scan
# inputs, whose tester hold budget is zero, with the shift constraints.
# The margin of 0.05 ns left 6 ps at the sign-off's fast corner with minimum
# RC (route_3), so it is 0.10 ns.
set eco_hold_margin 0.10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

# Hold buffers load the nets that they split, so slew and capacitance are
# repaired once more
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_slack "func repaired"

write_db $stage_dir/func.odb
