// ==============================================================================
// lane_clock.sv    Core clock of the lane proof
// ==============================================================================

// Read by read_verilog -formal, the one reader here with a global clock. The
// clock turns at every step, so a cycle is two steps and a gate's latch
// opens in the low step.
module lane_clock (
  output logic clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
