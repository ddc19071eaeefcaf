// ==============================================================================
// lane_equivalence.sv    Lane against its copy with the sum enable mutated
// ==============================================================================

module lane_equivalence
  import bsf_pkg::*;
(
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bin_valid,
  input  logic [7:0]  bin_x,
  input  logic [15:0] bin_y,
  input  logic        bin_slot,
  input  logic        bin_last,
  input  logic        par_we,
  input  logic        par_slot,
  input  logic [15:0] par_c,
  input  logic [15:0] par_r,
  input  logic [15:0] par_p,
  input  logic [15:0] par_o,
  input  logic [3:0]  hold_sel
);

  // core clock
  logic clk;

  lane_clock u_clock (
    .clk (clk)
  );

  // ----------------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------------

  logic        original_hold_valid;
  logic        original_hold_slot;
  logic [39:0] original_hold_data;
  logic        mutated_hold_valid;
  logic        mutated_hold_slot;
  logic [39:0] mutated_hold_data;

  // Lane 1, as in the sign-off's mutant
  eval_lane #(
    .LANE (1)
  ) u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .bin_valid  (bin_valid),
    .bin_x      (bin_x),
    .bin_y      (bin_y),
    .bin_slot   (bin_slot),
    .bin_last   (bin_last),
    .par_we     (par_we),
    .par_slot   (par_slot),
    .par_c      (par_c),
    .par_r      (par_r),
    .par_p      (par_p),
    .par_o      (par_o),
    .hold_valid (original_hold_valid),
    .hold_slot  (original_hold_slot),
    .hold_sel   (hold_sel),
    .hold_data  (original_hold_data)
  );

  eval_lane_mutated #(
    .LANE (1)
  ) u_mutated (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .bin_valid  (bin_valid),
    .bin_x      (bin_x),
    .bin_y      (bin_y),
    .bin_slot   (bin_slot),
    .bin_last   (bin_last),
    .par_we     (par_we),
    .par_slot   (par_slot),
    .par_c      (par_c),
    .par_r      (par_r),
    .par_p      (par_p),
    .par_o      (par_o),
    .hold_valid (mutated_hold_valid),
    .hold_slot  (mutated_hold_slot),
    .hold_sel   (hold_sel),
    .hold_data  (mutated_hold_data)
  );

  // ----------------------------------------------------------------------------
  // Shared terms
  // ----------------------------------------------------------------------------

  // The script cuts these seven registers in both copies, and each pair is
  // held equal here. They are all that the sums read of the datapath, and
  // nothing before them reads stage_valid, a sum or the hold register, so
  // in both copies they are one function of the shared inputs and of the
  // datapath's power-up state. Free equal values cover every such function.
  always_comb begin
    terms_shared: assume (u_original.large_term == u_mutated.large_term
                       && u_original.mid_term   == u_mutated.mid_term
                       && u_original.small_term == u_mutated.small_term
                       && u_original.jc_29      == u_mutated.jc_29
                       && u_original.jw_31      == u_mutated.jw_31
                       && u_original.l_29       == u_mutated.l_29
                       && u_original.res_29     == u_mutated.res_29);
  end

  // ----------------------------------------------------------------------------
  // Driver rules
  // ----------------------------------------------------------------------------

  // Bit j holds the bin of j + 1 cycles ago, and since_open only bins that
  // are not last. The history is reset with the lane, since fit_control is
  // reset with it and then owes no bin.
  logic [3:0] since_bin;
  logic [3:0] since_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_bin  <= '0;
      since_open <= '0;
    end else begin
      since_bin  <= {since_bin[2:0],  bin_valid};
      since_open <= {since_open[2:0], bin_valid && !bin_last};
    end
  end

  // first step
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    // Results are defined only from a reset on, so the run starts in one
    if (first_step) begin
      start_in_reset: assume (!rst_n);
    end

    // Mode func, since plan 6.3 requires a reset after every mode shift
    functional: assume (!test_mode);

    // bin_valid is a register of fit_control, reset with the lane
    quiet_in_reset: assume (rst_n || !bin_valid);

    // read_now needs slot_cnt[1:0] == 0, so reads are four cycles apart or more
    spacing: assume (since_bin[2:0] == '0 || !bin_valid);

    // slot_cnt stops only at a slot boundary, so every read before bin 127 has another four cycles on
    next_in_time: assume (!since_open[3] || bin_valid);
  end

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  // The hold register has no reset, so it is compared from its first load
  // on, and the registered read one cycle later.
  logic hold_taken = 1'b0;
  logic data_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (u_original.hold_load) begin
      hold_taken <= 1'b1;
    end
    data_taken <= hold_taken;
  end

  // port checks
  always_comb begin
    valid_equal: assert (original_hold_valid == mutated_hold_valid);

    if (hold_taken) begin
      slot_equal: assert (original_hold_slot == mutated_hold_slot);
      hold_equal: assert (u_original.hold == u_mutated.hold);
    end

    if (data_taken) begin
      data_equal: assert (original_hold_data == mutated_hold_data);
    end
  end

`ifdef REACH
  // ----------------------------------------------------------------------------
  // Reach
  // ----------------------------------------------------------------------------

  // The copies start with equal sums here, which the idle adds of the
  // mutant then bring apart, and a pass of two bins or more is held after.
  // Without these the proof could pass on a driver that never ends a pass.
  logic apart_seen = 1'b0;
  logic apart;

  assign apart = u_original.sum != u_mutated.sum;

  always_ff @(posedge clk) begin
    if (apart) begin
      apart_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first_step) begin
      start_equal: assume (!apart);
    end

    sums_apart: cover (apart);
    held_after: cover (apart_seen && u_original.hold_load && !u_original.stage_first[9]);
  end
`endif

`ifndef PORTS
  // ----------------------------------------------------------------------------
  // Induction strengthening
  // ----------------------------------------------------------------------------

  // control state of both copies
  always_comb begin
    control_equal: assert (u_original.phase       == u_mutated.phase
                        && u_original.in_pending  == u_mutated.in_pending
                        && u_original.stage_valid == u_mutated.stage_valid
                        && u_original.stage_first == u_mutated.stage_first
                        && u_original.new_pass    == u_mutated.new_pass);

    // The input register has no reset and is read only for a pending bin
    if (u_original.in_pending) begin
      pending_equal: assert (u_original.in_slot == u_mutated.in_slot
                          && u_original.in_last == u_mutated.in_last);
    end
  end

  for (genvar k = 0; k < 10; k++) begin : g_stage
    always_comb begin
      if (u_original.stage_valid[k]) begin
        stage_equal: assert (u_original.stage_slot[k] == u_mutated.stage_slot[k]
                          && u_original.stage_last[k] == u_mutated.stage_last[k]);
      end
    end
  end

  // Bins of a pass in unbroken frames. A valid bin that is not first follows
  // a valid bin that is not last, one stage ahead. An open pass has a next
  // bin that is pending, or that will arrive before the next phase 0.
  for (genvar k = 0; k < 9; k++) begin : g_frame
    always_comb begin
      if (u_original.stage_valid[k] && !u_original.stage_first[k]) begin
        frame_follows: assert (u_original.stage_valid[k+1] && !u_original.stage_last[k+1]);
      end
    end
  end

  // since_open bits due before phase 0
  logic [3:0] due_window;

  always_comb begin
    case (u_original.phase)
      2'd1:    due_window = 4'b1110;
      2'd2:    due_window = 4'b1100;
      2'd3:    due_window = 4'b1000;
      default: due_window = 4'b0000;
    endcase
  end

  // since_bin bits of this frame
  logic [3:0] frame_window;

  always_comb begin
    case (u_original.phase)
      2'd1:    frame_window = 4'b0001;
      2'd2:    frame_window = 4'b0011;
      2'd3:    frame_window = 4'b0111;
      default: frame_window = 4'b1111;
    endcase
  end

  // open pass and bin history
  always_comb begin
    if (!u_original.new_pass) begin
      pass_open: assert (u_original.stage_valid[0] && !u_original.stage_last[0]);
      next_due:  assert (u_original.in_pending || (since_open & due_window) != '0);
    end

    history_single: assert ((since_bin & (since_bin - 4'd1)) == '0);

    if (since_bin != '0) begin
      history_last: assert (since_open == (since_bin & {4{!u_original.in_last}}));
    end

    if (u_original.in_pending) begin
      pending_fresh: assert ((since_bin & frame_window) != '0);
    end
  end

  // First-bin copies. Copy k loads on phase (k + 1) mod 4 from stage 7, or
  // from stage 8 for k of 4 and up, and after the next shift stands for the
  // stage behind. The copies have no reset, so each is checked from its
  // first load after a reset.
  logic [6:0] copy_ready;

  for (genvar copy = 0; copy < 7; copy++) begin : g_copy
    localparam int LOAD   = (copy + 1) % 4;
    localparam int SOURCE = (copy < 4) ? 7 : 8;

    logic shifted;

    // loaded since reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_ready[copy] <= 1'b0;
      end else if (u_original.phase == 2'(LOAD)) begin
        copy_ready[copy] <= 1'b1;
      end
    end

    // stage the copy stands for
    assign shifted = (LOAD == 0) || (u_original.phase != 2'd0 && u_original.phase <= 2'(LOAD));

    always_comb begin
      if (copy_ready[copy]) begin
        copy_original: assert (u_original.sum_first[copy] == u_original.stage_first[SOURCE + int'(shifted)]);
        copy_mutated:  assert (u_mutated.sum_first[copy]  == u_mutated.stage_first[SOURCE + int'(shifted)]);
      end
    end
  end

  // Proved only with the six cycles of the induction depth, which hold the
  // loads between a bin's arrival and its start.
  always_comb begin
    if (u_original.stage_valid != '0) begin
      copies_ready: assert (&copy_ready);
    end
  end

  // Sums. Within a frame of stage 8 the phases run 1, 2, 3, 0. Until sum i
  // adds, the bin that last added it is in stage 9 and the next is in stage
  // 8; after, they are in stages 8 and 7. The copies' sums may differ only
  // when the last add was idle and the next bin to add starts a pass.
  // place of a phase in the frame
  function automatic logic [1:0] order(input logic [1:0] phase);
    return phase - 2'd1;
  endfunction

  // The lane's SUM_PHASE, which slang does not read across the hierarchy.
  // Wrong values could only make the proof fail, not pass in error.
  localparam int SUM_PHASE [NUM_SUMS] = '{2, 3, 2, 1, 0, 0, 1, 1, 1, 1, 3, 2, 1, 3};

  for (genvar index = 0; index < NUM_SUMS; index++) begin : g_sum
    logic waiting;
    logic last_valid;
    logic next_valid;
    logic next_first;

    // last and next bin to add
    assign waiting    = order(u_original.phase) <= order(2'(SUM_PHASE[index]));
    assign last_valid = waiting ? u_original.stage_valid[9] : u_original.stage_valid[8];
    assign next_valid = waiting ? u_original.stage_valid[8] : u_original.stage_valid[7];
    assign next_first = waiting ? u_original.stage_first[8] : u_original.stage_first[7];

    always_comb begin
      sum_equal: assert (u_original.sum[index] == u_mutated.sum[index]
                      || (!last_valid && (!next_valid || next_first)));
    end
  end

`endif

endmodule
