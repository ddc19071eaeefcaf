# ==============================================================================
# extra.mk    Port runs of odd profiles and held results
# ==============================================================================

EXTRA          := build/extra
EXTRA_THREADS  := 4
EXTRA_PERIOD   := 7.5188
EXTRA_BENCH    := tests/extra/port_tb.sv
EXTRA_CASES    := python3 tests/extra/gen_port_cases.py --period $(EXTRA_PERIOD)
EXTRA_VFLAGS   := --binary --timing --assert -j $(EXTRA_THREADS) --timescale 1ns/1ps --x-initial unique \
                  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module port_tb
EXTRA_MUTANTS  := python3 eco/r133b/mutants.py --design tests/extra/design_r133m.json --source $(R133M_SRC) \
                  --threads $(EXTRA_THREADS)

.PHONY: extra-checks extra-r133m extra-r133c extra-l2 extra-r133m-fault extra-bench-bad extra-mutants extra-mutants-bad

extra-checks: extra-r133m extra-r133c extra-l2 extra-r133m-fault extra-bench-bad extra-mutants extra-mutants-bad

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# The results come from the model of each revision's own copy, and the
# waits from its lane count. Bytecode stays out of the copies.
$(EXTRA)/r133m/cases/ready: export PYTHONDONTWRITEBYTECODE := 1
$(EXTRA)/r133m/cases/ready: $(R133M_SRC)/ready tests/extra/gen_port_cases.py
	mkdir -p $(EXTRA)/r133m
	$(EXTRA_CASES) --source $(R133M_SRC) --lanes 1 --out $(EXTRA)/r133m/cases > $(EXTRA)/r133m/cases.log 2>&1 \
	  || (cat $(EXTRA)/r133m/cases.log; exit 1)
	cat $(EXTRA)/r133m/cases.log
	touch $@

$(EXTRA)/r133c/cases/ready: export PYTHONDONTWRITEBYTECODE := 1
$(EXTRA)/r133c/cases/ready: $(R133C_SRC)/ready tests/extra/gen_port_cases.py
	mkdir -p $(EXTRA)/r133c
	$(EXTRA_CASES) --source $(R133C_SRC) --lanes 1 --out $(EXTRA)/r133c/cases > $(EXTRA)/r133c/cases.log 2>&1 \
	  || (cat $(EXTRA)/r133c/cases.log; exit 1)
	cat $(EXTRA)/r133c/cases.log
	touch $@

$(EXTRA)/l2/cases/ready: export PYTHONDONTWRITEBYTECODE := 1
$(EXTRA)/l2/cases/ready: $(L2_SRC)/ready tests/extra/gen_port_cases.py
	mkdir -p $(EXTRA)/l2
	$(EXTRA_CASES) --source $(L2_SRC) --lanes 2 --out $(EXTRA)/l2/cases > $(EXTRA)/l2/cases.log 2>&1 \
	  || (cat $(EXTRA)/l2/cases.log; exit 1)
	cat $(EXTRA)/l2/cases.log
	touch $@

# ------------------------------------------------------------------------------
# Port bench on each revision
# ------------------------------------------------------------------------------

# Verilator leaves the binary's date alone when nothing changed, hence touch
$(EXTRA)/r133m/obj/Vport_tb: $(R133M_SRC)/ready $(EXTRA_BENCH)
	mkdir -p $(EXTRA)/r133m
	verilator $(EXTRA_VFLAGS) -Mdir $(EXTRA)/r133m/obj $(R133M_RTL) $(EXTRA_BENCH) $(R133B_MODELS) \
	  > $(EXTRA)/r133m/build.log 2>&1 || (tail -40 $(EXTRA)/r133m/build.log; exit 1)
	touch $@

$(EXTRA)/r133c/obj/Vport_tb: $(R133C_SRC)/ready $(EXTRA_BENCH)
	mkdir -p $(EXTRA)/r133c
	verilator $(EXTRA_VFLAGS) -Mdir $(EXTRA)/r133c/obj $(R133C_RTL) $(EXTRA_BENCH) $(R133B_MODELS) \
	  > $(EXTRA)/r133c/build.log 2>&1 || (tail -40 $(EXTRA)/r133c/build.log; exit 1)
	touch $@

$(EXTRA)/l2/obj/Vport_tb: $(L2_SRC)/ready $(EXTRA_BENCH)
	mkdir -p $(EXTRA)/l2
	verilator $(EXTRA_VFLAGS) -Mdir $(EXTRA)/l2/obj $(L2_RTL) $(EXTRA_BENCH) $(R133B_MODELS) \
	  > $(EXTRA)/l2/build.log 2>&1 || (tail -40 $(EXTRA)/l2/build.log; exit 1)
	touch $@

extra-r133m: $(EXTRA)/r133m/obj/Vport_tb $(EXTRA)/r133m/cases/ready
	python3 tb/run_bench.py --design tests/extra/design_r133m.json --sim $< --build $(EXTRA)/r133m --limit 120

