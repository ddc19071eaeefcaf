# ==============================================================================
# scan.tcl    Scan chains stitched by location after global placement
# ==============================================================================

# Sourced by place_global.tcl with the functional constraints read. Chains 0
# to 2 take the clk_core flops in three bands of equal count from south to
# north. Chain 3 takes the clk_if flops, a lockup latch on clk_if, then the
# clk_ring flops. Within a band the flops are visited in rows of about
# scan_strip flops, alternating west-east and east-west.

set block [ord::get_db_block]
set db    [ord::get_db]

proc flop_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops { lappend keyed [list $flop {*}[flop_xy $flop]] }
    set keyed [lsort -integer -index 2 $keyed]
    set order {}
    set reverse 0
    for {set first 0} {$first < [llength $keyed]} {incr first $strip} {
        set row [lsort -integer -index 1 [lrange $keyed $first [expr {$first + $strip - 1}]]]
        if {$reverse} { set row [lreverse $row] }
        foreach entry $row { lappend order [lindex $entry 0] }
        set reverse [expr {!$reverse}]
    }
    return $order
}

# A synchronizer's first stage must never be the last flop of a chain, nor
# the last clk_if flop ahead of the lockup latch, so the nearest other flop
# takes that place.
proc end_clear {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp {sync_q1|u_sync\.d\$} [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "scan: every flop of a chain is a synchronizer stage" }
    set flop  [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
    return $order
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
set domain_flops [dict create clk_core {} clk_if {} clk_ring {}]
foreach clock [dict keys $domain_flops] {
    foreach inst [all_registers -clock $clock -cells] {
        set flop [sta::sta_to_db_inst $inst]
        if {[[$flop getMaster] getName] ni $scan_masters} { continue }
        dict lappend domain_flops $clock $flop
    }
}

set scan_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_count }
}
set domain_count 0
dict for {clock flops} $domain_flops { incr domain_count [llength $flops] }
if {$domain_count != $scan_count} {
    error "scan: $scan_count scan flops, but $domain_count found on the three clocks"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

set core_flops [lsort -integer -index 1 [lmap flop [dict get $domain_flops clk_core] {
    list $flop [lindex [flop_xy $flop] 1]
}]]
set band [expr {([llength $core_flops] + 2) / 3}]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
    set members [lmap entry [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]] {
        lindex $entry 0
    }]
    lappend chains [end_clear [serpentine $members $scan_strip]]
}
set interface_order [end_clear [serpentine [dict get $domain_flops clk_if] $scan_strip]]
set ring_order      [end_clear [serpentine [dict get $domain_flops clk_ring] $scan_strip]]
lappend chains [concat $interface_order $ring_order]

# ------------------------------------------------------------------------------
# Lockup latch
# ------------------------------------------------------------------------------

# The latch is open while clk_if is low, so the clk_ring flop after it sees
# the last clk_if bit half a period late and the two trees may differ by up
# to that much in shift. Its reset is tied inactive.
set last_interface [lindex $interface_order end]
set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_3]
set tie   [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] scan_lockup_3_tie]
foreach inst [list $latch $tie] {
    $inst setLocation {*}[flop_xy $last_interface]
    $inst setPlacementStatus PLACED
}
set tie_net [odb::dbNet_create $block scan_lockup_3_reset_n]
[$tie findITerm [lindex $tie_high 1]] connect $tie_net
[$latch findITerm RESET_B] connect $tie_net
[$latch findITerm GATE_N] connect [[$last_interface findITerm CLK] getNet]
[$latch findITerm D] connect [[$last_interface findITerm Q] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_3_q]
[$latch findITerm Q] connect $latch_net

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Each scan output is gated by scan_en, so the output pads stay quiet in
# functional operation instead of following the chains' last flops into
# the board load.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set report [open $stage_dir/scan_chains.rpt w]
for {set chain 0} {$chain < 4} {incr chain} {
    set order [lindex $chains $chain]
    set source [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        if {$flop eq [lindex $ring_order 0]} {
            $scan_data connect $latch_net
        } else {
            $scan_data connect $source
        }
        set source [[$flop findITerm Q] getNet]
    }

    # The gate stands at the pad, so that the long route is the last flop's
    # output, which the repair can buffer, and not the gate's output, which
    # is constant in functional operation and so left alone
    set last [lindex $order end]
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
    set pad_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    lassign [$pad_pin getAvgXY] found pin_x pin_y
    set core [$block getCoreArea]
    set step [expr {2 * [$block getDbUnitsPerMicron]}]
    $gate setLocation [expr {max([$core xMin] + $step, min([$core xMax] - $step, $pin_x))}] \
                      [expr {max([$core yMin] + $step, min([$core yMax] - $step, $pin_y))}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $source
    $pad_pin disconnect
    set out_net [odb::dbNet_create $block scan_out_$chain\_gated]
    [$gate findITerm X] connect $out_net
    $pad_pin connect $out_net

    puts $report [format "chain %d length %d first %s last %s" $chain [llength $order] \
        [[lindex $order 0] getName] [$last getName]]
}
puts $report [format "lockup %s after %s before %s" [$latch getName] \
    [$last_interface getName] [[lindex $ring_order 0] getName]]
close $report

# The RTL's constant for the scan outputs now drives nothing
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 0 || [$net isSpecial]} { continue }
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Every SCD now carries another flop's output, the lockup latch or a port
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} { continue }
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
        error "scan: [$inst getName] still feeds itself"
    }
}
puts "scan: four chains stitched, lengths [lmap order $chains {llength $order}]"
