# ==============================================================================
# Makefile    Build, test and sign-off targets of bsf_chip
# ==============================================================================

SHELL    := /bin/bash
THREADS  := 8
FLOW     := build/flow
SIGNOFF  := build/signoff
CONFIG   := signoff/bsf_chip.toml
HASH     := python3 scripts/content_hash.py
comma    := ,

# The revision that the own checks read, and where they write: the base by
# default, the 133 MHz revision with REV=build/r133
REV      ?= $(FLOW)/final
CHECKS   ?= build/checks
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.PHONY: all ci ci-flow flow bench unit model-test cases-check function early \
        check-floorplan check-floorplan-bad check-chains check-chains-bad \
        scan-shift scan-shift-bad utilization utilization-bad ir ir-bad final-clock-check views lanes units signoff \
        signoff-base signoff-r133 signoff-r133b own-checks-base own-checks-r133 own-checks-r133b release-schedule release-schedule-bad \
        release-jobs release-job-check release-job-check-bad check-release-sources check-release-sources-bad check-paths check-paths-bad clean FORCE \
        synth floorplan pdn place_global place_detail cts groute route eco routed close_1 final gds check-tm2 check-tm2-bad top-layer top-layer-bad views images

all: flow

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: check-paths check-paths-bad check-release-sources check-release-sources-bad \
    release-schedule release-schedule-bad release-job-check release-job-check-bad function ci-flow early check-floorplan check-floorplan-bad check-chains check-chains-bad \
    r133b-function r133b-unit r133b-mutants r133b-mutants-bad \
    r133m-function r133m-unit r133m-mutants r133m-mutants-bad \
    r133c-function r133c-unit r133c-mutants r133c-mutants-bad \
    l2-ci extra-checks extra-proof extra-proof-bad

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(MAKE) -C tb bench THREADS=$(THREADS)

model-test:
	$(MAKE) -C tests/model model-test

cases-check:
	$(MAKE) -C tb check-cases

unit:
	$(MAKE) -C tests/unit/lane lane-test THREADS=4
	$(MAKE) -C tests/unit/solver test THREADS=4
	$(MAKE) -C tests/unit/control test
	$(MAKE) -C tests/unit/io test

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF)/function

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes, not their dates.
synth_inputs        := $(RTL) design.json flow/synth.tcl flow/settings.tcl flow/abc.script
floorplan_inputs    := $(FLOW)/synth/bsf_chip.v flow/floorplan.tcl flow/settings.tcl
pdn_inputs          := $(FLOW)/floorplan/bsf_chip.odb flow/pdn.tcl flow/settings.tcl
place_global_inputs := $(FLOW)/pdn/bsf_chip.odb flow/place_global.tcl flow/scan.tcl flow/settings.tcl \
                       flow/corners.tcl flow/fences.tcl constraints/func.sdc
place_detail_inputs := $(FLOW)/place_global/bsf_chip.odb flow/place_detail.tcl \
                       flow/settings.tcl flow/corners.tcl flow/fences.tcl constraints/func.sdc
cts_inputs          := $(FLOW)/place_detail/bsf_chip.odb flow/cts.tcl flow/clock_balance.tcl flow/settings.tcl \
                       flow/corners.tcl flow/fences.tcl constraints/func.sdc
groute_inputs       := $(FLOW)/cts/bsf_chip.odb flow/groute.tcl \
                       flow/settings.tcl flow/corners.tcl constraints/func.sdc
route_inputs        := $(FLOW)/groute/bsf_chip.odb flow/route.tcl \
                       flow/settings.tcl flow/corners.tcl constraints/func.sdc
eco_inputs          := $(FLOW)/route/bsf_chip.odb flow/eco_prep.tcl flow/eco.tcl flow/eco_route.tcl \
                       flow/clock_slew.tcl flow/clock_balance.tcl \
                       flow/settings.tcl flow/corners.tcl constraints/func.sdc constraints/shift.sdc
routed_inputs       := $(FLOW)/eco/bsf_chip.odb flow/routed.tcl \
                       flow/settings.tcl flow/corners.tcl constraints/func.sdc
close_inputs        := flow/close.tcl eco/eco_lib.tcl eco/finish.tcl eco/base_cells.py \
                       flow/settings.tcl flow/corners.tcl constraints/func.sdc constraints/shift.sdc

$(FLOW)/synth/inputs.sha:        FORCE ; @$(HASH) $@ $(synth_inputs)
$(FLOW)/floorplan/inputs.sha:    $(FLOW)/synth/bsf_chip.v FORCE ; @$(HASH) $@ $(floorplan_inputs)
$(FLOW)/pdn/inputs.sha:          $(FLOW)/floorplan/bsf_chip.odb FORCE ; @$(HASH) $@ $(pdn_inputs)
$(FLOW)/place_global/inputs.sha: $(FLOW)/pdn/bsf_chip.odb FORCE ; @$(HASH) $@ $(place_global_inputs)
$(FLOW)/place_detail/inputs.sha: $(FLOW)/place_global/bsf_chip.odb FORCE ; @$(HASH) $@ $(place_detail_inputs)
$(FLOW)/cts/inputs.sha:          $(FLOW)/place_detail/bsf_chip.odb FORCE ; @$(HASH) $@ $(cts_inputs)
$(FLOW)/groute/inputs.sha:       $(FLOW)/cts/bsf_chip.odb FORCE ; @$(HASH) $@ $(groute_inputs)
$(FLOW)/route/inputs.sha:        $(FLOW)/groute/bsf_chip.odb FORCE ; @$(HASH) $@ $(route_inputs)
$(FLOW)/eco/inputs.sha:          $(FLOW)/route/bsf_chip.odb FORCE ; @$(HASH) $@ $(eco_inputs)
$(FLOW)/routed/inputs.sha:       $(FLOW)/eco/bsf_chip.odb FORCE ; @$(HASH) $@ $(routed_inputs)
$(FLOW)/close_1/inputs.sha:      $(FLOW)/routed/bsf_chip.odb FORCE ; @$(HASH) $@ $< $(close_inputs)
$(FLOW)/final/inputs.sha:        $(FLOW)/close_1/bsf_chip.odb FORCE ; @$(HASH) $@ $< $(close_inputs)

