# ==============================================================================
# connect.tcl    Reroute of nets that the extraction finds open
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $root/flow_l2/corners.tcl

set stage_dir $::env(STAGE_DIR)
set step      $::env(CONNECT_STEP)
file mkdir $stage_dir

read_db $::env(IN_DB)

# Nets whose drivers the extraction reaches for some loads and not for others
proc open_nets {spef report} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    tee -quiet -file $report {report_parasitic_annotation -report_unannotated}
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -regexp $lines {^Found [0-9]+ partially unannotated drivers\.$}]
    if {$start < 0} {
        error "connect: no count of partially annotated drivers in $report"
    }
    regexp {^Found ([0-9]+) } [lindex $lines $start] -> count
    set nets {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^ (\S+)$} $line -> driver]} {
            lappend nets [get_full_name [get_nets -of_objects [get_pins $driver]]]
        }
    }
    if {[llength $nets] != $count} {
        error "connect: $count partially annotated drivers counted, [llength $nets] read"
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Find
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so this session writes no database
if {$step eq "find"} {
    set nets [open_nets $stage_dir/find.spef $stage_dir/find_annotation.rpt]
    set handle [open $stage_dir/opens.txt w]
    foreach net $nets { puts $handle $net }
    close $handle
    puts "connect: [llength $nets] open nets"
    exit
}

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

# Run l2_rebuild_3 left tie net spare_6_0_tie1 in two pieces with three
# pins on neither, after an ECO route whose detailed router reported no
# violation. The open nets lose their wires and are routed again.
set handle [open $stage_dir/opens.txt]
set nets [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set block [ord::get_db_block]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "connect: net $name not found" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

if {[llength $nets] > 0} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $stage_dir/congestion.rpt
    detailed_route \
        -output_drc      $stage_dir/drc.rpt \
        -droute_end_iter $droute_end_iter \
        -or_seed         $droute_seed \
        -verbose 1
}
puts "connect: [llength $nets] nets rerouted"
write_db $stage_dir/bsf_chip.odb

# The written database is checked on an extraction of its own
set left [open_nets $stage_dir/check.spef $stage_dir/check_annotation.rpt]
if {[llength $left] > 0} {
    file delete $stage_dir/bsf_chip.odb
    error "connect: nets still open after the reroute: [join $left { }]"
}
