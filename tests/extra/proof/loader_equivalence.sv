// ==============================================================================
// loader_equivalence.sv    Loader against its copy with set 1's flag mutated
// ==============================================================================

module loader_equivalence (
  input  logic        clk,
  input  logic        clk_if,
  input  logic        rst_n,
  input  logic        rst_if_n,
  input  logic [15:0] spec_data,
  input  logic        spec_valid,
  input  logic        spec_last,
  input  logic        core_alive,
  input  logic [10:0] cfg_profile_len,
  input  logic [1:0]  set_release,

  input  logic [4:0]  fifo_free,
  input  logic [16:0] fifo_word,
  input  logic        fifo_empty
);

  // ----------------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------------

  logic             original_spec_ready;
  logic             original_wr_en;
  logic [1:0]       original_wr_bank;
  logic [7:0]       original_wr_addr;
  logic [15:0]      original_wr_data;
  logic [1:0]       original_set_full;
  logic [1:0]       original_set_b_empty;
  logic [1:0][10:0] original_set_pos;
  logic [3:0][7:0]  original_set_xpk;
  logic [3:0][15:0] original_set_ymax;
  logic [3:0][15:0] original_set_ymin;
  logic [7:0]       original_dropped;

  logic             mutated_spec_ready;
  logic             mutated_wr_en;
  logic [1:0]       mutated_wr_bank;
  logic [7:0]       mutated_wr_addr;
  logic [15:0]      mutated_wr_data;
  logic [1:0]       mutated_set_full;
  logic [1:0]       mutated_set_b_empty;
  logic [1:0][10:0] mutated_set_pos;
  logic [3:0][7:0]  mutated_set_xpk;
  logic [3:0][15:0] mutated_set_ymax;
  logic [3:0][15:0] mutated_set_ymin;
  logic [7:0]       mutated_dropped;

  // The FIFO's read port is free, so words may arrive in any pattern; the
  // interface side keeps its own clock.
  spectrum_loader u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_if          (clk_if),
    .rst_if_n        (rst_if_n),
    .spec_data       (spec_data),
    .spec_valid      (spec_valid),
    .spec_last       (spec_last),
    .spec_ready      (original_spec_ready),
    .core_alive      (core_alive),
    .cfg_profile_len (cfg_profile_len),
    .wr_en           (original_wr_en),
    .wr_bank         (original_wr_bank),
    .wr_addr         (original_wr_addr),
    .wr_data         (original_wr_data),
    .set_full        (original_set_full),
    .set_b_empty     (original_set_b_empty),
    .set_pos         (original_set_pos),
    .set_xpk         (original_set_xpk),
    .set_ymax        (original_set_ymax),
    .set_ymin        (original_set_ymin),
    .set_release     (set_release),
    .dropped         (original_dropped)
  );

  spectrum_loader_mutated u_mutated (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_if          (clk_if),
    .rst_if_n        (rst_if_n),
    .spec_data       (spec_data),
    .spec_valid      (spec_valid),
    .spec_last       (spec_last),
    .spec_ready      (mutated_spec_ready),
    .core_alive      (core_alive),
    .cfg_profile_len (cfg_profile_len),
    .wr_en           (mutated_wr_en),
    .wr_bank         (mutated_wr_bank),
    .wr_addr         (mutated_wr_addr),
    .wr_data         (mutated_wr_data),
    .set_full        (mutated_set_full),
    .set_b_empty     (mutated_set_b_empty),
    .set_pos         (mutated_set_pos),
    .set_xpk         (mutated_set_xpk),
    .set_ymax        (mutated_set_ymax),
    .set_ymin        (mutated_set_ymin),
    .set_release     (set_release),
    .dropped         (mutated_dropped)
  );

  // ----------------------------------------------------------------------------
  // Assumptions
  // ----------------------------------------------------------------------------

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      start_in_reset: assume (!rst_n && !rst_if_n);
    end

    // The loader's own check on its release input
    release_when_full: assume ((set_release & ~original_set_full) == 2'b00);
  end

`ifdef DIRECTED
  // ----------------------------------------------------------------------------
  // Directed run
  // ----------------------------------------------------------------------------

  // A word in every cycle with its last flag on bin 255, and each set
  // released once the fill waits for it. Profiles have one position until
  // three spectra are stored and two after, so that the fourth spectrum
  // stores slot A of set 1 without a profile end. These runs leave multiclock
  // off, so both clocks tick in every step.
  logic [1:0] spectra_stored = 2'd0;

  always_ff @(posedge clk) begin
    if (u_original.complete && spectra_stored != 2'd3) begin
      spectra_stored <= spectra_stored + 2'd1;
    end
  end

  always_comb begin
    if (!first) begin
      directed: assume (rst_n && rst_if_n && !spec_valid && !core_alive
                     && cfg_profile_len == ((spectra_stored == 2'd3) ? 11'd2 : 11'd1)
                     && set_release == (original_set_full & {u_original.fill_set, !u_original.fill_set})
                     && !fifo_empty && fifo_word[15:0] == 16'd0
                     && fifo_word[16] == (u_original.stage_valid ? u_original.bin == 8'd254
                                                                  : u_original.bin == 8'd255));
    end

`ifdef APART
    // Expected to fail, at the fourth spectrum's slot A
    flags_together: assert (original_set_b_empty[1] == mutated_set_b_empty[1]);
`endif
  end
`endif

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  always_comb begin
    flag_when_full: assert (!original_set_full[1] || original_set_b_empty[1] == mutated_set_b_empty[1]);

    other_ports: assert (original_spec_ready     == mutated_spec_ready
                      && original_wr_en          == mutated_wr_en
                      && original_wr_bank        == mutated_wr_bank
                      && original_wr_addr        == mutated_wr_addr
                      && original_wr_data        == mutated_wr_data
                      && original_set_full       == mutated_set_full
                      && original_set_b_empty[0] == mutated_set_b_empty[0]
                      && original_set_pos        == mutated_set_pos
                      && original_set_xpk        == mutated_set_xpk
                      && original_set_ymax       == mutated_set_ymax
                      && original_set_ymin       == mutated_set_ymin
                      && original_dropped        == mutated_dropped);
  end

  // ----------------------------------------------------------------------------
  // Induction strengthening
  // ----------------------------------------------------------------------------

  // Left out of the directed runs, which check the ports alone: with the
  // completion mutant, flag_apart fails a cycle before the ports do.
`ifndef DIRECTED

  always_comb begin
    fifo_inputs: assert (u_original.beat == u_mutated.beat
                      && u_original.pop  == u_mutated.pop);

    state_equal: assert (u_original.u_alive_sync.sync_q1 == u_mutated.u_alive_sync.sync_q1
                      && u_original.alive_if          == u_mutated.alive_if
                      && u_original.stage_valid       == u_mutated.stage_valid
                      && u_original.skipping          == u_mutated.skipping
                      && u_original.bin               == u_mutated.bin
                      && u_original.position          == u_mutated.position
                      && u_original.profile_len       == u_mutated.profile_len
                      && u_original.fill_set          == u_mutated.fill_set
                      && u_original.g_set[0].set_done == u_mutated.g_set[0].set_done
                      && u_original.g_set[1].set_done == u_mutated.g_set[1].set_done);

    // The word register has no reset and is read only while it is valid
    word_equal: assert (!u_original.stage_valid || u_original.stage_word == u_mutated.stage_word);

    // A set reported done has already handed the fill to the other set
    done_left_set_0: assert (!u_original.g_set[0].set_done || u_original.fill_set);
    done_left_set_1: assert (!u_original.g_set[1].set_done || !u_original.fill_set);

    // The flags differ only between slot A and slot B of set 1
    flag_apart: assert (original_set_b_empty[1] == mutated_set_b_empty[1]
                     || (u_original.fill_set && u_original.position[0]
                         && !original_set_full[1] && !u_original.g_set[1].set_done));
  end
`endif

endmodule
