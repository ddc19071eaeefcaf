# ==============================================================================
# check_ir.tcl    Static IR drop of VDD and VSS, typical corner
# ==============================================================================

# Run as
#   IN_DB=DATABASE OUT_DIR=DIR [IR_LIMIT=PCT] [IR_FAULT=south_feeds_only] \
#     openroad -exit -no_init -threads 3 scripts/check_ir.tcl
# Exit status 0 when both nets are within the limit, 1 above it, 2 when the
# analysis cannot run.

source [file join [file dirname [info script]] .. flow settings.tcl]

set supply_voltage 1.2
set limit_pct      [expr {[info exists ::env(IR_LIMIT)] ? double($::env(IR_LIMIT)) : 2.85}]
set period_ns      [expr {[info exists ::env(IR_PERIOD)] ? double($::env(IR_PERIOD)) : 7.8125}]
set fault          [expr {[info exists ::env(IR_FAULT)] ? $::env(IR_FAULT) : ""}]
set typical_itf    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
set rcx_rules      $platform/IHP_rcx_patterns.rules

# The sustained workload has no VCD or SAIF at gate level, so OpenSTA
# propagates activity from the inputs through the logic. Data inputs toggle
# at the rate of random data, one transition in two cycles. The reset and
# scan inputs are quiet, and test_mode and scan_en are held by case analysis.
set input_activity 0.5
set quiet_inputs   {rst_n scan_in_*}

set supply_pads {
    VDD sg13g2_IOPadVdd vdd
    VSS sg13g2_IOPadVss vss
}

proc fail_to_run {message} {
    puts "ERROR $message"
    exit 2
}

proc microns {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

if {$fault ni {"" south_feeds_only}} { fail_to_run "unknown fault $fault" }
foreach name {IN_DB OUT_DIR} {
    if {![info exists ::env($name)]} { fail_to_run "$name is not set" }
}
if {![file isfile $::env(IN_DB)]} { fail_to_run "no database at $::env(IN_DB)" }
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Design and typical corner
# ------------------------------------------------------------------------------

if {[catch {
    read_db $::env(IN_DB)
    define_corners typ
    read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -corner typ $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach sram $srams { read_liberty -corner typ $sram_views/lib/${sram}_typ_1p20V_25C.lib }
    set ::core_period_ns $period_ns
    set ::clock_tree_built 1
    read_sdc $root/constraints/func.sdc
    set_propagated_clock [all_clocks]
} result]} { fail_to_run "design load: $result" }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
puts "database   $::env(IN_DB)"
puts "corner     typ (stdcell typ_1p20V_25C, io typ_1p2V_3p3V_25C, SRAM typ_1p20V_25C)"

# ------------------------------------------------------------------------------
# Signal parasitics
# ------------------------------------------------------------------------------

# A routed database is extracted. A placed one falls back to the platform's
# wire estimate, which serves trial runs only. Note that read_spef drops the
# coupling caps to nodes of nets that share a name with an instance (the
# clock tree's clk_balance and clk_split nets), with a warning for each.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[catch {
    if {$routed} {
        define_process_corner -ext_model_index 0 typ
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $out_dir/typ.spef
        read_spef -corner typ $out_dir/typ.spef
        puts "parasitics extracted from the routing"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics estimated from placement (no detailed routing in the database)"
    }
} result]} { fail_to_run "parasitics: $result" }

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

if {[catch {
    set_power_activity -input -activity $input_activity
    set_power_activity -input_ports [get_ports $quiet_inputs] -activity 0
    tee -file $out_dir/power.rpt -quiet { report_power -digits 4 }
    set power_report [read [set channel [open $out_dir/power.rpt]]][close $channel]
} result]} { fail_to_run "power: $result" }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power]} {
    fail_to_run "no total in the power report"
}
puts [format "activity   inputs %.2f, %s quiet, propagated inside" $input_activity $quiet_inputs]
puts [format "power      %.1f mW, %.1f mA at %.2f V" [expr {1e3 * $total_power}] \
    [expr {1e3 * $total_power / $supply_voltage}] $supply_voltage]

# ------------------------------------------------------------------------------
# Grid resistance
# ------------------------------------------------------------------------------

