# ==============================================================================
# mutants.toml    Mutants of the lines that revision r133c changes
# ==============================================================================

# Two mutants are left out, because they differ from the design only when a
# load reaches the core in the very cycle of a slot boundary at which the
# pair could change, and no port run places a load on that cycle: the pair
# change or the waited hold on a_ready in place of a_valid. a_ready drops one
# cycle after the configuration differs, so elsewhere both read the same.

# ------------------------------------------------------------------------------
# Stale start values
# ------------------------------------------------------------------------------

[[mutant]]
name    = "stale_without_width"
file    = "fit_control.sv"
find    = "assign a_stale = (prep_warm != cfg_warm_enable) || (prep_width != lim_width);"
replace = "assign a_stale = (prep_warm != cfg_warm_enable);"
why     = "a new start width no longer has the A start values prepared again"

[[mutant]]
name    = "stale_without_warm"
file    = "fit_control.sv"
find    = "assign a_stale = (prep_warm != cfg_warm_enable) || (prep_width != lim_width);"
replace = "assign a_stale = (prep_width != lim_width);"
why     = "a new warm_enable no longer has the A start values prepared again"

[[mutant]]
name    = "stale_on_raw_width"
file    = "fit_control.sv"
find    = "assign a_stale = (prep_warm != cfg_warm_enable) || (prep_width != lim_width);"
replace = "assign a_stale = (prep_warm != cfg_warm_enable) || (prep_width != cfg_start_width);"
why     = "the unclamped width is compared, so a start width under 512 never matches and the pair never starts"

[[mutant]]
name    = "stale_kept_ready"
file    = "fit_control.sv"
find    = "      if (a_ready && a_stale)\n        a_ready <= 1'b0;"
replace = "      if (1'b0)\n        a_ready <= 1'b0;"
why     = "stale start values are never prepared again, so the pair waits for ever"
