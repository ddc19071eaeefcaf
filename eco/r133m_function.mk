# ==============================================================================
# r133m_function.mk    Function checks of revision r133m
# ==============================================================================

R133M_DESIGN   := design_133m.json
R133M_CONFIG   := signoff/bsf_chip_133m.toml
R133M_THREADS  := 6

R133M_FIELD    := python3 tb/run_bench.py --design $(R133M_DESIGN) --field
R133M_BENCH    := $(R133M)/bench
R133M_SIM      := $(R133M_BENCH)/obj/Vbsf_tb
R133M_UNIT     := $(abspath $(R133M))/unit
R133M_MUTANTS  := python3 eco/r133b/mutants.py --design $(R133M_DESIGN) --source $(R133M_SRC) \
                  --threads $(R133M_THREADS)

.PHONY: r133m-bench r133m-unit r133m-mutants r133m-mutants-bad r133m-function

# ------------------------------------------------------------------------------
# Chip bench
# ------------------------------------------------------------------------------

# Sources and runs come from design_133m.json, which names the patched copy.
# The kit models and Verilator flags are r133b's, and Verilator leaves the
# binary's date alone when nothing changed, hence touch.
$(R133M_SIM): $(R133M_SRC)/ready $(R133M_DESIGN)
	mkdir -p $(R133M_BENCH)
	verilator $(R133B_VFLAGS) -Mdir $(R133M_BENCH)/obj $$($(R133M_FIELD) files) $$($(R133M_FIELD) bench.files) \
	  $(R133B_MODELS) > $(R133M_BENCH)/build.log 2>&1 || (tail -40 $(R133M_BENCH)/build.log; exit 1)
	touch $@

r133m-bench: $(R133M_SIM)
	python3 tb/run_bench.py --design $(R133M_DESIGN) --sim $(R133M_SIM) --build $(R133M_BENCH) --limit 120

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

# Model, fit_control, ring and the status path, all from the patched copy.
# Bytecode stays out of the copy, which only make r133m-source writes.
r133m-unit: export PYTHONDONTWRITEBYTECODE := 1
r133m-unit: $(R133M_SRC)/ready
	$(MAKE) -C $(R133M_SRC)/tests/model model-test BUILD=$(R133M_UNIT)/model
	$(MAKE) -C $(R133M_SRC)/tests/unit/status test BUILD=$(R133M_UNIT)/status THREADS=4
	$(MAKE) -C $(R133M_SRC)/tests/unit/control test BUILD=$(R133M_UNIT)/control THREADS=4
	$(MAKE) -C $(R133M_SRC)/tests/unit/io ring-1 ring-2 ring-3 BUILD=$(R133M_UNIT)/io THREADS=3

# ------------------------------------------------------------------------------
# Mutants of the changed lines
# ------------------------------------------------------------------------------

r133m-mutants: $(R133M_SRC)/ready
	$(R133M_MUTANTS) --list eco/r133m/mutants.toml --out $(R133M)/mutants/changed

# A mutation that changes nothing must survive and fail the runner
r133m-mutants-bad: $(R133M_SRC)/ready
	mkdir -p $(R133M)/mutants
	$(R133M_MUTANTS) --list eco/r133m/mutants_bad.toml --out $(R133M)/mutants/bad \
	  > $(R133M)/mutants/bad.log 2>&1; test $$? -eq 1 || (cat $(R133M)/mutants/bad.log; exit 1)
	grep -q '^SURVIVED same_hold ' $(R133M)/mutants/bad.log
	grep -q '^MUTANTS 0 of 1 caught' $(R133M)/mutants/bad.log
	@echo "r133m-mutants-bad: the reordered hold condition survived and failed the runner"

# ------------------------------------------------------------------------------
# Sign-off function checks
# ------------------------------------------------------------------------------

r133m-function: $(R133M_SRC)/ready
	signoff run $(R133M_CONFIG) --only lock,design,bench,coverage,mutants -j $(R133M_THREADS) \
	  --out $(R133M)/function
