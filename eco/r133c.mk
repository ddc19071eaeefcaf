# ==============================================================================
# r133c.mk    Metal-only ECO r133c on the routed r133m database
# ==============================================================================

R133C       ?= build/r133c
R133C_SRC   := $(R133C)/src
R133C_RTL   := $(subst rtl/,$(R133C_SRC)/rtl/,$(RTL))
R133C_PATCH := $(R133M_PATCH) eco/r133c/rtl.patch

.PHONY: r133c-source r133c-synth r133c r133c-picture signoff-r133c own-checks-r133c handoff-r133c pin-timing-r133c \
        r133c-function-release

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The frozen sources with r133m's patches and then r133c's, in a copy
$(R133C_SRC)/inputs.sha: FORCE
	@mkdir -p $(R133C_SRC)
	@$(HASH) $@ $(R133C_PATCH) $$(find $(R133B_COPY) -type f -not -name '*.pyc' -not -path '*__pycache__*' | sort)

$(R133C_SRC)/ready: $(R133C_SRC)/inputs.sha
	rm -rf $(addprefix $(R133C_SRC)/,$(R133B_COPY)) $@
	mkdir -p $(R133C_SRC)
	cp -r $(R133B_COPY) $(R133C_SRC)/
	for patch in $(R133C_PATCH); do \
	  patch -s -d $(R133C_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(R133C_SRC)/tests/gen_cases.py > $(R133C_SRC)/cases.log 2>&1 || (tail -5 $(R133C_SRC)/cases.log; exit 1)
	touch $@

r133c-source: $(R133C_SRC)/ready

# ------------------------------------------------------------------------------
# Synthesis of the changed RTL
# ------------------------------------------------------------------------------

$(R133C)/synth/inputs.sha: $(R133C_SRC)/ready FORCE
	@mkdir -p $(R133C)/synth
	@$(HASH) $@ $(R133C_RTL) flow/synth.tcl flow/settings.tcl flow/abc.script

$(R133C)/synth/bsf_chip.v: $(R133C)/synth/inputs.sha
	STAGE_DIR=$(R133C)/synth RTL_FILES="$(R133C_RTL)" yosys -c flow/synth.tcl > $(R133C)/synth/synth.log 2>&1 \
	  || (tail -20 $(R133C)/synth/synth.log; exit 1)
	grep -E '^ +[0-9]+ .* cells$$' $(R133C)/synth/stat.rpt | tail -1

r133c-synth: $(R133C)/synth/bsf_chip.v

# ------------------------------------------------------------------------------
# Patch on spares
# ------------------------------------------------------------------------------

# The mend is built on r133m's routed netlist, whose names its database
# shares, checked against the synthesis of r133c's RTL at every endpoint,
# and then mapped onto the spares' cell types
R133C_ECO  := $(R133C)/eco
R133C_LIBS := $(R133B_LIBS)

$(R133C_ECO)/patch.sha: $(R133C)/synth/bsf_chip.v $(R133M)/bsf_chip.gds FORCE
	@mkdir -p $(R133C_ECO)
	@$(HASH) $@ $(R133M)/bsf_chip.v $(R133M)/used.txt $(R133C)/synth/bsf_chip.v eco/r133c/mend.py \
	  eco/r133c/rename.py eco/r133m/logic_netlist.py eco/r133m/remap.py eco/r133b/derive.py eco/r133b/netlist.py

$(R133C_ECO)/patch.json: $(R133C_ECO)/patch.sha
	python3 eco/r133c/mend.py --routed $(R133M)/bsf_chip.v --used $(R133M)/used.txt --new $(R133C)/synth/bsf_chip.v \
	  --liberty $(R133C_LIBS) --out $(R133C_ECO)/cone.json --list $(R133C_ECO)/cone.txt --work $(R133C_ECO)/mend
	python3 eco/r133m/remap.py --patch $(R133C_ECO)/cone.json --liberty $(firstword $(R133C_LIBS)) \
	  --out $(R133C_ECO)/remapped.json --work $(R133C_ECO)/remap
	python3 eco/r133c/rename.py $(R133C_ECO)/remapped.json $@

# r133m's final database is the start, read for its content
$(R133C_ECO)/start.sha: $(R133M)/so_parasitics/report.json $(R133C_ECO)/patch.json FORCE
	@$(HASH) $@ $(R133M)/bsf_chip.odb $(R133C_ECO)/patch.json eco/r133c/apply.tcl eco/r133c/place.py \
	  eco/r133c/route.tcl eco/eco_lib.tcl flow/settings.tcl

$(R133C_ECO)/patched.odb: $(R133C_ECO)/start.sha
	rm -f $@
	OUT_DIR=$(R133C_ECO) PATCH=$(R133C_ECO)/patch.json IN_DB=$(R133M)/bsf_chip.odb \
	  SPEF_DIR=$(R133M)/so_parasitics/parasitics \
	  $(ECO_OR) eco/r133c/apply.tcl > $(R133C_ECO)/apply.log 2>&1 || (tail -20 $(R133C_ECO)/apply.log; exit 1)
	test -f $@
	head -2 $(R133C_ECO)/apply.rpt

# Only the changed nets are routed again; no cell changes
$(R133C_ECO)/bsf_chip.odb: $(R133C_ECO)/patched.odb
	rm -f $@
	OUT_DIR=$(R133C_ECO) IN_DB=$(R133C_ECO)/patched.odb $(ECO_OR) eco/r133c/route.tcl > $(R133C_ECO)/route.log 2>&1 \
	  || (tail -20 $(R133C_ECO)/route.log; rm -f $@; exit 1)
	test -f $@
	grep '^r133c:' $(R133C_ECO)/route.log

$(R133C_ECO)/bsf_chip.gds: $(R133C_ECO)/bsf_chip.odb flow/gds.py
	rm -f $@
	$(ECO_GDS) -rd def=$(R133C_ECO)/bsf_chip.def -rd out=$@ > $(R133C_ECO)/gds.log 2>&1 \
	  || (grep ERROR $(R133C_ECO)/gds.log; exit 1)
	test -f $@

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------

$(R133C)/bsf_chip.gds: $(R133C_ECO)/bsf_chip.gds
	for file in $(ECO_FILES); do cp $(R133C_ECO)/$$file $(R133C)/$$file || exit 1; done
	cp $(R133C_ECO)/scan_chains.rpt $(R133C)/
	for list in used nets diodes; do \
	  cat $(R133M)/$$list.txt $(R133C_ECO)/$$list.txt > $(R133C)/$$list.txt || exit 1; \
	done

$(R133C)/bsf_chip.odb: $(R133C)/bsf_chip.gds

$(R133C)/so_parasitics/report.json: $(R133C)/bsf_chip.gds
	$(ECO_CPUS) signoff run signoff/bsf_chip_133c.toml -j $(THREADS) --only parasitics --out $(R133C)/so_parasitics \
	  > $(R133C)/so_parasitics.log 2>&1 || (tail -5 $(R133C)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(R133C)/so_parasitics.log

# Both modes at every corner, on r133m and then on r133c
$(R133C)/end.rpt: $(R133C)/so_parasitics/report.json eco/report.tcl eco/eco_lib.tcl
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133M)/bsf_chip.odb SPEF_DIR=$(R133M)/so_parasitics/parasitics \
	    OUT_RPT=$(R133C)/start_$$mode.rpt ECO_TITLE="r133c start, $(R133M)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133C)/start_$$mode.log 2>&1 || { tail -20 $(R133C)/start_$$mode.log; exit 1; }; \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133C)/bsf_chip.odb SPEF_DIR=$(R133C)/so_parasitics/parasitics \
	    OUT_RPT=$(R133C)/end_$$mode.rpt ECO_TITLE="r133c in metal, $(R133C)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133C)/end_$$mode.log 2>&1 || { tail -20 $(R133C)/end_$$mode.log; exit 1; }; \
	done
	cat $(R133C)/start_func.rpt $(R133C)/start_shift.rpt $(R133C)/end_func.rpt $(R133C)/end_shift.rpt > $@

