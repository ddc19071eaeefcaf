# ==============================================================================
# mutants_bad.toml    A mutation that changes nothing, which must survive
# ==============================================================================

[[mutant]]
name    = "same_hold"
file    = "fit_control.sv"
find    = "set_full[next_set] && a_ready && !room;"
replace = "set_full[next_set] && !room && a_ready;"
why     = "the same hold condition with its last two terms swapped"
