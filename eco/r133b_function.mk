# ==============================================================================
# r133b_function.mk    Function checks of revision r133b
# ==============================================================================

R133B          ?= build/r133b
R133B_SRC      ?= $(R133B)/src
R133B_DESIGN   := design_133b.json
R133B_CONFIG   := signoff/bsf_chip_133b.toml
R133B_THREADS  := 6

R133B_FIELD    := python3 tb/run_bench.py --design $(R133B_DESIGN) --field
R133B_BENCH    := $(R133B)/bench
R133B_SIM      := $(R133B_BENCH)/obj/Vbsf_tb
R133B_UNIT     := $(abspath $(R133B))/unit
R133B_MUTANTS  := python3 eco/r133b/mutants.py --design $(R133B_DESIGN) --source $(R133B_SRC) \
                  --threads $(R133B_THREADS)

R133B_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
R133B_MODELS   := $(R133B_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(R133B_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(R133B_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                  $(R133B_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(R133B_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                  $(R133B_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
R133B_VFLAGS   := --binary --timing --assert -j $(R133B_THREADS) --timescale 1ns/1ps --x-initial unique \
                  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module bsf_tb

.PHONY: r133b-bench r133b-unit r133b-mutants r133b-mutants-bad r133b-function

# ------------------------------------------------------------------------------
# Chip bench
# ------------------------------------------------------------------------------

# Sources and runs come from design_133b.json, which names the patched copy.
# Verilator leaves the binary's date alone when nothing changed, hence touch.
$(R133B_SIM): $(R133B_SRC)/ready $(R133B_DESIGN)
	mkdir -p $(R133B_BENCH)
	verilator $(R133B_VFLAGS) -Mdir $(R133B_BENCH)/obj $$($(R133B_FIELD) files) $$($(R133B_FIELD) bench.files) \
	  $(R133B_MODELS) > $(R133B_BENCH)/build.log 2>&1 || (tail -40 $(R133B_BENCH)/build.log; exit 1)
	touch $@

r133b-bench: $(R133B_SIM)
	python3 tb/run_bench.py --design $(R133B_DESIGN) --sim $(R133B_SIM) --build $(R133B_BENCH) --limit 120

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

# Model, fit_control, ring and the status path, all from the patched copy.
# Bytecode stays out of the copy, which only make r133b-source writes.
r133b-unit: export PYTHONDONTWRITEBYTECODE := 1
r133b-unit: $(R133B_SRC)/ready
	$(MAKE) -C $(R133B_SRC)/tests/model model-test BUILD=$(R133B_UNIT)/model
	$(MAKE) -C $(R133B_SRC)/tests/unit/status test BUILD=$(R133B_UNIT)/status THREADS=4
	$(MAKE) -C $(R133B_SRC)/tests/unit/control test BUILD=$(R133B_UNIT)/control THREADS=4
	$(MAKE) -C $(R133B_SRC)/tests/unit/io ring-1 ring-2 ring-3 BUILD=$(R133B_UNIT)/io THREADS=3

# ------------------------------------------------------------------------------
# Mutants of the changed lines
# ------------------------------------------------------------------------------

r133b-mutants: $(R133B_SRC)/ready
	$(R133B_MUTANTS) --list eco/r133b/mutants.toml --out $(R133B)/mutants/changed

# A mutation that changes nothing must survive and fail the runner
r133b-mutants-bad: $(R133B_SRC)/ready
	mkdir -p $(R133B)/mutants
	$(R133B_MUTANTS) --list eco/r133b/mutants_bad.toml --out $(R133B)/mutants/bad \
	  > $(R133B)/mutants/bad.log 2>&1; test $$? -eq 1 || (cat $(R133B)/mutants/bad.log; exit 1)
	grep -q '^SURVIVED same_sum ' $(R133B)/mutants/bad.log
	grep -q '^MUTANTS 0 of 1 caught' $(R133B)/mutants/bad.log
	@echo "r133b-mutants-bad: the unchanged sum survived and failed the runner"

# ------------------------------------------------------------------------------
# Sign-off function checks
# ------------------------------------------------------------------------------

r133b-function: $(R133B_SRC)/ready
	signoff run $(R133B_CONFIG) --only lock,design,bench,coverage,mutants -j $(R133B_THREADS) \
	  --out $(R133B)/function