$(FLOW)/synth/bsf_chip.v: $(FLOW)/synth/inputs.sha
	STAGE_DIR=$(FLOW)/synth RTL_FILES="$(RTL)" yosys -c flow/synth.tcl > $(FLOW)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	grep -E '^ +[0-9]+ .* cells$$' $(FLOW)/synth/stat.rpt | tail -1

# One OpenROAD stage: $(1) name, $(2) previous database
define stage
$(FLOW)/$(1)/bsf_chip.odb: $(FLOW)/$(1)/inputs.sha
	rm -f $$@
	STAGE_DIR=$(FLOW)/$(1) IN_DB=$(2) IN_NETLIST=$(FLOW)/synth/bsf_chip.v \
	  CONGESTION=$(abspath $(FLOW))/$(1)/congestion.png \
	  openroad -exit -no_init -threads $(THREADS) flow/$(1).tcl > $(FLOW)/$(1)/$(1).log 2>&1 \
	  || (tail -30 $(FLOW)/$(1)/$(1).log; rm -f $$@; exit 1)
	test -f $$@
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(FLOW)/$(1)/$(1).log \
	  || (echo "$(1): a constraint matches nothing"; rm -f $$@; exit 1)
endef

$(eval $(call stage,floorplan,))
$(eval $(call stage,pdn,$(FLOW)/floorplan/bsf_chip.odb))
$(eval $(call stage,place_global,$(FLOW)/pdn/bsf_chip.odb))
$(eval $(call stage,place_detail,$(FLOW)/place_global/bsf_chip.odb))
$(eval $(call stage,cts,$(FLOW)/place_detail/bsf_chip.odb))
$(eval $(call stage,groute,$(FLOW)/cts/bsf_chip.odb))
$(eval $(call stage,route,$(FLOW)/groute/bsf_chip.odb))

# The ECO reads parasitics extracted in a session of its own, from a copy of
# the routed database with SPEF-safe net names
$(FLOW)/eco/bsf_chip.odb: $(FLOW)/eco/inputs.sha
	rm -f $@
	IN_DB=$(FLOW)/route/bsf_chip.odb OUT_DB=$(FLOW)/eco/prepared.odb OUT_SPEF=$(FLOW)/eco/prepared.spef \
	  openroad -exit -no_init -threads $(THREADS) flow/eco_prep.tcl > $(FLOW)/eco/eco_prep.log 2>&1 \
	  || (tail -30 $(FLOW)/eco/eco_prep.log; exit 1)
	STAGE_DIR=$(FLOW)/eco IN_DB=$(FLOW)/eco/prepared.odb IN_SPEF=$(FLOW)/eco/prepared.spef \
	  openroad -exit -no_init -threads $(THREADS) flow/eco.tcl > $(FLOW)/eco/eco.log 2>&1 \
	  || (tail -30 $(FLOW)/eco/eco.log; exit 1)
	STAGE_DIR=$(FLOW)/eco openroad -exit -no_init -threads $(THREADS) flow/eco_route.tcl \
	  > $(FLOW)/eco/eco_route.log 2>&1 || (tail -30 $(FLOW)/eco/eco_route.log; rm -f $@; exit 1)
	test -f $@
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(FLOW)/eco/eco.log $(FLOW)/eco/eco_route.log \
	  || (echo "eco: a constraint or parasitic matches nothing"; rm -f $@; exit 1)

$(eval $(call stage,routed,$(FLOW)/eco/bsf_chip.odb))

# Last repair of the routed base on the sign-off's own extraction, in two
# rounds, since a resized driver's rerouted net can move its hold by tens of
# picoseconds: slew and capacitance, setup and hold in both modes, then
# legalization and routing of the touched nets only (eco/finish.tcl)
CLOSE_OR := openroad -exit -no_init -threads $(THREADS)

