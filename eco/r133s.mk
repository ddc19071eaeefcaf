# ==============================================================================
# r133s.mk    Spare-cell stepping r133s on r133b's routed database
# ==============================================================================

R133S        ?= build/r133s
R133S_ECO    := $(R133S)/eco
R133S_CONFIG := signoff/bsf_chip_133s.toml
R133S_SPARES := spare_*

.PHONY: r133s signoff-r133s own-checks-r133s handoff-r133s pin-timing-r133s \
        check-release-1-1 check-release-1-1-bad check-r133s-hashes check-r133s-hashes-bad

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# r133b's final database is the start. Its content, not its date, reruns
# the steps.
$(R133S_ECO)/start.sha: $(R133B)/so_parasitics/report.json FORCE
	@mkdir -p $(R133S_ECO)
	@$(HASH) $@ $(R133B)/bsf_chip.odb eco/r133s/place.py eco/r133s/route.tcl eco/eco_lib.tcl flow/settings.tcl

$(R133S_ECO)/placed.odb: $(R133S_ECO)/start.sha
	rm -f $@
	$(ECO_PY) eco/r133s/place.py $(R133B)/bsf_chip.odb --out $@ --list $(R133S_ECO)/spares.txt \
	  --report $(R133S_ECO)/place.rpt > $(R133S_ECO)/place.log 2>&1 || (tail -8 $(R133S_ECO)/place.log; exit 1)
	test -f $@
	cat $(R133S_ECO)/place.rpt

# Fill of the gaps beside the spares, the tie nets routed, outputs
$(R133S_ECO)/bsf_chip.odb: $(R133S_ECO)/placed.odb
	rm -f $@
	OUT_DIR=$(R133S_ECO) IN_DB=$(R133S_ECO)/placed.odb $(ECO_OR) eco/r133s/route.tcl > $(R133S_ECO)/route.log 2>&1 \
	  || (tail -20 $(R133S_ECO)/route.log; rm -f $@; exit 1)
	test -f $@

$(R133S_ECO)/bsf_chip.gds: $(R133S_ECO)/bsf_chip.odb flow/gds.py
	rm -f $@
	$(ECO_GDS) -rd def=$(R133S_ECO)/bsf_chip.def -rd out=$@ > $(R133S_ECO)/gds.log 2>&1 \
	  || (grep ERROR $(R133S_ECO)/gds.log; exit 1)
	test -f $@

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------

$(R133S)/bsf_chip.gds: $(R133S_ECO)/bsf_chip.gds
	for file in $(ECO_FILES); do cp $(R133S_ECO)/$$file $(R133S)/$$file || exit 1; done
	cp $(R133S_ECO)/spares.txt $(R133S)/spares.txt
	cp $(R133B)/scan_chains.rpt $(R133S)/scan_chains.rpt

$(R133S)/bsf_chip.odb: $(R133S)/bsf_chip.gds

$(R133S)/so_parasitics/report.json: $(R133S)/bsf_chip.gds
	$(ECO_CPUS) signoff run $(R133S_CONFIG) -j $(THREADS) --only parasitics --out $(R133S)/so_parasitics \
	  > $(R133S)/so_parasitics.log 2>&1 || (tail -5 $(R133S)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(R133S)/so_parasitics.log

# Both modes at every corner, on r133b and then on r133s, each on its own
# extraction
$(R133S)/end.rpt: $(R133S)/so_parasitics/report.json eco/report.tcl eco/eco_lib.tcl
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133B)/bsf_chip.odb SPEF_DIR=$(R133B)/so_parasitics/parasitics \
	    OUT_RPT=$(R133S)/start_$$mode.rpt ECO_TITLE="r133s start, $(R133B)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133S)/start_$$mode.log 2>&1 || { tail -20 $(R133S)/start_$$mode.log; exit 1; }; \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133S)/bsf_chip.odb SPEF_DIR=$(R133S)/so_parasitics/parasitics \
	    OUT_RPT=$(R133S)/end_$$mode.rpt ECO_TITLE="r133s with the spares, $(R133S)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133S)/end_$$mode.log 2>&1 || { tail -20 $(R133S)/end_$$mode.log; exit 1; }; \
	done
	cat $(R133S)/start_func.rpt $(R133S)/start_shift.rpt $(R133S)/end_func.rpt $(R133S)/end_shift.rpt > $@

r133s: $(R133S)/end.rpt
	cat $(R133S_ECO)/place.rpt
	head -12 $(R133S)/end_func.rpt

# ------------------------------------------------------------------------------
# Release 1.1 unchanged, and r133s as committed
# ------------------------------------------------------------------------------

