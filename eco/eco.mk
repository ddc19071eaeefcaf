# ==============================================================================
# eco.mk    Timing ECO to 7.5188 ns, its checks and the hand-off
# ==============================================================================

BASE       ?= build/flow/final
R133       ?= build/r133
HANDOFF    ?= build/handoff
ECO_PERIOD ?= 7.5188
BASE_PERIOD := 7.8125
ECO_CONFIG := signoff/bsf_chip_133.toml

# Empty by default; a CPU list (taskset -c LIST) keeps the rounds beside other runs
ECO_CPUS   ?=
ECO_OR     := $(ECO_CPUS) openroad -exit -no_init -threads $(THREADS)
ECO_SO     := $(ECO_CPUS) signoff run $(ECO_CONFIG) -j $(THREADS)
ECO_PY     := $(ECO_CPUS) openroad -python -exit
ECO_GDS    := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(ECO_CPUS) klayout -n sg13g2 -zz \
              -r flow/gds.py
ECO_FILES  := bsf_chip.odb bsf_chip.def bsf_chip.v bsf_chip_power.v bsf_chip.lef bsf_chip.spef bsf_chip.gds
ECO_ROUNDS := 1 2
ECO_LAST   := $(R133)/round_$(lastword $(ECO_ROUNDS))

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.PHONY: r133 eco-summary pin-timing check-metal5 check-metal5-bad handoff

r133: $(R133)/summary.rpt
	cat $(R133)/summary.rpt

# The base is read in place and never rebuilt from here. The rounds follow
# the content of its database, so a new base reruns them all, and a missing
# one stops the first step. Run closure_4 kept a stale revision when this
# followed dates alone.
$(R133)/base.sha: FORCE
	@test -f $(BASE)/bsf_chip.odb || (echo "eco: no base database in $(BASE)"; exit 1)
	@$(HASH) $@ $(BASE)/bsf_chip.odb

