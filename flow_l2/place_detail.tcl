# ==============================================================================
# place_detail.tcl    Setup repair, legal placement and timing at both periods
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
# Legal placement and setup repair
# ------------------------------------------------------------------------------

# Global placement leaves some cells inside the channel fences, and the
# default search window can't move them out (DPL-0036)
join_fences
detailed_placement -max_displacement $max_displacement

# ------------------------------------------------------------------------------
# Channel registers at their pins
# ------------------------------------------------------------------------------

# The first legalization left the select gates and capture flops of state
# pair 2 in two bunches at the ends of its channel, although global
# placement had spread them, and the channel's horizontal tracks then
# overflowed by 234 at the first global route. Every select gate on a bank
# output and the flop behind it go to the x of that output pin, in the
# middle of the channel, and are legalized again from there.
set block [ord::get_db_block]
set moved 0
foreach group [$block getGroups] {
    if {![regexp {^state_pair_[0-9]$} [$group getName]]} { continue }
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set middle [expr {([$fence yMin] + [$fence yMax]) / 2}]
    foreach inst [$group getInsts] {
        if {![[$inst getMaster] isCore]} { continue }
        set pin_x ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            foreach other [[$iterm getNet] getITerms] {
                if {[[[$other getInst] getMaster] isBlock] && [$other isOutputSignal]} {
                    set pin_x [lindex [$other getAvgXY] 1]
                }
            }
        }
        if {$pin_x eq ""} { continue }
        $inst setLocation $pin_x $middle
        incr moved
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} { continue }
        foreach load [$out getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [$flop findITerm SCD] ne "NULL" && [$flop getGroup] eq $group} {
                $flop setLocation $pin_x [expr {$middle + [[$flop getMaster] getHeight]}]
                incr moved
            }
        }
    }
}
puts "channel registers: $moved cells moved to their bank pins"
if {$moved == 0} { error "no channel cell was moved to its pin" }

detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -skip_pin_swap
join_fences
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing at both periods
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach period $slow_periods_ns {
    set ::core_period_ns $period
    read_sdc $root/constraints/func.sdc
    set tag [string map {. p} $period]
    set report $stage_dir/timing_$tag.rpt
    set handle [open $report w]
    puts $handle "clk_core period $period ns, slow corner, placed, ideal clocks"
    puts $handle "wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $handle "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
    close $handle
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 3 >> $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
}

tee -quiet -file $stage_dir/area.rpt {report_design_area}
write_db $stage_dir/bsf_chip.odb
