// ==============================================================================
// async_fifo_free.sv    Spectrum FIFO with a free read port
// ==============================================================================

// Same name and ports as the RTL's FIFO, so that the loader takes it in its
// place. Every copy of the loader reads the one free read port of the
// harness, which is named in full here.
module async_fifo #(
  parameter int WIDTH      = 17,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wclk,
  input  logic                  wrst_n,
  input  logic                  wen,
  input  logic [WIDTH-1:0]      wdata,
  output logic [DEPTH_LOG2:0]   wfree,

  input  logic                  rclk,
  input  logic                  rrst_n,
  input  logic                  ren,
  output logic [WIDTH-1:0]      rdata,
  output logic                  rempty
);

  assign wfree  = loader_equivalence.fifo_free;
  assign rdata  = loader_equivalence.fifo_word;
  assign rempty = loader_equivalence.fifo_empty;

endmodule
