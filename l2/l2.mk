# ==============================================================================
# l2.mk    Two-lane derivative bsf_chip_l2
# ==============================================================================

L2          ?= build/l2
L2_SRC      := $(L2)/src
L2_RTL      := $(subst rtl/,$(L2_SRC)/rtl/,$(RTL))
L2_PATCH    := $(R133C_PATCH) l2/rtl.patch
L2_DESIGN   := design_l2.json
L2_CONFIG   := signoff/bsf_chip_l2.toml
L2_THREADS  := 12
L2_FLOW     := $(L2)/flow
L2_CHECKS   := build/checks_l2

.PHONY: l2-source l2-function l2-bench-only l2-units l2-synth l2-signoff-run l2-own-checks-run l2-release-run signoff-l2 \
        l2-own-checks l2-ci \
        handoff-l2 l2-area

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# r133m's sources, and then the derivative's own patch, in a copy
$(L2_SRC)/inputs.sha: FORCE
	@mkdir -p $(L2_SRC)
	@$(HASH) $@ $(L2_PATCH) $$(find $(R133B_COPY) -type f -not -name '*.pyc' -not -path '*__pycache__*' | sort)

$(L2_SRC)/ready: $(L2_SRC)/inputs.sha
	rm -rf $(addprefix $(L2_SRC)/,$(R133B_COPY)) $@
	mkdir -p $(L2_SRC)
	cp -r $(R133B_COPY) $(L2_SRC)/
	for patch in $(L2_PATCH); do \
	  patch -s -d $(L2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(L2_SRC)/tests/gen_cases.py > $(L2_SRC)/cases.log 2>&1 || (tail -5 $(L2_SRC)/cases.log; exit 1)
	touch $@

l2-source: $(L2_SRC)/ready

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

l2-bench-only: $(L2_SRC)/ready
	signoff run $(L2_CONFIG) --only lock,design,bench -j $(L2_THREADS) --out $(L2)/bench_only

l2-function: $(L2_SRC)/ready
	signoff run $(L2_CONFIG) --only lock,design,bench,coverage,mutants -j $(L2_THREADS) --out $(L2)/function

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

# The derivative's stage scripts are flow_l2/, copies of flow/ with the
# derivative's settings, floorplan, grid and clock tree. Each stage reruns
# when the content of its inputs changes.
L2_COMMON := flow_l2/settings.tcl flow_l2/corners.tcl flow_l2/fences.tcl constraints/func.sdc

l2_synth_inputs        := $(L2_RTL) flow_l2/synth.tcl flow_l2/settings.tcl flow_l2/abc.script
l2_floorplan_inputs    := $(L2_FLOW)/synth/bsf_chip.v flow_l2/floorplan.tcl flow_l2/settings.tcl
l2_pdn_inputs          := $(L2_FLOW)/floorplan/bsf_chip.odb flow_l2/pdn.tcl flow_l2/settings.tcl
l2_place_global_inputs := $(L2_FLOW)/pdn/bsf_chip.odb flow_l2/place_global.tcl flow_l2/scan.tcl $(L2_COMMON)
l2_place_detail_inputs := $(L2_FLOW)/place_global/bsf_chip.odb flow_l2/place_detail.tcl $(L2_COMMON)
l2_spares_inputs       := $(L2_FLOW)/place_detail/bsf_chip.odb l2/spares.py
l2_cts_inputs          := $(L2_FLOW)/spares/bsf_chip.odb flow_l2/cts.tcl flow_l2/clock_balance.tcl $(L2_COMMON)
l2_groute_inputs       := $(L2_FLOW)/cts/bsf_chip.odb flow_l2/groute.tcl $(L2_COMMON)
l2_route_inputs        := $(L2_FLOW)/groute/bsf_chip.odb flow_l2/route.tcl $(L2_COMMON)

$(L2_FLOW)/synth/inputs.sha: $(L2_SRC)/ready FORCE
	@mkdir -p $(L2_FLOW)/synth
	@$(HASH) $@ $(l2_synth_inputs)

$(L2_FLOW)/synth/bsf_chip.v: $(L2_FLOW)/synth/inputs.sha
	STAGE_DIR=$(L2_FLOW)/synth RTL_FILES="$(L2_RTL)" yosys -c flow_l2/synth.tcl > $(L2_FLOW)/synth/synth.log 2>&1 \
	  || (tail -20 $(L2_FLOW)/synth/synth.log; exit 1)
	grep -E '^ +[0-9]+ .* cells$$' $(L2_FLOW)/synth/stat.rpt | tail -1

# One OpenROAD stage: $(1) name, $(2) previous database
define l2_stage
$(L2_FLOW)/$(1)/inputs.sha: $(l2_$(1)_inputs) FORCE
	@mkdir -p $(L2_FLOW)/$(1)
	@$(HASH) $$@ $(l2_$(1)_inputs)

$(L2_FLOW)/$(1)/bsf_chip.odb: $(L2_FLOW)/$(1)/inputs.sha
	rm -f $$@
	STAGE_DIR=$(L2_FLOW)/$(1) IN_DB=$(2) IN_NETLIST=$(L2_FLOW)/synth/bsf_chip.v \
	  CONGESTION=$(abspath $(L2_FLOW))/$(1)/congestion.png \
	  openroad -exit -no_init -threads $(L2_THREADS) flow_l2/$(1).tcl > $(L2_FLOW)/$(1)/$(1).log 2>&1 \
	  || (tail -30 $(L2_FLOW)/$(1)/$(1).log; rm -f $$@; exit 1)
	test -f $$@
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(L2_FLOW)/$(1)/$(1).log \
	  || (echo "$(1): a constraint matches nothing"; rm -f $$@; exit 1)

l2-$(1): $(L2_FLOW)/$(1)/bsf_chip.odb
endef

$(eval $(call l2_stage,floorplan,))
$(eval $(call l2_stage,pdn,$(L2_FLOW)/floorplan/bsf_chip.odb))
$(eval $(call l2_stage,place_global,$(L2_FLOW)/pdn/bsf_chip.odb))
$(eval $(call l2_stage,place_detail,$(L2_FLOW)/place_global/bsf_chip.odb))
# Spare clusters go into the free sites of the legal placement, before the
# clock tree, as in revision r133s but on a grid of eleven
$(L2_FLOW)/spares/inputs.sha: $(l2_spares_inputs) FORCE
	@mkdir -p $(L2_FLOW)/spares
	@$(HASH) $@ $(l2_spares_inputs)

$(L2_FLOW)/spares/bsf_chip.odb: $(L2_FLOW)/spares/inputs.sha
	rm -f $@
	openroad -python -exit l2/spares.py $(L2_FLOW)/place_detail/bsf_chip.odb --out $@ \
	  --list $(L2_FLOW)/spares/spares.txt --report $(L2_FLOW)/spares/spares.rpt \
	  > $(L2_FLOW)/spares/spares.log 2>&1 || (tail -5 $(L2_FLOW)/spares/spares.log; rm -f $@; exit 1)
	test -f $@
	cat $(L2_FLOW)/spares/spares.rpt

l2-spares: $(L2_FLOW)/spares/bsf_chip.odb

$(eval $(call l2_stage,cts,$(L2_FLOW)/spares/bsf_chip.odb))
$(eval $(call l2_stage,groute,$(L2_FLOW)/cts/bsf_chip.odb))
$(eval $(call l2_stage,route,$(L2_FLOW)/groute/bsf_chip.odb))

l2-synth: $(L2_FLOW)/synth/bsf_chip.v

# Cells, flops, clock gates and area by unit, from a synthesis that keeps
# the units
l2-units: $(L2_SRC)/ready
	mkdir -p $(L2)/units
	STAGE_DIR=$(L2)/units RTL_FILES="$(L2_RTL)" yosys -c flow_l2/synth_units.tcl > $(L2)/units/synth.log 2>&1 \
	  || (tail -20 $(L2)/units/synth.log; exit 1)
	python3 l2/unit_table.py $(L2)/units/stat.json

# The repair on the routed design reads parasitics extracted in a session of
# its own, from a copy with SPEF-safe net names
l2_eco_inputs    := $(L2_FLOW)/route/bsf_chip.odb flow_l2/eco_prep.tcl flow_l2/eco.tcl flow_l2/eco_route.tcl \
                    flow_l2/clock_slew.tcl flow_l2/clock_balance.tcl $(L2_COMMON) constraints/shift.sdc
l2_connect_inputs := $(L2_FLOW)/eco/bsf_chip.odb flow_l2/connect.tcl $(L2_COMMON)
l2_routed_inputs  := $(L2_FLOW)/connect/bsf_chip.odb flow_l2/routed.tcl $(L2_COMMON)

$(L2_FLOW)/eco/inputs.sha: $(l2_eco_inputs) FORCE
	@mkdir -p $(L2_FLOW)/eco
	@$(HASH) $@ $(l2_eco_inputs)

$(L2_FLOW)/eco/bsf_chip.odb: $(L2_FLOW)/eco/inputs.sha
	rm -f $@
	IN_DB=$(L2_FLOW)/route/bsf_chip.odb OUT_DB=$(L2_FLOW)/eco/prepared.odb OUT_SPEF=$(L2_FLOW)/eco/prepared.spef \
	  openroad -exit -no_init -threads $(L2_THREADS) flow_l2/eco_prep.tcl > $(L2_FLOW)/eco/eco_prep.log 2>&1 \
	  || (tail -30 $(L2_FLOW)/eco/eco_prep.log; exit 1)
	STAGE_DIR=$(L2_FLOW)/eco IN_DB=$(L2_FLOW)/eco/prepared.odb IN_SPEF=$(L2_FLOW)/eco/prepared.spef \
	  openroad -exit -no_init -threads $(L2_THREADS) flow_l2/eco.tcl > $(L2_FLOW)/eco/eco.log 2>&1 \
	  || (tail -30 $(L2_FLOW)/eco/eco.log; exit 1)
	STAGE_DIR=$(L2_FLOW)/eco openroad -exit -no_init -threads $(L2_THREADS) flow_l2/eco_route.tcl \
	  > $(L2_FLOW)/eco/eco_route.log 2>&1 || (tail -30 $(L2_FLOW)/eco/eco_route.log; rm -f $@; exit 1)
	test -f $@
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(L2_FLOW)/eco/eco.log $(L2_FLOW)/eco/eco_route.log \
	  || (echo "eco: a constraint or parasitic matches nothing"; rm -f $@; exit 1)

l2-eco: $(L2_FLOW)/eco/bsf_chip.odb

# Open nets, found on an extraction in a session of its own and routed again
$(L2_FLOW)/connect/inputs.sha: $(l2_connect_inputs) FORCE
	@mkdir -p $(L2_FLOW)/connect
	@$(HASH) $@ $(l2_connect_inputs)

$(L2_FLOW)/connect/bsf_chip.odb: $(L2_FLOW)/connect/inputs.sha
	rm -f $@
	for step in find route; do \
	  CONNECT_STEP=$$step STAGE_DIR=$(L2_FLOW)/connect IN_DB=$(L2_FLOW)/eco/bsf_chip.odb \
	    openroad -exit -no_init -threads $(L2_THREADS) flow_l2/connect.tcl > $(L2_FLOW)/connect/$$step.log 2>&1 \
	    || { tail -20 $(L2_FLOW)/connect/$$step.log; rm -f $@; exit 1; }; \
	done
	test -f $@
	grep -h '^connect:' $(L2_FLOW)/connect/find.log $(L2_FLOW)/connect/route.log

l2-connect: $(L2_FLOW)/connect/bsf_chip.odb

$(eval $(call l2_stage,routed,$(L2_FLOW)/connect/bsf_chip.odb))

# Last repair on the sign-off's own extraction, in three rounds: $(1) round,
# $(2) its folder, $(3) the folder it repairs, $(4) the earlier rounds'
# touched lists, $(5) 1 where the round trims the clock first
l2_close_inputs := flow_l2/close.tcl l2/eco_lib.tcl l2/finish.tcl eco/base_cells.py \
                   $(L2_COMMON) constraints/shift.sdc

define l2_close_round
$(2)/inputs.sha: $(3)/bsf_chip.odb $(l2_close_inputs) FORCE
	@mkdir -p $(2)
	@$(HASH) $$@ $(3)/bsf_chip.odb $(l2_close_inputs)

$(2)/bsf_chip.odb: $(2)/inputs.sha
	rm -f $$@
	signoff run $(L2_CONFIG) --only parasitics -D revision=$(3) -j $(L2_THREADS) --out $(2)/so_parasitics \
	  > $(2)/so_parasitics.log 2>&1 || (tail -5 $(2)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(2)/so_parasitics.log
	for mode in func shift; do \
	  ECO_MODE=$$$$mode ECO_PERIOD=7.5188 IN_DB=$(3)/bsf_chip.odb OUT_DIR=$(2) CLOCK_TRIM=$(5) \
	    SPEF_DIR=$(2)/so_parasitics/parasitics \
	    openroad -exit -no_init -threads $(L2_THREADS) flow_l2/close.tcl > $(2)/close_$$$$mode.log 2>&1 \
	    || { tail -20 $(2)/close_$$$$mode.log; exit 1; }; \
	done
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(2)/close_*.log
	openroad -python -exit eco/base_cells.py $(L2_FLOW)/routed/bsf_chip.odb > $(2)/base_cells.log 2>&1 \
	  || (tail -5 $(2)/base_cells.log; exit 1)
	ECO_ROUND=close_$(1) IN_DB=$(2)/repaired_shift.odb OUT_DIR=$(2) \
	  BASE_CELLS=$$$$(tail -1 $(2)/base_cells.log) PRIOR_LISTS="$(4)" \
	  openroad -exit -no_init -threads $(L2_THREADS) l2/finish.tcl > $(2)/finish.log 2>&1 \
	  || (tail -20 $(2)/finish.log; exit 1)
	test -f $$@
	cat $(2)/repair_func.rpt $(2)/repair_shift.rpt $(2)/count.rpt
endef

$(eval $(call l2_close_round,1,$(L2_FLOW)/close_1,$(L2_FLOW)/routed,,1))
$(eval $(call l2_close_round,2,$(L2_FLOW)/close_2,$(L2_FLOW)/close_1,$(L2_FLOW)/close_1/touched.txt,1))
$(eval $(call l2_close_round,3,$(L2_FLOW)/final,$(L2_FLOW)/close_2,$(L2_FLOW)/close_1/touched.txt $(L2_FLOW)/close_2/touched.txt,0))

l2-close_1: $(L2_FLOW)/close_1/bsf_chip.odb
l2-close_2: $(L2_FLOW)/close_2/bsf_chip.odb
l2-final:   $(L2_FLOW)/final/bsf_chip.odb

# ------------------------------------------------------------------------------
# GDS and views
# ------------------------------------------------------------------------------

$(L2_FLOW)/final/bsf_chip.gds: $(L2_FLOW)/final/bsf_chip.odb flow_l2/gds.py
	rm -f $@
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow_l2/gds.py -rd def=$(L2_FLOW)/final/bsf_chip.def -rd out=$@ \
	  > $(L2_FLOW)/final/gds.log 2>&1 || (grep ERROR $(L2_FLOW)/final/gds.log; exit 1)
	test -f $@

l2-gds: $(L2_FLOW)/final/bsf_chip.gds

# The routed database before the repair stages, with its netlist, extraction
# and GDS, so that a whole sign-off can judge it (-D revision=FOLDER)
# Nets named as an instance are renamed first, as for the repair stage,
# since a netlist reader takes a cell and a wire of one name for a clash.
$(L2_FLOW)/route_views/bsf_chip.gds: $(L2_FLOW)/route/bsf_chip.odb flow_l2/eco_prep.tcl flow_l2/routed.tcl flow_l2/gds.py
	mkdir -p $(L2_FLOW)/route_views
	IN_DB=$(L2_FLOW)/route/bsf_chip.odb OUT_DB=$(L2_FLOW)/route_views/prepared.odb \
	  OUT_SPEF=$(L2_FLOW)/route_views/prepared.spef openroad -exit -no_init -threads $(L2_THREADS) \
	  flow_l2/eco_prep.tcl > $(L2_FLOW)/route_views/prepare.log 2>&1 || (tail -20 $(L2_FLOW)/route_views/prepare.log; exit 1)
	STAGE_DIR=$(L2_FLOW)/route_views IN_DB=$(L2_FLOW)/route_views/prepared.odb \
	  openroad -exit -no_init -threads $(L2_THREADS) flow_l2/routed.tcl > $(L2_FLOW)/route_views/views.log 2>&1 \
	  || (tail -20 $(L2_FLOW)/route_views/views.log; exit 1)
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow_l2/gds.py -rd def=$(L2_FLOW)/route_views/bsf_chip.def -rd out=$@ \
	  > $(L2_FLOW)/route_views/gds.log 2>&1 || (grep ERROR $(L2_FLOW)/route_views/gds.log; exit 1)
	test -f $@

l2-route-views: $(L2_FLOW)/route_views/bsf_chip.gds

l2-views: $(L2_FLOW)/final/bsf_chip.odb
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner STAGE_DIR=$(L2_FLOW)/final openroad -exit -no_init -threads $(L2_THREADS) \
	    flow_l2/views.tcl > $(L2_FLOW)/final/views_$$corner.log 2>&1 \
	    || (tail -5 $(L2_FLOW)/final/views_$$corner.log; exit 1); \
	  test -s $(L2_FLOW)/final/bsf_chip_$$corner.lib || exit 1; \
	done

l2-flow: l2-gds

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The floorplan check of the derivative, with its spectrum pairs at both
# ends of the west edge, and the same check on two planted faults
L2_FLOORPLAN := openroad -python -exit l2/check_floorplan.py

l2-check-floorplan: $(L2_FLOW)/pdn/bsf_chip.odb
	mkdir -p $(L2_CHECKS)
	$(L2_FLOORPLAN) $< > $(L2_CHECKS)/check_floorplan.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(L2_CHECKS)/check_floorplan.log; exit 1)
	tail -1 $(L2_CHECKS)/check_floorplan.log

l2-check-floorplan-bad: $(L2_FLOW)/pdn/bsf_chip.odb
	mkdir -p $(L2_CHECKS)
	$(L2_FLOORPLAN) --fault flip_macro $< > $(L2_CHECKS)/check_floorplan_flip.log 2>&1; test $$? -eq 1
	grep -q '^MISS state pair 1: lower bank MX, upper R0' $(L2_CHECKS)/check_floorplan_flip.log
	$(L2_FLOORPLAN) --fault swap_pads $< > $(L2_CHECKS)/check_floorplan_swap.log 2>&1; test $$? -eq 1
	grep -q '^MISS south pads in order' $(L2_CHECKS)/check_floorplan_swap.log
	@echo "l2-check-floorplan-bad: both planted faults failed the check"

l2-early: $(L2_FLOW)/place_global/bsf_chip.odb
	signoff run $(L2_CONFIG) --early $< -j $(L2_THREADS) --out $(L2)/early

# The checks of one revision in the main Makefile, pointed at the
# derivative's final database. The four-state reset check has its own
# targets, since the main one first makes the base's synthesis.
L2_REV        := $(L2_FLOW)/final
L2_CHECK_VARS  = REV=$(L2_REV) REV_NETLIST=$(L2_REV)/bsf_chip.v CHECKS=$(L2_CHECKS) CLOCK_SO=$(L2)/handoff_parasitics \
                 IR_ENV="IR_PERIOD=7.5188 IR_LIMIT=3" \
                 SCAN_ARGS="--chains $(L2_FLOW)/place_global/scan_chains.rpt --spares 'spare_*'" \
                 CHAINS_DB=$(L2_REV)/bsf_chip.odb CHAINS_LOGS=$(L2_CHECKS) CHAINS_SPARES='spare_*'
L2_REV_CHECKS := scan-shift scan-shift-bad utilization utilization-bad ir ir-bad \
                 check-tm2 top-layer top-layer-bad final-clock-check check-chains check-chains-bad
L2_RESET_X    := python3 $(L2_SRC)/tests/reset_x/run_reset_x.py

l2-reset-x: $(L2_SRC)/ready $(L2_REV)/bsf_chip.odb
	$(L2_RESET_X) --target rtl --build $(L2_CHECKS)/reset_x
	$(L2_RESET_X) --target netlist --netlist $(L2_REV)/bsf_chip.v --build $(L2_CHECKS)/reset_x

# The one-lane fault planter follows only buffers whose input comes first,
# and the derivative's repair writes them either way, so its netlist gets a
# planter of its own
l2-reset-x-bad: $(L2_SRC)/ready $(L2_REV)/bsf_chip.odb
	mkdir -p $(L2_CHECKS)/reset_x
	python3 l2/reset_x_fault.py $(L2_REV)/bsf_chip.v --out $(L2_CHECKS)/reset_x/bsf_chip_fault.v
	$(L2_RESET_X) --target netlist --netlist $(L2_CHECKS)/reset_x/bsf_chip_fault.v --build $(L2_CHECKS)/reset_x_fault \
	  > $(L2_CHECKS)/reset_x/fault.log 2>&1; test $$? -eq 1 || (cat $(L2_CHECKS)/reset_x/fault.log; exit 1)
	grep '^RESET_X FAIL res_data\[0\] = x' $(L2_CHECKS)/reset_x/fault.log
	@echo "l2-reset-x-bad: the planted fault failed the check"

# The one-lane planter finds no room between the derivative's denser straps
l2-check-tm2-bad: $(L2_REV)/bsf_chip.gds
	mkdir -p $(L2_CHECKS)
	python3 l2/tm2_fault.py $< --out $(L2_CHECKS)/tm2_fault.gds
	python3 scripts/check_tm2_spacing.py $(L2_CHECKS)/tm2_fault.gds \
	  > $(L2_CHECKS)/check_tm2_fault.log 2>&1; test $$? -eq 1
	grep -q '^MISS TM2.bR space 3.000 um over 100.000 um' $(L2_CHECKS)/check_tm2_fault.log
	rm -f $(L2_CHECKS)/tm2_fault.gds
	@echo "l2-check-tm2-bad: the planted lines failed the check"

l2-own-checks: $(L2_FLOW)/final/bsf_chip.gds
	status=0; \
	for check in l2-check-floorplan l2-check-floorplan-bad l2-reset-x l2-reset-x-bad l2-check-tm2-bad; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: l2 $$check"; status=1; }; \
	done; \
	for check in $(L2_REV_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(L2_CHECK_VARS) || { echo "own check failed: l2 $$check"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The derivative alone, from a clean checkout: the flow to GDS, then the
# whole sign-off run with --record beside every own check, then the release
# bars, with the memory of each job and of the two together recorded
L2_MEMORY_LOG := $(L2)/memory.log
L2_JOB        := python3 scripts/release_job.py --log $(L2_MEMORY_LOG)

l2-signoff-run: $(L2_FLOW)/final/bsf_chip.gds
	$(L2_JOB) --name l2-signoff -- signoff run $(L2_CONFIG) -j $(L2_THREADS) --record --out $(L2)/signoff \
	  > $(L2)/signoff.log 2>&1; status=$$?; tail -4 $(L2)/signoff.log; exit $$status

l2-own-checks-run: $(L2_FLOW)/final/bsf_chip.gds
	$(L2_JOB) --name l2-own-checks -- $(MAKE) --no-print-directory l2-own-checks > $(L2)/own_checks.log 2>&1; \
	  status=$$?; grep -E '^(own check failed|[A-Z_]+ (PASS|FAIL))' $(L2)/own_checks.log; exit $$status

# The release bars on the same database, once the recorded run has written
# its figures to runs/signoff.csv, which the bars' record item reads
l2-release-run: $(L2_FLOW)/final/bsf_chip.gds
	$(L2_JOB) --name l2-release -- signoff run $(L2_CONFIG) --release -j $(L2_THREADS) --out $(L2)/signoff_release \
	  > $(L2)/signoff_release.log 2>&1; status=$$?; tail -4 $(L2)/signoff_release.log; exit $$status

# The release bars run even where the recorded run or an own check did not
# pass, and the status is that of the last of them that did not
signoff-l2:
	mkdir -p $(L2)
	rm -f $(L2_MEMORY_LOG)
	$(L2_JOB) --name l2-flow -- $(MAKE) --no-print-directory l2-flow l2-views
	$(L2_JOB) --name l2-signoff-and-checks -- $(MAKE) --no-print-directory -k -j 2 l2-signoff-run l2-own-checks-run; \
	  status=$$?; \
	  $(MAKE) --no-print-directory l2-release-run || status=$$?; \
	  cat $(L2_MEMORY_LOG); exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The derivative's function checks, and its flow through global placement
# with the early sign-off, the floorplan check and the chain check
l2-ci-chains: $(L2_FLOW)/place_global/bsf_chip.odb
	$(MAKE) --no-print-directory check-chains check-chains-bad \
	  CHAINS_DB=$(L2_FLOW)/place_global/bsf_chip.odb CHAINS_LOGS=$(L2_CHECKS)

# The lane proof's bad target (4 min 38 s) is left to make extra-proof-lane-bad,
# which keeps CI near its 20 minutes
l2-ci: l2-function l2-early l2-check-floorplan l2-check-floorplan-bad l2-ci-chains extra-proof-l2 \
       extra-proof-lane

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Committed under doc/images, made from the derivative's stage databases
l2-images: $(L2_FLOW)/place_detail/bsf_chip.odb $(L2_FLOW)/final/bsf_chip.odb
	IN_DB=$(L2_FLOW)/place_detail/bsf_chip.odb PICTURE=$(abspath doc/images/l2_placed.png) \
	  openroad -exit -no_init flow_l2/images.tcl > $(L2_FLOW)/images.log 2>&1 || (tail -5 $(L2_FLOW)/images.log; exit 1)
	IN_DB=$(L2_FLOW)/final/bsf_chip.odb PICTURE=$(abspath doc/images/l2_routed.png) ROUTED=1 \
	  openroad -exit -no_init flow_l2/images.tcl > $(L2_FLOW)/images_routed.log 2>&1 \
	  || (tail -5 $(L2_FLOW)/images_routed.log; exit 1)
	openroad -python -exit scripts/unit_picture.py $(L2_FLOW)/place_detail/bsf_chip.odb doc/images/l2_units.png \
	  > $(L2_FLOW)/unit_picture.log 2>&1 || (tail -5 $(L2_FLOW)/unit_picture.log; exit 1)
	cp $(L2_FLOW)/groute/congestion.png doc/images/l2_congestion.png
	test -f $(L2_CHECKS)/clock_check/slow_sinks.csv || (echo "l2-images: run the clock check of the final database first"; exit 1)
	python3 scripts/clock_picture.py $(L2_CHECKS)/clock_check/slow_sinks.csv doc/images/l2_clock_tree.png

# ------------------------------------------------------------------------------
# Area by stage
# ------------------------------------------------------------------------------

# Cells and area that each stage added, by purpose, from the stage databases
# as they stand; a missing database fails the report
L2_AREA_STAGES := floorplan place_global place_detail spares cts groute route eco close_1 final

l2-area:
	mkdir -p $(L2)
	openroad -python -exit l2/area_by_stage.py \
	  $(foreach stage,$(L2_AREA_STAGES),$(stage)=$(L2_FLOW)/$(stage)/bsf_chip.odb) > $(L2)/area_by_stage.log 2>&1 \
	  || (tail -5 $(L2)/area_by_stage.log; exit 1)
	grep -E '^( |[a-z_0-9]+ )' $(L2)/area_by_stage.log | grep -v '^\[' > $(L2)/area_by_stage.rpt
	cat $(L2)/area_by_stage.rpt

# ------------------------------------------------------------------------------
# Pin margins
# ------------------------------------------------------------------------------

# Worst slack of each port group at every corner, on the sign-off's own
# extraction of the final database
l2-pin-timing: $(L2_REV)/bsf_chip.odb
	signoff run $(L2_CONFIG) --only parasitics -D revision=$(L2_REV) -j $(L2_THREADS) --out $(L2)/pin_parasitics \
	  > $(L2)/pin_parasitics.log 2>&1 || (tail -5 $(L2)/pin_parasitics.log; exit 1)
	ECO_PERIOD=7.5188 IN_DB=$(L2_REV)/bsf_chip.odb SPEF_DIR=$(L2)/pin_parasitics/parasitics OUT_RPT=$(L2)/pin_timing.rpt \
	  openroad -exit -no_init -threads $(L2_THREADS) l2/pin_timing.tcl > $(L2)/pin_timing.log 2>&1 \
	  || (tail -5 $(L2)/pin_timing.log; exit 1)
	cat $(L2)/pin_timing.rpt

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The derivative's views beside those of the one-lane revisions, one openroad
# session a corner and a mode, on the sign-off's extraction of its final
# database
L2_HANDOFF := $(HANDOFF)/l2

$(L2)/handoff_parasitics/report.json: $(L2_REV)/bsf_chip.odb
	signoff run $(L2_CONFIG) --only parasitics -D revision=$(L2_REV) -j $(L2_THREADS) --out $(L2)/handoff_parasitics \
	  > $(L2)/handoff_parasitics.log 2>&1 || (tail -5 $(L2)/handoff_parasitics.log; exit 1)
	test -f $@

handoff-l2: $(L2)/handoff_parasitics/report.json $(L2_REV)/bsf_chip.gds
	rm -rf $(L2_HANDOFF)
	mkdir -p $(L2_HANDOFF)
	for file in bsf_chip.gds bsf_chip.def bsf_chip.lef bsf_chip.v; do cp $(L2_REV)/$$file $(L2_HANDOFF)/$$file || exit 1; done
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cp $(L2)/handoff_parasitics/parasitics/$$corner.spef $(L2_HANDOFF)/bsf_chip_$$corner.spef || exit 1; \
	done
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner IN_DB=$(L2_REV)/bsf_chip.odb SPEF_DIR=$(L2)/handoff_parasitics/parasitics ECO_PERIOD=7.5188 \
	    OUT_LIB=$(L2_HANDOFF)/bsf_chip_$$corner.lib \
	    openroad -exit -no_init -threads $(L2_THREADS) eco/views.tcl > $(L2_HANDOFF)/views_$$corner.log 2>&1 \
	    || { tail -5 $(L2_HANDOFF)/views_$$corner.log; exit 1; }; \
	  test -s $(L2_HANDOFF)/bsf_chip_$$corner.lib || exit 1; \
	done
	for mode in func shift; do \
	  ECO_MODE=$$mode IN_DB=$(L2_REV)/bsf_chip.odb ECO_PERIOD=7.5188 OUT_SDC=$(L2_HANDOFF)/bsf_chip_$$mode.sdc \
	    openroad -exit -no_init -threads $(L2_THREADS) eco/mode_sdc.tcl > $(L2_HANDOFF)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(L2_HANDOFF)/sdc_$$mode.log; exit 1; }; \
	done
	python3 l2/manifest.py $(L2_HANDOFF) $(L2_REV) $(L2)/handoff_parasitics/parasitics 7.5188 > $(L2_HANDOFF)/manifest.txt
	cat $(L2_HANDOFF)/manifest.txt
