# ==============================================================================
# pdn.tcl    Core ring, straps, rails and SRAM grids of bsf_chip
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
file delete $stage_dir/failed.odb

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Drop estimate. A resistor model of the ring and straps, fed at the four VDD
# pads, drops about 15 mV (1.2 % of 1.2 V) at 200 mA, with 5 mV of that in
# the pad connections. That is 2.5 times the 79 mA that report_power gives at
# 10 % activity before wiring. The Metal1 rails add under 1 mV between straps
# 120 um apart. On a legalized trial placement at 143 mW (10 % activity,
# estimated wires), analyze_power_grid fed at the bond pads read 18.2 mV
# (1.5 %) on VDD and 16.8 mV (1.4 %) on VSS, most of it local. That leaves
# room below the 2.85 % target for the 4 % of extra current at 133 MHz and
# for a busier workload. TopMetal1 straps stay narrow because each rail
# crossing stacks vias through Metal2 to Metal5, which blocks vertical
# routing under the strap.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
    -extend_to_core_ring

# VDD and VSS straps alternate every half pitch, so the TopMetal2 pair stands
# well over 5 um apart.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $tm1_strap_width}] \
    -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $tm2_strap_width}] \
    -offset [expr {$strap_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs' supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins that the
# core grid does not reach. Metal5 straps cross every pin and meet the
# TopMetal1 straps above the bank.
define_pdn_grid -name sram_grid -macro -cells $srams -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Pad connections
# ------------------------------------------------------------------------------

# Each supply pad gets one strap from its bus pin nearest the core to its
# ring, found by query. pdngen's -connect_to_pads is not used: it reaches only
# pins that touch the pad's inner edge, which the kit's north and south
# buses miss by 2 um, and on the east and west it joins every pad, whose
# stubs then cut the TopMetal2 straps short of the ring. VDD runs into the
# outer ring on TopMetal2. VSS runs under the VDD ring into the inner one, on
# TopMetal1 north and south and on TopMetal2 east and west, where the pad's
# VSS bus is TopMetal1 only. A TopVia2 array joins the strap wherever it
# meets TopMetal1 of its own net, except over the grid's own arrays.
set pad_strap_width [expr {round($pad_strap_width * $dbu)}]
set pad_clearance   [expr {round(5.0 * $dbu)}]
set top_via2        [$tech findVia TopVia2EWNS]
set core_box        [$block getCoreArea]

proc pad_side {pad} {
    set box [[$::block findInst $pad] getBBox]
    if {[$box yMax] <= [$::core_box yMin]} { return south }
    if {[$box yMin] >= [$::core_box yMax]} { return north }
    if {[$box xMax] <= [$::core_box xMin]} { return west }
    return east
}

proc gap_to_core {rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {max([$::core_box xMin] - $x1, $x0 - [$::core_box xMax],
                      [$::core_box yMin] - $y1, $y0 - [$::core_box yMax])}]
}

proc core_facing_pin {pad pin layer} {
    set inst [$::block findInst $pad]
    set transform [$inst getTransform]
    set best {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne $layer} continue
            set low  [odb::new_Point [$shape xMin] [$shape yMin]]
            set high [odb::new_Point [$shape xMax] [$shape yMax]]
            $transform apply $low
            $transform apply $high
            set rect [list [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
                           [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
            if {$best eq "" || [gap_to_core $rect] < [gap_to_core [lindex $best 1]]} {
                set best [list $layer $rect]
            }
        }
    }
    if {$best eq ""} { error "$pad: no $pin pin on $layer" }
    return [lindex $best 1]
}

# The ring segment of the net on the pad's side, spanning the pad
proc ring_side {net pad} {
    set box [[$::block findInst $pad] getBBox]
    set side [pad_side $pad]
    set best {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} continue
            if {$side in {south north}} {
                if {[$shape xMin] > [$box xMin] || [$shape xMax] < [$box xMax]} continue
                set distance [expr {min(abs([$shape yMin] - [$box yMax]), abs([$box yMin] - [$shape yMax]))}]
            } else {
                if {[$shape yMin] > [$box yMin] || [$shape yMax] < [$box yMax]} continue
                set distance [expr {min(abs([$shape xMin] - [$box xMax]), abs([$box xMin] - [$shape xMax]))}]
            }
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [list [[$shape getTechLayer] getName] $rect]]
            }
        }
    }
    if {$best eq ""} { error "$pad: no $net ring beside the pad" }
    return [lindex $best 1]
}

