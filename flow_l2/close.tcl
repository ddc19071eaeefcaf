# ==============================================================================
# close.tcl    Last repair of the routed base on sign-off parasitics
# ==============================================================================

source [file join [file dirname [info script]] .. l2 eco_lib.tcl]

set out_dir $::env(OUT_DIR)
set mode    $::env(ECO_MODE)
set in_db   [expr {$mode eq "func" ? $::env(IN_DB) : "$out_dir/repaired_func.odb"}]
# The shift session reads the func session's trimmed parasitics where the
# clock trim below moved pins
set spef_dir [expr {$mode ne "func" && [file isdirectory $out_dir/trimmed] ? "$out_dir/trimmed" : $::env(SPEF_DIR)}]
# insert_buffer stops on EST-0104 once placement estimates were made ahead
# of the SPEF, so the func session reads the extracted parasitics alone
# until its buffers are in
open_round $in_db $spef_dir $mode 1 [expr {$mode ne "func"}]

# The resizer legalizes the cells that it adds, and with the fill in place a
# hold buffer left fill cells without a site (DPL-0036). The fill comes out
# here and eco/finish.tcl places it again.
remove_fillers
if {$mode eq "func"} { write_snapshot $out_dir/before.tcl }
write_misses $out_dir/start_$mode.rpt "routed base before the last repair" $mode

# The sign-off's slow parasitics already carry its 1.12 times the extracted
# capacitance, so the margins only cover the rerouting of the touched nets
set close_setup_margin 0.05
set close_hold_margin  0.03
set handle [open $out_dir/repair_$mode.rpt w]

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------

# Every driver over a slew or capacitance limit on its extracted wire is
# sized up where the kit has a stronger cell of its kind, and otherwise gets
# a buf_8 at its output pin. repair_design is not used here: it plans on
# placement estimates, which left a nand4_1 over 400 um at 2.95 ns
# (closure_3), and its fanout buffers came out over their own limit once
# routed.
proc limit_drivers {} {
    set drivers {}
    foreach corner $::corner_names {
        foreach check {-max_slew -max_capacitance} {
            tee -quiet -variable text [list report_check_types -scenes $corner $check -violators]
            foreach line [split $text \n] {
                if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { continue }
                if {[string match u_pad_* $pin]} { continue }
                set net [get_nets -quiet -of_objects [get_pins $pin]]
                if {$net eq ""} { continue }
                foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                    dict set drivers [get_full_name $driver] [get_full_name $net]
                }
            }
        }
    }
    return $drivers
}

proc stronger_cell {master} {
    if {![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> family size]} { return "" }
    foreach larger {2 4 8 16} {
        if {$larger <= $size} { continue }
        set cell [get_lib_cells -quiet */${family}_$larger]
        if {[llength $cell] > 0 && ![get_property [lindex $cell 0] dont_use]} { return ${family}_$larger }
    }
    return ""
}

proc repair_extracted_limits {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sized 0
    set buffered 0
    dict for {driver net} [limit_drivers] {
        set cell [get_cells -of_objects [get_pins $driver]]
        set stronger [stronger_cell [get_property $cell ref_name]]
        if {$stronger ne ""} {
            replace_cell $cell $stronger
            incr sized
            continue
        }
        lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
        # Buffer and net names need prefixes of their own: with one prefix a
        # buffer and a net came out with the same name, which no Verilog
        # reader accepts (closure_4)
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name close_limit_buf -net_name close_limit_net
        incr buffered
    }
    return [list $sized $buffered]
}

# ------------------------------------------------------------------------------
# Clock trim residue
# ------------------------------------------------------------------------------

# The routed stage's trim reads the routing stage's extraction, and its own
# rerouting can move a branch again. In run l2_route_3 the gate branch of
# state pair 3 came 0.43 ns earlier once the detailed router had taken its
# 3,000 um detour back to 1,725 um. Branches that the sign-off's extraction
# shows early get the rest here, the same way. The last round repairs
# timing alone: in run l2_route_4 the second round's trim delayed the launch
# of u_fma.s2_flush, and the sign-off's extraction after its reroute read
# -0.144 ns there against +0.063 ns on the round's own timing.
file delete -force $out_dir/trimmed
set trim_buffers 0
if {$mode eq "func" && $::env(CLOCK_TRIM)} {
    source $root/flow_l2/clock_balance.tcl
    set trim_window 0.30
    set trim_step   0.14
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set split_moves {}
    set clock_root_net [[[[ord::get_db_block] findInst u_pad_clk_core] findITerm p2c] getNet]
    sta::find_requireds
    lassign [clock_span $clock_root_net] early latest
    set trim_buffers [trim_delay $clock_root_net $latest]
    puts $handle [format "$mode clock trim: sinks from %.3f to %.3f ns, %d buffers added" $early $latest $trim_buffers]
    if {$trim_buffers > 0} {
        file mkdir $out_dir/trimmed
        foreach corner $::corner_names {
            set name [dict get $::corner_spefs $corner]
            write_spef_moved $::env(SPEF_DIR)/$name $out_dir/trimmed/$name $split_moves
        }
        set spef_dir $out_dir/trimmed
    }
}

if {$mode eq "func"} {
    lassign [repair_extracted_limits] sized buffered
    puts $handle "$mode extracted slew and capacitance: $sized drivers sized up, $buffered buffered"
    estimate_parasitics -placement
    foreach corner $::corner_names {
        read_spef -corner $corner $spef_dir/[dict get $::corner_spefs $corner]
    }
    if {$trim_buffers > 0} {
        sta::find_requireds
        array unset span_of
        lassign [clock_span $clock_root_net] early latest
        puts $handle [format "$mode clock trim: sinks from %.3f to %.3f ns after the trim" $early $latest]
    }
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

set setup_before [sta::worst_slack -max]
puts $handle [format "$mode setup wns before %7.3f ns" $setup_before]
# Buffers stay: a removed one takes away a net that the sign-off's SPEF
# names, which the shift session then reads on this session's netlist
# (STA-1650 on the net that close_1 removed)
if {$setup_before < $close_setup_margin} {
    repair_timing -setup -setup_margin $close_setup_margin -max_utilization $max_utilization \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
puts $handle [format "$mode setup wns after  %7.3f ns" [sta::worst_slack -max]]

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# In the shift session scan_en holds every scan multiplexer on its chain
# side, so flop-to-flop shift paths are repaired there
set hold_before [sta::worst_slack -min]
puts $handle [format "$mode hold wns before  %7.3f ns" $hold_before]
if {$hold_before < $close_hold_margin} {
    repair_timing -hold -hold_margin $close_hold_margin -max_utilization $max_utilization
}
puts $handle [format "$mode hold wns after   %7.3f ns" [sta::worst_slack -min]]
close $handle

write_misses $out_dir/end_$mode.rpt "routed base after the last repair, before routing" $mode
global_route -end_incremental -congestion_report_file $out_dir/congestion_$mode.rpt
write_db $out_dir/repaired_$mode.odb
