# ==============================================================================
# report.tcl    Timing misses of one mode at every corner
# ==============================================================================

source [file join [file dirname [info script]] eco_lib.tcl]

set mode $::env(ECO_MODE)
open_round $::env(IN_DB) $::env(SPEF_DIR) $mode

# Unannotated nets would be timed with no wire at all
tee -quiet -file $::env(OUT_RPT).annotation {report_parasitic_annotation}

set misses [write_misses $::env(OUT_RPT) $::env(ECO_TITLE) $mode]
puts "eco: $mode, $misses timing misses"
