# ==============================================================================
# eco_lib.tcl    Session setup and reports common to the ECO rounds
# ==============================================================================

source [file join [file dirname [info script]] .. flow_l2 settings.tcl]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The flow times two corners. The rounds add the typical one, so that every
# corner of the sign-off is seen, and read the sign-off's own extraction of
# the database into each.
set corner_names {slow typ fast}
dict set corner_libs typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_views/lib/${spectrum_sram}_typ_1p20V_25C.lib \
    $sram_views/lib/${state_sram}_typ_1p20V_25C.lib]
set corner_spefs [dict create \
    slow slow_1p08V_125C.spef \
    typ  typ_1p20V_25C.spef \
    fast fast_1p32V_m40C.spef]
source $root/flow_l2/corners.tcl

set eco_period_ns [expr {[info exists ::env(ECO_PERIOD)] ? $::env(ECO_PERIOD) : 7.5188}]

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# A repair session that adds buffers estimates every net from placement
# first, so that the new nets are timed. read_spef then replaces the
# estimate on every net that the extraction holds.
proc open_round {db spef_dir mode {repair 0} {estimate 0}} {
    read_db $db
    if {$repair} {
        source $::platform/setRC.tcl
        start_route_tracking
    }
    if {$estimate} { estimate_parasitics -placement }
    foreach corner $::corner_names {
        set spef $spef_dir/[dict get $::corner_spefs $corner]
        if {![file exists $spef]} { error "eco: no parasitics at $spef" }
        read_spef -corner $corner $spef
    }
    read_mode $mode
    foreach pattern $::dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} { set_dont_use $cells }
    }
}

# The global router follows every cell change of a repair session. Sizing
# on the routed database without it crashed in the router's change hook
# (GRouteDbCbk::instItermsDirty).
proc start_route_tracking {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

proc read_mode {mode} {
    set ::clock_tree_built 1
    set ::core_period_ns $::eco_period_ns
    switch $mode {
        func    { read_sdc $::root/constraints/func.sdc }
        shift   { read_sdc $::root/constraints/shift.sdc }
        default { error "eco: unknown mode $mode" }
    }
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------------------

# One line a corner with setup, hold and the count of failing endpoints,
# then the failing endpoints, the pulse-width and the electrical misses
proc write_misses {file title mode} {
    set handle [open $file w]
    puts $handle "$title"
    puts $handle "mode $mode, clk_core [expr {$mode eq {func} ? $::eco_period_ns : 40.0}] ns"
    puts $handle ""
    puts $handle [format "%-6s %9s %11s %6s   %9s %11s %6s   %5s" \
        corner "setup wns" "setup tns" ends "hold wns" "hold tns" ends width]
    set total 0
    foreach corner $::corner_names {
        set setup_ends [llength [failing_ends max $corner]]
        set hold_ends  [llength [failing_ends min $corner]]
        set width      [pulse_width_misses $corner]
        incr total [expr {$setup_ends + $hold_ends + $width}]
        puts $handle [format "%-6s %9.3f %11.3f %6d   %9.3f %11.3f %6d   %5d" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] $setup_ends \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner] $hold_ends \
            $width]
    }
    puts $handle ""
    puts $handle "timing misses: $total"
    foreach corner $::corner_names {
        foreach side {max min} {
            set ends [failing_ends $side $corner]
            if {[llength $ends] == 0} { continue }
            puts $handle ""
            puts $handle "[expr {$side eq {max} ? {setup} : {hold}}] misses, $corner"
            foreach end $ends { puts $handle "  $end" }
        }
    }
    puts $handle ""
    puts $handle "electrical misses"
    foreach corner $::corner_names {
        puts $handle "-- $corner"
        tee -quiet -variable text [list report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators]
        puts $handle [string trim $text]
    }
    close $handle
    return $total
}

# Endpoints below zero slack, with their slack, one path each
proc failing_ends {side corner} {
    set ends {}
    foreach path [sta::find_timing_paths -path_delay $side -scenes $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend ends [format "%8.3f  %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    }
    return $ends
}

proc pulse_width_misses {corner} {
    tee -quiet -variable text [list report_check_types -scenes $corner -min_pulse_width -violators]
    return [regexp -all -line {VIOLATED} $text]
}

# ------------------------------------------------------------------------------
# Placement snapshot
# ------------------------------------------------------------------------------

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]]
}

proc inst_state {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Pins of every signal net and place and master of every instance, as Tcl
# that the finishing session sources
proc write_snapshot {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        puts $handle [list set ::pins_before([$net getName]) [net_pins $net]]
    }
    foreach inst [$block getInsts] {
        puts $handle [list set ::place_before([$inst getName]) [inst_state $inst]]
    }
    close $handle
}
