# ==============================================================================
# cts.tcl    Clock trees, timing repair and clock reports
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $root/flow_l2/corners.tcl
source $root/flow_l2/fences.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(IN_DB)
set ::core_period_ns [lindex $slow_periods_ns 0]
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
# Pads, corners and fillers have no Liberty view in every corner
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} { set_dont_use $cells }
}

set block [ord::get_db_block]
set pad   [$block findInst u_pad_clk_core]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# about 1 ns ahead of the registers. Their clock pins are taken off before
# the tree is built and joined to register leaf nets afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} { continue }
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------

# Without balance delay the latest sinks of the tree were those of clock
# gates whose registers spread over up to 2.6 mm of half perimeter (the
# state-bank write data along the whole column at 3.15 ns on placement
# estimates, against 2.93 ns for the farthest ungated register), so the
# balance delayed every other branch to them. Each gate whose registers
# spread over more than the limit below is copied, and its registers are
# split between the copies by halving the longer side of their box, so that
# each copy drives one compact group from its centre. A copy has the gate's
# own enable and test inputs, so the gated clock is unchanged.
set gate_group_span 500.0

proc gate_groups {loads limit} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit || [llength $loads] < 2} { return [list $loads] }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [gate_groups [lrange $sorted $half end] $limit]]
}

set dbu_gate [$block getDbUnitsPerMicron]
set gate_copies 0
set split_gates 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} { continue }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} { continue }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {$x / double($dbu_gate)}] [expr {$y / double($dbu_gate)}]]
    }
    if {[llength $loads] < 2} { continue }
    set groups [gate_groups $loads $gate_group_span]
    if {[llength $groups] < 2} { continue }
    incr split_gates
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] "clock_gate_copy_$gate_copies"]
        set net  [odb::dbNet_create $block "clock_gate_copy_${gate_copies}_gclk"]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        if {[$gate getGroup] ne "NULL"} { [$gate getGroup] addInst $copy }
        set x 0.0
        set y 0.0
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
            set x [expr {$x + [lindex $load 1] / [llength $group]}]
            set y [expr {$y + [lindex $load 2] / [llength $group]}]
        }
        $copy setLocation [expr {round($x * $dbu_gate)}] [expr {round($y * $dbu_gate)}]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }

    # The gate itself moves to the centre of the group it keeps
    set x 0.0
    set y 0.0
    set kept [lindex $groups 0]
    foreach load $kept {
        set x [expr {$x + [lindex $load 1] / [llength $kept]}]
        set y [expr {$y + [lindex $load 2] / [llength $kept]}]
    }
    $gate setLocation [expr {round($x * $dbu_gate)}] [expr {round($y * $dbu_gate)}]
}
puts "clock gates: $split_gates split, $gate_copies copies added"
global_connect
detailed_placement -max_displacement $max_displacement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The builder puts its root buffer at the root of every tree, gated ones
# included, and at the last branch level, so it is given the branch buffer.
# Only the root buffer at the pad is a buf_16.
clock_tree_synthesis \
    -root_buf                     $cts_tree_buffer \
    -buf_list                     $cts_buffers \
    -tree_buf                     $cts_tree_buffer \
    -sink_clustering_buffer       $cts_leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_levels       $cts_cluster_levels \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size        $cts_gate_cluster_size \
    -macro_clustering_max_diameter $cts_gate_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -apply_ndr                    none

# ------------------------------------------------------------------------------
# Fanout of the tree
# ------------------------------------------------------------------------------

# At the root of a small gated tree the builder may hang 16 or 32 leaf
# buffers on one driver, past Liberty's fanout of 8. The loads of such a
# driver are split by location into groups of eight, each behind a buffer of
# its own.
proc split_clock_fanout {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} { continue }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} { continue }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
        }
        if {[llength $loads] <= $::cts_cluster_size} { continue }
        set groups [expr {([llength $loads] + $::cts_cluster_size - 1) / $::cts_cluster_size}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -integer -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lsort -integer -index 2 [lrange $loads $first [expr {$first + $size - 1}]]]
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr x $load_x
                incr y $load_y
            }
            set location [list [expr {$x / double([llength $group]) / $dbu}] [expr {$y / double([llength $group]) / $dbu}]]
            insert_buffer -buffer_cell $::cts_tree_buffer -load_pins $pins -location $location \
                -buffer_name clk_split -net_name clk_split
            incr split
        }
    }
    return $split
}
puts "clock fanout: [split_clock_fanout] split buffers"

