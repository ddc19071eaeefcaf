# ==============================================================================
# floorplan.tcl    Die, pad ring, macros and rows of bsf_chip_l2
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set report [open $stage_dir/floorplan.rpt w]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_verilog $::env(IN_NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value grid} { return [expr {($value / [um $grid]) * [um $grid]}] }
proc snap_up {value grid} { return [expr {(($value + [um $grid] - 1) / [um $grid]) * [um $grid]}] }
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------

# Every flop becomes its scan twin here, before the power grid exists, because
# scan_replace crashes on IHP once the grid is built. dbInst swapMaster refuses
# masters with more pins, so each flop is rebuilt under its own name with the
# same connections. SCE takes the scan_en pad's inside net. SCD takes the
# flop's own Q for now: the chains are stitched by location after global
# placement, which rewires every SCD that still carries its own Q.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set twin [dict get $scan_twins $plain]

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins { [$flop findITerm $pin] connect $net }

    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "${name}_scan_q"]
        [$flop findITerm Q] connect $q
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $q
    dict incr swapped "$plain $twin"
}

set scan_flops 0
puts $report "Scan twins"
dict for {pair count} $swapped {
    puts $report [format "  %-18s -> %-18s %6d" {*}$pair $count]
    incr scan_flops $count
}
puts $report [format "  %-40s %6d" "flops swapped" $scan_flops]
puts $report [format "  %-40s %6s\n" "scan enable net" [$scan_enable getName]]

# ------------------------------------------------------------------------------
# Pad order
# ------------------------------------------------------------------------------

# Each side is listed in increasing coordinate: south and north west to
# east, east and west south to north.
set pads_south {
    u_pad_clk_core u_pad_clk_if u_pad_clk_ring u_pad_iovdd_s u_pad_iovss_s
    u_pad_rst_n u_pad_test_mode u_pad_scan_en
    u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3
    u_pad_vdd_s u_pad_vss_s
    u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
    u_pad_ring_din u_pad_ring_load u_pad_ring_dout
}
set pads_east {
    u_pad_res_data_0 u_pad_res_data_1 u_pad_res_data_2 u_pad_res_data_3
    u_pad_res_data_4 u_pad_res_data_5 u_pad_res_data_6 u_pad_res_data_7
    u_pad_iovdd_e u_pad_iovss_e u_pad_vdd_e u_pad_vss_e
    u_pad_res_data_8 u_pad_res_data_9 u_pad_res_data_10 u_pad_res_data_11
    u_pad_res_data_12 u_pad_res_data_13 u_pad_res_data_14 u_pad_res_data_15
    u_pad_res_valid u_pad_res_last u_pad_res_ready
}
set pads_north {
    u_pad_iovss_n u_pad_iovdd_n u_pad_vss_n u_pad_vdd_n
}
set pads_west {
    u_pad_spec_data_0 u_pad_spec_data_1 u_pad_spec_data_2 u_pad_spec_data_3
    u_pad_spec_data_4 u_pad_spec_data_5 u_pad_spec_data_6 u_pad_spec_data_7
    u_pad_vss_w u_pad_vdd_w
    u_pad_spec_data_8 u_pad_spec_data_9 u_pad_spec_data_10 u_pad_spec_data_11
    u_pad_spec_data_12 u_pad_spec_data_13 u_pad_spec_data_14 u_pad_spec_data_15
    u_pad_spec_valid u_pad_spec_last u_pad_spec_ready
}

# The ring holds exactly the netlist's pads, so a supply pad added to or
# dropped from the RTL stops the stage here.
set listed [lsort [concat $pads_south $pads_east $pads_north $pads_west]]
set netlist_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} { lappend netlist_pads [$inst getName] }
}
set netlist_pads [lsort $netlist_pads]
set supply_count [dict create]
foreach name $netlist_pads {
    dict incr supply_count [[[$block findInst $name] getMaster] getName]
}
puts $report "Pads in the netlist"
dict for {master count} $supply_count {
    puts $report [format "  %-40s %6d" $master $count]
}
puts $report ""
if {$listed ne $netlist_pads} {
    foreach name $netlist_pads {
        if {$name ni $listed} { puts $report "  in the netlist, not in the ring: $name" }
    }
    foreach name $listed {
        if {$name ni $netlist_pads} { puts $report "  in the ring, not in the netlist: $name" }
    }
    close $report
    error "the pad ring and the netlist's pads differ, see floorplan.rpt"
}

