# ==============================================================================
# r133b.mk    Functional ECO r133b on the routed 133 MHz revision
# ==============================================================================

R133B       ?= build/r133b
R133B_SRC   := $(R133B)/src
R133B_RTL   := $(subst rtl/,$(R133B_SRC)/rtl/,$(RTL))
R133B_PATCH := eco/r133b/rtl.patch eco/r133b/test.patch

# Frozen sources that the patches edit, copied whole so that the copy also
# holds the bench, the model, the case generator and the design file that
# the tests read from their own root
R133B_COPY  := rtl tb model tests design.json

.PHONY: r133b-source r133b-synth r133b check-release-1-0 check-release-1-0-bad r133b-spef-warnings-bad \
        handoff-r133b pin-timing-r133b

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The copy follows the content of the frozen sources and of the patches
$(R133B_SRC)/inputs.sha: FORCE
	@$(HASH) $@ $(R133B_PATCH) $$(find $(R133B_COPY) -type f -not -name '*.pyc' -not -path '*__pycache__*' | sort)

$(R133B_SRC)/ready: $(R133B_SRC)/inputs.sha
	rm -rf $(addprefix $(R133B_SRC)/,$(R133B_COPY)) $@
	mkdir -p $(R133B_SRC)
	cp -r $(R133B_COPY) $(R133B_SRC)/
	for patch in $(R133B_PATCH); do \
	  patch -s -d $(R133B_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(R133B_SRC)/tests/gen_cases.py > $(R133B_SRC)/cases.log 2>&1 || (tail -5 $(R133B_SRC)/cases.log; exit 1)
	touch $@

r133b-source: $(R133B_SRC)/ready

# ------------------------------------------------------------------------------
# Synthesis of the changed RTL
# ------------------------------------------------------------------------------

# The base's synthesis script on the patched copy, once. Its netlist is the
# revision's synthesized netlist, which the patch is derived from.
$(R133B)/synth/inputs.sha: $(R133B_SRC)/ready FORCE
	@$(HASH) $@ $(R133B_RTL) flow/synth.tcl flow/settings.tcl flow/abc.script

$(R133B)/synth/bsf_chip.v: $(R133B)/synth/inputs.sha
	STAGE_DIR=$(R133B)/synth RTL_FILES="$(R133B_RTL)" yosys -c flow/synth.tcl > $(R133B)/synth/synth.log 2>&1 \
	  || (tail -20 $(R133B)/synth/synth.log; exit 1)
	grep -E '^ +[0-9]+ .* cells$$' $(R133B)/synth/stat.rpt | tail -1

r133b-synth: $(R133B)/synth/bsf_chip.v

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The cone of every register input that differs between the base's
# synthesis and the revision's, cut where the start already has the same
# function. Both netlists come from flow/synth.tcl, so registers share names.
R133B_ECO    := $(R133B)/eco
R133B_LIBS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
R133B_SPEF   := $(R133)/so_parasitics/parasitics

$(R133B_ECO)/patch.sha: $(R133B)/synth/bsf_chip.v FORCE
	@$(HASH) $@ $(FLOW)/synth/bsf_chip.v $(R133B)/synth/bsf_chip.v eco/r133b/derive.py eco/r133b/netlist.py

$(R133B_ECO)/patch.json: $(R133B_ECO)/patch.sha
	python3 eco/r133b/derive.py --old $(FLOW)/synth/bsf_chip.v --new $(R133B)/synth/bsf_chip.v \
	  --liberty $(R133B_LIBS) --out $@ --list eco/r133b/patch.txt --work $(R133B_ECO)/taps

# r133's final database is the start. Its content, not its date, reruns
# the edits.
$(R133B_ECO)/start.sha: $(R133)/so_parasitics/report.json $(R133B_ECO)/patch.json FORCE
	@$(HASH) $@ $(R133)/bsf_chip.odb $(R133B_ECO)/patch.json eco/r133b/apply.tcl eco/r133b/repair.tcl \
	  eco/eco_lib.tcl eco/finish.tcl

$(R133B_ECO)/patched.odb: $(R133B_ECO)/start.sha
	rm -f $@
	OUT_DIR=$(R133B_ECO) PATCH=$(R133B_ECO)/patch.json IN_DB=$(R133)/bsf_chip.odb SPEF_DIR=$(R133B_SPEF) \
	  $(ECO_OR) eco/r133b/apply.tcl > $(R133B_ECO)/apply.log 2>&1 || (tail -20 $(R133B_ECO)/apply.log; exit 1)
	test -f $@
	cp $(R133B_ECO)/scan_chains.rpt $(R133B)/scan_chains.rpt
	head -2 $(R133B_ECO)/apply.rpt

$(R133B_ECO)/repaired_shift.odb: $(R133B_ECO)/patched.odb
	rm -f $@
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) OUT_DIR=$(R133B_ECO) SPEF_DIR=$(R133B_SPEF) \
	    $(ECO_OR) eco/r133b/repair.tcl > $(R133B_ECO)/repair_$$mode.log 2>&1 \
	    || { tail -20 $(R133B_ECO)/repair_$$mode.log; exit 1; }; \
	done
	python3 eco/r133b/spef_warnings.py $(R133B_ECO)/removed.txt $(R133B_ECO)/repair_*.log || (rm -f $@; exit 1)
	cat $(R133B_ECO)/repair_func.rpt $(R133B_ECO)/repair_shift.rpt