$(R133)/base_cells.txt: $(R133)/base.sha
	test -f $(BASE)/bsf_chip.odb || (echo "eco: no base database in $(BASE)"; exit 1)
	mkdir -p $(R133)
	$(ECO_PY) eco/base_cells.py $(BASE)/bsf_chip.odb > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	tail -1 $@.log > $@

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# One round: $(1) number, $(2) folder of the database it edits, $(3) that
# database as a prerequisite, $(4) earlier rounds' touched lists. Each round
# starts from the sign-off's extraction of its input, times both modes at
# every corner for its start report, repairs in func and then in shift, and
# legalizes, routes and writes its outputs.
define eco_round
$(R133)/round_$(1)/so_parasitics/report.json: $(3) $(R133)/base_cells.txt
	mkdir -p $(R133)/round_$(1)
	$(ECO_SO) --only parasitics -D revision=$(2) --out $(R133)/round_$(1)/so_parasitics \
	  > $(R133)/round_$(1)/so_parasitics.log 2>&1 || (tail -5 $(R133)/round_$(1)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(R133)/round_$(1)/so_parasitics.log

$(R133)/round_$(1)/start.rpt: $(R133)/round_$(1)/so_parasitics/report.json eco/report.tcl eco/eco_lib.tcl
	for mode in func shift; do \
	  ECO_MODE=$$$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(2)/bsf_chip.odb \
	    SPEF_DIR=$(R133)/round_$(1)/so_parasitics/parasitics OUT_RPT=$(R133)/round_$(1)/start_$$$$mode.rpt \
	    ECO_TITLE="round $(1) start, $(2)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133)/round_$(1)/start_$$$$mode.log 2>&1 \
	    || { tail -20 $(R133)/round_$(1)/start_$$$$mode.log; exit 1; }; \
	done
	cat $(R133)/round_$(1)/start_func.rpt $(R133)/round_$(1)/start_shift.rpt > $$@

$(R133)/round_$(1)/repaired_shift.odb: $(R133)/round_$(1)/start.rpt eco/round_$(1).tcl eco/eco_lib.tcl
	rm -f $$@
	for mode in func shift; do \
	  ECO_MODE=$$$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(2)/bsf_chip.odb OUT_DIR=$(R133)/round_$(1) \
	    SPEF_DIR=$(R133)/round_$(1)/so_parasitics/parasitics \
	    $(ECO_OR) eco/round_$(1).tcl > $(R133)/round_$(1)/repair_$$$$mode.log 2>&1 \
	    || { tail -20 $(R133)/round_$(1)/repair_$$$$mode.log; exit 1; }; \
	done
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(R133)/round_$(1)/repair_*.log
	cat $(R133)/round_$(1)/repair_func.rpt $(R133)/round_$(1)/repair_shift.rpt

$(R133)/round_$(1)/bsf_chip.odb: $(R133)/round_$(1)/repaired_shift.odb eco/finish.tcl
	rm -f $$@
	ECO_ROUND=$(1) IN_DB=$(R133)/round_$(1)/repaired_shift.odb OUT_DIR=$(R133)/round_$(1) \
	  BASE_CELLS=$$$$(cat $(R133)/base_cells.txt) PRIOR_LISTS="$(4)" \
	  $(ECO_OR) eco/finish.tcl > $(R133)/round_$(1)/finish.log 2>&1 \
	  || (tail -20 $(R133)/round_$(1)/finish.log; rm -f $$@; exit 1)
	test -f $$@
	cat $(R133)/round_$(1)/count.rpt

$(R133)/round_$(1)/bsf_chip.gds: $(R133)/round_$(1)/bsf_chip.odb flow/gds.py
	rm -f $$@
	$(ECO_GDS) -rd def=$(R133)/round_$(1)/bsf_chip.def -rd out=$$@ > $(R133)/round_$(1)/gds.log 2>&1 \
	  || (grep ERROR $(R133)/round_$(1)/gds.log; exit 1)
	test -f $$@
endef

$(eval $(call eco_round,1,$(BASE),,))
$(eval $(call eco_round,2,$(R133)/round_1,$(R133)/round_1/bsf_chip.gds,$(R133)/round_1/touched.txt))

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------

# The last round's outputs are the revision's files, which the sign-off
# configuration names
$(R133)/bsf_chip.gds: $(ECO_LAST)/bsf_chip.gds
	for file in $(ECO_FILES); do cp $(ECO_LAST)/$$file $(R133)/$$file || exit 1; done

$(R133)/bsf_chip.odb: $(R133)/bsf_chip.gds

$(R133)/so_parasitics/report.json: $(R133)/bsf_chip.gds
	$(ECO_SO) --only parasitics -D revision=$(R133) --out $(R133)/so_parasitics > $(R133)/so_parasitics.log 2>&1 \
	  || (tail -5 $(R133)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(R133)/so_parasitics.log

$(R133)/end.rpt: $(R133)/so_parasitics/report.json eco/report.tcl eco/eco_lib.tcl
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133)/bsf_chip.odb \
	    SPEF_DIR=$(R133)/so_parasitics/parasitics OUT_RPT=$(R133)/end_$$mode.rpt \
	    ECO_TITLE="revision after the last round, $(R133)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133)/end_$$mode.log 2>&1 || { tail -20 $(R133)/end_$$mode.log; exit 1; }; \
	done
	cat $(R133)/end_func.rpt $(R133)/end_shift.rpt > $@

$(R133)/summary.rpt: $(R133)/end.rpt eco/summary.py
	$(ECO_CPUS) python3 eco/summary.py $(R133) $(ECO_ROUNDS) > $@

eco-summary: $(R133)/summary.rpt
	cat $<

# Worst slack of each port group at every corner, for both revisions, with
# the sign-off's extraction of each
pin-timing: $(R133)/so_parasitics/report.json
	ECO_PERIOD=$(BASE_PERIOD) IN_DB=$(BASE)/bsf_chip.odb SPEF_DIR=$(R133)/round_1/so_parasitics/parasitics \
	  OUT_RPT=$(R133)/pin_timing_base.rpt $(ECO_OR) eco/pin_timing.tcl > $(R133)/pin_timing_base.log 2>&1 \
	  || (tail -5 $(R133)/pin_timing_base.log; exit 1)
	ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133)/bsf_chip.odb SPEF_DIR=$(R133)/so_parasitics/parasitics \
	  OUT_RPT=$(R133)/pin_timing_r133.rpt $(ECO_OR) eco/pin_timing.tcl > $(R133)/pin_timing_r133.log 2>&1 \
	  || (tail -5 $(R133)/pin_timing_r133.log; exit 1)
	cat $(R133)/pin_timing_base.rpt $(R133)/pin_timing_r133.rpt

