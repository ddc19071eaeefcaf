# ==============================================================================
# fences.tcl    Repair buffers join the fence of the cells they drive
# ==============================================================================

# Buffers and inverters that the resizer adds belong to no group, so the
# legalizer keeps them out of the exclusive channel fences and the nets into
# a channel run from its mouth across the whole bank width. Each such cell
# whose loads all lie in one fence joins that fence. An SRAM pin counts as
# a load in the fence of the channel that it faces, within the halo. Trees
# are joined from the leaves up, so the loop runs until nothing changes.
proc pin_fence {iterm} {
    set margin [expr {round(($::halo + 1.0) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} { continue }
        foreach fence [$region getBoundaries] {
            if {$x >= [$fence xMin] - $margin && $x <= [$fence xMax] + $margin &&
                $y >= [$fence yMin] - $margin && $y <= [$fence yMax] + $margin} {
                return $group
            }
        }
    }
    return NULL
}

proc join_fences {} {
    set block [ord::get_db_block]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} { continue }
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { continue }
            set target ""
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} { continue }
                set net [$iterm getNet]
                if {$net eq "NULL"} { continue }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} { continue }
                    if {[[[$load getInst] getMaster] isBlock]} {
                        set group [pin_fence $load]
                    } else {
                        set group [[$load getInst] getGroup]
                    }
                    if {$group eq "NULL"} { set target none; break }
                    if {$target eq ""} {
                        set target $group
                    } elseif {[$group getName] ne [$target getName]} {
                        set target none
                        break
                    }
                    incr loads
                }
            }
            if {$target ne "" && $target ne "none" && $loads > 0} {
                $target addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "join_fences: $joined repair cells joined their fence"
    return $joined
}
