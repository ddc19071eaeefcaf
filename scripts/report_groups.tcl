# ==============================================================================
# report_groups.tcl    Worst setup slack of each path group, one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   $::env(GROUP_CORNER)
set database $::env(GROUP_DB)
set spef     $::env(GROUP_SPEF)
set period   $::env(GROUP_PERIOD)

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $database
set ::core_period_ns $period
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

puts "groups corner $corner period $period database $database spef $spef"
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
