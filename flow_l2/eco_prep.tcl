# ==============================================================================
# eco_prep.tcl    Net names and extracted parasitics for the ECO
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)

# A SPEF reader takes NAME:N for pin N of instance NAME, so a net that shares
# its name with an instance (the tree's inserted buffers) lost its parasitics
# when read back. Such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "eco_prep: $renamed nets renamed"

# Extraction drops the router's patches, so the database is written first
write_db $::env(OUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