# $(1) round, $(2) folder of the round, $(3) folder of the database it
# repairs, $(4) earlier rounds' touched lists
define close_round
$(2)/bsf_chip.odb: $(2)/inputs.sha
	rm -f $$@
	signoff run $(CONFIG) --only parasitics -D base=$(3) -j $(THREADS) --out $(2)/so_parasitics \
	  > $(2)/so_parasitics.log 2>&1 || (tail -5 $(2)/so_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(2)/so_parasitics.log
	for mode in func shift; do \
	  ECO_MODE=$$$$mode ECO_PERIOD=7.8125 IN_DB=$(3)/bsf_chip.odb OUT_DIR=$(2) \
	    SPEF_DIR=$(2)/so_parasitics/parasitics \
	    $(CLOSE_OR) flow/close.tcl > $(2)/close_$$$$mode.log 2>&1 \
	    || { tail -20 $(2)/close_$$$$mode.log; exit 1; }; \
	done
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(2)/close_*.log
	openroad -python -exit eco/base_cells.py $(FLOW)/routed/bsf_chip.odb > $(2)/base_cells.log 2>&1 \
	  || (tail -5 $(2)/base_cells.log; exit 1)
	ECO_ROUND=close_$(1) IN_DB=$(2)/repaired_shift.odb OUT_DIR=$(2) \
	  BASE_CELLS=$$$$(tail -1 $(2)/base_cells.log) PRIOR_LISTS="$(4)" \
	  $(CLOSE_OR) eco/finish.tcl > $(2)/finish.log 2>&1 || (tail -20 $(2)/finish.log; exit 1)
	test -f $$@
	cat $(2)/repair_func.rpt $(2)/repair_shift.rpt $(2)/count.rpt
endef

$(eval $(call close_round,1,$(FLOW)/close_1,$(FLOW)/routed,))
$(eval $(call close_round,2,$(FLOW)/final,$(FLOW)/close_1,$(FLOW)/close_1/touched.txt))

synth:        $(FLOW)/synth/bsf_chip.v
floorplan:    $(FLOW)/floorplan/bsf_chip.odb
pdn:          $(FLOW)/pdn/bsf_chip.odb
place_global: $(FLOW)/place_global/bsf_chip.odb
place_detail: $(FLOW)/place_detail/bsf_chip.odb
cts:          $(FLOW)/cts/bsf_chip.odb
groute:       $(FLOW)/groute/bsf_chip.odb
route:        $(FLOW)/route/bsf_chip.odb
eco:          $(FLOW)/eco/bsf_chip.odb
routed:       $(FLOW)/routed/bsf_chip.odb
close_1:      $(FLOW)/close_1/bsf_chip.odb
final:        $(FLOW)/final/bsf_chip.odb

# Liberty views for integration, one corner a session
views: $(FLOW)/final/bsf_chip.odb
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner STAGE_DIR=$(FLOW)/final openroad -exit -no_init -threads $(THREADS) \
	    flow/views.tcl > $(FLOW)/final/views_$$corner.log 2>&1 \
	    || (tail -5 $(FLOW)/final/views_$$corner.log; exit 1); \
	  test -s $(FLOW)/final/bsf_chip_$$corner.lib || exit 1; \
	done

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The GDS is streamed from the final DEF, with the seal ring and fill added
# in the top cell
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(FLOW)/final/bsf_chip.gds: $(FLOW)/final/bsf_chip.odb flow/gds.py
	rm -f $@
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/gds.py -rd def=$(FLOW)/final/bsf_chip.def -rd out=$@ \
	  > $(FLOW)/final/gds.log 2>&1 || (grep ERROR $(FLOW)/final/gds.log; exit 1)
	test -f $@

gds: $(FLOW)/final/bsf_chip.gds

# TopMetal2 spacing of wide lines on the GDS, and the same check on planted
# lines and on a missing file
check-tm2: $(REV)/bsf_chip.gds
	mkdir -p $(CHECKS)
	python3 scripts/check_tm2_spacing.py $(REV)/bsf_chip.gds > $(CHECKS)/check_tm2.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(CHECKS)/check_tm2.log; exit 1)
	tail -1 $(CHECKS)/check_tm2.log

check-tm2-bad: $(REV)/bsf_chip.gds
	mkdir -p $(CHECKS)
	python3 scripts/check_tm2_spacing.py --fault $(CHECKS)/tm2_fault.gds $(REV)/bsf_chip.gds \
	  > $(CHECKS)/check_tm2_fault.log 2>&1; test $$? -eq 1
	grep -q '^MISS TM2.bR space 3.000 um over 100.000 um' $(CHECKS)/check_tm2_fault.log
	python3 scripts/check_tm2_spacing.py $(CHECKS)/missing.gds > $(CHECKS)/check_tm2_missing.log 2>&1; \
	  test $$? -eq 2
	rm -f $(CHECKS)/tm2_fault.gds
	@echo "check-tm2-bad: the planted lines and the missing file failed the check"

ci-flow: place_global
flow: gds

# Pictures committed under doc/images, made from the stage databases
images: groute final $(R133S)/bsf_chip.odb $(R133M)/bsf_chip.odb l2-images
	IN_DB=$(FLOW)/place_detail/bsf_chip.odb PICTURE=$(abspath doc/images/placed.png) \
	  openroad -exit -no_init flow/images.tcl > $(FLOW)/images.log 2>&1
	IN_DB=$(FLOW)/final/bsf_chip.odb PICTURE=$(abspath doc/images/routed.png) ROUTED=1 \
	  openroad -exit -no_init flow/images.tcl > $(FLOW)/images_routed.log 2>&1
	cp $(FLOW)/groute/congestion.png doc/images/congestion.png
	python3 scripts/clock_picture.py $(CHECKS)/clock_check/slow_sinks.csv doc/images/clock_tree.png
	cat $(R133M)/used.txt $(R133M)/diodes.txt > $(R133M)/picture_used.txt
	openroad -python -exit scripts/spare_picture.py $(R133S)/bsf_chip.odb doc/images/spares.png --label r133s \
	  --used $(R133M)/picture_used.txt > $(R133S)/spare_picture.log 2>&1 || (tail -5 $(R133S)/spare_picture.log; exit 1)

# Cell counts at both lane counts, from copies of the package
lanes:
	for lanes in 1 2; do \
	  dir=$(FLOW)/lanes$$lanes; mkdir -p $$dir; \
	  sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$$lanes;/" rtl/bsf_pkg.sv > $$dir/bsf_pkg.sv; \
	  STAGE_DIR=$$dir RTL_FILES="$(subst rtl/bsf_pkg.sv,$$dir/bsf_pkg.sv,$(RTL))" \
	    yosys -c flow/synth.tcl > $$dir/synth.log 2>&1 || exit 1; \
	  python3 scripts/cell_count.py $$dir/stat.json --label "LANES=$$lanes"; \
	done

