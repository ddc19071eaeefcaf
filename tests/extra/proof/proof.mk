# ==============================================================================
# proof.mk    Formal proofs on set 1's empty-B flag
# ==============================================================================

R133M_SRC      ?= build/r133m/src

PROOF          := build/extra_proof
PROOF_L2       := build/extra_proof_l2
PROOF_L2_RTL   := build/l2/src/rtl
PROOF_THREADS  := 2
PROOF_RTL      := $(R133M_SRC)/rtl
PROOF_MUTANTS  := $(PROOF)/mutants
PROOF_DIR      := tests/extra/proof
PROOF_LOADER   := $(PROOF_MUTANTS)/loader_hold.sv $(PROOF_MUTANTS)/loader_complete.sv
PROOF_CONTROL  := $(PROOF_MUTANTS)/control_current.sv
PROOF_SOURCES  := $(addprefix $(PROOF_RTL)/,spectrum_loader.sv sync_cell.sv fit_control.sv width_divider.sv \
                  clock_gate.sv bsf_pkg.sv) $(wildcard $(PROOF_DIR)/*.sv $(PROOF_DIR)/*.svh $(PROOF_DIR)/*.sby)

.PHONY: extra-proof extra-proof-bad extra-proof-l2

# ------------------------------------------------------------------------------
# Mutated copies
# ------------------------------------------------------------------------------

# The copy of r133m is only read here; make r133m-source writes it.
$(PROOF_MUTANTS)/%.sv: $(PROOF_DIR)/make_mutant.py $(PROOF_RTL)/spectrum_loader.sv $(PROOF_RTL)/fit_control.sv
	python3 $< --source $(PROOF_RTL) --mutation $* --out $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# One task into its own folder, since tasks sharing a prefix share a status
# database. sby's exit code is left to the checks after each run.
define PROOF_RUN
mkdir -p $(PROOF)
PROOF_DIR=$(PROOF_DIR) PROOF_RTL=$(PROOF_RTL) PROOF_MUTANTS=$(PROOF_MUTANTS) sby -f -j $(PROOF_THREADS) -d $(PROOF)/$(1) \
  $(PROOF_DIR)/$(2).sby $(3) > $(PROOF)/$(1).log 2>&1; \
  grep -E 'summary: .*(returned|failed assertion|successful)|DONE' $(PROOF)/$(1).log
endef

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# The directed run must break only flags_together, at the fourth spectrum,
# which shows that the mutant's flag does come apart from the original's.
extra-proof: $(PROOF_LOADER) $(PROOF_SOURCES)
	$(call PROOF_RUN,loader_hold,loader_equivalence,hold)
	grep -q '^PASS ' $(PROOF)/loader_hold/status
	$(call PROOF_RUN,loader_hold_directed,loader_equivalence,hold_directed)
	grep -q '^FAIL ' $(PROOF)/loader_hold_directed/status
	grep -q 'failed assertion loader_equivalence.flags_together at .* step 1028$$' $(PROOF)/loader_hold_directed.log
	test $$(grep -c 'failed assertion' $(PROOF)/loader_hold_directed.log) -eq 1
	$(call PROOF_RUN,control_next_set,control_flag_read,next_set)
	grep -q '^PASS ' $(PROOF)/control_next_set/status
	@echo "extra-proof: set 1's flag proved equal while the set is full, and control proved to ignore flags of sets not full"

# ------------------------------------------------------------------------------
# Observable mutants
# ------------------------------------------------------------------------------

# The completion mutant's induction fails, and from reset its flag differs
# while set 1 is full. The control mutant fails in one step.
extra-proof-bad: $(PROOF_LOADER) $(PROOF_CONTROL) $(PROOF_SOURCES)
	$(call PROOF_RUN,loader_complete,loader_equivalence,complete)
	grep -q '^UNKNOWN ' $(PROOF)/loader_complete/status
	grep -q 'returned FAIL for induction' $(PROOF)/loader_complete.log
	$(call PROOF_RUN,loader_complete_directed,loader_equivalence,complete_directed)
	grep -q '^FAIL ' $(PROOF)/loader_complete_directed/status
	grep -q 'failed assertion loader_equivalence.flag_when_full at .* step 515$$' $(PROOF)/loader_complete_directed.log
	test $$(grep -c 'failed assertion' $(PROOF)/loader_complete_directed.log) -eq 1
	$(call PROOF_RUN,control_current_set,control_flag_read,current_set)
	grep -q '^FAIL ' $(PROOF)/control_current_set/status
	grep -q 'returned FAIL for basecase' $(PROOF)/control_current_set.log
	@echo "extra-proof-bad: the completion mutant failed the loader proof and the current-set mutant the control proof"

# ------------------------------------------------------------------------------
# Two-lane derivative
# ------------------------------------------------------------------------------

# The derivative's copy is only read here; make l2-source writes it. Its
# loader and synchronizer are r133m's, unchanged, so the directed runs fail
# at the same steps as on r133m.
extra-proof-l2:
	$(MAKE) extra-proof extra-proof-bad PROOF_RTL=$(PROOF_L2_RTL) PROOF=$(PROOF_L2)
