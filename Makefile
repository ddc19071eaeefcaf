# ==============================================================================
# Makefile    Build, test and sign-off targets of bsf_chip
# ==============================================================================

SHELL    := /bin/bash
THREADS  := 8
FLOW     := build/flow
SIGNOFF  := build/signoff
CONFIG   := signoff/bsf_chip.toml
HASH     := python3 scripts/content_hash.py
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.PHONY: all ci ci-flow flow bench unit model-test cases-check function early \
        check-floorplan check-floorplan-bad check-chains check-chains-bad \
        scan-shift scan-shift-bad utilization utilization-bad ir ir-bad final-clock-check views lanes units signoff clean FORCE \
        synth floorplan pdn place_global place_detail cts groute route eco final gds check-tm2 check-tm2-bad top-layer top-layer-bad views images

all: flow

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: function ci-flow early check-floorplan check-floorplan-bad check-chains check-chains-bad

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
final_inputs        := $(FLOW)/eco/bsf_chip.odb flow/final.tcl \
                       flow/settings.tcl flow/corners.tcl constraints/func.sdc

$(FLOW)/synth/inputs.sha:        FORCE ; @$(HASH) $@ $(synth_inputs)
$(FLOW)/floorplan/inputs.sha:    $(FLOW)/synth/bsf_chip.v FORCE ; @$(HASH) $@ $(floorplan_inputs)
$(FLOW)/pdn/inputs.sha:          $(FLOW)/floorplan/bsf_chip.odb FORCE ; @$(HASH) $@ $(pdn_inputs)
$(FLOW)/place_global/inputs.sha: $(FLOW)/pdn/bsf_chip.odb FORCE ; @$(HASH) $@ $(place_global_inputs)
$(FLOW)/place_detail/inputs.sha: $(FLOW)/place_global/bsf_chip.odb FORCE ; @$(HASH) $@ $(place_detail_inputs)
$(FLOW)/cts/inputs.sha:          $(FLOW)/place_detail/bsf_chip.odb FORCE ; @$(HASH) $@ $(cts_inputs)
$(FLOW)/groute/inputs.sha:       $(FLOW)/cts/bsf_chip.odb FORCE ; @$(HASH) $@ $(groute_inputs)
$(FLOW)/route/inputs.sha:        $(FLOW)/groute/bsf_chip.odb FORCE ; @$(HASH) $@ $(route_inputs)
$(FLOW)/eco/inputs.sha:          $(FLOW)/route/bsf_chip.odb FORCE ; @$(HASH) $@ $(eco_inputs)
$(FLOW)/final/inputs.sha:        $(FLOW)/eco/bsf_chip.odb FORCE ; @$(HASH) $@ $(final_inputs)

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

$(eval $(call stage,final,$(FLOW)/eco/bsf_chip.odb))

synth:        $(FLOW)/synth/bsf_chip.v
floorplan:    $(FLOW)/floorplan/bsf_chip.odb
pdn:          $(FLOW)/pdn/bsf_chip.odb
place_global: $(FLOW)/place_global/bsf_chip.odb
place_detail: $(FLOW)/place_detail/bsf_chip.odb
cts:          $(FLOW)/cts/bsf_chip.odb
groute:       $(FLOW)/groute/bsf_chip.odb
route:        $(FLOW)/route/bsf_chip.odb
eco:          $(FLOW)/eco/bsf_chip.odb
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
check-tm2: gds
	python3 scripts/check_tm2_spacing.py $(FLOW)/final/bsf_chip.gds > $(FLOW)/final/check_tm2.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(FLOW)/final/check_tm2.log; exit 1)
	tail -1 $(FLOW)/final/check_tm2.log

check-tm2-bad: gds
	python3 scripts/check_tm2_spacing.py --fault $(FLOW)/final/tm2_fault.gds $(FLOW)/final/bsf_chip.gds \
	  > $(FLOW)/final/check_tm2_fault.log 2>&1; test $$? -eq 1
	grep -q '^MISS TM2.bR space 3.000 um over 100.000 um' $(FLOW)/final/check_tm2_fault.log
	python3 scripts/check_tm2_spacing.py $(FLOW)/final/missing.gds > $(FLOW)/final/check_tm2_missing.log 2>&1; \
	  test $$? -eq 2
	rm -f $(FLOW)/final/tm2_fault.gds
	@echo "check-tm2-bad: the planted lines and the missing file failed the check"

ci-flow: place_global
flow: gds

# Pictures committed under doc/images, made from the stage databases
images: groute final
	IN_DB=$(FLOW)/place_detail/bsf_chip.odb PICTURE=$(abspath doc/images/placed.png) \
	  openroad -exit -no_init flow/images.tcl > $(FLOW)/images.log 2>&1
	IN_DB=$(FLOW)/final/bsf_chip.odb PICTURE=$(abspath doc/images/routed.png) ROUTED=1 \
	  openroad -exit -no_init flow/images.tcl > $(FLOW)/images_routed.log 2>&1
	cp $(FLOW)/groute/congestion.png doc/images/congestion.png
	python3 scripts/clock_picture.py build/clock_check/slow_sinks.csv doc/images/clock_tree.png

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