# Cells by unit at both lane counts, from a synthesis that keeps the units
units:
	for lanes in 1 2; do \
	  dir=$(FLOW)/units$$lanes; mkdir -p $$dir; \
	  sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$$lanes;/" rtl/bsf_pkg.sv > $$dir/bsf_pkg.sv; \
	  STAGE_DIR=$$dir RTL_FILES="$(subst rtl/bsf_pkg.sv,$$dir/bsf_pkg.sv,$(RTL))" \
	    yosys -c flow/synth_units.tcl > $$dir/synth.log 2>&1 || exit 1; \
	  python3 scripts/count_units.py $$dir/stat.json --label "LANES=$$lanes" || exit 1; \
	done

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------

early: place_global
	signoff run $(CONFIG) --early $(FLOW)/place_global/bsf_chip.odb -j $(THREADS) --out $(SIGNOFF)/early

# The floorplan check, and the same check seen to fail on two planted faults
check-floorplan: pdn
	openroad -python -exit scripts/check_floorplan.py $(FLOW)/pdn/bsf_chip.odb > $(FLOW)/check_floorplan.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(FLOW)/check_floorplan.log; exit 1)
	tail -1 $(FLOW)/check_floorplan.log

check-floorplan-bad: pdn
	openroad -python -exit scripts/check_floorplan.py --fault flip_macro $(FLOW)/pdn/bsf_chip.odb \
	  > $(FLOW)/check_floorplan_flip.log 2>&1; test $$? -eq 1
	grep -q '^MISS state pair 1: lower bank MX, upper R0' $(FLOW)/check_floorplan_flip.log
	openroad -python -exit scripts/check_floorplan.py --fault swap_pads $(FLOW)/pdn/bsf_chip.odb \
	  > $(FLOW)/check_floorplan_swap.log 2>&1; test $$? -eq 1
	grep -q '^MISS south pads in order' $(FLOW)/check_floorplan_swap.log
	@echo "check-floorplan-bad: both planted faults failed the check"

# The scan chains of the placed design, and the same check on a broken
# chain. CHAINS_DB and CHAINS_LOGS point the check at a later database.
# CHAINS_SPARES names the tied spare flops that stay off the chains.
CHAINS_DB     ?= $(FLOW)/place_global/bsf_chip.odb
CHAINS_LOGS   ?= $(FLOW)
CHAINS_SPARES ?=
CHAINS_RUN    := openroad -python -exit scripts/check_floorplan.py --chains $(if $(CHAINS_SPARES),--spares '$(CHAINS_SPARES)')

check-chains: $(CHAINS_DB)
	mkdir -p $(CHAINS_LOGS)
	$(CHAINS_RUN) $(CHAINS_DB) \
	  > $(CHAINS_LOGS)/check_chains.log 2>&1 || (grep -E '^(MISS|ERROR)' $(CHAINS_LOGS)/check_chains.log; exit 1)
	tail -1 $(CHAINS_LOGS)/check_chains.log

# With spares, a spare flop whose scan input leaves its tie must fail too
check-chains-bad: $(CHAINS_DB)
	mkdir -p $(CHAINS_LOGS)
	$(CHAINS_RUN) --fault break_chain \
	  $(CHAINS_DB) > $(CHAINS_LOGS)/check_chains_broken.log 2>&1; test $$? -eq 1
	grep -q '^MISS every scan flop is on a chain' $(CHAINS_LOGS)/check_chains_broken.log
	$(CHAINS_RUN) --fault sync_before_lockup \
	  $(CHAINS_DB) > $(CHAINS_LOGS)/check_chains_lockup.log 2>&1; test $$? -eq 1
	grep -q "^MISS chain 3 has no synchronizer's first stage ahead of its lockup latch" \
	  $(CHAINS_LOGS)/check_chains_lockup.log
	$(if $(CHAINS_SPARES),$(CHAINS_RUN) --fault untied_spare \
	  $(CHAINS_DB) > $(CHAINS_LOGS)/check_chains_untied.log 2>&1; test $$? -eq 1)
	$(if $(CHAINS_SPARES),grep -q '^MISS every scan flop is on a chain' $(CHAINS_LOGS)/check_chains_untied.log)
	@echo "check-chains-bad: the broken chain$(if $(CHAINS_SPARES),$(comma) the untied spare) and the synchronizer ahead of the lockup latch failed the check"

# ------------------------------------------------------------------------------
# Clock tree check
# ------------------------------------------------------------------------------

# clk_core insertion delay and skew at each corner. The database is read as it
# stands and never rebuilt here, and CLOCK_DB and CLOCK_ARGS (for example
# --spef slow=FILE) point the check at a later stage.
clock-check:
	python3 scripts/clock_check.py $(or $(CLOCK_DB),$(FLOW)/cts/bsf_chip.odb) $(CLOCK_ARGS) \
	  --out build/clock_check

