// ==============================================================================
// kit_boxes.sv    Kit cells kept as boxes in the control proof
// ==============================================================================

(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