# ------------------------------------------------------------------------------
# Die and core size
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The side is rounded to the nearest core step, so the planned utilization
# lands within half a step (about 0.9 points) of the target.
set planned_area [expr {$cell_area * (1.0 + $buffer_allowance) + $macro_area}]
set core_steps   [expr {round(sqrt($planned_area / $core_utilization) / $core_step)}]
set core_side    [expr {$core_steps * [um $core_step]}]
set utilization  [expr {$planned_area / pow(double($core_side) / $dbu, 2)}]

# Bond pads (1 um pad sites) need a whole-micron die.
set longest_side [tcl::mathfunc::max [llength $pads_south] [llength $pads_east] \
    [llength $pads_north] [llength $pads_west]]
set die_for_core [expr {$core_side + 2 * [um [expr {$io_offset + $pad_depth + $ring_zone}]]}]
set die_for_pads [expr {2 * [um [expr {$io_offset + $pad_depth}]] \
    + $longest_side * [um $pad_width] + ($longest_side + 1) * [um $pad_gap_min]}]
set die_side [expr {int(ceil(max($die_for_core, $die_for_pads) / double([um 1.0]))) * [um 1.0]}]

# Rows start on a multiple of the row height from the die's origin.
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set core_x0 [snap_down [expr {($die_side - $core_side) / 2}] $track_x]
set core_y0 [expr {(($die_side - $core_side) / 2 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_side}]
set core_y1 [expr {$core_y0 + $core_side}]

initialize_floorplan \
    -die_area  [list 0 0 [microns $die_side] [microns $die_side]] \
    -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]] \
    -site      CoreSite

puts $report "Size"
puts $report [format "  %-40s %12.0f um2" "standard cells after scan swap" $cell_area]
puts $report [format "  %-40s %12.2f" "allowance for ties, tree and repair" $buffer_allowance]
puts $report [format "  %-40s %12.0f um2" "macros" $macro_area]
puts $report [format "  %-40s %12.0f um2" "planned area" $planned_area]
puts $report [format "  %-40s %12d x %.2f um" "core side" $core_steps $core_step]
puts $report [format "  %-40s %12s um" "core side" [microns $core_side]]
puts $report [format "  %-40s %12.4f" "planned utilization" $utilization]
puts $report [format "  %-40s %12.4f" "utilization at this stage" \
    [expr {($cell_area + $macro_area) / pow(double($core_side) / $dbu, 2)}]]
