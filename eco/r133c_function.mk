# ==============================================================================
# r133c_function.mk    Function checks of revision r133c
# ==============================================================================

R133C_DESIGN   := design_133c.json
R133C_CONFIG   := signoff/bsf_chip_133c.toml
R133C_THREADS  := 6

R133C_FIELD    := python3 tb/run_bench.py --design $(R133C_DESIGN) --field
R133C_BENCH    := $(R133C)/bench
R133C_SIM      := $(R133C_BENCH)/obj/Vbsf_tb
R133C_UNIT     := $(abspath $(R133C))/unit
R133C_MUTANTS  := python3 eco/r133b/mutants.py --design tests/extra/design_r133c.json --source $(R133C_SRC) \
                  --threads $(R133C_THREADS)

.PHONY: r133c-bench r133c-unit r133c-mutants r133c-mutants-bad r133c-function

# ------------------------------------------------------------------------------
# Chip bench
# ------------------------------------------------------------------------------

# Sources and runs come from design_133c.json, which names the patched copy.
# The kit models and Verilator flags are r133b's, and Verilator leaves the
# binary's date alone when nothing changed, hence touch.
$(R133C_SIM): $(R133C_SRC)/ready $(R133C_DESIGN)
	mkdir -p $(R133C_BENCH)
	verilator $(R133B_VFLAGS) -Mdir $(R133C_BENCH)/obj $$($(R133C_FIELD) files) $$($(R133C_FIELD) bench.files) \
	  $(R133B_MODELS) > $(R133C_BENCH)/build.log 2>&1 || (tail -40 $(R133C_BENCH)/build.log; exit 1)
	touch $@

r133c-bench: $(R133C_SIM)
	python3 tb/run_bench.py --design $(R133C_DESIGN) --sim $(R133C_SIM) --build $(R133C_BENCH) --limit 120

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

# Model, fit_control, ring and the status path, all from the patched copy.
# Bytecode stays out of the copy, which only make r133c-source writes.
r133c-unit: export PYTHONDONTWRITEBYTECODE := 1
r133c-unit: $(R133C_SRC)/ready
	$(MAKE) -C $(R133C_SRC)/tests/model model-test BUILD=$(R133C_UNIT)/model
	$(MAKE) -C $(R133C_SRC)/tests/unit/status test BUILD=$(R133C_UNIT)/status THREADS=4
	$(MAKE) -C $(R133C_SRC)/tests/unit/control test BUILD=$(R133C_UNIT)/control THREADS=4
	$(MAKE) -C $(R133C_SRC)/tests/unit/io ring-1 ring-2 ring-3 BUILD=$(R133C_UNIT)/io THREADS=3

# ------------------------------------------------------------------------------
# Mutants of the changed lines
# ------------------------------------------------------------------------------

# The port runs catch them, since only they load the ring between a pair's
# start-value preparation and its start
r133c-mutants: export PYTHONDONTWRITEBYTECODE := 1
r133c-mutants: $(R133C_SRC)/ready build/extra/r133c/cases/ready
	$(R133C_MUTANTS) --list eco/r133c/mutants.toml --out $(R133C)/mutants/changed

# A mutation that changes nothing must survive and fail the runner
r133c-mutants-bad: export PYTHONDONTWRITEBYTECODE := 1
r133c-mutants-bad: $(R133C_SRC)/ready build/extra/r133c/cases/ready
	mkdir -p $(R133C)/mutants
	$(R133C_MUTANTS) --list eco/r133c/mutants_bad.toml --out $(R133C)/mutants/bad \
	  > $(R133C)/mutants/bad.log 2>&1; test $$? -eq 1 || (cat $(R133C)/mutants/bad.log; exit 1)
	grep -q '^SURVIVED same_stale ' $(R133C)/mutants/bad.log
	grep -q '^MUTANTS 0 of 1 caught' $(R133C)/mutants/bad.log
	@echo "r133c-mutants-bad: the reordered stale test survived and failed the runner"

# ------------------------------------------------------------------------------
# Sign-off function checks
# ------------------------------------------------------------------------------

r133c-function: $(R133C_SRC)/ready
	signoff run $(R133C_CONFIG) --only lock,design,bench,coverage,mutants -j $(R133C_THREADS) \
	  --out $(R133C)/function
