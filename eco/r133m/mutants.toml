# ==============================================================================
# mutants.toml    Mutants of the lines that revision r133m changes
# ==============================================================================

# Dropping !prev_a_run or set_full[next_set] from the hold condition changes
# nothing: a_ready is set only after the current pair's A fit has ended and
# while the next set is full, and neither ends before the pair change. Those
# two mutants are left out.

# ------------------------------------------------------------------------------
# Hold condition
# ------------------------------------------------------------------------------

[[mutant]]
name    = "waited_on_change"
file    = "fit_control.sv"
find    = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;"
replace = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && room;"
why     = "the room test inverted, so that every pair change sets it"

[[mutant]]
name    = "waited_without_room"
file    = "fit_control.sv"
find    = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;"
replace = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready;"
why     = "no room test, so that a pair change that goes ahead sets it too"

[[mutant]]
name    = "waited_off_boundary"
file    = "fit_control.sv"
find    = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;"
replace = "assign waited_hold = pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;"
why     = "set in any cycle without room, also when room returns before the next boundary"

[[mutant]]
name    = "waited_pair_running"
file    = "fit_control.sv"
find    = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;"
replace = "assign waited_hold = boundary && !prev_a_run && set_full[next_set] && a_ready && !room;"
why     = "set at a boundary without room while slot B still has passes to run"

[[mutant]]
name    = "waited_without_start"
file    = "fit_control.sv"
find    = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;"
replace = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && !room;"
why     = "set while the next pair's A start values are not loaded yet"

[[mutant]]
name    = "waited_after_a_slot"
file    = "fit_control.sv"
find    = "assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;"
replace = "assign waited_hold = boundary && pair_idle && prev_a_run && set_full[next_set] && a_ready && !room;"
why     = "only boundaries after a running A slot, which never have the start values, so it is never set"

# ------------------------------------------------------------------------------
# waited register
# ------------------------------------------------------------------------------

[[mutant]]
name    = "waited_reset_one"
file    = "fit_control.sv"
find    = "st_waited <= 1'b0;"
replace = "st_waited <= 1'b1;"
why     = "reset value one"

[[mutant]]
name    = "waited_no_reset"
file    = "fit_control.sv"
find    = """
    if (!rst_n) begin
      st_waited <= 1'b0;
    end else if (waited_hold) begin
"""
replace = """
    if (waited_hold) begin
"""
why     = "rst_n no longer clears it"

[[mutant]]
name    = "waited_not_kept"
file    = "fit_control.sv"
find    = """
    end else if (waited_hold) begin
      st_waited <= 1'b1;
"""
replace = """
    end else begin
      st_waited <= waited_hold;
"""
why     = "follows the held boundary and clears at the next one, in place of keeping it until reset"

[[mutant]]
name    = "waited_one_cycle_late"
file    = "fit_control.sv"
find    = [
  """
  logic waited_hold;
""",
  """
    end else if (waited_hold) begin
""",
]
replace = [
  """
  logic waited_hold;
  logic waited_hold_late;

  always_ff @(posedge clk) waited_hold_late <= waited_hold;
""",
  """
    end else if (waited_hold_late) begin
""",
]
why     = "set one clk_core cycle after the held boundary"

# ------------------------------------------------------------------------------
# Connection in the core
# ------------------------------------------------------------------------------

[[mutant]]
name    = "core_ring_waited_low"
file    = "bsf_core.sv"
find    = """
    .st_dropped       (st_dropped),
    .st_failed        (st_failed),
    .st_waited        (st_waited),
"""
replace = """
    .st_dropped       (st_dropped),
    .st_failed        (st_failed),
    .st_waited        (1'b0),
"""
why     = "the ring never sees waited"

[[mutant]]
name    = "core_ring_waited_ready"
file    = "bsf_core.sv"
find    = """
    .st_dropped       (st_dropped),
    .st_failed        (st_failed),
    .st_waited        (st_waited),
"""
replace = """
    .st_dropped       (st_dropped),
    .st_failed        (st_failed),
    .st_waited        (st_ready),
"""
why     = "the ring takes the ready flag in place of waited"