# Root buffer
set pad_net [[$pad findITerm p2c] getNet]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set pad_box [$pad getBBox]
set root_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu) + 2.0}]
insert_buffer -buffer_cell $cts_root_buffer -net [$pad_net getName] \
    -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_root

# Register leaf nets of clk_core, found from the pad through buffers only
proc clock_leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_buf_} [$master getName]]} {
            set out [[$iterm getInst] findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend leaves {*}[clock_leaf_nets [$out getNet]]
            }
        } elseif {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
            set registers -1000000
        } elseif {[$master isSequential]} {
            incr registers
        }
    }
    if {$registers > 0} { lappend leaves $net }
    return $leaves
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set leaf_nets [clock_leaf_nets $pad_net]
puts "clk_core register leaf nets: [llength $leaf_nets]"
if {[llength $leaf_nets] == 0} { error "no register leaf net found on clk_core" }

# SRAM clock pins join the nearest leaf net that is under the fanout limit
foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaf_nets {
        if {[load_count $net] >= 8} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "no leaf net left for [[$pin getInst] getName]" }
    $pin connect $best
    puts [format "%s/A_CLK joins %s at %.0f um" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Trunk nets from the pad to the tree roots get double spacing. At double
# width the router left the trunk open at a buffer pin (route_2), so the
# width stays at the layer's own.
create_ndr -name $cts_trunk_rule -spacing {*2}
set pad_net [[$pad findITerm p2c] getNet]
set trunk_nets [list $pad_net]
set root_buffer ""
foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} { set root_buffer [$iterm getInst] }
}
puts "clk_core root buffer [$root_buffer getName] at [$root_buffer getLocation]"
set net [[$root_buffer findITerm X] getNet]
while {$net ne "NULL"} {
    lappend trunk_nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} { continue }
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
        }
    }
    set net $next
}
foreach net $trunk_nets {
    assign_ndr -ndr $cts_trunk_rule -net [$net getName]
}
puts "clk_core trunk: [join [lmap net $trunk_nets {$net getName}] {, }]"

# ------------------------------------------------------------------------------
# Tree sizing
# ------------------------------------------------------------------------------

# The balance below delays every branch to the slowest one, which is a gated
# branch: a buf_4 leaf feeds each clock gate, and behind it the gate's own
# tree. So the builder's buffers are sized before the balance, not on the
# routed tree: every buffer that drives tree cells (gates included) becomes
# a buf_16. A leaf drives at most eight sinks within 100 um and is a buf_4.
# The leaves were buf_8 up to run l2_route_3, 2,139 of them and 19,500 um2
# (0.45% of the core) more, for about 0.05 ns less insertion at slow.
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
        if {$drives_tree && $master ne "sg13g2_buf_16"} {
            $inst swapMaster [$db findMaster sg13g2_buf_16]
            incr branch
        } elseif {!$drives_tree && $master ne "sg13g2_buf_4"} {
            $inst swapMaster [$db findMaster sg13g2_buf_4]
            incr leaf
        }
    }
    puts "clock tree sized: $branch branch buffers to buf_16, $leaf leaf buffers to buf_4"
}
size_clock_tree

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

global_connect
join_fences
detailed_placement -max_displacement $max_displacement

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------

# The builder times the clock gates on a tree of their own, builds each gated
# net as a separate tree and balances none of them against the register
# tree. Delay buffers are added as high in the tree as the latest sink
# allows, until every sink at the slow corner lies within the balance window
# below the latest one.
source $root/flow_l2/clock_balance.tcl

# The balance reads global-route parasitics. On placement estimates, with
# the platform's clock wire figure, a long branch net reads several times
# its extracted delay, so in run l2_route_3 the balance left the gate
# branches 0.47 ns apart on the global route of the next stage and delayed
# the register tree's root by three buffers to meet them.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $stage_dir/balance_congestion.rpt

# Every pass balances to the latest sink of the first. Each pass's own
# latest crept up by 0.17 ns over eight passes, since the delay buffers load
# the nets that they split, and the insertion grew with it.
set clock_root_net [[$pad findITerm p2c] getNet]
set balance_buffers 0
for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
    estimate_parasitics -global_routing
    sta::find_requireds
    array unset span_of
    lassign [clock_span $clock_root_net] early latest
    if {$pass == 1} { set balance_target $latest }
    global_route -start_incremental
    set added [add_delay $clock_root_net $balance_target $cts_balance_window]
    global_route -end_incremental -congestion_report_file $stage_dir/balance_congestion_$pass.rpt
    incr balance_buffers $added
    puts [format "balance pass %d: sinks from %.3f to %.3f ns, %d buffers added" $pass $early $latest $added]
    if {$added == 0} { break }
}
puts "clk_core balance buffers: $balance_buffers"

