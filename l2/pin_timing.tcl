# ==============================================================================
# pin_timing.tcl    Worst slack at the chip's pins by port group
# ==============================================================================

source [file join [file dirname [info script]] eco_lib.tcl]

open_round $::env(IN_DB) $::env(SPEF_DIR) func

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set groups {
    "spectrum input"  in  {spec_data[*] spec_valid spec_last}
    "spec_ready"      out {spec_ready}
    "result output"   out {res_data[*] res_valid res_last}
    "res_ready"       in  {res_ready}
    "ring input"      in  {ring_din ring_load}
    "ring_dout"       out {ring_dout}
}

proc worst {side corner direction ports} {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [sta::find_timing_paths -path_delay $side -scenes $corner \
                   $option [get_ports $ports] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { error "pin_timing: no $side path $option $ports at $corner" }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}

set handle [open $::env(OUT_RPT) w]
puts $handle "pin timing of $::env(IN_DB), clk_core $eco_period_ns ns, slack in ns"
puts $handle [format "%-16s %-4s %9s %9s %9s %9s %9s %9s" group dir \
    "slow set" "slow hold" "typ set" "typ hold" "fast set" "fast hold"]
foreach {name direction ports} $groups {
    set row [format "%-16s %-4s" $name $direction]
    foreach corner $corner_names {
        append row [format " %9.3f %9.3f" [worst max $corner $direction $ports] [worst min $corner $direction $ports]]
    }
    puts $handle $row
}
close $handle
