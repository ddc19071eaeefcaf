# ==============================================================================
# settings.tcl    Flow settings of bsf_chip_l2 by stage
# ==============================================================================

set design      bsf_chip
set threads     8
set root        [file normalize [file join [file dirname [info script]] ..]]
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set spectrum_sram RM_IHPSG13_1P_256x16_c2_bm_bist
set state_sram    RM_IHPSG13_1P_256x64_c2_bm_bist
set srams         [list $spectrum_sram $state_sram]

set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
foreach sram $srams { lappend cell_lefs $sram_views/lef/$sram.lef }

# The kit ships the SRAMs' fast view at -55 C only, so it stands in for the
# fast_1p32V_m40C corner.
set corner_names {slow fast}
set corner_libs [dict create \
    slow [list \
        $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $sram_views/lib/${spectrum_sram}_slow_1p08V_125C.lib \
        $sram_views/lib/${state_sram}_slow_1p08V_125C.lib] \
    fast [list \
        $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $sram_views/lib/${spectrum_sram}_fast_1p32V_m55C.lib \
        $sram_views/lib/${state_sram}_fast_1p32V_m55C.lib]]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_period_ps 7518
set abc_script      $root/flow_l2/abc.script

# Pads and corner cells must never serve as buffers, and the clock gate
# cells are kept only where the RTL instantiates them.
set dont_use_cells {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}

# Scan twins swapped in at the floorplan, before the grid exists
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Scan chains, stitched after global placement
set scan_strip     64
set lockup_latch   sg13g2_dllrq_1
set scan_out_gate  sg13g2_and2_1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The floorplan sizes the square core from the netlist it reads:
#   side = sqrt((cells x (1 + allowance) + macros) / utilization)
# rounded to the nearest core step. Cells are the standard cells after the
# scan swap, and the macros are 4 x 236.80 x 118.78 + 8 x 784.48 x 118.78 um
# (857,953 um2). The allowance covers what later stages add, counted on the
# one-lane netlist (7,037 flops, 818,200 um2 of cells after the swap):
#   tie copies      7,764 tie pins, one 7.26 um2 cell each          6.9 %
#   fanout repair   about 4,300 buffers for Liberty's fanout of 8   5.0 %
#   clock tree      about 1,050 buffers at eight sinks a driver     2.2 %
#   hold            about 1,000 delay cells, mostly on scan paths   2.0 %
#   setup repair    sizing and buffering                            3.0 %
#   total                                                          19.1 %
# Global placement now shares the reset ties of flops without a reset, about
# 5,200 fewer cells (1.1% of the core), and the allowance stays as it was, so
# that the core and the die keep the outline fixed at RTL freeze.
set core_utilization  0.54
set buffer_allowance  0.20

# 30.24 um is the least common multiple of the site width (0.48), the row
# height (3.78) and the Metal1 track pitch (0.42).
set core_step        30.24

# Pad ring: the seal ring and the bond pads lie outside 180 um deep pads, and
# the ring zone between pads and core holds the core power ring (40 um) and
# the pad connections. The die is the larger of the core plus the ring and
# what the longest side's pads need with 2 um of I/O filler beside each pad
# (Filler400, the smallest filler that is clean in the kit's latch-up rules).
set sealring_offset   70.0
set bondpad_size      70.0
set io_offset         [expr {$sealring_offset + $bondpad_size}]
set pad_depth        180.0
set pad_width         80.0
set pad_gap_min        2.0
set ring_zone         60.0
set bondpad_master    bondpad_70x70
set corner_master     sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400}

# Track grid of Metal1 to Metal5, to which the core origin and macros snap
set track_x            0.48
set track_y            0.42

# Macro arrangement, in core coordinates
set halo               5.0
set narrow_gap        14.0
set state_base       320.0
set state_channel     90.0
set state_pair_gap    10.0
set spectrum_edge    300.0
set spectrum_channel  60.0
set mouth_depth       30.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# TopMetal2 lines wider than 5 um keep 5 um apart over parallel runs of 50 um,
# so rings and straps use that spacing throughout. The two lanes draw about
# 1.4 times the one-lane part's current through the same supply pads, so the
# strap pitch is 90 um against the one-lane grid's 120 (1.33 times the
# straps), and the core ring and the pad straps are wider.
set ring_width        20.0
set ring_spacing       5.0
set ring_offset        5.0
set strap_pitch       90.0
set tm1_strap_width    4.0
set tm2_strap_width   10.0
set rail_width         0.44
set sram_strap_width   2.0
set sram_strap_pitch  15.0
set pad_strap_width   30.0

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set place_density     0.60
set cell_padding      1
set slew_margin       20
set cap_margin        20
set max_wire_length   500
set channel_buffer    sg13g2_buf_2
set setup_margin      0.10
set max_utilization   70
set max_displacement  {1500 200}
set signal_layers     {Metal2 Metal5}
set clock_layers      {Metal4 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

set slow_periods_ns   {7.5188}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most eight sinks
set cts_root_buffer           sg13g2_buf_16
set cts_tree_buffer           sg13g2_buf_8
set cts_leaf_buffer           sg13g2_buf_4
set cts_buffers               {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size          8
set cts_cluster_diameter      100
set cts_cluster_levels        2
set cts_buffer_distance       400
set cts_gate_cluster_size     4
set cts_gate_cluster_diameter 150
set cts_trunk_rule            clock_trunk

# The window applies to late arrivals at the slow corner. The 5% derate adds
# about 0.3 ns to the skew that report_clock_latency gives.
set cts_balance_buffer        sg13g2_buf_2
set cts_balance_window        0.25
set cts_balance_step          0.10
set cts_balance_passes        8
set hold_margin               0.05

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_margin    30
set antenna_rounds    3
set droute_end_iter   64
set droute_seed       42
