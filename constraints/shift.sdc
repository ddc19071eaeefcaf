# ==============================================================================
# shift.sdc    Scan-shift timing constraints of bsf_chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives all three clock pins from one source in shift. Chain 3
# runs from clk_if into clk_ring through a lockup latch, so those two clocks
# are timed together.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_if   -period 40.0 [get_ports clk_if]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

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

# test_mode is high throughout scan, which forces the clock gates open,
# deselects the SRAMs and passes rst_n straight to every register
set_case_analysis 1 [get_ports test_mode]

# scan_en is high during shift, so every scan multiplexer passes the chain
set_case_analysis 1 [get_ports scan_en]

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

# Every port has a tester budget of a quarter of the shift period each way
set spectrum_inputs [get_ports {spec_data[*] spec_valid spec_last}]

set_input_delay  -clock clk_if -max 10.0 $spectrum_inputs
set_input_delay  -clock clk_if -min  0.0 $spectrum_inputs
set_output_delay -clock clk_if -max 10.0 [get_ports spec_ready]
set_output_delay -clock clk_if -min  0.0 [get_ports spec_ready]

# ------------------------------------------------------------------------------
# Result output
# ------------------------------------------------------------------------------

set result_outputs [get_ports {res_data[*] res_valid res_last}]

set_output_delay -clock clk_if -max 10.0 $result_outputs
set_output_delay -clock clk_if -min  0.0 $result_outputs
set_input_delay  -clock clk_if -max 10.0 [get_ports res_ready]
set_input_delay  -clock clk_if -min  0.0 [get_ports res_ready]

# ------------------------------------------------------------------------------
# Configuration ring
# ------------------------------------------------------------------------------

set ring_inputs [get_ports {ring_din ring_load}]

set_input_delay  -clock clk_ring -max 10.0 $ring_inputs
set_input_delay  -clock clk_ring -min  0.0 $ring_inputs
set_output_delay -clock clk_ring -max 10.0 [get_ports ring_dout]
set_output_delay -clock clk_ring -min  0.0 [get_ports ring_dout]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# The reset synchronizers pass rst_n straight to every register in shift, and
# the tester holds it high while the clocks run. Its delay is bounded to one
# shift period, and removal is not checked because it never changes close to
# a clock edge.
set_max_delay    -from [get_ports rst_n] -ignore_clock_latency 40.0
set_false_path   -from [get_ports rst_n] -hold

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Chains 0 to 2 hold clk_core registers. Chain 3 starts in clk_if and ends in
# clk_ring.
set_input_delay  -clock clk_core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  -clock clk_core -min  0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  -clock clk_if   -max 10.0 [get_ports {scan_in[3]}]
set_input_delay  -clock clk_if   -min  0.0 [get_ports {scan_in[3]}]

set_output_delay -clock clk_core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -clock clk_core -min  0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -clock clk_ring -max 10.0 [get_ports {scan_out[3]}]
set_output_delay -clock clk_ring -min  0.0 [get_ports {scan_out[3]}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# No chain joins clk_core to the other clocks, so only the functional crossings
# do, and their synchronizers stay in place in shift. They are bounded to one
# shift period, and hold is not checked across them because no scan data
# passes there.

# FIFO pointers and words, clk_if to clk_core
set_max_delay    -from [get_clocks clk_if]   -to [get_clocks clk_core] -ignore_clock_latency 40.0
set_false_path   -from [get_clocks clk_if]   -to [get_clocks clk_core] -hold

# FIFO pointers and words, core_alive
set_max_delay    -from [get_clocks clk_core] -to [get_clocks clk_if]   -ignore_clock_latency 40.0
set_false_path   -from [get_clocks clk_core] -to [get_clocks clk_if]   -hold

# Configuration handshake and image
set_max_delay    -from [get_clocks clk_ring] -to [get_clocks clk_core] -ignore_clock_latency 40.0
set_false_path   -from [get_clocks clk_ring] -to [get_clocks clk_core] -hold

# Status handshake and snapshot
set_max_delay    -from [get_clocks clk_core] -to [get_clocks clk_ring] -ignore_clock_latency 40.0
set_false_path   -from [get_clocks clk_core] -to [get_clocks clk_ring] -hold
