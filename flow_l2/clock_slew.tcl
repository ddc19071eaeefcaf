# ==============================================================================
# clock_slew.tcl    Clock drivers sized up for sharp clock edges
# ==============================================================================

# The sign-off holds clock slew to 150 ps at the typical corner, about
# 0.22 ns at the slow one, and 0.20 ns leaves margin. The buffer that drives
# a slower clock pin is taken one size up, up to buf_16, for a few passes.
proc sharpen_clock_pins {limit} {
    set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                   sg13g2_buf_8 sg13g2_buf_16}
    set total 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set upsized {}
        foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */GATE_N]] {
            if {[get_property $pin slew_max] <= $limit} { continue }
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
                -filter "direction == output"] 0]
            if {$driver eq ""} { continue }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set master [[$inst getMaster] getName]
            if {![dict exists $next_size $master] || [$inst getName] in $upsized} { continue }
            $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
            lappend upsized [$inst getName]
        }
        puts "clock slew pass $pass: [llength $upsized] drivers upsized"
        incr total [llength $upsized]
        if {[llength $upsized] == 0} { break }
    }
    return $total
}

# A flip-flop's clock pin far from a buf_16 gets a buf_8 of its own halfway
# along the wire, since its driver has no larger size. In run l2_signoff_5 a
# pin 400 um from its buf_16 read 192 ps at the typical corner. SRAM clock
# pins keep the tree's timing.
proc buffer_far_clock_pins {limit distance} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    foreach pin [all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
            -filter "direction == output"] 0]
        if {$driver eq ""} { continue }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} { continue }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set gap [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$gap <= $distance && [get_property $pin slew_max] <= $limit} { continue }
        set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location \
            -buffer_name clk_far_buf -net_name clk_far_net
        puts [format "far clock pin %s: %.0f um from its buf_16, buffered at %.0f %.0f um" \
            [get_full_name $pin] $gap {*}$location]
        incr added
    }
    return $added
}