extra-r133c: $(EXTRA)/r133c/obj/Vport_tb $(EXTRA)/r133c/cases/ready
	python3 tb/run_bench.py --design tests/extra/design_r133c.json --sim $< --build $(EXTRA)/r133c --limit 120

extra-l2: $(EXTRA)/l2/obj/Vport_tb $(EXTRA)/l2/cases/ready
	python3 tb/run_bench.py --design tests/extra/design_l2.json --sim $< --build $(EXTRA)/l2 --limit 120

# r133m samples start_width and warm_enable when it prepares the next pair's
# start values, so both loads between that and the pair start must fail there
extra-r133m-fault: $(EXTRA)/r133m/obj/Vport_tb $(EXTRA)/r133m/cases/ready
	mkdir -p $(EXTRA)/fault
	for name in load_width_mid_pair load_warm_mid_pair; do \
	  $< +test=$$name +cases=$(EXTRA)/r133m/cases +period_ns=$(EXTRA_PERIOD) > $(EXTRA)/fault/$$name.log 2>&1 \
	    || { tail -20 $(EXTRA)/fault/$$name.log; exit 1; }; \
	done
	grep -q '^BENCH FAIL: 8 errors in case load_width_mid_pair$$' $(EXTRA)/fault/load_width_mid_pair.log
	grep -q '^BENCH FAIL: 2 errors in case load_warm_mid_pair$$' $(EXTRA)/fault/load_warm_mid_pair.log
	@echo "extra-r133m-fault: both loads between the start-value preparation and the pair start failed on r133m"

# Both reads inside a hold expect the opposite waited bit, and each must fail
extra-bench-bad: export PYTHONDONTWRITEBYTECODE := 1
extra-bench-bad: $(EXTRA)/r133m/obj/Vport_tb $(R133M_SRC)/ready tests/extra/gen_port_cases.py
	mkdir -p $(EXTRA)/bad
	$(EXTRA_CASES) --source $(R133M_SRC) --lanes 1 --flip-waited --out $(EXTRA)/bad/cases > $(EXTRA)/bad/cases.log 2>&1 \
	  || (cat $(EXTRA)/bad/cases.log; exit 1)
	$< +test=held_single +cases=$(EXTRA)/bad/cases +period_ns=$(EXTRA_PERIOD) > $(EXTRA)/bad/held_single.log 2>&1 \
	  || (tail -20 $(EXTRA)/bad/held_single.log; exit 1)
	grep -q '^BENCH FAIL: 2 errors in case held_single$$' $(EXTRA)/bad/held_single.log
	grep -q '^BENCH FAIL at .* step 2: status .*waited 1, .*expected .*waited 0, ' $(EXTRA)/bad/held_single.log
	grep -q '^BENCH FAIL at .* step 3: status .*waited 0, .*expected .*waited 1, ' $(EXTRA)/bad/held_single.log
	@echo "extra-bench-bad: the reads inside both holds failed on the opposite waited bit"

# ------------------------------------------------------------------------------
# Mutants of the empty-B flags
# ------------------------------------------------------------------------------

# Each flag's mutant must fail the run whose odd profiles end in its own set
# and pass the other, which shows that each run ends them in one set only
extra-mutants: export PYTHONDONTWRITEBYTECODE := 1
extra-mutants: $(EXTRA)/r133m/cases/ready
	mkdir -p $(EXTRA)/mutants
	$(EXTRA_MUTANTS) --list tests/extra/mutants.toml --out $(EXTRA)/mutants/changed \
	  > $(EXTRA)/mutants/changed.log 2>&1; status=$$?; cat $(EXTRA)/mutants/changed.log; test $$status -eq 0
	grep -Eq '^CAUGHT +set_1_b_never_empty .*test=odd_set1' $(EXTRA)/mutants/changed.log
	grep -Eq '^CAUGHT +set_0_b_never_empty .*test=odd_set0' $(EXTRA)/mutants/changed.log
	! grep -Eq '^CAUGHT +set_1_b_never_empty .*test=odd_set0' $(EXTRA)/mutants/changed.log
	! grep -Eq '^CAUGHT +set_0_b_never_empty .*test=odd_set1' $(EXTRA)/mutants/changed.log
	@echo "extra-mutants: each empty-B flag stuck at 0 failed the run that ends odd profiles in its set"

# A mutation that changes nothing must survive and fail the runner
extra-mutants-bad: export PYTHONDONTWRITEBYTECODE := 1
extra-mutants-bad: $(EXTRA)/r133m/cases/ready
	mkdir -p $(EXTRA)/mutants
	$(EXTRA_MUTANTS) --list tests/extra/mutants_bad.toml --out $(EXTRA)/mutants/bad \
	  > $(EXTRA)/mutants/bad.log 2>&1; test $$? -eq 1 || (cat $(EXTRA)/mutants/bad.log; exit 1)
	grep -q '^SURVIVED same_empty_flag ' $(EXTRA)/mutants/bad.log
	grep -q '^MUTANTS 0 of 1 caught' $(EXTRA)/mutants/bad.log
	@echo "extra-mutants-bad: the unchanged empty-B flag survived and failed the runner"