# The scan chains of the placed design, and the same check on a broken chain
check-chains: place_global
	openroad -python -exit scripts/check_floorplan.py --chains $(FLOW)/place_global/bsf_chip.odb \
	  > $(FLOW)/check_chains.log 2>&1 || (grep -E '^(MISS|ERROR)' $(FLOW)/check_chains.log; exit 1)
	tail -1 $(FLOW)/check_chains.log

check-chains-bad: place_global
	openroad -python -exit scripts/check_floorplan.py --chains --fault break_chain \
	  $(FLOW)/place_global/bsf_chip.odb > $(FLOW)/check_chains_broken.log 2>&1; test $$? -eq 1
	grep -q '^MISS every scan flop is on a chain' $(FLOW)/check_chains_broken.log
	openroad -python -exit scripts/check_floorplan.py --chains --fault sync_before_lockup \
	  $(FLOW)/place_global/bsf_chip.odb > $(FLOW)/check_chains_lockup.log 2>&1; test $$? -eq 1
	grep -q "^MISS chain 3 has no synchronizer's first stage ahead of its lockup latch" $(FLOW)/check_chains_lockup.log
	@echo "check-chains-bad: the broken chain and the synchronizer ahead of the lockup latch failed the check"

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
reset-x: synth
	python3 tests/reset_x/run_reset_x.py --target rtl
	python3 tests/reset_x/run_reset_x.py --target netlist

# The same check on a netlist copy in which one output flop never resets
reset-x-bad: synth
	mkdir -p build/reset_x
	python3 tests/reset_x/run_reset_x.py --target netlist --fault > build/reset_x/fault.log 2>&1; \
	  test $$? -eq 1 || (cat build/reset_x/fault.log; exit 1)
	grep '^RESET_X FAIL res_data\[0\] = x' build/reset_x/fault.log
	@echo "reset-x-bad: the planted fault failed the check"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Shift through all four chains of the final netlist. SCAN_ARGS (for example
# --netlist FILE --chains FILE) points the check at another stage.
scan-shift: $(FLOW)/final/bsf_chip.odb
	python3 tests/scan_shift/run_scan_shift.py $(SCAN_ARGS)

# The same on a netlist copy in which two flops of chain 1 swap SCD nets
scan-shift-bad: $(FLOW)/final/bsf_chip.odb
	mkdir -p build/scan_shift
	python3 tests/scan_shift/run_scan_shift.py $(SCAN_ARGS) --fault swap > build/scan_shift/fault.log 2>&1; \
	  test $$? -eq 1 || (cat build/scan_shift/fault.log; exit 1)
	grep '^SCAN_SHIFT FAIL chain 1 length ' build/scan_shift/fault.log
	@echo "scan-shift-bad: the planted fault failed the check"

# ------------------------------------------------------------------------------
# Utilization and static IR drop
# ------------------------------------------------------------------------------

# Both checks read the final database unless CHECK_DB names another, and
# each bad-input target must see its check fail.
CHECK_DB ?= $(FLOW)/final/bsf_chip.odb
CHECKS   ?= build/checks
IR_RUN   := openroad -exit -no_init -threads 3 scripts/check_ir.tcl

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
top-layer: $(FLOW)/final/bsf_chip.odb
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/check_top_layer.py $(FLOW)/final/bsf_chip.odb > $(CHECKS)/top_layer.log 2>&1 \
	  || (grep -E '^(MISS|ERROR)' $(CHECKS)/top_layer.log; exit 1)
	grep '^TOP_LAYER' $(CHECKS)/top_layer.log

# The same check on a planted TopMetal1 segment and on a missing database
top-layer-bad: $(FLOW)/final/bsf_chip.odb
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/check_top_layer.py --fault $(FLOW)/final/bsf_chip.odb \
	  > $(CHECKS)/top_layer_fault.log 2>&1; test $$? -eq 1
	grep -q '^MISS net .*: wire segment on TopMetal1 from' $(CHECKS)/top_layer_fault.log
	openroad -python -exit scripts/check_top_layer.py $(CHECKS)/missing.odb \
	  > $(CHECKS)/top_layer_missing.log 2>&1; test $$? -eq 2
	@echo "top-layer-bad: the planted segment and the missing database failed the check"

OWN_CHECKS := reset-x reset-x-bad scan-shift scan-shift-bad check-floorplan check-floorplan-bad \
              check-chains check-chains-bad utilization utilization-bad ir ir-bad \
              check-tm2 check-tm2-bad top-layer top-layer-bad final-clock-check clock-check-bad

final-clock-check: $(FLOW)/final/bsf_chip.odb
	$(MAKE) clock-check CLOCK_DB=$(FLOW)/final/bsf_chip.odb \
	  CLOCK_ARGS="--spef slow=$(FLOW)/final/bsf_chip.spef --spef fast=$(FLOW)/final/bsf_chip.spef"

signoff: flow views
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --record --out $(SIGNOFF)/bsf_chip || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(FLOW) $(SIGNOFF)

# ------------------------------------------------------------------------------
# 133 MHz revision and hand-off
# ------------------------------------------------------------------------------

include eco/eco.mk
