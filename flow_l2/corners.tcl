# ==============================================================================
# corners.tcl    Timing corners and their Liberty views
# ==============================================================================

# Sourced after settings.tcl by every stage that times the design
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
