# ==============================================================================
# place_global.tcl    Timing-driven global placement and electrical repair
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

# ------------------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------------------

# No endpoint without a constraint, no register without a clock, no loop
set setup_report $stage_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
if {[file size $setup_report] > 0} {
    puts [read [open $setup_report]]
    error "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Every macro fixed, inside the core, clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "stage checks: [llength $macros] macros legal, no unconstrained endpoint"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Pads, SRAMs and the grid are fixed by now; only standard cells move.
global_placement \
    -density             $place_density \
    -pad_left            $cell_padding \
    -pad_right           $cell_padding \
    -timing_driven \
    -routability_driven

# ------------------------------------------------------------------------------
# Shared ties
# ------------------------------------------------------------------------------

# The floorplan gave every tied pin a tie of its own, 6,575 of them on the
# RESET_B pins of flops without a reset (47,700 um2, 1.4% of the core in run
# closure_3). Such flops within one 40 um square now share one tie among up
# to eight of them, the tie of the flop nearest their centre. Ties on macro
# pins stay one a pin.
set tie_share_bin   40.0
set tie_share_loads 8

proc share_reset_ties {} {
    set block [ord::get_db_block]
    set bin [expr {$::tie_share_bin * [$block getDbUnitsPerMicron]}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $::tie_high 0]} { continue }
        set net [[$inst findITerm [lindex $::tie_high 1]] getNet]
        if {$net eq "NULL"} { continue }
        set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm [lindex $::tie_high 1]]]
        if {[llength $loads] != 1} { continue }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] ne "RESET_B" || [[[$load getInst] getMaster] isBlock]} { continue }
        lassign [[$load getInst] getLocation] x y
        dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $inst $load $x $y]
    }

    set removed 0
    dict for {key members} $bins {
        set members [lsort -integer -index 2 [lsort -integer -index 3 $members]]
        for {set first 0} {$first < [llength $members]} {incr first $::tie_share_loads} {
            set group [lrange $members $first [expr {$first + $::tie_share_loads - 1}]]
            set center_x 0
            set center_y 0
            foreach member $group {
                set center_x [expr {$center_x + [lindex $member 2] / double([llength $group])}]
                set center_y [expr {$center_y + [lindex $member 3] / double([llength $group])}]
            }
            set kept [lindex [lsort -real -index end [lmap member $group {
                list {*}$member [expr {abs([lindex $member 2] - $center_x) + abs([lindex $member 3] - $center_y)}]
            }]] 0]
            set kept_net [[[lindex $kept 0] findITerm [lindex $::tie_high 1]] getNet]
            foreach member $group {
                lassign $member tie load
                if {$tie eq [lindex $kept 0]} { continue }
                set old_net [$load getNet]
                $load disconnect
                $load connect $kept_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                incr removed
            }
        }
    }
    return $removed
}
puts "shared ties: [share_reset_ties] reset ties removed"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $root/flow_l2/scan.tcl

# ------------------------------------------------------------------------------
# State-bank inputs
# ------------------------------------------------------------------------------

# Address, write data and the read and write enables go to all eight state
# banks. Each channel gets its own buffer on every such net, between the two
# pins that it drives and inside the channel's fence, so the banks' pins see
# 90 um of wire and the long route from control ends at buffer inputs.
set channel_buffers 0
foreach group [$block getGroups] {
    if {![regexp {^state_pair_([0-9])$} [$group getName] -> pair]} { continue }
    set banks {}
    foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set inst [$block findInst "u_core.g_state_bank\\\[$bank\\\].u_bank.u_sram"]
        if {$inst eq "NULL"} { error "state bank $bank not found" }
        lappend banks $inst
    }

    # The pair's pins by net; a net that reaches only this pair, such as a
    # tie, keeps its driver
    set pins_of [dict create]
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^A_(ADDR|DIN)\[|^A_(WEN|REN)$} [[$iterm getMTerm] getName]]} { continue }
            dict lappend pins_of [$net getName] $iterm
        }
    }
    dict for {name pins} $pins_of {
        set net [$block findNet $name]
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == [llength $pins]} { continue }

        set buffer [odb::dbInst_create $block [$db findMaster $channel_buffer] \
            "state_pair_${pair}_input_$channel_buffers"]
        set local [odb::dbNet_create $block "state_pair_${pair}_input_${channel_buffers}_net"]
        set y 0
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $local
            incr y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local

        set box [[lindex $pins 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
        incr channel_buffers
    }
}
puts "state-bank inputs: $channel_buffers channel buffers"
if {$channel_buffers == 0} { error "no state-bank input was buffered" }

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Ties were spread at the floorplan, so they can join the channel fences
estimate_parasitics -placement

# Pads keep their own buffers: the ports are the pads' outside pins.
# scan_en and test_mode are constant by case analysis in func, so the
# resizer would leave their nets unbuffered (7,662 scan enables, 152 ns of
# slew). They are freed for the electrical repair and held again after it.
unset_case_analysis [get_ports {scan_en test_mode}]

# Long nets get repeaters: the state words cross about 1,000 um from the
# channels to iteration control, and unbuffered they reach 3.8 ns of slew
repair_design \
    -slew_margin     $slew_margin \
    -cap_margin      $cap_margin \
    -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_fences

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
tee -quiet -file $stage_dir/area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/electrical.rpt
report_worst_slack -max -digits 3 > $stage_dir/slack.rpt
report_tns -digits 3 >> $stage_dir/slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt

write_db $stage_dir/bsf_chip.odb