# The LEF carries the kit's high-end sheet and via resistances, and the
# platform's layer RC is fitted to signal wires, so the grid takes the
# kit's typical values instead.
if {![file isfile $typical_itf]} { fail_to_run "no typical ITF at $typical_itf" }
set sheet_resistance [dict create]
if {[catch {
    set itf [read [set channel [open $typical_itf]]][close $channel]
    set ohm_per_meter_to_user [expr {[sta::unit_scale distance] / [sta::unit_scale resistance]}]
    set ohm_to_user           [expr {1.0 / [sta::unit_scale resistance]}]
    foreach {- name sheet} [regexp -all -inline -line {^CONDUCTOR\s+(\S+)\s+\{.*RPSQ=([0-9.]+)} $itf] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set width_m [expr {[$layer getWidth] / double($dbu) * 1e-6}]
        set_layer_rc -corner typ -layer $name -resistance [expr {$sheet / $width_m * $ohm_per_meter_to_user}]
        dict set sheet_resistance $name $sheet
    }
    foreach {- name cut} [regexp -all -inline -line {^VIA\s+(\S+)\s+\{.*RPV=([0-9.]+)} $itf] {
        if {[$tech findLayer $name] eq "NULL"} continue
        set_layer_rc -corner typ -via $name -resistance [expr {$cut * $ohm_to_user}]
        dict set sheet_resistance $name $cut
    }
} result]} { fail_to_run "grid resistance: $result" }
foreach name {Metal1 Metal5 TopMetal1 TopMetal2 Via1 Via4 TopVia1 TopVia2} {
    if {![dict exists $sheet_resistance $name]} { fail_to_run "no typical resistance of $name in the ITF" }
}
puts "resistance [join [lmap {name value} $sheet_resistance {format "%s %.4g" $name $value}] {, }] (ohm per square or cut)"

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Each supply pad feeds its net where the pad's strap lands on the pad's
# core-side bus pin. The feed is a terminal on the pin, so that the strap and
# its via array stay in the resistive network. The bond-pad terminals are
# removed from the loaded copy, because the solver would feed them as well.
proc pin_rects {inst pin} {
    set transform [$inst getTransform]
    set rects {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape isVia]} continue
            set low  [odb::new_Point [$shape xMin] [$shape yMin]]
            set high [odb::new_Point [$shape xMax] [$shape yMax]]
            $transform apply $low
            $transform apply $high
            lappend rects [list [[$shape getTechLayer] getName] \
                [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
                [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
        }
    }
    return $rects
}

proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc joined_by_via {net layer other x0 y0 x1 y1} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box xMax] <= $x0 || [$box xMin] >= $x1
                || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            if {[lsort [via_layers $box]] eq [lsort [list $layer $other]]} { return 1 }
        }
    }
    return 0
}

# A strap on the pin's own layer is taken first. A strap on another layer
# counts where a via array joins it to the pin, and the feed then stays on
# the pin.
proc landing {net inst pin} {
    set best {}
    set best_rank {0 0}
    foreach rect [pin_rects $inst $pin] {
        lassign $rect layer px0 py0 px1 py1
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
                set x0 [expr {max($px0, [$box xMin])}]
                set y0 [expr {max($py0, [$box yMin])}]
                set x1 [expr {min($px1, [$box xMax])}]
                set y1 [expr {min($py1, [$box yMax])}]
                if {$x1 <= $x0 || $y1 <= $y0} continue
                set strap_layer [[$box getTechLayer] getName]
                if {$strap_layer ne $layer && ![joined_by_via $net $layer $strap_layer $x0 $y0 $x1 $y1]} continue
                set rank [list [expr {$strap_layer eq $layer}] \
                    [expr {double($x1 - $x0) * ($y1 - $y0)}]]
                if {[lindex $rank 0] > [lindex $best_rank 0]
                    || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
                    set best [list $layer $x0 $y0 $x1 $y1 $strap_layer]
                    set best_rank $rank
                }
            }
        }
    }
    return $best
}