global_connect
join_fences
detailed_placement -max_displacement $max_displacement

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc write_slack {file title} {
    set handle [open $file a]
    puts $handle $title
    foreach corner $::corner_names {
        puts $handle [format "  %-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    close $handle
}

set slack_report $stage_dir/slack.rpt
file delete $slack_report
write_slack $slack_report "built tree, before repair, $::core_period_ns ns"

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -skip_pin_swap
# Shift paths from each flop to the next one's SCD need hold repair too, so
# scan_en is freed for it and held again after
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

global_connect
join_fences
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
write_db $stage_dir/bsf_chip.odb

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------

set sinks [all_registers -clock clk_core -clock_pins]
set clock_report $stage_dir/clock.rpt
set handle [open $clock_report w]
puts $handle "clk_core sinks: [llength $sinks], of which SRAM clock pins: [llength $sram_clock_pins]"
close $handle

foreach corner $corner_names {
    tee -quiet -append -file $clock_report [list report_clock_latency -clocks clk_core -scenes $corner -digits 3]
    if {[catch {tee -quiet -append -file $clock_report [list report_clock_skew -scenes $corner -digits 3]} message]} {
        set handle [open $clock_report a]
        puts $handle "report_clock_skew failed at $corner: $message"
        close $handle
    }
}

# The arrival at each clock pin from the paths that start or end there, so
# that sinks behind the clock gates count alike
proc sink_arrivals {corner} {
    set arrivals [dict create]
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            if {[$end is_unconstrained]} { continue }
            set clock [$end target_clk]
            if {$clock eq "NULL" || [get_name $clock] ne "clk_core"} { continue }
            dict set arrivals [get_full_name [$end pin]] [$end target_clk_delay]
        }
    }
    return $arrivals
}

set handle [open $clock_report a]
foreach corner $corner_names {
    if {[catch {sink_arrivals $corner} arrivals]} {
        puts $handle "$corner arrival scan failed: $arrivals"
        continue
    }
    set low ""
    set high ""
    dict for {pin arrival} $arrivals {
        if {$low eq "" || $arrival < [lindex $low 1]} { set low [list $pin $arrival] }
        if {$high eq "" || $arrival > [lindex $high 1]} { set high [list $pin $arrival] }
    }
    puts $handle [format "%-5s clock arrival at %d endpoints: min %.3f ns (%s), max %.3f ns (%s), spread %.3f ns" \
        $corner [dict size $arrivals] [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0] \
        [expr {[lindex $high 1] - [lindex $low 1]}]]
    foreach pin $sram_clock_pins {
        set name [[$pin getInst] getName]/A_CLK
        if {[dict exists $arrivals $name]} {
            puts $handle [format "  %-5s %s %.3f ns" $corner $name [dict get $arrivals $name]]
        }
    }
}

# Buffers and levels from the pad
proc tree_depths {net depth} {
    global tree_buffers tree_levels
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
            if {[regexp {^sg13g2_(buf|inv)_} $master]} { dict incr tree_buffers $master }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    tree_depths [$out getNet] [expr {$depth + 1}]
                }
            }
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            dict incr tree_levels $depth
        }
    }
}

set tree_buffers [dict create]
set tree_levels  [dict create]
tree_depths $pad_net 0
set levels [lsort -integer [dict keys $tree_levels]]
puts $handle "clk_core buffers: [dict values $tree_buffers] ($tree_buffers)"
puts $handle "clk_core stages from the pad to a sink: [lindex $levels 0] to [lindex $levels end]"
foreach level $levels { puts $handle "  $level stages: [dict get $tree_levels $level] sinks" }

set worst_slew 0
set worst_slew_pin ""
foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin [get_full_name $pin] }
}
puts $handle [format "max clock pin slew over both corners: %.3f ns at %s" $worst_slew $worst_slew_pin]
close $handle

report_checks -path_delay max -to $worst_slew_pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $clock_report
tee -quiet -file $stage_dir/cells.rpt {report_cell_usage}

# ------------------------------------------------------------------------------
# Timing at both periods
# ------------------------------------------------------------------------------

foreach period $slow_periods_ns {
    set ::core_period_ns $period
    read_sdc $root/constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_slack $slack_report "repaired, propagated clocks, $period ns"
    set tag [string map {. p} $period]
    foreach corner $corner_names {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format end -digits 3 > $stage_dir/setup_${tag}_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format end -digits 3 > $stage_dir/hold_${tag}_$corner.rpt
    }
}

tee -quiet -file $stage_dir/area.rpt {report_design_area}