# The mask list: every layer of the GDS against r133s's, and no base layer
# may differ
$(R133C)/masks.txt: $(R133C)/bsf_chip.gds $(R133S)/bsf_chip.gds eco/r133m/masks.py
	$(PYTHON_EXE) eco/r133m/masks.py $(R133S)/bsf_chip.gds $(R133C)/bsf_chip.gds --out $@.new \
	  > $(R133C)/masks.log 2>&1 || (tail -20 $(R133C)/masks.log; exit 1)
	mv $@.new $@

r133c: $(R133C)/end.rpt $(R133C)/masks.txt
	head -3 $(R133C_ECO)/apply.rpt
	head -12 $(R133C)/end_func.rpt
	tail -3 $(R133C)/masks.txt

# ------------------------------------------------------------------------------
# Sign-off, own checks and hand-off
# ------------------------------------------------------------------------------

R133C_CHECK_VARS = REV=$(R133C) REV_NETLIST=$(R133C)/bsf_chip.v CHECKS=build/checks_r133c  CLOCK_SO=$(R133C)/so_parasitics \
                   IR_ENV="IR_PERIOD=7.5188 IR_LIMIT=3" SCAN_ARGS="--chains $(R133C)/scan_chains.rpt --spares '$(R133S_SPARES)'" \
                   RESET_X=$(R133C_SRC)/tests/reset_x/run_reset_x.py \
                   CHAINS_DB=$(R133C)/bsf_chip.odb CHAINS_LOGS=build/checks_r133c CHAINS_SPARES='$(R133S_SPARES)'