# Loose limits must pass, so that the tight skew limit fails on the figures and
# not on a run that cannot start, and a missing database must stop the check.
clock-check-bad:
	mkdir -p build/clock_check
	python3 scripts/clock_check.py $(FLOW)/cts/bsf_chip.odb --insertion-limit 20 --skew-limit 20 \
	  --out build/clock_check/loose > build/clock_check/loose.log 2>&1; \
	  test $$? -eq 0 || (cat build/clock_check/loose.log; exit 1)
	python3 scripts/clock_check.py $(FLOW)/cts/bsf_chip.odb --insertion-limit 20 --skew-limit 0.01 \
	  --out build/clock_check/tight > build/clock_check/tight.log 2>&1; \
	  test $$? -eq 1 || (cat build/clock_check/tight.log; exit 1)
	grep -q '^MISS slow rise skew' build/clock_check/tight.log
	grep -q '^MISS fast rise skew' build/clock_check/tight.log
	! grep -q '^MISS .* insertion' build/clock_check/tight.log
	python3 scripts/clock_check.py build/clock_check/missing.odb --out build/clock_check/missing \
	  > build/clock_check/missing.log 2>&1; test $$? -eq 2
	@echo "clock-check-bad: the tight skew limit and the missing database failed the check"

# ------------------------------------------------------------------------------
# Reset check
# ------------------------------------------------------------------------------

# Outputs known after reset in four-state simulation, on the RTL and the netlist
# (the synthesized one for the base, the revision's own with REV_NETLIST)
REV_NETLIST ?= $(FLOW)/synth/bsf_chip.v
RESET_X     ?= tests/reset_x/run_reset_x.py

reset-x: synth
	python3 $(RESET_X) --target rtl --build $(CHECKS)/reset_x
	python3 $(RESET_X) --target netlist --netlist $(REV_NETLIST) --build $(CHECKS)/reset_x

# The same check on a netlist copy in which one output flop never resets
reset-x-bad: synth
	mkdir -p $(CHECKS)/reset_x
	python3 $(RESET_X) --target netlist --netlist $(REV_NETLIST) --build $(CHECKS)/reset_x \
	  --fault > $(CHECKS)/reset_x/fault.log 2>&1; \
	  test $$? -eq 1 || (cat $(CHECKS)/reset_x/fault.log; exit 1)
	grep '^RESET_X FAIL res_data\[0\] = x' $(CHECKS)/reset_x/fault.log
	@echo "reset-x-bad: the planted fault failed the check"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Shift through all four chains of the revision's netlist. SCAN_ARGS (for
# example --netlist FILE --chains FILE) points the check at another stage.
scan-shift: $(REV)/bsf_chip.odb
	python3 tests/scan_shift/run_scan_shift.py --netlist $(REV)/bsf_chip.v --build $(CHECKS)/scan_shift $(SCAN_ARGS)

# The same on a netlist copy in which two flops of chain 1 swap SCD nets
scan-shift-bad: $(REV)/bsf_chip.odb
	mkdir -p $(CHECKS)/scan_shift
	python3 tests/scan_shift/run_scan_shift.py --netlist $(REV)/bsf_chip.v --build $(CHECKS)/scan_shift $(SCAN_ARGS) \
	  --fault swap > $(CHECKS)/scan_shift/fault.log 2>&1; \
	  test $$? -eq 1 || (cat $(CHECKS)/scan_shift/fault.log; exit 1)
	grep '^SCAN_SHIFT FAIL chain 1 length ' $(CHECKS)/scan_shift/fault.log
	@echo "scan-shift-bad: the planted fault failed the check"

# ------------------------------------------------------------------------------
# Utilization and static IR drop
# ------------------------------------------------------------------------------

# Both checks read the revision's database unless CHECK_DB names another, and
# each bad-input target must see its check fail.
CHECK_DB ?= $(REV)/bsf_chip.odb
# The revision runs at 7.5188 ns and its limit is the specification's 3 %,
# since the base's 2.85 % kept the room for the faster clock
IR_ENV   ?= IR_PERIOD=7.8125 IR_LIMIT=2.85
IR_RUN   := $(IR_ENV) openroad -exit -no_init -threads 3 scripts/check_ir.tcl

utilization:
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/check_utilization.py $(CHECK_DB) > $(CHECKS)/utilization.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(CHECKS)/utilization.log; exit 1)
	grep '^UTILIZATION' $(CHECKS)/utilization.log

utilization-bad:
	mkdir -p $(CHECKS)
	for fault in scale_core count_fill; do \
	  openroad -python -exit scripts/check_utilization.py --fault $$fault $(CHECK_DB) \
	    > $(CHECKS)/utilization_$$fault.log 2>&1; \
	  test $$? -eq 1 && grep -q '^MISS utilization' $(CHECKS)/utilization_$$fault.log || exit 1; \
	done
	openroad -python -exit scripts/check_utilization.py $(CHECKS)/missing.odb \
	  > $(CHECKS)/utilization_missing.log 2>&1; test $$? -eq 2
	@echo "utilization-bad: both faults and the missing database failed the check"

ir:
	mkdir -p $(CHECKS)
	IN_DB=$(CHECK_DB) OUT_DIR=$(CHECKS)/ir $(IR_RUN) > $(CHECKS)/ir.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(CHECKS)/ir.log; exit 1)
	grep '^IR_DROP' $(CHECKS)/ir.log

ir-bad:
	mkdir -p $(CHECKS)
	IN_DB=$(CHECK_DB) OUT_DIR=$(CHECKS)/ir_south IR_FAULT=south_feeds_only $(IR_RUN) \
	  > $(CHECKS)/ir_south.log 2>&1; test $$? -eq 1
	grep -q '^MISS VDD drop' $(CHECKS)/ir_south.log
	grep -q '^MISS VSS drop' $(CHECKS)/ir_south.log
	IN_DB=$(CHECKS)/missing.odb OUT_DIR=$(CHECKS)/ir_missing $(IR_RUN) \
	  > $(CHECKS)/ir_missing.log 2>&1; test $$? -eq 2
	@echo "ir-bad: the south feeds alone and the missing database failed the check"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The flow to GDS with its views, the whole sign-off run, and the project's