# The rounds' finishing script: legalization of new and resized cells with
# the rest locked, routing of the touched nets, fill, extraction and files.
# The share is taken of r133's standard cells.
$(R133B_ECO)/bsf_chip.odb: $(R133B_ECO)/repaired_shift.odb
	rm -f $@
	$(ECO_PY) eco/base_cells.py $(R133)/bsf_chip.odb > $(R133B_ECO)/start_cells.log 2>&1 \
	  || (tail -5 $(R133B_ECO)/start_cells.log; exit 1)
	ECO_ROUND=r133b IN_DB=$(R133B_ECO)/repaired_shift.odb OUT_DIR=$(R133B_ECO) \
	  BASE_CELLS=$$(tail -1 $(R133B_ECO)/start_cells.log) PRIOR_LISTS="" \
	  $(ECO_OR) eco/finish.tcl > $(R133B_ECO)/finish.log 2>&1 \
	  || (tail -20 $(R133B_ECO)/finish.log; rm -f $@; exit 1)
	test -f $@
	cat $(R133B_ECO)/count.rpt

$(R133B_ECO)/bsf_chip.gds: $(R133B_ECO)/bsf_chip.odb flow/gds.py
	rm -f $@
	$(ECO_GDS) -rd def=$(R133B_ECO)/bsf_chip.def -rd out=$@ > $(R133B_ECO)/gds.log 2>&1 \
	  || (grep ERROR $(R133B_ECO)/gds.log; exit 1)
	test -f $@

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------

R133B_SO := $(ECO_CPUS) signoff run signoff/bsf_chip_133b.toml -j $(THREADS)

$(R133B)/bsf_chip.gds: $(R133B_ECO)/bsf_chip.gds
	for file in $(ECO_FILES); do cp $(R133B_ECO)/$$file $(R133B)/$$file || exit 1; done
	cp $(R133B_ECO)/touched.txt $(R133B)/touched.txt

$(R133B)/bsf_chip.odb: $(R133B)/bsf_chip.gds

$(R133B)/so_parasitics/report.json: $(R133B)/bsf_chip.gds
	$(R133B_SO) --only parasitics --out $(R133B)/so_parasitics > $(R133B)/so_parasitics.log 2>&1 \
	  || (tail -5 $(R133B)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(R133B)/so_parasitics.log

# Both modes at every corner, before the patch on r133's extraction and
# after it on the revision's own
$(R133B)/end.rpt: $(R133B)/so_parasitics/report.json eco/report.tcl eco/eco_lib.tcl
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133)/bsf_chip.odb SPEF_DIR=$(R133B_SPEF) \
	    OUT_RPT=$(R133B)/start_$$mode.rpt ECO_TITLE="r133b start, $(R133)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133B)/start_$$mode.log 2>&1 || { tail -20 $(R133B)/start_$$mode.log; exit 1; }; \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133B)/bsf_chip.odb SPEF_DIR=$(R133B)/so_parasitics/parasitics \
	    OUT_RPT=$(R133B)/end_$$mode.rpt ECO_TITLE="r133b after the patch, $(R133B)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133B)/end_$$mode.log 2>&1 || { tail -20 $(R133B)/end_$$mode.log; exit 1; }; \
	done
	cat $(R133B)/start_func.rpt $(R133B)/start_shift.rpt $(R133B)/end_func.rpt $(R133B)/end_shift.rpt > $@