# Slide the strap across the pin until it clears every other net's shapes on
# its layer by the wide-line spacing. Shapes of its own net may overlap the
# strap but otherwise keep the same distance, because a narrow gap between
# them is a notch. Straps run vertical on the north and south sides and
# horizontal on the east and west.
proc strap_position {net layer vertical low high start end} {
    set blockers {}
    foreach other [$::block getNets] {
        if {![$other isSpecial]} continue
        set own [expr {[$other getName] eq $net}]
        foreach swire [$other getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
                if {$vertical} {
                    lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] across0 across1 along0 along1
                } else {
                    lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] across0 across1 along0 along1
                }
                if {$along1 <= $start - $::pad_clearance || $along0 >= $end + $::pad_clearance} continue
                lappend blockers [list $across0 $across1 $own]
            }
        }
    }
    set middle [expr {($low + $high - $::pad_strap_width) / 2}]
    set step [expr {round(1.0 * $::dbu)}]
    for {set shift 0} {$shift <= ($high - $low) / 2} {incr shift $step} {
        foreach left [list [expr {$middle - $shift}] [expr {$middle + $shift}]] {
            set right [expr {$left + $::pad_strap_width}]
            if {$left < $low || $right > $high} continue
            set clear 1
            foreach blocker $blockers {
                lassign $blocker b0 b1 own
                if {$own && $left <= $b1 && $right >= $b0} continue
                if {$left < $b1 + $::pad_clearance && $right > $b0 - $::pad_clearance} { set clear 0; break }
            }
            if {$clear} { return $left }
        }
    }
    error "no clear place for a $net strap on $layer"
}

# TopVia2 arrays already in the block, as the boxes of their metal
proc top_via2_boxes {} {
    set boxes {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "TopMetal1"} continue
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# The grid has its own arrays where its straps cross the ring, and a pad
# strap can lie over one. No cut is placed within the cut spacing of such an
# array's metal, so the two arrays never merge or crowd, and the grid's own
# cuts make the connection there.
proc via_array {swire strap other} {
    lassign $strap sx0 sy0 sx1 sy1
    lassign $other ox0 oy0 ox1 oy1
    set x0 [expr {max($sx0, $ox0)}]
    set y0 [expr {max($sy0, $oy0)}]
    set x1 [expr {min($sx1, $ox1)}]
    set y1 [expr {min($sy1, $oy1)}]
    set pitch  [expr {round(2.0 * $::dbu)}]
    set margin [expr {round(1.0 * $::dbu)}]
    set cut_layer [$::tech findLayer TopVia2]
    set reach [expr {[$cut_layer getWidth] / 2 + [$cut_layer getSpacing]}]
    set existing [top_via2_boxes]
    set cuts 0
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
        for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
            set crowded 0
            foreach box $existing {
                lassign $box bx0 by0 bx1 by1
                if {$x + $reach > $bx0 && $x - $reach < $bx1 && $y + $reach > $by0 && $y - $reach < $by1} {
                    set crowded 1
                    break
                }
            }
            if {$crowded} continue
            odb::dbSBox_create $swire $::top_via2 $x $y STRIPE
            incr cuts
        }
    }
    return $cuts
}