# own checks. Every check runs, and the target fails if any of them failed.
# Signal and clock wiring above Metal5, bond pad terminals aside
top-layer: $(REV)/bsf_chip.odb
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/check_top_layer.py $(REV)/bsf_chip.odb > $(CHECKS)/top_layer.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(CHECKS)/top_layer.log; exit 1)
	grep '^TOP_LAYER' $(CHECKS)/top_layer.log

# The same check on a planted TopMetal1 segment and on a missing database
top-layer-bad: $(REV)/bsf_chip.odb
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/check_top_layer.py --fault $(REV)/bsf_chip.odb \
	  > $(CHECKS)/top_layer_fault.log 2>&1; test $$? -eq 1
	grep -q '^MISS net .*: wire segment on TopMetal1 from' $(CHECKS)/top_layer_fault.log
	openroad -python -exit scripts/check_top_layer.py $(CHECKS)/missing.odb \
	  > $(CHECKS)/top_layer_missing.log 2>&1; test $$? -eq 2
	@echo "top-layer-bad: the planted segment and the missing database failed the check"

# Own checks that read one revision, and those of the base's earlier stages
REV_CHECKS  := reset-x reset-x-bad scan-shift scan-shift-bad utilization utilization-bad ir ir-bad \
               check-tm2 check-tm2-bad top-layer top-layer-bad final-clock-check
BASE_CHECKS := check-floorplan check-floorplan-bad check-chains check-chains-bad clock-check-bad

# Every corner on the sign-off's own extraction of the revision, so that
# each corner's parasitics carry its capacitance factor. The base's is the
# one that r133's first round starts from.
CLOCK_SO ?= $(R133)/round_1/so_parasitics

final-clock-check: $(REV)/bsf_chip.odb $(CLOCK_SO)/report.json
	python3 scripts/clock_check.py $(REV)/bsf_chip.odb --corners slow,typ,fast \
	  --spef slow=$(CLOCK_SO)/parasitics/slow_1p08V_125C.spef --spef typ=$(CLOCK_SO)/parasitics/typ_1p20V_25C.spef \
	  --spef fast=$(CLOCK_SO)/parasitics/fast_1p32V_m40C.spef --out $(CHECKS)/clock_check

# Sign-off runs of each revision and the variables of its own checks. The
# release run's schedule (below) sets the sign-offs' threads.
R133_CHECK_VARS  = REV=$(R133) REV_NETLIST=$(R133)/bsf_chip.v CHECKS=build/checks_r133 CLOCK_SO=$(R133)/so_parasitics \
                   IR_ENV="IR_PERIOD=7.5188 IR_LIMIT=3"
R133B_CHECK_VARS = REV=$(R133B) REV_NETLIST=$(R133B)/bsf_chip.v CHECKS=build/checks_r133b CLOCK_SO=$(R133B)/so_parasitics \
                   IR_ENV="IR_PERIOD=7.5188 IR_LIMIT=3" SCAN_ARGS="--chains $(R133B)/scan_chains.rpt" \
                   RESET_X=$(R133B_SRC)/tests/reset_x/run_reset_x.py \
                   CHAINS_DB=$(R133B)/bsf_chip.odb CHAINS_LOGS=build/checks_r133b

signoff-base: flow
	mkdir -p $(SIGNOFF)
	$(CHECK_NICE) signoff run $(CONFIG) -j $(SO_THREADS) --record --out $(SIGNOFF)/bsf_chip > $(SIGNOFF)/bsf_chip.log 2>&1; \
	  status=$$?; tail -4 $(SIGNOFF)/bsf_chip.log; exit $$status

signoff-r133: r133
	mkdir -p $(SIGNOFF)
	$(CHECK_NICE) signoff run $(ECO_CONFIG) -j $(SO_THREADS) --record --out $(SIGNOFF)/bsf_chip_133 \
	  > $(SIGNOFF)/bsf_chip_133.log 2>&1; status=$$?; tail -4 $(SIGNOFF)/bsf_chip_133.log; exit $$status

signoff-r133b: r133b
	mkdir -p $(SIGNOFF)
	$(CHECK_NICE) signoff run signoff/bsf_chip_133b.toml -j $(SO_THREADS) --record --out $(SIGNOFF)/bsf_chip_133b \
	  > $(SIGNOFF)/bsf_chip_133b.log 2>&1; status=$$?; tail -4 $(SIGNOFF)/bsf_chip_133b.log; exit $$status

own-checks-base: flow
	status=0; \
	for check in $(REV_CHECKS) $(BASE_CHECKS); do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

own-checks-r133: r133
	status=0; \
	for check in $(REV_CHECKS) check-metal5 check-metal5-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check $(R133_CHECK_VARS) || { echo "own check failed: r133 $$check"; status=1; }; \
	done; \
	exit $$status