r133b: $(R133B)/end.rpt
	cat $(R133B_ECO)/count.rpt
	head -12 $(R133B)/end_func.rpt

# ------------------------------------------------------------------------------
# Release 1.0 unchanged
# ------------------------------------------------------------------------------

# The base's synthesized, routed and final netlists and DEFs and r133's
# netlist and DEF must equal those of run closure_5 (release 1.0), whose
# hashes eco/r133b/release_1_0.sha256 holds. The same check on a list with
# one hash changed must fail.
check-release-1-0: $(FLOW)/final/bsf_chip.odb $(R133)/bsf_chip.gds
	sha256sum --strict -c eco/r133b/release_1_0.sha256

check-release-1-0-bad: $(FLOW)/final/bsf_chip.odb $(R133)/bsf_chip.gds
	mkdir -p $(R133B)
	sed '1s/^./0/;1s/^00/11/' eco/r133b/release_1_0.sha256 > $(R133B)/release_1_0_bad.sha256
	! sha256sum --strict -c $(R133B)/release_1_0_bad.sha256 > $(R133B)/release_1_0_bad.log 2>&1
	grep -q 'build/flow/synth/bsf_chip.v: FAILED' $(R133B)/release_1_0_bad.log
	@echo "check-release-1-0-bad: the changed hash failed the check"

# The warnings check on a log with a parasitic of a cell that the patch did
# not remove must fail, and so must a log line that it cannot read
r133b-spef-warnings-bad: $(R133B_ECO)/repaired_shift.odb
	printf '%s\n' '[WARNING STA-1648] r133.spef line 1, instance _00001_:A not found.' > $(R133B_ECO)/warnings_bad.log
	python3 eco/r133b/spef_warnings.py $(R133B_ECO)/removed.txt $(R133B_ECO)/warnings_bad.log \
	  > $(R133B_ECO)/spef_warnings_bad.log 2>&1; test $$? -eq 1
	grep -q '^MISS instance _00001_ is missing but was not removed' $(R133B_ECO)/spef_warnings_bad.log
	printf '%s\n' '[WARNING STA-0999] pin u_core/x not found in the design.' > $(R133B_ECO)/warnings_odd.log
	python3 eco/r133b/spef_warnings.py $(R133B_ECO)/removed.txt $(R133B_ECO)/warnings_odd.log \
	  > $(R133B_ECO)/spef_warnings_odd.log 2>&1; test $$? -eq 2
	@echo "r133b-spef-warnings-bad: the unremoved cell and the unread line failed the check"

# ------------------------------------------------------------------------------
# Hand-off and pin timing
# ------------------------------------------------------------------------------

# r133b's views beside those of the base and r133, from its own extraction
handoff: handoff-r133b

handoff-r133b: $(R133B)/so_parasitics/report.json
	$(call handoff_views,r133b,$(R133B),$(R133B)/so_parasitics/parasitics,$(ECO_PERIOD))
	cat $(HANDOFF)/r133b/manifest.txt

pin-timing: pin-timing-r133b

pin-timing-r133b: $(R133B)/so_parasitics/report.json
	ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133B)/bsf_chip.odb SPEF_DIR=$(R133B)/so_parasitics/parasitics \
	  OUT_RPT=$(R133B)/pin_timing_r133b.rpt $(ECO_OR) eco/pin_timing.tcl > $(R133B)/pin_timing_r133b.log 2>&1 \
	  || (tail -5 $(R133B)/pin_timing_r133b.log; exit 1)
	cat $(R133B)/pin_timing_r133b.rpt
