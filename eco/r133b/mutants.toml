# ==============================================================================
# mutants.toml    Mutants of the lines that revision r133b changes
# ==============================================================================

# ------------------------------------------------------------------------------
# Pass count in the fifth word
# ------------------------------------------------------------------------------

[[mutant]]
name    = "passes_less_one"
file    = "fit_control.sv"
find    = "st_passes[dec_slot] <= pass_cnt[dec_slot];"
replace = "st_passes[dec_slot] <= pass_cnt[dec_slot] - 4'd1;"
why     = "capture one below the passes evaluated"

[[mutant]]
name    = "passes_from_limit"
file    = "fit_control.sv"
find    = "st_passes[dec_slot] <= pass_cnt[dec_slot];"
replace = "st_passes[dec_slot] <= fit_limit[dec_slot];"
why     = "the pass limit in place of the count, which differs only for fits that converge early"

[[mutant]]
name    = "passes_other_slot"
file    = "fit_control.sv"
find    = "st_passes[dec_slot] <= pass_cnt[dec_slot];"
replace = "st_passes[dec_slot] <= pass_cnt[!dec_slot];"
why     = "capture from the other slot's counter"

[[mutant]]
name    = "word_passes_other_slot"
file    = "fit_control.sv"
find    = "{4'h0, st_passes[slot], slot_status[slot]}"
replace = "{4'h0, st_passes[1 - slot], slot_status[slot]}"
why     = "the word shows the other slot's count"

[[mutant]]
name    = "word_bit_11_low"
file    = "fit_control.sv"
find    = "{4'h0, st_passes[slot], slot_status[slot]}"
replace = "{4'h0, st_passes[slot] & 4'h7, slot_status[slot]}"
why     = "bit 11 stuck low, seen only on eight and nine passes"

[[mutant]]
name    = "word_bit_15_high"
file    = "fit_control.sv"
find    = "{4'h0, st_passes[slot], slot_status[slot]}"
replace = "{4'h8, st_passes[slot], slot_status[slot]}"
why     = "bit 15 set"

# ------------------------------------------------------------------------------
# Failed count
# ------------------------------------------------------------------------------

[[mutant]]
name    = "failed_reset_one"
file    = "fit_control.sv"
find    = "st_failed     <= '0;"
replace = "st_failed     <= 8'd1;"
why     = "reset value one"

[[mutant]]
name    = "failed_inverted"
file    = "fit_control.sv"
find    = "if (write_failed && st_failed != 8'hff)"
replace = "if (!write_failed && st_failed != 8'hff)"
why     = "counts the results that did not fail"

[[mutant]]
name    = "failed_without_peak"
file    = "fit_control.sv"
find    = "if (write_failed && st_failed != 8'hff)"
replace = "if (!st_conv[write_slot] && st_failed != 8'hff)"
why     = "a converged fit with peak zero is not counted"

[[mutant]]
name    = "failed_saturates_254"
file    = "fit_control.sv"
find    = "if (write_failed && st_failed != 8'hff)"
replace = "if (write_failed && st_failed != 8'hfe)"
why     = "stops one short of 255"

[[mutant]]
name    = "failed_wraps"
file    = "fit_control.sv"
find    = "if (write_failed && st_failed != 8'hff)"
replace = "if (write_failed)"
why     = "no saturation, the count wraps to zero"

[[mutant]]
name    = "failed_one_edge_late"
file    = "fit_control.sv"
find    = [
  """
            if (write_failed && st_failed != 8'hff)
              st_failed <= st_failed + 8'd1;
""",
  """
          res_pend[write_slot] <= 1'b0;
""",
]
replace = [
  """
""",
  """
          res_pend[write_slot] <= 1'b0;
          if (write_failed && st_failed != 8'hff)
            st_failed <= st_failed + 8'd1;
""",
]
why     = "counts one edge after the results count, so a snapshot can split the two"

# ------------------------------------------------------------------------------
# Snapshot, status image and ring load
# ------------------------------------------------------------------------------

[[mutant]]
name    = "core_failed_unconnected"
file    = "bsf_core.sv"
find    = """
    .st_dropped       (st_dropped),
    .st_failed        (st_failed),
"""
replace = """
    .st_dropped       (st_dropped),
    .st_failed        (8'd0),
"""
why     = "the ring never sees the count"

[[mutant]]
name    = "snapshot_bit_32_low"
file    = "config_ring.sv"
find    = "snapshot <= {st_failed, st_ready, st_dropped, st_results};"
replace = "snapshot <= {st_failed & 8'h7f, st_ready, st_dropped, st_results};"
why     = "snapshot bit 32 stuck low, so 255 reads as 127"

[[mutant]]
name    = "snapshot_failed_from_results"
file    = "config_ring.sv"
find    = "snapshot <= {st_failed, st_ready, st_dropped, st_results};"
replace = "snapshot <= {st_results[7:0], st_ready, st_dropped, st_results};"
why     = "the low results bits in place of the count"

[[mutant]]
name    = "image_bit_32_low"
file    = "config_ring.sv"
find    = "status_image <= snapshot;"
replace = "status_image <= {1'b0, snapshot[31:0]};"
why     = "status image bit 32 stuck low"

[[mutant]]
name    = "image_bit_25_swapped"
file    = "config_ring.sv"
find    = "status_image <= snapshot;"
replace = "status_image <= {snapshot[24], snapshot[31:25], snapshot[32], snapshot[23:0]};"
why     = "ready and the count's top bit trade places in the image"

[[mutant]]
name    = "load_failed_shifted"
file    = "config_ring.sv"
find    = "shift <= {14'd0, status_image[32:24], config_pending, status_image[23:0]};"
replace = "shift <= {14'd0, status_image[31:24], status_image[32], config_pending, status_image[23:0]};"
why     = "the count's top bit lands on ready, and the rest one place low"

[[mutant]]
name    = "load_bit_26_low"
file    = "config_ring.sv"
find    = "shift <= {14'd0, status_image[32:24], config_pending, status_image[23:0]};"
replace = "shift <= {14'd0, status_image[32:26], 1'b0, status_image[24], config_pending, status_image[23:0]};"
why     = "bit 26 stuck low, seen on odd counts"

[[mutant]]
name    = "load_bit_34_high"
file    = "config_ring.sv"
find    = "shift <= {14'd0, status_image[32:24], config_pending, status_image[23:0]};"
replace = "shift <= {14'd1, status_image[32:24], config_pending, status_image[23:0]};"
why     = "bit 34 set above the count"
