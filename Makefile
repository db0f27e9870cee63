# Enschede-ROB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= rob_slice
THREADS := 8
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

include flow/$(LEVEL).mk
include flow/kit.mk

OUT := build/flow/$(LEVEL)
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC_FILES := $(wildcard flow/sdc/$(LEVEL).*.sdc)
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

export SCAN_ENABLE DESIGN RTL_FILES FLOW_SDC MACROS KEEP_MODULES BLACKBOXES CLOCK_PERIOD_PS
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS FLOP_LIB MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
export PLATFORM_DIR PRIMARY_TAG DONT_USE REPAIR_DONT_USE TIE_HIGH TIE_LOW TAP_CELL SITE THREADS
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO SRAM_COLUMN TAP_DISTANCE
export PIN_HORIZONTAL_LAYERS PIN_VERTICAL_LAYERS PIN_CLOCK PIN_CLOCK_LAYER PIN_WEST PIN_MIDDLE PIN_EAST
export SIGNAL_LAYERS CLOCK_LAYERS
export SUPPLY_PIN_LAYER STRAP_M5_PITCH STRAP_M6_PITCH PLACE_DENSITY PLACE_ROUTABILITY SETUP_MARGIN_PS
export OUT_DIR := $(OUT)

# Settings that each stage reads
SYNTH_SETTINGS = $(VT_LIST) $(MACROS) $(CLOCK_PERIOD_PS) $(KEEP_MODULES) $(BLACKBOXES) $(DONT_USE)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) $(SRAM_COLUMN) \
  $(PIN_HORIZONTAL_LAYERS) $(PIN_VERTICAL_LAYERS) $(PIN_CLOCK) $(PIN_CLOCK_LAYER) \
  $(PIN_WEST) $(PIN_MIDDLE) $(PIN_EAST) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(TAP_DISTANCE)
PDN_SETTINGS = $(SUPPLY_PIN_LAYER) $(STRAP_M5_PITCH) $(STRAP_M6_PITCH)
PLACE_SETTINGS = $(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(SETUP_MARGIN_PS) $(REPAIR_DONT_USE)

# Checksum of a stage's inputs, rewritten only when their content changes, so
# that a stage reruns on a change of content and never on a touch alone
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(@F:.sum=) changed"; fi
endef

STAGE_COMMON := flow/scripts/load.tcl flow/kit.mk $(SDC_FILES)

.PHONY: FORCE help synth floorplan scan pdn global repair placed early check-floorplan
.PHONY: ci ci-design ci-flow validate openroad-script
FORCE:

help:
	@echo "make [LEVEL=rob_slice|rob_top] synth floorplan scan pdn global repair placed"
	@echo "make [LEVEL=...] early check-floorplan validate"
	@echo "make ci ci-design ci-flow"

# Synthesis
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.sum: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/kit.mk FORCE
	$(call checksum,$(SYNTH_SETTINGS))
$(OUT)/1_synth.v: $(OUT)/1_synth.sum
	@echo "flow: synthesis of $(DESIGN)"
	$(YOSYS) -q -l $(OUT)/1_synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(OUT)/1_synth.stat.txt | tail -2
	@test -f $(OUT)/first_synth_stat.txt || cp $(OUT)/1_synth.stat.txt $(OUT)/first_synth_stat.txt

# Floorplan: outline, SRAMs, pins, rows and taps
floorplan: $(OUT)/2_1_floorplan.odb
$(OUT)/2_1_floorplan.sum: $(OUT)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(FLOORPLAN_SETTINGS))
$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.sum
	$(OPENROAD_RUN) -log $(OUT)/2_1_floorplan.log flow/scripts/floorplan.tcl

# Scan flops in place of plain flops
scan: $(OUT)/2_2_scan.odb
$(OUT)/2_2_scan.sum: $(OUT)/2_1_floorplan.odb flow/scripts/scan.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(SCAN_ENABLE))
$(OUT)/2_2_scan.odb: $(OUT)/2_2_scan.sum
	$(OPENROAD_RUN) -log $(OUT)/2_2_scan.log flow/scripts/scan.tcl

# Power grid
pdn: $(OUT)/2_3_pdn.odb
$(OUT)/2_3_pdn.sum: $(OUT)/2_2_scan.odb flow/scripts/pdn.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(PDN_SETTINGS))
$(OUT)/2_3_pdn.odb: $(OUT)/2_3_pdn.sum
	$(OPENROAD_RUN) -log $(OUT)/2_3_pdn.log flow/scripts/pdn.tcl

# Global placement
global: $(OUT)/3_1_global.odb
$(OUT)/3_1_global.sum: $(OUT)/2_3_pdn.odb flow/scripts/place_global.tcl flow/scripts/pins.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(PLACE_SETTINGS))
$(OUT)/3_1_global.odb: $(OUT)/3_1_global.sum
	$(OPENROAD_RUN) -log $(OUT)/3_1_global.log flow/scripts/place_global.tcl

# Repair at both corners before the clock tree
repair: $(OUT)/3_2_repair.odb
$(OUT)/3_2_repair.sum: $(OUT)/3_1_global.odb flow/scripts/repair.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(PLACE_SETTINGS))
$(OUT)/3_2_repair.odb: $(OUT)/3_2_repair.sum
	$(OPENROAD_RUN) -log $(OUT)/3_2_repair.log flow/scripts/repair.tcl

# Detailed placement
placed: $(OUT)/3_3_placed.odb
$(OUT)/3_3_placed.sum: $(OUT)/3_2_repair.odb flow/scripts/place_detail.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(PLACE_SETTINGS))
$(OUT)/3_3_placed.odb: $(OUT)/3_3_placed.sum
	$(OPENROAD_RUN) -log $(OUT)/3_3_placed.log flow/scripts/place_detail.tcl

# Sign-off's early checks: constraints in every mode and corner, and taps
early: $(OUT)/$(EARLY_INPUT)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $<

# Floorplan and scan targets of the placed partition
CHECK_STAGE ?= 3_3_placed
check-floorplan: $(OUT)/$(CHECK_STAGE).odb $(OUT)/1_synth.v
	CHECK_DATABASE=$< CHECK_STAT=$(OUT)/1_synth.stat.txt $(OPENROAD_RUN) scripts/check_floorplan.tcl

validate:
	$(SIGNOFF) validate signoff/$(LEVEL).toml

# Continuous integration: sign-off's source checks at both levels, the slice
# through detailed placement with the early checks on it, and the top's
# synthesis with the early checks on its netlist. Both halves run even when
# the first fails, and either failure fails the whole.
ci:
	status=0; $(MAKE) ci-design || status=1; $(MAKE) ci-flow || status=1; exit $$status

ci-design:
	$(SIGNOFF) run signoff/rob_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/rob_top.toml --only lock,design,bench

ci-flow:
	$(MAKE) LEVEL=rob_slice validate placed
	$(MAKE) LEVEL=rob_slice check-floorplan early
	$(MAKE) LEVEL=rob_top validate synth early

# Run a Tcl script of your own in the level's flow environment
openroad-script:
	$(OPENROAD_RUN) $(SCRIPT)
