# ==============================================================================
# images.tcl    Layout picture of a stage database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)
set picture $::env(PICTURE)
set width 800

# ------------------------------------------------------------------------------
# Placement or routing view
# ------------------------------------------------------------------------------

# Without a display only save_image's own options apply. The routed view
# keeps the wires, and the placed one shows cells and blockages alone.
if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
    save_image -width $width $picture
} else {
    save_image -width $width \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Misc/Instances/Blockages true} \
        $picture
}