puts $report [format "  %-40s %12s um" "die side needed by the core" [microns $die_for_core]]
puts $report [format "  %-40s %12s um" "die side needed by $longest_side pads" [microns $die_for_pads]]
puts $report [format "  %-40s %12s um" "die side" [microns $die_side]]
puts $report [format "  %-40s %s %s %s %s" "core box (um)" \
    [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
puts $report ""

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The platform's tracks miss the cells' grid, so the signal layers get the
# cells' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

# The pad ring's supply buses join by abutment, so their nets must exist first.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOCornerSite -width $pad_depth -height $pad_depth
make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site   sg13g2_ioSite \
    -corner_site     IOCornerSite \
    -offset          $io_offset

# Pads are spread evenly with equal inner gaps, and the two end gaps take the
# rest. place_io_fill fills a gap greedily from the largest filler down, so
# every gap must leave 0, 2 or 4 um after the 10 um fillers, or exactly 5, 7
# or 9 um.
proc fillable {gap} { return [expr {$gap >= 0 && ($gap % 10) in {0 2 4 5 7 9}}] }
proc place_side {row pads} {
    set first  [expr {round($::io_offset + $::pad_depth)}]
    set length [expr {round([microns $::die_side]) - 2 * $first}]
    set count  [llength $pads]
    set free   [expr {$length - $count * round($::pad_width)}]
    set gap    [expr {$free / ($count + 1)}]
    while {![fillable $gap] && $gap > $::pad_gap_min} { incr gap -1 }
    set ends [expr {$free - ($count - 1) * $gap}]
    for {set left [expr {$ends / 2}]} {$left >= 0} {incr left -1} {
        if {[fillable $left] && [fillable [expr {$ends - $left}]]} break
    }
    if {$gap < $::pad_gap_min || $left < 0} { error "$row: no fillable gaps for $count pads" }
    set offset [expr {$first + $left}]
    foreach pad $pads {
        place_pad -row $row -location $offset $pad
        incr offset [expr {round($::pad_width) + $gap}]
    }
    return [list $gap $left [expr {$ends - $left}]]
}

puts $report "Pad ring (gaps in um: inner, first, last)"
foreach {row pads} [list IO_SOUTH $pads_south IO_EAST $pads_east IO_NORTH $pads_north IO_WEST $pads_west] {
    puts $report [format "  %-10s %3d pads  %s" $row [llength $pads] [place_side $row $pads]]
}
puts $report ""

place_corners $corner_master

# Some supply pads break the kit's rules where they abut another pad, so no
# two pads may touch: every gap, however small, gets a filler.
foreach side {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
    place_io_fill -row $side {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond $bondpad_master \
    -offset [list [expr {($pad_width - $bondpad_size) / 2}] -$bondpad_size] u_pad_*
place_io_terminals IO_BOND_*/pad
remove_io_rows

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each SRAM is placed with its origin on the track grid and kept FIRM. The
# pins sit on the bottom edge of an R0 bank and on the top edge of an MX one.
proc place_sram {name x y orient} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    $inst setOrient $orient
    $inst setLocation [snap_down $x $::track_x] [snap_down $y $::track_y]
    $inst setPlacementStatus FIRM
    set halo [um $::halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    return $inst
}

set sram_height [[$db findMaster $state_sram] getHeight]
set state_width [[$db findMaster $state_sram] getWidth]

# State column on the east edge, four facing pairs from the base upward. The
# lower bank of a pair is mirrored, so both pin edges face the channel, and
# the channel opens west. Its right edge lies within one site of the core's.
set channels {}
set state_x [snap_down [expr {$core_x1 - $state_width}] $track_x]
set y [snap_up [expr {$core_y0 + [um $state_base]}] $track_y]
for {set pair 0} {$pair < 4} {incr pair} {
    set lower [place_sram "u_core.g_state_bank\[[expr {2 * $pair}]\].u_bank.u_sram" $state_x $y MX]
    set upper_y [snap_up [expr {$y + $sram_height + [um $state_channel]}] $track_y]
    set upper [place_sram "u_core.g_state_bank\[[expr {2 * $pair + 1}]\].u_bank.u_sram" $state_x $upper_y R0]
    lappend channels [list state_pair_$pair $lower $upper]
    set y [snap_up [expr {$upper_y + $sram_height + [um $state_pair_gap]}] $track_y]
}

# Spectrum banks on the west edge, one facing pair for each lane: lane 0's
# in the southwest and lane 1's in the northwest, each lane settling east of
# its pair, with the loader between the pairs next to the west pads. Both
# pairs lie at the same distance from the core's south and north edges, so
# the two lanes' paths to the solver at the center are alike. The channels
# stay open: each carries about 90 signals and 124 ties, and its read
# registers follow their pins. A fence there is smaller than the dummy area
# that global placement charges to every region, so it diverges.
set pair_height [expr {2 * $sram_height + [um $spectrum_channel]}]
set pair_bases [list \
    [snap_up [expr {$core_y0 + [um $spectrum_edge]}] $track_y] \
    [snap_down [expr {$core_y1 - [um $spectrum_edge] - $pair_height}] $track_y]]
for {set lane 0} {$lane < 2} {incr lane} {
    set y [lindex $pair_bases $lane]
    set lower [place_sram "u_core.g_spec_bank\[[expr {2 * $lane}]\].u_bank.u_sram" $core_x0 $y MX]
    set upper_y [snap_up [expr {$y + $sram_height + [um $spectrum_channel]}] $track_y]
    set upper [place_sram "u_core.g_spec_bank\[[expr {2 * $lane + 1}]\].u_bank.u_sram" $core_x0 $upper_y R0]
}

puts $report "Macros (lower left, um)"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $report [format "  %-42s %-3s %9s %9s %9s %9s  %s" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [$inst getPlacementStatus]]
}
puts $report ""

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Ties are copied for each load here rather than after placement, so that the
# ties on the banks' pins can join their channel's fence below. They are left
# unplaced, like every other standard cell, for global placement.
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} { $inst setPlacementStatus NONE }
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Each state channel is an exclusive fence between its two banks' halos. Its
# members are the cells that serve only that pair: the select gates on the
# banks' outputs, the capture flops behind them, the pair's own registers and
# clock gate, the pair's bit of the pair select, and the ties on the banks'
# and members' pins. Other logic stays out. Cells that later stages add for
# the pair (the capture clock's buffers) must join group state_pair_N before
# legalization, or they are moved out.
# The mouth west of the channel gets a soft blockage, so global placement
# leaves it to the routes and to the buffers that repair puts there.
proc channel_members {lower upper prefix select} {
    set members [dict create]

    # Loads of the banks' outputs: select gates, or the capture flops themselves
    foreach bank [list $lower $upper] {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { dict set members [[$other getInst] getName] [$other getInst] }
            }
        }
    }

    # Capture flops behind the select gates
    dict for {name cell} $members {
        if {[is_flop $cell]} continue
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[is_flop [$other getInst]] && [[$other getMTerm] getName] eq "D"} {
                    dict set members [[$other getInst] getName] [$other getInst]
                }
            }
        }
    }

    # The pair's own registers and clock gate, found by their nets and names
    foreach inst [$::block getInsts] {
        if {[has_prefix [$inst getName] $prefix]} { dict set members [$inst getName] $inst }
        if {![is_flop $inst]} continue
        set q [[$inst findITerm Q] getNet]
        if {$q ne "NULL" && [has_prefix [$q getName] $prefix]} {
            dict set members [$inst getName] $inst
        }
    }

    # The pair's bit of the pair select, whose 64 AND gates take the pair's
    # read word at the mouth. Left to global placement it stays with the
    # select logic south of the column, and its buffered net to the upper
    # pairs is the worst path into the state word (run l2_rebuild_2).
    foreach inst [$::block getInsts] {
        if {[is_flop $inst] && [has_prefix [$inst getName] $select]} { dict set members [$inst getName] $inst }
    }

    # Ties on the banks' pins and on the members' pins
    foreach cell [concat [list $lower $upper] [dict values $members]] {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    dict set members [[$other getInst] getName] [$other getInst]
                }
            }
        }
    }
    return [dict values $members]
}