signoff-r133c: r133c
	mkdir -p $(SIGNOFF)
	$(CHECK_NICE) signoff run signoff/bsf_chip_133c.toml -j $(SO_THREADS) --record --out $(SIGNOFF)/bsf_chip_133c \
	  > $(SIGNOFF)/bsf_chip_133c.log 2>&1; status=$$?; tail -4 $(SIGNOFF)/bsf_chip_133c.log; exit $$status

# r133c's Metal5 straps are compared with r133s's, its start
own-checks-r133c: r133c-source r133c
	status=0; \
	for check in $(REV_CHECKS) check-chains check-chains-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check $(R133C_CHECK_VARS) || { echo "own check failed: r133c $$check"; status=1; }; \
	done; \
	for check in r133m-masks-bad check-r133s-hashes check-r133s-hashes-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check || { echo "own check failed: r133c $$check"; status=1; }; \
	done; \
	for check in check-metal5 check-metal5-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check BASE=$(R133S) R133=$(R133C) \
	    || { echo "own check failed: r133c $$check"; status=1; }; \
	done; \
	exit $$status

handoff: handoff-r133c

handoff-r133c: $(R133C)/so_parasitics/report.json
	$(call handoff_views,r133c,$(R133C),$(R133C)/so_parasitics/parasitics,$(ECO_PERIOD))
	cp $(R133C)/masks.txt $(R133C)/used.txt $(HANDOFF)/r133c/
	cat $(HANDOFF)/r133c/manifest.txt

pin-timing: pin-timing-r133c

pin-timing-r133c: $(R133C)/so_parasitics/report.json
	ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133C)/bsf_chip.odb SPEF_DIR=$(R133C)/so_parasitics/parasitics \
	  OUT_RPT=$(R133C)/pin_timing_r133c.rpt $(ECO_OR) eco/pin_timing.tcl > $(R133C)/pin_timing_r133c.log 2>&1 \
	  || (tail -5 $(R133C)/pin_timing_r133c.log; exit 1)
	cat $(R133C)/pin_timing_r133c.rpt

# The function checks of r133c need only its synthesis and sources, so the
# release run starts them beside the base's sign-off
r133c-function-release: r133c-synth
	status=0; \
	for check in r133c-function r133c-unit r133c-mutants r133c-mutants-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check || { echo "function check failed: r133c $$check"; status=1; }; \
	done; \
	exit $$status

# Picture of the spare clusters with those that r133m and r133c use
# (doc/images/r133c_spares.png)
r133c-picture: $(R133C)/bsf_chip.gds
	cat $(R133C)/used.txt $(R133C)/diodes.txt > $(R133C)/picture_used.txt
	openroad -python -exit scripts/spare_picture.py $(R133C)/bsf_chip.odb doc/images/r133c_spares.png --label r133c \
	  --used $(R133C)/picture_used.txt > $(R133C)/spare_picture.log 2>&1 || (tail -5 $(R133C)/spare_picture.log; exit 1)
