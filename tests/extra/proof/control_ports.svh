// ==============================================================================
// control_ports.svh    Port list shared by the views of iteration control
// ==============================================================================

  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          cfg_warm_enable,
  input  logic [3:0]    cfg_pass_limit,
  input  logic [4:0]    cfg_conv_shift,
  input  logic [4:0]    cfg_lambda_start,
  input  logic [15:0]   cfg_start_width,

  input  logic [1:0]    set_full,
  input  logic [1:0]    set_b_empty,
  input  logic [21:0]   set_pos,
  input  logic [31:0]   set_xpk,
  input  logic [63:0]   set_ymax,
  input  logic [63:0]   set_ymin,
  output logic [1:0]    set_release,

  output logic          rd_en,
  output logic          rd_set,
  output logic          rd_half,
  output logic [7:0]    rd_addr,

  output logic          bin_valid,
  output logic [7:0]    bin_idx,
  output logic          bin_slot,
  output logic          bin_last,

  output logic          par_we,
  output logic          par_slot,
  output logic [15:0]   par_c,
  output logic [15:0]   par_r,
  output logic [15:0]   par_p,
  output logic [15:0]   par_o,

  input  logic          hold_valid,
  input  logic          hold_slot,

  output logic          red_start,
  input  logic [40:0]   sse,
  input  logic          sse_valid,
  output logic          cmd_valid,
  output logic          cmd_slot,
  output logic          cmd_accept,
  output logic          cmd_solve,
  output logic [4:0]    cmd_k,
  input  logic          done,
  input  logic [17:0]   step_c,
  input  logic [17:0]   step_w,
  input  logic [17:0]   step_p,
  input  logic [17:0]   step_o,
  input  logic          singular,

  output logic [7:0]    sb_cs,
  output logic          sb_we,
  output logic [7:0]    sb_addr,
  output logic [63:0]   sb_wdata,
  input  logic [255:0]  sb_pair_rdata,

  output logic          res_wr,
  output logic [15:0]   res_word,
  output logic          res_word_last,
  input  logic [4:0]    res_free,

  output logic [15:0]   st_results,
  output logic [7:0]    st_failed,
  output logic          st_waited,
  output logic          st_ready,

  input  logic [1:0]    free_flags
