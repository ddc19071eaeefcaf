# ==============================================================================
# lane_proof.mk    Proof on the derivative's lane-1 sum enable
# ==============================================================================

LANE_PROOF          := build/extra_proof_lane
LANE_PROOF_SRC      := build/l2/src
LANE_PROOF_RTL      := $(LANE_PROOF_SRC)/rtl
LANE_PROOF_DIR      := tests/extra/proof
LANE_PROOF_MUTANTS  := $(LANE_PROOF)/mutants
LANE_PROOF_CELL     := tests/unit/lane/sg13g2_slgcp_1.sv
LANE_PROOF_THREADS  := 2
LANE_PROOF_SOURCES  := $(LANE_PROOF_SRC)/ready $(LANE_PROOF_CELL) \
                       $(addprefix $(LANE_PROOF_DIR)/,lane_clock.sv lane_equivalence.sv lane_equivalence.sby)

.PHONY: extra-proof-lane extra-proof-lane-bad

# ------------------------------------------------------------------------------
# Mutated copies
# ------------------------------------------------------------------------------

# The derivative's copy is only read here; make l2-source writes it. Its
# input hash takes in all of tests/, these files too, so a change here makes
# the next run rebuild the copy first. Run with -o $(LANE_PROOF_SRC)/ready
# while another make uses the copy.
$(LANE_PROOF_MUTANTS)/%.sv: $(LANE_PROOF_DIR)/lane_mutant.py $(LANE_PROOF_SRC)/ready
	python3 $< --source $(LANE_PROOF_RTL) --mutation $* --out $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# One task into its own folder. sby's exit code is left to the checks after
# each run, so a missing tool or a time-out fails them.
define LANE_PROOF_RUN
mkdir -p $(LANE_PROOF)
PROOF_DIR=$(LANE_PROOF_DIR) PROOF_RTL=$(LANE_PROOF_RTL) PROOF_MUTANTS=$(LANE_PROOF_MUTANTS) PROOF_CELL=$(LANE_PROOF_CELL) \
  sby -f -j $(LANE_PROOF_THREADS) -d $(LANE_PROOF)/$(1) $(LANE_PROOF_DIR)/lane_equivalence.sby $(1) \
  > $(LANE_PROOF)/$(1).log 2>&1; \
  grep -E 'summary: .*(returned|failed assertion|reached cover|unreached|successful)|DONE' $(LANE_PROOF)/$(1).log
endef

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The cover run starts both copies with equal sums and must see them come
# apart by the mutant's idle adds, and a pass of two bins held after.
extra-proof-lane: $(LANE_PROOF_MUTANTS)/idle_add.sv $(LANE_PROOF_SOURCES)
	$(call LANE_PROOF_RUN,idle_add)
	grep -q '^PASS ' $(LANE_PROOF)/idle_add/status
	grep -q 'summary: successful proof by k-induction' $(LANE_PROOF)/idle_add.log
	$(call LANE_PROOF_RUN,idle_add_reach)
	grep -q '^PASS ' $(LANE_PROOF)/idle_add_reach/status
	grep -q 'reached cover statement lane_equivalence.sums_apart at .* step 1$$' $(LANE_PROOF)/idle_add_reach.log
	grep -q 'reached cover statement lane_equivalence.held_after at .* step 91$$' $(LANE_PROOF)/idle_add_reach.log
	! grep -q 'unreached cover' $(LANE_PROOF)/idle_add_reach.log
	@echo "extra-proof-lane: lane 1 with its sums added while idle proved equal to the original at hold_valid, hold_slot and hold_data"

# ------------------------------------------------------------------------------
# Observable mutants
# ------------------------------------------------------------------------------

# Each planted fault fails the proof's base case on a sum, and the run of the
# ports alone then sees its hold register differ at the first pass held.
extra-proof-lane-bad: $(LANE_PROOF_MUTANTS)/every_phase.sv $(LANE_PROOF_MUTANTS)/no_clear.sv $(LANE_PROOF_SOURCES)
	$(call LANE_PROOF_RUN,every_phase)
	grep -q '^FAIL ' $(LANE_PROOF)/every_phase/status
	grep -q 'returned FAIL for basecase' $(LANE_PROOF)/every_phase.log
	grep -q 'failed assertion lane_equivalence\.\\g_sum\[[0-9]*\]\.sum_equal at .* step 79$$' $(LANE_PROOF)/every_phase.log
	$(call LANE_PROOF_RUN,every_phase_ports)
	grep -q '^FAIL ' $(LANE_PROOF)/every_phase_ports/status
	grep -q 'failed assertion lane_equivalence.hold_equal at .* step 85$$' $(LANE_PROOF)/every_phase_ports.log
	test $$(grep -c 'failed assertion' $(LANE_PROOF)/every_phase_ports.log) -eq 1
	$(call LANE_PROOF_RUN,no_clear)
	grep -q '^FAIL ' $(LANE_PROOF)/no_clear/status
	grep -q 'returned FAIL for basecase' $(LANE_PROOF)/no_clear.log
	grep -q 'failed assertion lane_equivalence\.\\g_sum\[[0-9]*\]\.sum_equal at .* step 77$$' $(LANE_PROOF)/no_clear.log
	$(call LANE_PROOF_RUN,no_clear_ports)
	grep -q '^FAIL ' $(LANE_PROOF)/no_clear_ports/status
	grep -q 'failed assertion lane_equivalence.hold_equal at .* step 85$$' $(LANE_PROOF)/no_clear_ports.log
	test $$(grep -c 'failed assertion' $(LANE_PROOF)/no_clear_ports.log) -eq 1
	@echo "extra-proof-lane-bad: sums added in every phase, and sums never cleared, failed the proof and reached the hold register"
