# ==============================================================================
# func.sdc    Functional-mode timing constraints of bsf_chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The ECO revision times the core at 7.5188 ns by setting this beforehand
if {![info exists ::core_period_ns]} { set ::core_period_ns 7.8125 }

create_clock -name clk_core -period $::core_period_ns [get_ports clk_core]
create_clock -name clk_if   -period 20.0              [get_ports clk_if]
create_clock -name clk_ring -period 100.0             [get_ports clk_ring]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode is low in functional operation, which enables the clock gates,
# the SRAM selects and the synchronized resets
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional operation, so every scan multiplexer passes
# functional data
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The 5 pF board load is above the output pads' own limits on their pad
# pins, which every routed revision reads as 5.0 pF against 2.1 pF and
# 2.08 ns against 1.2 ns at the slow corner, and 5.0 pF against 4.21 pF and
# 1.37 ns against 1.2 ns at the typical one. The load lies within the pads'
# delay tables (15 pF), so their delays hold, and the sign-off lists the pad
# pins as macro pins for that reason (design review R7).
set_load         5.0                           [all_outputs]

# The router's antenna diodes count as loads here. Seven routed nets, three
# of them in the clock tree, therefore read 9 to 13 pins against this limit,
# while each drives at most eight cells that are not diodes.
set_max_fanout   8                             [current_design]

# ------------------------------------------------------------------------------
# Spectrum input
# ------------------------------------------------------------------------------

# Delays count from the clock pin, so the pads and the clock tree fall
# inside every budget (pin timing)
set spectrum_inputs [get_ports {spec_data[*] spec_valid spec_last}]

set_input_delay  -clock clk_if -max 9.0 $spectrum_inputs
set_input_delay  -clock clk_if -min 0.0 $spectrum_inputs
set_output_delay -clock clk_if -max 8.0 [get_ports spec_ready]
set_output_delay -clock clk_if -min 0.0 [get_ports spec_ready]

# ------------------------------------------------------------------------------
# Result output
# ------------------------------------------------------------------------------

set result_outputs [get_ports {res_data[*] res_valid res_last}]

set_output_delay -clock clk_if -max 8.0 $result_outputs
set_output_delay -clock clk_if -min 0.0 $result_outputs
set_input_delay  -clock clk_if -max 9.0 [get_ports res_ready]
set_input_delay  -clock clk_if -min 0.0 [get_ports res_ready]

# ------------------------------------------------------------------------------
# Configuration ring
# ------------------------------------------------------------------------------

set ring_inputs [get_ports {ring_din ring_load}]

set_input_delay  -clock clk_ring -max 40.0 $ring_inputs
set_input_delay  -clock clk_ring -min  0.0 $ring_inputs
set_output_delay -clock clk_ring -max 40.0 [get_ports ring_dout]
set_output_delay -clock clk_ring -min  0.0 [get_ports ring_dout]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the three reset synchronizers here.
# Its delay is bounded to one core period so that the release arrives at all
# of them alike, and removal is not checked because each synchronizer
# resolves the release in its own domain.
set_max_delay    -from [get_ports rst_n] -ignore_clock_latency $::core_period_ns
set_false_path   -from [get_ports rst_n] -hold

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# scan_in is static in functional operation and reaches only scan
# multiplexers, which scan_en holds on their functional side. It is bounded
# like the reset and has no hold check.
set_max_delay    -from [get_ports {scan_in[*]}] -ignore_clock_latency $::core_period_ns
set_false_path   -from [get_ports {scan_in[*]}] -hold

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The three clocks are asynchronous, and every crossing is a Gray pointer, a
# toggle into a synchronizer or a word held until its request is seen. Each
# is bounded to one period of the faster clock so that a Gray pointer changes
# by at most one code at the sampling edge and held words settle well before
# they are taken. Hold is not checked across clocks that have no common edge.

# Spectrum FIFO pointer and words, result FIFO read pointer
set_max_delay    -from [get_clocks clk_if]   -to [get_clocks clk_core] -ignore_clock_latency $::core_period_ns
set_false_path   -from [get_clocks clk_if]   -to [get_clocks clk_core] -hold

# Result FIFO pointer and words, spectrum FIFO read pointer, core_alive
set_max_delay    -from [get_clocks clk_core] -to [get_clocks clk_if]   -ignore_clock_latency $::core_period_ns
set_false_path   -from [get_clocks clk_core] -to [get_clocks clk_if]   -hold

# Configuration request and image, status acknowledge
set_max_delay    -from [get_clocks clk_ring] -to [get_clocks clk_core] -ignore_clock_latency $::core_period_ns
set_false_path   -from [get_clocks clk_ring] -to [get_clocks clk_core] -hold

# Status request and snapshot, configuration acknowledge
set_max_delay    -from [get_clocks clk_core] -to [get_clocks clk_ring] -ignore_clock_latency $::core_period_ns
set_false_path   -from [get_clocks clk_core] -to [get_clocks clk_ring] -hold