if {$fault ne ""} { puts "fault planted: $fault (feeds at the south pads only)" }
set misses 0
set feeds [dict create]
if {[catch {
    foreach {net_name master_name pin} $supply_pads {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "no net $net_name" }
        dict set feeds $net_name {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            set name [$inst getName]
            set feed [landing $net $inst $pin]
            if {$feed eq ""} {
                puts "MISS $name: no $net_name strap lands on its $pin pin"
                incr misses
                continue
            }
            lassign $feed layer x0 y0 x1 y1 strap_layer
            set used [expr {$fault ne "south_feeds_only" || [string match *_s $name]}]
            puts [format "feed       %-4s %-14s pin %-9s strap %-9s %9s %9s %9s %9s um%s" $net_name $name \
                $layer $strap_layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
                [expr {$used ? "" : "  (dropped)"}]]
            if {$used} { dict lappend feeds $net_name [list $layer $x0 $y0 $x1 $y1] }
        }
        if {[llength [dict get $feeds $net_name]] == 0} { error "no feed point on $net_name" }
    }

    foreach net_name [dict keys $feeds] {
        set net [$block findNet $net_name]
        set terms [$net getBTerms]
        foreach term $terms {
            foreach bpin [$term getBPins] { odb::dbBPin_destroy $bpin }
        }
        set term [expr {[llength $terms] ? [lindex $terms 0] : [odb::dbBTerm_create $net $net_name]}]
        foreach feed [dict get $feeds $net_name] {
            lassign $feed layer x0 y0 x1 y1
            set bpin [odb::dbBPin_create $term]
            odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
        }
    }
} result]} { fail_to_run "feed points: $result" }

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set results {}
foreach net_name [dict keys $feeds] {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VSS" ? 0.0 : $supply_voltage}]
}
# The solver lists the resistance of every layer at debug level 1, which is
# compared with the ITF below.
set_debug_level PSM resistance 1
foreach net_name [dict keys $feeds] {
    if {[catch {
        tee -file $out_dir/$net_name.rpt -quiet [list \
            analyze_power_grid -net $net_name -corner typ \
                -voltage_file $out_dir/${net_name}_voltage.csv \
                -error_file $out_dir/${net_name}_errors.rpt]
    } result]} { fail_to_run "analyze_power_grid $net_name: $result" }
    set report [read [set channel [open $out_dir/$net_name.rpt]]][close $channel]
    if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $report -> drop]
        || ![regexp -line {^Average IR drop\s*:\s*(\S+) V} $report -> average]} {
        fail_to_run "no IR drop in the report of $net_name"
    }
    dict for {name value} $sheet_resistance {
        if {![regexp -line "^\\s+$name: (\\S+) Ohm per" $report -> used] || abs($used - $value) > 0.01 * $value} {
            fail_to_run "the solver did not take the typical resistance of $name"
        }
    }
    if {[file exists $out_dir/${net_name}_errors.rpt] && [file size $out_dir/${net_name}_errors.rpt] > 0} {
        puts "MISS $net_name: unconnected grid shapes, see ${net_name}_errors.rpt"
        incr misses
    }

    # The report gives three digits, so the worst cell pin is read from the
    # voltage file at full precision, and the larger of the two is judged.
    set worst_pin {}
    set pin_drop -1.0
    if {[catch {
        set channel [open $out_dir/${net_name}_voltage.csv]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign [split $line ,] inst term layer x y voltage
            set here [expr {$net_name eq "VSS" ? $voltage : $supply_voltage - $voltage}]
            if {$here > $pin_drop} {
                set pin_drop $here
                set worst_pin [format "%s/%s at (%.1f, %.1f) um" $inst $term $x $y]
            }
        }
        close $channel
    } result]} { fail_to_run "voltage file of $net_name: $result" }
    if {$worst_pin eq ""} { fail_to_run "empty voltage file for $net_name" }
    set drop [expr {max($drop, $pin_drop)}]
    set drop_pct [expr {100.0 * $drop / $supply_voltage}]
    puts [format "average    %-4s %.2f mV" $net_name [expr {1e3 * $average}]]
    puts [format "worst pin  %-4s %.2f mV, %s" $net_name [expr {1e3 * $pin_drop}] $worst_pin]
    puts [format "IR_DROP %s %.3f %.2f" $net_name $drop_pct [expr {1e3 * $drop}]]
    lappend results $net_name $drop_pct
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach {net_name drop_pct} $results {
    if {$drop_pct > $limit_pct} {
        puts [format "MISS %s drop %.3f %% above %.3f %% of %.2f V" $net_name $drop_pct $limit_pct $supply_voltage]
        incr misses
    }
}
if {$misses > 0} {
    puts "IR FAIL ($misses misses)"
    exit 1
}
puts [format "IR PASS (both nets within %.3f %% of %.2f V)" $limit_pct $supply_voltage]
exit 0