# r133b's Metal5 straps are compared with r133's, its start
own-checks-r133b: r133b-source r133b
	status=0; \
	for check in $(REV_CHECKS) check-chains check-chains-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check $(R133B_CHECK_VARS) || { echo "own check failed: r133b $$check"; status=1; }; \
	done; \
	for check in r133b-spef-warnings-bad check-release-1-0 check-release-1-0-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check || { echo "own check failed: r133b $$check"; status=1; }; \
	done; \
	for check in check-metal5 check-metal5-bad; do \
	  $(CHECK_NICE) $(MAKE) --no-print-directory $$check BASE=$(R133) R133=$(R133B) \
	    || { echo "own check failed: r133b $$check"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Release run schedule
# ------------------------------------------------------------------------------

# The base's flow and views come first, with the function checks of r133m and
# r133c beside them, since every ECO step reads the base's final database in
# place. Then each revision's sign-off and own checks start as soon as its
# database is ready and its share of memory is free, beside the ECO steps of
# the later revisions. The ECO steps are the serial path, so they take no
# share and the checks run at a lower priority. Every other job holds one
# token of a shared pool for each GB of its measured peak until it ends
# (scripts/release_job.py).
RELEASE_SIGNOFFS := signoff-base signoff-r133 signoff-r133b signoff-r133s signoff-r133m signoff-r133c
RELEASE_CHECKS   := own-checks-base own-checks-r133 own-checks-r133b own-checks-r133s own-checks-r133m \
                    own-checks-r133c
RELEASE_JOBS     := $(RELEASE_SIGNOFFS) $(RELEASE_CHECKS) serial-end
CHECK_NICE       := nice -n 10
MEMORY_LOG       := build/memory.log
MEMORY_POOL      := build/memory_pool
SERIAL_END       := $(MEMORY_POOL)/serial_path_ended

# Peaks in GB: proportional resident and swapped memory of the job's
# process tree, sampled every 5 s (run memory_1, alone on the machine, and
# run closure_8). A whole sign-off at three threads peaked at 16.5 GB, 7.4
# of them in the sign-off's own process, and at five threads at 20.8 GB. The
# own checks peaked at 2.0 GB (the base's), r133m's function checks at 1.9 GB,
# and an ECO or routing session of the one-lane part at 5.1 GB (the router's
# own peak).
PEAK_SIGNOFF_GB      := 16.5
PEAK_SIGNOFF_WIDE_GB := 20.8
PEAK_CHECKS_GB       := 2.0
PEAK_FUNCTION_GB     := 1.9
PEAK_SERIAL_GB       := 5.1
SO_THREADS           := 3
SO_WIDE_THREADS      := 5
SIGNOFF_TOKENS       := 17
SIGNOFF_WIDE_TOKENS  := 21
CHECK_TOKENS         := 2
FUNCTION_TOKENS      := 2
SERIAL_GB            := 6
MEMORY_BUDGET_GB     := 40
POOL_GB              := $(shell echo $$(( $(MEMORY_BUDGET_GB) - $(SERIAL_GB) )))

# While the serial path runs, the pool is the budget less its reserve, and
# two sign-offs at three threads fill it. Once the ECOs of r133m and r133c
# have ended, the pool is the whole budget, and a sign-off that starts then
# runs at five threads where its larger share is free, beside one at three.
release-schedule:
	@awk 'BEGIN { \
	  printf "release schedule: pool %d GB for two sign-offs of %d, checks of %d and function checks of %d, serial path %d GB; then %d GB, sign-offs of %d at %d threads beside %d; budget %d GB\n", \
	    $(POOL_GB), $(SIGNOFF_TOKENS), $(CHECK_TOKENS), $(FUNCTION_TOKENS), $(SERIAL_GB), \
	    $(MEMORY_BUDGET_GB), $(SIGNOFF_WIDE_TOKENS), $(SO_WIDE_THREADS), $(SIGNOFF_TOKENS), $(MEMORY_BUDGET_GB); \
	  bad = ($(POOL_GB) + $(SERIAL_GB) > $(MEMORY_BUDGET_GB)) || ($(SIGNOFF_TOKENS) < $(PEAK_SIGNOFF_GB)) \
	     || ($(SIGNOFF_WIDE_TOKENS) < $(PEAK_SIGNOFF_WIDE_GB)) || ($(CHECK_TOKENS) < $(PEAK_CHECKS_GB)) \
	     || ($(FUNCTION_TOKENS) < $(PEAK_FUNCTION_GB)) || ($(SERIAL_GB) < $(PEAK_SERIAL_GB)) \
	     || (2 * $(SIGNOFF_TOKENS) > $(POOL_GB)) || ($(SIGNOFF_WIDE_TOKENS) + $(SIGNOFF_TOKENS) > $(MEMORY_BUDGET_GB)); \
	  if (bad) print "MISS release schedule over its budget or under a measured peak"; exit bad }'

# Run closure_7's schedule, the five sign-offs at five threads at once, a
# share under a measured peak and two five-thread sign-offs in the budget
# must fail
release-schedule-bad:
	! $(MAKE) --no-print-directory release-schedule POOL_GB=105 SIGNOFF_TOKENS=21
	! $(MAKE) --no-print-directory release-schedule SIGNOFF_TOKENS=16
	! $(MAKE) --no-print-directory release-schedule SIGNOFF_WIDE_TOKENS=20
	! $(MAKE) --no-print-directory release-schedule SIGNOFF_TOKENS=21 POOL_GB=40 SERIAL_GB=0
	@echo "release-schedule-bad: five sign-offs at once, shares under the measured peaks and two wide sign-offs failed the check"

# The pool on stand-in jobs: shares before and after it grows, the larger
# share kept apart, and a share over the pool refused. The bad target gives
# the jobs a marker that never appears.
release-job-check:
	python3 scripts/release_job_check.py --out build/release_job_check

release-job-check-bad:
	python3 scripts/release_job_check.py --out build/release_job_check_bad --fault no_growth \
	  > build/release_job_check_bad.log 2>&1; test $$? -eq 1
	grep -q '^MISS after growth' build/release_job_check_bad.log
	@echo "release-job-check-bad: the pool that never grew failed the check"

# release-JOB waits here for its database, then for its share, and makes JOB
release-signoff-base:           flow views
release-signoff-r133:           r133
release-signoff-r133b:          r133b
release-signoff-r133s:          r133s
release-signoff-r133m:          r133m
release-signoff-r133c:          r133c
release-own-checks-base:        flow views
release-own-checks-r133:        r133
release-own-checks-r133b:       r133b-source r133b
release-own-checks-r133s:       r133b-source r133s
release-own-checks-r133m:       r133m-source r133m
release-own-checks-r133c:       r133c-source r133c
release-r133m-function-release: r133m-synth
release-r133c-function-release: r133c-synth

RELEASE_JOB = python3 scripts/release_job.py --name $(@:release-%=%) --log $(MEMORY_LOG) --pool $(POOL_GB) \
              --pool-dir $(MEMORY_POOL) --grown-pool $(MEMORY_BUDGET_GB) --grown-after $(SERIAL_END)

$(RELEASE_SIGNOFFS:%=release-%):
	$(RELEASE_JOB) --tokens $(SIGNOFF_TOKENS) --threads $(SO_THREADS) \
	  --wide-tokens $(SIGNOFF_WIDE_TOKENS) --wide-threads $(SO_WIDE_THREADS) -- \
	  $(MAKE) --no-print-directory $(@:release-%=%) SO_THREADS=@THREADS@

$(RELEASE_CHECKS:%=release-%):
	$(RELEASE_JOB) --tokens $(CHECK_TOKENS) -- $(MAKE) --no-print-directory $(@:release-%=%)

release-r133m-function-release:
	$(RELEASE_JOB) --tokens $(FUNCTION_TOKENS) -- $(MAKE) --no-print-directory r133m-function-release

release-r133c-function-release:
	$(RELEASE_JOB) --tokens $(FUNCTION_TOKENS) -- $(MAKE) --no-print-directory r133c-function-release

# The serial path has ended once the ECOs of r133m and r133c are made
release-serial-end: r133m r133c
	mkdir -p $(MEMORY_POOL); touch $(SERIAL_END)

.PHONY: $(RELEASE_JOBS:%=release-%) release-r133m-function-release release-r133c-function-release release-base release-run

release-base: flow views release-r133m-function-release release-r133c-function-release

release-jobs: $(RELEASE_JOBS:%=release-%)

# A job waiting for its share holds one of make's, so make gets a job for
# each of them and more for the serial path. Each phase goes on past a
# failed job, and the run fails if either did. The whole run is sampled too,
# and its peak closes the memory record.
release-run:
	status=0; \
	$(MAKE) --no-print-directory -k -j 16 release-base || status=1; \
	$(MAKE) --no-print-directory -k -j 16 release-jobs || status=1; \
	exit $$status

signoff: release-schedule
	mkdir -p build; rm -f $(MEMORY_LOG) $(SERIAL_END)
	python3 scripts/release_job.py --name release-run --log $(MEMORY_LOG) -- \
	  $(MAKE) --no-print-directory release-run
	cat $(MEMORY_LOG)

clean:
	rm -rf $(FLOW) $(SIGNOFF)

# Every tracked path is printable ASCII and lies in a folder of the project.
# The bad target adds a control-byte name, a stray root file and an unknown
# folder to the listing.
check-paths:
	python3 scripts/check_paths.py

check-paths-bad:
	mkdir -p build/check_paths_bad
	{ git ls-files -z; printf '\002\000stray.rpt\000notes/congestion.rpt\000'; } > build/check_paths_bad/listing
	python3 scripts/check_paths.py --list build/check_paths_bad/listing > build/check_paths_bad/check.log; \
	  test $$? -eq 1 && test $$(grep -c '^MISS' build/check_paths_bad/check.log) -eq 3

# Every file that make signoff reads for the five one-lane revisions equals
# release 1.2's, and a copy with one changed script fails the same check
check-release-sources:
	sha256sum --strict --quiet -c eco/release_1_2_sources.sha256
	@echo "check-release-sources: $$(grep -vc '^#' eco/release_1_2_sources.sha256) files equal release 1.2"

check-release-sources-bad:
	rm -rf build/release_sources_bad; mkdir -p build/release_sources_bad
	grep -v '^#' eco/release_1_2_sources.sha256 | cut -c67- | xargs -I{} cp --parents {} build/release_sources_bad/
	echo '# changed' >> build/release_sources_bad/flow/cts.tcl
	! (cd build/release_sources_bad && sha256sum --strict --quiet -c $(abspath eco/release_1_2_sources.sha256)) \
	  > build/release_sources_bad.log 2>&1
	grep -q '^flow/cts.tcl: FAILED$$' build/release_sources_bad.log
	test $$(grep -c FAILED build/release_sources_bad.log) -eq 1
	@echo "check-release-sources-bad: the changed copy of flow/cts.tcl failed the check"

# ------------------------------------------------------------------------------
# 133 MHz revision and hand-off
# ------------------------------------------------------------------------------

include eco/eco.mk

include eco/r133b.mk
include eco/r133b_function.mk

include eco/r133s.mk
include eco/r133m.mk
include eco/r133m_function.mk
include eco/r133c.mk
include eco/r133c_function.mk

# The frozen revisions' clock checks read their sign-off extraction
R133S_CHECK_VARS += CLOCK_SO=$(R133S)/so_parasitics
R133M_CHECK_VARS += CLOCK_SO=$(R133M)/so_parasitics

include l2/l2.mk
include tests/extra/extra.mk
include tests/extra/proof/proof.mk
include tests/extra/proof/lane_proof.mk

# The proofs read r133m's and the derivative's patched copies, which their
# ready files stand for
$(R133M_SRC)/rtl/%.sv: $(R133M_SRC)/ready ;
extra-proof-l2: $(L2_SRC)/ready
