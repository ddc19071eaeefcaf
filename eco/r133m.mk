# ==============================================================================
# r133m.mk    Metal-only ECO r133m on the routed r133s database
# ==============================================================================

R133M       ?= build/r133m
R133M_SRC   := $(R133M)/src
R133M_RTL   := $(subst rtl/,$(R133M_SRC)/rtl/,$(RTL))
R133M_PATCH := $(R133B_PATCH) eco/r133m/rtl.patch $(wildcard eco/r133m/test.patch)

.PHONY: r133m-source r133m-synth r133m r133m-masks-bad signoff-r133m own-checks-r133m handoff-r133m pin-timing-r133m \
        r133m-function-release

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The frozen sources with r133b's patches and then r133m's, in a copy
$(R133M_SRC)/inputs.sha: FORCE
	@mkdir -p $(R133M_SRC)
	@$(HASH) $@ $(R133M_PATCH) $$(find $(R133B_COPY) -type f -not -name '*.pyc' -not -path '*__pycache__*' | sort)

$(R133M_SRC)/ready: $(R133M_SRC)/inputs.sha
	rm -rf $(addprefix $(R133M_SRC)/,$(R133B_COPY)) $@
	mkdir -p $(R133M_SRC)
	cp -r $(R133B_COPY) $(R133M_SRC)/
	for patch in $(R133M_PATCH); do \
	  patch -s -d $(R133M_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(R133M_SRC)/tests/gen_cases.py > $(R133M_SRC)/cases.log 2>&1 || (tail -5 $(R133M_SRC)/cases.log; exit 1)
	touch $@

r133m-source: $(R133M_SRC)/ready

# ------------------------------------------------------------------------------
# Synthesis of the changed RTL
# ------------------------------------------------------------------------------

$(R133M)/synth/inputs.sha: $(R133M_SRC)/ready FORCE
	@mkdir -p $(R133M)/synth
	@$(HASH) $@ $(R133M_RTL) flow/synth.tcl flow/settings.tcl flow/abc.script

$(R133M)/synth/bsf_chip.v: $(R133M)/synth/inputs.sha
	STAGE_DIR=$(R133M)/synth RTL_FILES="$(R133M_RTL)" yosys -c flow/synth.tcl > $(R133M)/synth/synth.log 2>&1 \
	  || (tail -20 $(R133M)/synth/synth.log; exit 1)
	grep -E '^ +[0-9]+ .* cells$$' $(R133M)/synth/stat.rpt | tail -1

r133m-synth: $(R133M)/synth/bsf_chip.v

# ------------------------------------------------------------------------------
# Patch on spares
# ------------------------------------------------------------------------------

# The cone is derived against r133s's routed netlist, whose names its
# database shares, and then mapped onto the spares' cell types
R133M_ECO  := $(R133M)/eco
R133M_LIBS := $(R133B_LIBS)

$(R133M_ECO)/patch.sha: $(R133M)/synth/bsf_chip.v $(R133S)/bsf_chip.gds FORCE
	@mkdir -p $(R133M_ECO)
	@$(HASH) $@ $(R133S)/bsf_chip.v $(R133M)/synth/bsf_chip.v eco/r133m/logic_netlist.py eco/r133m/remap.py \
	  eco/r133b/derive.py eco/r133b/netlist.py

$(R133M_ECO)/patch.json: $(R133M_ECO)/patch.sha
	python3 eco/r133m/logic_netlist.py $(R133S)/bsf_chip.v $(R133M_ECO)/r133s_logic.v --liberty $(R133M_LIBS) \
	  --synth $(R133M)/synth/bsf_chip.v
	python3 eco/r133b/derive.py --old $(R133M_ECO)/r133s_logic.v --new $(R133M)/synth/bsf_chip.v \
	  --liberty $(R133M_LIBS) --out $(R133M_ECO)/cone.json --list $(R133M_ECO)/cone.txt --work $(R133M_ECO)/taps
	python3 eco/r133m/remap.py --patch $(R133M_ECO)/cone.json --liberty $(firstword $(R133M_LIBS)) \
	  --out $@ --work $(R133M_ECO)/remap

# r133s's final database is the start, read for its content
$(R133M_ECO)/start.sha: $(R133S)/so_parasitics/report.json $(R133M_ECO)/patch.json FORCE
	@$(HASH) $@ $(R133S)/bsf_chip.odb $(R133M_ECO)/patch.json eco/r133m/apply.tcl eco/r133m/route.tcl \
	  eco/eco_lib.tcl flow/settings.tcl

$(R133M_ECO)/patched.odb: $(R133M_ECO)/start.sha
	rm -f $@
	OUT_DIR=$(R133M_ECO) PATCH=$(R133M_ECO)/patch.json IN_DB=$(R133S)/bsf_chip.odb \
	  SPEF_DIR=$(R133S)/so_parasitics/parasitics \
	  $(ECO_OR) eco/r133m/apply.tcl > $(R133M_ECO)/apply.log 2>&1 || (tail -20 $(R133M_ECO)/apply.log; exit 1)
	test -f $@
	head -2 $(R133M_ECO)/apply.rpt

# Only the changed nets are routed again; no cell changes
$(R133M_ECO)/bsf_chip.odb: $(R133M_ECO)/patched.odb
	rm -f $@
	OUT_DIR=$(R133M_ECO) IN_DB=$(R133M_ECO)/patched.odb $(ECO_OR) eco/r133m/route.tcl > $(R133M_ECO)/route.log 2>&1 \
	  || (tail -20 $(R133M_ECO)/route.log; rm -f $@; exit 1)
	test -f $@
	grep '^r133m:' $(R133M_ECO)/route.log

$(R133M_ECO)/bsf_chip.gds: $(R133M_ECO)/bsf_chip.odb flow/gds.py
	rm -f $@
	$(ECO_GDS) -rd def=$(R133M_ECO)/bsf_chip.def -rd out=$@ > $(R133M_ECO)/gds.log 2>&1 \
	  || (grep ERROR $(R133M_ECO)/gds.log; exit 1)
	test -f $@

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------

$(R133M)/bsf_chip.gds: $(R133M_ECO)/bsf_chip.gds
	for file in $(ECO_FILES); do cp $(R133M_ECO)/$$file $(R133M)/$$file || exit 1; done
	cp $(R133M_ECO)/used.txt $(R133M_ECO)/nets.txt $(R133M_ECO)/diodes.txt $(R133M_ECO)/scan_chains.rpt $(R133M)/

$(R133M)/bsf_chip.odb: $(R133M)/bsf_chip.gds

$(R133M)/so_parasitics/report.json: $(R133M)/bsf_chip.gds
	$(ECO_CPUS) signoff run signoff/bsf_chip_133m.toml -j $(THREADS) --only parasitics --out $(R133M)/so_parasitics \
	  > $(R133M)/so_parasitics.log 2>&1 || (tail -5 $(R133M)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(R133M)/so_parasitics.log

# Both modes at every corner, on r133s and then on r133m
$(R133M)/end.rpt: $(R133M)/so_parasitics/report.json eco/report.tcl eco/eco_lib.tcl
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133S)/bsf_chip.odb SPEF_DIR=$(R133S)/so_parasitics/parasitics \
	    OUT_RPT=$(R133M)/start_$$mode.rpt ECO_TITLE="r133m start, $(R133S)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133M)/start_$$mode.log 2>&1 || { tail -20 $(R133M)/start_$$mode.log; exit 1; }; \
	  ECO_MODE=$$mode ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133M)/bsf_chip.odb SPEF_DIR=$(R133M)/so_parasitics/parasitics \
	    OUT_RPT=$(R133M)/end_$$mode.rpt ECO_TITLE="r133m in metal, $(R133M)/bsf_chip.odb" \
	    $(ECO_OR) eco/report.tcl > $(R133M)/end_$$mode.log 2>&1 || { tail -20 $(R133M)/end_$$mode.log; exit 1; }; \
	done
	cat $(R133M)/start_func.rpt $(R133M)/start_shift.rpt $(R133M)/end_func.rpt $(R133M)/end_shift.rpt > $@

# The mask list: every layer of the GDS against r133s's, and no base layer
# may differ
$(R133M)/masks.txt: $(R133M)/bsf_chip.gds $(R133S)/bsf_chip.gds eco/r133m/masks.py
	$(PYTHON_EXE) eco/r133m/masks.py $(R133S)/bsf_chip.gds $(R133M)/bsf_chip.gds --out $@.new \
	  > $(R133M)/masks.log 2>&1 || (tail -20 $(R133M)/masks.log; exit 1)
	mv $@.new $@

r133m: $(R133M)/end.rpt $(R133M)/masks.txt
	head -3 $(R133M_ECO)/apply.rpt
	head -12 $(R133M)/end_func.rpt
	tail -3 $(R133M)/masks.txt

# The same comparison of r133s against r133b, whose spares changed every
# base layer, must fail
r133m-masks-bad: $(R133S)/bsf_chip.gds $(R133B)/bsf_chip.gds
	mkdir -p $(R133M)
	$(PYTHON_EXE) eco/r133m/masks.py $(R133B)/bsf_chip.gds $(R133S)/bsf_chip.gds --out $(R133M)/masks_bad.txt \
	  > $(R133M)/masks_bad.log 2>&1; test $$? -eq 1
	grep -q '^MISS layer Activ.drawing' $(R133M)/masks_bad.log
	@echo "r133m-masks-bad: the base layers that r133s changed failed the check"

# ------------------------------------------------------------------------------
# Sign-off, own checks and hand-off
# ------------------------------------------------------------------------------

R133M_CHECK_VARS = REV=$(R133M) REV_NETLIST=$(R133M)/bsf_chip.v CHECKS=build/checks_r133m \
                   IR_ENV="IR_PERIOD=7.5188 IR_LIMIT=3" SCAN_ARGS="--chains $(R133M)/scan_chains.rpt --spares '$(R133S_SPARES)'" \
                   RESET_X=$(R133M_SRC)/tests/reset_x/run_reset_x.py \
                   CHAINS_DB=$(R133M)/bsf_chip.odb CHAINS_LOGS=build/checks_r133m CHAINS_SPARES='$(R133S_SPARES)'

signoff-r133m: r133m
	mkdir -p $(SIGNOFF)
	$(CHECK_NICE) signoff run signoff/bsf_chip_133m.toml -j $(SO_THREADS) --record --out $(SIGNOFF)/bsf_chip_133m \
	  > $(SIGNOFF)/bsf_chip_133m.log 2>&1; status=$$?; tail -4 $(SIGNOFF)/bsf_chip_133m.log; exit $$status

# r133m's Metal5 straps are compared with r133s's, its start
own-checks-r133m: r133m-source r133m
	status=0; \
	for check in $(REV_CHECKS) check-chains check-chains-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check $(R133M_CHECK_VARS) || { echo "own check failed: r133m $$check"; status=1; }; \
	done; \
	for check in r133m-masks-bad check-r133s-hashes check-r133s-hashes-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check || { echo "own check failed: r133m $$check"; status=1; }; \
	done; \
	for check in check-metal5 check-metal5-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check BASE=$(R133S) R133=$(R133M) \
	    || { echo "own check failed: r133m $$check"; status=1; }; \
	done; \
	exit $$status

handoff: handoff-r133m

handoff-r133m: $(R133M)/so_parasitics/report.json
	$(call handoff_views,r133m,$(R133M),$(R133M)/so_parasitics/parasitics,$(ECO_PERIOD))
	cp $(R133M)/masks.txt $(R133M)/used.txt $(HANDOFF)/r133m/
	cat $(HANDOFF)/r133m/manifest.txt

pin-timing: pin-timing-r133m

pin-timing-r133m: $(R133M)/so_parasitics/report.json
	ECO_PERIOD=$(ECO_PERIOD) IN_DB=$(R133M)/bsf_chip.odb SPEF_DIR=$(R133M)/so_parasitics/parasitics \
	  OUT_RPT=$(R133M)/pin_timing_r133m.rpt $(ECO_OR) eco/pin_timing.tcl > $(R133M)/pin_timing_r133m.log 2>&1 \
	  || (tail -5 $(R133M)/pin_timing_r133m.log; exit 1)
	cat $(R133M)/pin_timing_r133m.rpt

# The function checks of r133m need only its synthesis and sources, so the
# release run starts them beside the base's sign-off
r133m-function-release: r133m-synth
	status=0; \
	for check in r133m-function r133m-unit r133m-mutants r133m-mutants-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check || { echo "function check failed: r133m $$check"; status=1; }; \
	done; \
	exit $$status