set pad_straps {}
foreach {pad net pin pin_layer layer} {
    u_pad_vdd_s VDD vdd TopMetal2 TopMetal2
    u_pad_vdd_n VDD vdd TopMetal2 TopMetal2
    u_pad_vdd_e VDD vdd TopMetal2 TopMetal2
    u_pad_vdd_w VDD vdd TopMetal2 TopMetal2
    u_pad_vss_s VSS vss TopMetal1 TopMetal1
    u_pad_vss_n VSS vss TopMetal1 TopMetal1
    u_pad_vss_e VSS vss TopMetal1 TopMetal2
    u_pad_vss_w VSS vss TopMetal1 TopMetal2
} {
    set pin_rect [core_facing_pin $pad $pin $pin_layer]
    lassign [ring_side $net $pad] ring_layer ring_rect
    lassign $pin_rect px0 py0 px1 py1
    lassign $ring_rect rx0 ry0 rx1 ry1
    if {[pad_side $pad] in {south north}} {
        set start [expr {min($py0, $ry0)}]
        set end   [expr {max($py1, $ry1)}]
        set left  [strap_position $net $layer 1 $px0 $px1 $start $end]
        set strap [list $left $start [expr {$left + $pad_strap_width}] $end]
    } else {
        set start [expr {min($px0, $rx0)}]
        set end   [expr {max($px1, $rx1)}]
        set left  [strap_position $net $layer 0 $py0 $py1 $start $end]
        set strap [list $start $left $end [expr {$left + $pad_strap_width}]]
    }

    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE
    set cuts 0
    if {$ring_layer ne $layer} { incr cuts [via_array $swire $strap $ring_rect] }
    if {$pin_layer ne $layer}  { incr cuts [via_array $swire $strap $pin_rect] }
    lappend pad_straps [list $pad $net $layer {*}$strap $cuts]
}

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------

# The kit's recommended rule TM2.bR is outside the router's rules, so the
# grid's own TopMetal2 shapes are held to it here: a line wider than 5 um
# keeps 5 um from any other over a parallel run of more than 50 um.
set wide_width   [expr {round(5.0 * $dbu)}]
set wide_spacing [expr {round(5.0 * $dbu)}]
set wide_run     [expr {round(50.0 * $dbu)}]
set tm2 {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend tm2 [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set spacing_errors {}
set count [llength $tm2]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $tm2 $i] net_a ax0 ay0 ax1 ay1
    set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_width}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $tm2 $j] net_b bx0 by0 bx1 by1
        set wide_b [expr {min($bx1 - $bx0, $by1 - $by0) > $wide_width}]
        if {!$wide_a && !$wide_b} continue
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$run_x > 0 && $run_y > 0} continue
        if {$run_x > $wide_run && $run_y < 0 && -$run_y < $wide_spacing} {
            lappend spacing_errors [list $net_a $net_b x [expr {-$run_y}] $run_x]
        }
        if {$run_y > $wide_run && $run_x < 0 && -$run_x < $wide_spacing} {
            lappend spacing_errors [list $net_a $net_b y [expr {-$run_x}] $run_y]
        }
    }
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set report [open $stage_dir/pdn.rpt w]
puts $report "Pad straps (um)"
foreach strap $pad_straps {
    lassign $strap pad net layer x0 y0 x1 y1 cuts
    puts $report [format "  %-12s %-4s %-10s %9.3f %9.3f %9.3f %9.3f  %3d TopVia2 cuts" $pad $net $layer \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $cuts]
}
puts $report "TopMetal2 shapes checked: $count, spacing errors: [llength $spacing_errors]"
foreach error $spacing_errors {
    lassign $error net_a net_b axis spacing run
    puts $report [format "  %s to %s along %s: %.3f um apart over %.1f um" \
        $net_a $net_b $axis [expr {double($spacing) / $dbu}] [expr {double($run) / $dbu}]]
}

set failed {}
foreach net {VDD VSS} {
    set error_file $stage_dir/grid_$net.rpt
    file delete $error_file
    if {[catch {check_power_grid -net $net -error_file $error_file} result]} {
        lappend failed $net
        puts $report "check_power_grid $net: FAIL ($result)"
    } elseif {[file exists $error_file] && [file size $error_file] > 0} {
        lappend failed $net
        puts $report "check_power_grid $net: FAIL (see grid_$net.rpt)"
    } else {
        puts $report "check_power_grid $net: pass"
    }
}

# Every supply pin must be on its supply net.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 20} { puts $report "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
puts $report "unconnected supply pins: $floating"
close $report

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# A grid that fails is kept under another name for inspection only.
if {[llength $spacing_errors] > 0 || [llength $failed] > 0 || $floating > 0} {
    write_db $stage_dir/failed.odb
    error "power grid check failed, see $stage_dir/pdn.rpt"
}
write_db $stage_dir/bsf_chip.odb

# The image is drawn without a display, with Metal1 to Metal4 hidden so that
# the grid above the rows and macros shows.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2.0 \
    -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} \
    $stage_dir/floorplan.png