# The base's, r133's and r133b's netlists and DEFs must equal those of run
# closure_6 (release 1.1), and r133s's those of its committed hashes. The
# same check on a list with one hash changed must fail.
check-release-1-1: $(FLOW)/final/bsf_chip.odb $(R133)/bsf_chip.gds $(R133B)/bsf_chip.gds
	sha256sum --strict -c eco/r133s/release_1_1.sha256

check-release-1-1-bad: $(FLOW)/final/bsf_chip.odb $(R133)/bsf_chip.gds $(R133B)/bsf_chip.gds
	mkdir -p $(R133S)
	sed '$$s/^./0/;$$s/^00/11/' eco/r133s/release_1_1.sha256 > $(R133S)/release_1_1_bad.sha256
	! sha256sum --strict -c $(R133S)/release_1_1_bad.sha256 > $(R133S)/release_1_1_bad.log 2>&1
	grep -q 'build/r133b/bsf_chip.def: FAILED' $(R133S)/release_1_1_bad.log
	@echo "check-release-1-1-bad: the changed hash failed the check"

# r133s's base layers are fixed once its netlist and DEF are committed
check-r133s-hashes: $(R133S)/bsf_chip.gds
	sha256sum --strict -c eco/r133s/r133s.sha256

check-r133s-hashes-bad: $(R133S)/bsf_chip.gds
	sed '2s/^./0/;2s/^00/11/' eco/r133s/r133s.sha256 > $(R133S)/r133s_bad.sha256
	! sha256sum --strict -c $(R133S)/r133s_bad.sha256 > $(R133S)/r133s_bad.log 2>&1
	grep -q 'build/r133s/bsf_chip.v: FAILED' $(R133S)/r133s_bad.log
	@echo "check-r133s-hashes-bad: the changed hash failed the check"

# ------------------------------------------------------------------------------
# Sign-off, own checks and hand-off
# ------------------------------------------------------------------------------

R133S_CHECK_VARS = REV=$(R133S) REV_NETLIST=$(R133S)/bsf_chip.v CHECKS=build/checks_r133s \
                   IR_ENV="IR_PERIOD=7.5188 IR_LIMIT=3" SCAN_ARGS="--chains $(R133S)/scan_chains.rpt --spares '$(R133S_SPARES)'" \
                   RESET_X=$(R133B_SRC)/tests/reset_x/run_reset_x.py \
                   CHAINS_DB=$(R133S)/bsf_chip.odb CHAINS_LOGS=build/checks_r133s CHAINS_SPARES='$(R133S_SPARES)'

signoff-r133s: r133s
	mkdir -p $(SIGNOFF)
	$(CHECK_NICE) signoff run $(R133S_CONFIG) -j $(SO_THREADS) --record --out $(SIGNOFF)/bsf_chip_133s \
	  > $(SIGNOFF)/bsf_chip_133s.log 2>&1; status=$$?; tail -4 $(SIGNOFF)/bsf_chip_133s.log; exit $$status

# r133s's Metal5 straps are compared with r133b's, its start
own-checks-r133s: r133b-source r133s
	status=0; \
	for check in $(REV_CHECKS) check-chains check-chains-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check $(R133S_CHECK_VARS) || { echo "own check failed: r133s $$check"; status=1; }; \
	done; \
	for check in check-release-1-1 check-release-1-1-bad check-r133s-hashes check-r133s-hashes-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check || { echo "own check failed: r133s $$check"; status=1; }; \
	done; \
	for check in check-metal5 check-metal5-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check BASE=$(R133B) R133=$(R133S) \
	    || { echo "own check failed: r133s $$check"; status=1; }; \
	done; \
	exit $$status

handoff: handoff-r133s

handoff-r133s: $(R133S)/so_parasitics/report.json
	$(call handoff_views,r133s,$(R133S),$(R133S)/so_parasitics/parasitics,$(ECO_PERIOD))
	cp $(R133S)/spares.txt $(HANDOFF)/r133s/spares.txt
	cat $(HANDOFF)/r133s/manifest.txt

pin-timing: pin-timing-r133s

pin-timing-r133s: $(R133S)/so_parasitics/report.json
	ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133S)/bsf_chip.odb SPEF_DIR=$(R133S)/so_parasitics/parasitics \
	  OUT_RPT=$(R133S)/pin_timing_r133s.rpt $(ECO_OR) eco/pin_timing.tcl > $(R133S)/pin_timing_r133s.log 2>&1 \
	  || (tail -5 $(R133S)/pin_timing_r133s.log; exit 1)
	cat $(R133S)/pin_timing_r133s.rpt