[[mutant]]
name    = "core_control_waited_open"
file    = "bsf_core.sv"
find    = """
    .res_free         (res_free),
    .st_results       (st_results),
    .st_failed        (st_failed),
    .st_waited        (st_waited),
"""
replace = """
    .res_free         (res_free),
    .st_results       (st_results),
    .st_failed        (st_failed),
    .st_waited        (),
"""
why     = "fit_control's output left open, so the net that the ring reads is undriven"

# ------------------------------------------------------------------------------
# Snapshot and status image
# ------------------------------------------------------------------------------

[[mutant]]
name    = "snapshot_waited_low"
file    = "config_ring.sv"
find    = "snapshot <= {st_waited, st_failed, st_ready, st_dropped, st_results};"
replace = "snapshot <= {1'b0, st_failed, st_ready, st_dropped, st_results};"
why     = "the snapshot drops waited"

[[mutant]]
name    = "snapshot_waited_from_failed"
file    = "config_ring.sv"
find    = "snapshot <= {st_waited, st_failed, st_ready, st_dropped, st_results};"
replace = "snapshot <= {st_failed[7], st_failed, st_ready, st_dropped, st_results};"
why     = "the failed count's top bit in place of waited, seen once 128 results have failed"

[[mutant]]
name    = "image_waited_low"
file    = "config_ring.sv"
find    = "status_image <= snapshot;"
replace = "status_image <= {1'b0, snapshot[32:0]};"
why     = "status image bit 33 stuck low"

[[mutant]]
name    = "image_waited_straight"
file    = "config_ring.sv"
find    = "status_image <= snapshot;"
replace = "status_image <= {st_waited, snapshot[32:0]};"
why     = "waited copied into the image straight from fit_control, not through the snapshot with the counts"

[[mutant]]
name    = "image_reset_waited"
file    = "config_ring.sv"
find    = "status_image <= 34'd0;"
replace = "status_image <= 34'h200000000;"
why     = "the image's reset value has waited set, seen at a load right after reset"

# ------------------------------------------------------------------------------
# Ring load
# ------------------------------------------------------------------------------

[[mutant]]
name    = "load_mark_low"
file    = "config_ring.sv"
find    = "shift <= {12'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};"
replace = "shift <= {12'd0, 1'b0, status_image[33:24], config_pending, status_image[23:0]};"
why     = "bit 35 loaded as 0, as on r133b"

[[mutant]]
name    = "load_mark_from_waited"
file    = "config_ring.sv"
find    = "shift <= {12'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};"
replace = "shift <= {12'd0, status_image[33], status_image[33:24], config_pending, status_image[23:0]};"
why     = "bit 35 copies waited, so it reads 0 until a pair change has waited"

[[mutant]]
name    = "load_mark_and_waited_swapped"
file    = "config_ring.sv"
find    = "shift <= {12'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};"
replace = "shift <= {12'd0, status_image[33], 1'b1, status_image[32:24], config_pending, status_image[23:0]};"
why     = "bits 35 and 34 trade places"

[[mutant]]
name    = "load_waited_from_failed"
file    = "config_ring.sv"
find    = "shift <= {12'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};"
replace = "shift <= {12'd0, 1'b1, status_image[32], status_image[32:24], config_pending, status_image[23:0]};"
why     = "bit 34 repeats the failed count's top bit"

[[mutant]]
name    = "load_mark_on_36"
file    = "config_ring.sv"
find    = "shift <= {12'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};"
replace = "shift <= {11'd0, 1'b1, 1'b0, status_image[33:24], config_pending, status_image[23:0]};"
why     = "the mark one place high, on bit 36, and bit 35 low"

[[mutant]]
name    = "load_bit_47_high"
file    = "config_ring.sv"
find    = "shift <= {12'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};"
replace = "shift <= {1'b1, 11'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};"
why     = "bit 47 set, the first bit out of the ring"
