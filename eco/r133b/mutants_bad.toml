# ==============================================================================
# mutants_bad.toml    A mutation that changes nothing, which must survive
# ==============================================================================

[[mutant]]
name    = "same_sum"
file    = "fit_control.sv"
find    = "st_failed <= st_failed + 8'd1;"
replace = "st_failed <= 8'd1 + st_failed;"
why     = "the same sum with its operands swapped"