# Names in the database carry escaped brackets.
proc has_prefix {name prefix} {
    return [expr {[string first $prefix [string map {\\ ""} $name]] == 0}]
}

proc is_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

set halo_dbu   [um $halo]
set mouth_dbu  [um $mouth_depth]
set site_width [um $track_x]
puts $report "Channels (um)"
foreach channel $channels {
    lassign $channel name lower upper
    # The fence covers whole rows and sites, or global placement counts the
    # slivers at its edges as blockages and diverges.
    set bottom [expr {$core_y0 + (([[$lower getBBox] yMax] + $halo_dbu - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
    set top    [expr {$core_y0 + (([[$upper getBBox] yMin] - $halo_dbu - $core_y0) / $row_height) * $row_height}]
    set left   [expr {$core_x0 + (([[$lower getBBox] xMin] - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
    set right  [expr {$core_x0 + (([[$lower getBBox] xMax] - $core_x0) / $site_width) * $site_width}]
    set pair [string range $name end end]
    set prefix "u_core.g_state_pair\[$pair\]."
    set mouth [list [expr {$left - $mouth_dbu}] $bottom $left $top]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    set members [channel_members $lower $upper $prefix "u_core.u_control.pair_pick\[$pair\]\$"]
    set member_area 0.0
    foreach cell $members {
        $group addInst $cell
        set master [$cell getMaster]
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }

    set blockage [odb::dbBlockage_create $block {*}$mouth]
    $blockage setSoft

    puts $report [format "  %-18s fence %9s %9s %9s %9s  %4d cells %8.0f um2  mouth %9s %9s %9s %9s" \
        $name [microns $left] [microns $bottom] [microns $right] [microns $top] \
        [llength $members] $member_area {*}[lmap value $mouth {microns $value}]]
}
puts $report ""

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# IHP needs no well taps. Rows are cut around every macro's halo, and pieces
# shorter than the narrow gap are dropped.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $narrow_gap

set row_count 0
set site_count 0
foreach row [$block getRows] {
    incr row_count
    incr site_count [$row getSiteCount]
}
set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {double([$site getWidth]) * [$site getHeight]}]
puts $report "Rows"
puts $report [format "  %-40s %12d" "rows" $row_count]
puts $report [format "  %-40s %12.0f um2" "placeable area" [expr {double($site_count) * $site_area / ($dbu * $dbu)}]]

close $report

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db $stage_dir/bsf_chip.odb

# The image is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2.0 $stage_dir/floorplan.png
