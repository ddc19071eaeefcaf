# ==============================================================================
# mode_sdc.tcl    Constraints of one mode as the timer holds them
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# The written file carries the resolved period, so it needs no Tcl variable
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_db $::env(IN_DB)
set ::core_period_ns $::env(ECO_PERIOD)
set ::clock_tree_built 1
switch $::env(ECO_MODE) {
    func    { read_sdc $root/constraints/func.sdc }
    shift   { read_sdc $root/constraints/shift.sdc }
    default { error "mode_sdc: unknown mode $::env(ECO_MODE)" }
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)
