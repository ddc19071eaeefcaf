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
