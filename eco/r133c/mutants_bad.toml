# ==============================================================================
# mutants_bad.toml    A mutation that changes nothing, which must survive
# ==============================================================================

[[mutant]]
name    = "same_stale"
file    = "fit_control.sv"
find    = "assign a_stale = (prep_warm != cfg_warm_enable) || (prep_width != lim_width);"
replace = "assign a_stale = (prep_width != lim_width) || (prep_warm != cfg_warm_enable);"
why     = "the same stale test with its two terms swapped"
