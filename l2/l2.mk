# ==============================================================================
# l2.mk    Two-lane derivative bsf_chip_l2
# ==============================================================================

L2          ?= build/l2
L2_SRC      := $(L2)/src
L2_RTL      := $(subst rtl/,$(L2_SRC)/rtl/,$(RTL))
L2_PATCH    := $(R133M_PATCH) l2/rtl.patch
L2_DESIGN   := design_l2.json
L2_CONFIG   := signoff/bsf_chip_l2.toml
L2_THREADS  := 8
L2_FLOW     := $(L2)/flow
L2_CHECKS   := build/checks_l2

.PHONY: l2-source l2-function l2-bench-only l2-units l2-synth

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
l2_cts_inputs          := $(L2_FLOW)/place_detail/bsf_chip.odb flow_l2/cts.tcl flow_l2/clock_balance.tcl $(L2_COMMON)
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
$(eval $(call l2_stage,cts,$(L2_FLOW)/place_detail/bsf_chip.odb))
$(eval $(call l2_stage,groute,$(L2_FLOW)/cts/bsf_chip.odb))
$(eval $(call l2_stage,route,$(L2_FLOW)/groute/bsf_chip.odb))

l2-synth: $(L2_FLOW)/synth/bsf_chip.v

# Cells, flops, clock gates and area by unit, from a synthesis that keeps
# the units
l2-units: $(L2_SRC)/ready
	mkdir -p $(L2)/units
	STAGE_DIR=$(L2)/units RTL_FILES="$(L2_RTL)" yosys -c flow_l2/synth_units.tcl > $(L2)/units/synth.log 2>&1 \
	  || (tail -20 $(L2)/units/synth.log; exit 1)
	python3 scripts/count_units.py $(L2)/units/stat.json --label "bsf_chip_l2"