# ------------------------------------------------------------------------------
# Metal5 supply straps
# ------------------------------------------------------------------------------

# The revision's Metal5 supply shapes against the base's, then the same check
# on a moved strap, a dropped strap and a missing database
check-metal5:
	$(ECO_PY) eco/check_metal5_supply.py $(BASE)/bsf_chip.odb $(R133)/bsf_chip.odb \
	  > $(R133)/check_metal5.log 2>&1 || (grep -E '^(MISS|ERROR)' $(R133)/check_metal5.log; exit 1)
	tail -1 $(R133)/check_metal5.log

check-metal5-bad:
	for fault in move drop; do \
	  $(ECO_PY) eco/check_metal5_supply.py --fault $$fault $(BASE)/bsf_chip.odb $(R133)/bsf_chip.odb \
	    > $(R133)/check_metal5_$$fault.log 2>&1; \
	  test $$? -eq 1 && grep -q '^MISS ' $(R133)/check_metal5_$$fault.log || exit 1; \
	done
	$(ECO_PY) eco/check_metal5_supply.py $(BASE)/bsf_chip.odb $(R133)/missing.odb \
	  > $(R133)/check_metal5_missing.log 2>&1; test $$? -eq 2
	@echo "check-metal5-bad: the moved strap, the dropped strap and the missing database failed the check"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Views of both revisions, one openroad session a corner and a mode. The
# parasitics of each corner are the sign-off's extraction: round 1's for the
# base and the revision's own for r133.
HANDOFF_BASE_SPEF := $(R133)/round_1/so_parasitics/parasitics
HANDOFF_R133_SPEF := $(R133)/so_parasitics/parasitics

# $(1) revision name, $(2) its folder, $(3) its parasitics, $(4) clk_core period
define handoff_views
	mkdir -p $(HANDOFF)/$(1)
	test -f $(2)/bsf_chip.odb && test -f $(2)/bsf_chip.gds && test -d $(3) \
	  || (echo "handoff: $(1) is not built"; exit 1)
	for file in bsf_chip.gds bsf_chip.lef bsf_chip.v; do cp $(2)/$$file $(HANDOFF)/$(1)/$$file || exit 1; done
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cp $(3)/$$corner.spef $(HANDOFF)/$(1)/bsf_chip_$$corner.spef || exit 1; \
	done
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner IN_DB=$(2)/bsf_chip.odb SPEF_DIR=$(3) ECO_PERIOD=$(4) \
	    OUT_LIB=$(HANDOFF)/$(1)/bsf_chip_$$corner.lib \
	    $(ECO_OR) eco/views.tcl > $(HANDOFF)/$(1)/views_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$(1)/views_$$corner.log; exit 1; }; \
	  test -s $(HANDOFF)/$(1)/bsf_chip_$$corner.lib || exit 1; \
	done
	for mode in func shift; do \
	  ECO_MODE=$$mode IN_DB=$(2)/bsf_chip.odb ECO_PERIOD=$(4) OUT_SDC=$(HANDOFF)/$(1)/bsf_chip_$$mode.sdc \
	    $(ECO_OR) eco/mode_sdc.tcl > $(HANDOFF)/$(1)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$(1)/sdc_$$mode.log; exit 1; }; \
	done
	$(ECO_CPUS) python3 eco/manifest.py $(HANDOFF)/$(1) $(1) $(2) $(3) $(4) > $(HANDOFF)/$(1)/manifest.txt
endef

handoff:
	$(call handoff_views,base,$(BASE),$(HANDOFF_BASE_SPEF),$(BASE_PERIOD))
	$(call handoff_views,r133,$(R133),$(HANDOFF_R133_SPEF),$(ECO_PERIOD))
	cat $(HANDOFF)/base/manifest.txt $(HANDOFF)/r133/manifest.txt
