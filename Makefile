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
PYTHON ?= $(PYTHON_EXE)

include flow/$(LEVEL).mk
include flow/kit.mk

OUT := build/flow/$(LEVEL)
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC_FILES := $(filter-out %.views.sdc,$(wildcard flow/sdc/$(LEVEL).*.sdc))
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

export SCAN_ENABLE SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_BAND SCAN_SYNC_FIRST DESIGN RTL_FILES FLOW_SDC MACROS KEEP_MODULES BLACKBOXES CLOCK_PERIOD_PS
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS FLOP_LIB MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
export PLATFORM_DIR PRIMARY_TAG DONT_USE REPAIR_DONT_USE TIE_HIGH TIE_LOW TAP_CELL SITE THREADS
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO SRAM_COLUMN TAP_DISTANCE
export PIN_HORIZONTAL_LAYERS PIN_VERTICAL_LAYERS PIN_CLOCK PIN_CLOCK_LAYER PIN_WEST PIN_MIDDLE PIN_EAST
export SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export SRAM_CLOCK_BUFFERS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS
export CELL_GDS GDS_ALLOW_EMPTY VIEW_SDC
export SUPPLY_PIN_LAYER STRAP_M5_PITCH STRAP_M6_PITCH PLACE_DENSITY PLACE_ROUTABILITY SETUP_MARGIN_PS
export OUT_DIR := $(OUT)

# Settings that each stage reads
SYNTH_SETTINGS = $(VT_LIST) $(MACROS) $(CLOCK_PERIOD_PS) $(KEEP_MODULES) $(BLACKBOXES) $(DONT_USE)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) $(SRAM_COLUMN) \
  $(PIN_HORIZONTAL_LAYERS) $(PIN_VERTICAL_LAYERS) $(PIN_CLOCK) $(PIN_CLOCK_LAYER) \
  $(PIN_WEST) $(PIN_MIDDLE) $(PIN_EAST) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(TAP_DISTANCE)
PDN_SETTINGS = $(SUPPLY_PIN_LAYER) $(STRAP_M5_PITCH) $(STRAP_M6_PITCH)
PLACE_SETTINGS = $(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(SETUP_MARGIN_PS) $(REPAIR_DONT_USE)
CTS_SETTINGS = $(CLOCK_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
  $(CTS_CLUSTER_DIAMETER) $(SRAM_CLOCK_BUFFERS) $(MACRO_HALO)
HOLD_SETTINGS = $(HOLD_MARGIN_PS) $(HOLD_BUFFER_PERCENT) $(CLOCK_WIRE_LAYER)
ROUTE_SETTINGS = $(ROUTE_LAYER_ADJUSTMENT) $(ROUTE_ITERATIONS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
STITCH_SETTINGS = $(SCAN_CHAINS) $(SCAN_IN) $(SCAN_OUT) $(SCAN_BAND) $(SCAN_SYNC_FIRST)

# Checksum of a stage's inputs, rewritten only when their content changes, so
# that a stage reruns on a change of content and never on a touch alone
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(@F:.sum=) changed"; fi
endef

STAGE_COMMON := flow/scripts/load.tcl flow/kit.mk $(SDC_FILES)
CLOCK_COMMON := flow/scripts/clock.tcl

.PHONY: FORCE help synth floorplan scan pdn global stitch repair placed early check-floorplan
.PHONY: cts cts-repair grt route fill final gds views picture all-stages
.PHONY: ci ci-design ci-flow validate openroad-script
FORCE:

help:
	@echo "make [LEVEL=rob_slice|rob_top] synth floorplan scan pdn global stitch repair placed"
	@echo "make [LEVEL=rob_slice] cts cts-repair grt route fill final gds views picture all-stages"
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

# Scan chains stitched by location
stitch: $(OUT)/3_2_stitch.odb
$(OUT)/3_2_stitch.sum: $(OUT)/3_1_global.odb flow/scripts/scan_stitch.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(STITCH_SETTINGS))
$(OUT)/3_2_stitch.odb: $(OUT)/3_2_stitch.sum
	$(OPENROAD_RUN) -log $(OUT)/3_2_stitch.log flow/scripts/scan_stitch.tcl

# Repair at both corners before the clock tree
repair: $(OUT)/3_3_repair.odb
$(OUT)/3_3_repair.sum: $(OUT)/3_2_stitch.odb flow/scripts/repair.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(PLACE_SETTINGS))
$(OUT)/3_3_repair.odb: $(OUT)/3_3_repair.sum
	$(OPENROAD_RUN) -log $(OUT)/3_3_repair.log flow/scripts/repair.tcl

# Detailed placement
placed: $(OUT)/3_4_placed.odb
$(OUT)/3_4_placed.sum: $(OUT)/3_3_repair.odb flow/scripts/place_detail.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(PLACE_SETTINGS))
$(OUT)/3_4_placed.odb: $(OUT)/3_4_placed.sum
	$(OPENROAD_RUN) -log $(OUT)/3_4_placed.log flow/scripts/place_detail.tcl

# Clock tree, with the SRAM clock pins hung on the register tree
cts: $(OUT)/4_1_cts.odb
$(OUT)/4_1_cts.sum: $(OUT)/3_4_placed.odb flow/scripts/cts.tcl $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(CTS_SETTINGS))
$(OUT)/4_1_cts.odb: $(OUT)/4_1_cts.sum
	$(OPENROAD_RUN) -log $(OUT)/4_1_cts.log flow/scripts/cts.tcl

# Repair against the built tree, and its insertion delay
cts-repair: $(OUT)/4_2_cts_repair.odb
$(OUT)/4_2_cts_repair.sum: $(OUT)/4_1_cts.odb flow/scripts/cts_repair.tcl $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(PLACE_SETTINGS) $(HOLD_SETTINGS))
$(OUT)/4_2_cts_repair.odb: $(OUT)/4_2_cts_repair.sum
	$(OPENROAD_RUN) -log $(OUT)/4_2_cts_repair.log flow/scripts/cts_repair.tcl

# Global route, with repair on the routes' parasitics
grt: $(OUT)/5_1_grt.odb
$(OUT)/5_1_grt.sum: $(OUT)/4_2_cts_repair.odb flow/scripts/global_route.tcl $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(PLACE_SETTINGS) $(HOLD_SETTINGS) $(ROUTE_SETTINGS))
$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.sum
	$(OPENROAD_RUN) -log $(OUT)/5_1_grt.log flow/scripts/global_route.tcl

# Detailed route
route: $(OUT)/5_2_route.odb
$(OUT)/5_2_route.sum: $(OUT)/5_1_grt.odb flow/scripts/detail_route.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(ROUTE_SETTINGS))
$(OUT)/5_2_route.odb: $(OUT)/5_2_route.sum
	$(OPENROAD_RUN) -log $(OUT)/5_2_route.log flow/scripts/detail_route.tcl

# Fill cells
fill: $(OUT)/5_3_fill.odb
$(OUT)/5_3_fill.sum: $(OUT)/5_2_route.odb flow/scripts/fill.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(FILL_CELLS))
$(OUT)/5_3_fill.odb: $(OUT)/5_3_fill.sum
	$(OPENROAD_RUN) -log $(OUT)/5_3_fill.log flow/scripts/fill.tcl

# Final database, DEF, netlist and parasitics, with the routed timing
final: $(OUT)/6_final.odb
$(OUT)/6_final.sum: $(OUT)/5_3_fill.odb flow/scripts/final.tcl $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,)
$(OUT)/6_final.odb: $(OUT)/6_final.sum
	$(OPENROAD_RUN) -log $(OUT)/6_final.log flow/scripts/final.tcl

# GDS, merged with the kit's cell layouts. The kit's fakeregfile SRAMs are
# abstracts with no layout of their own, so their cells may stay empty.
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
gds: $(OUT)/6_final.gds
$(OUT)/6_final.gds: $(OUT)/6_final.odb flow/scripts/stream_gds.py
	$(PYTHON) flow/scripts/stream_gds.py 2>&1 | tee $(OUT)/6_final.gds.log

# Hand-off views for the top: abstract, netlist and one Liberty a corner,
# each corner in a session of its own
VIEWS := $(OUT)/views/$(DESIGN).lef $(foreach corner,slow typical fast,$(OUT)/views/$(DESIGN)_$(corner).lib)
views: $(VIEWS)
$(OUT)/views/$(DESIGN).lef: $(OUT)/6_final.odb flow/scripts/abstract.tcl
	$(OPENROAD_RUN) -log $(OUT)/6_views_abstract.log flow/scripts/abstract.tcl
$(OUT)/views/$(DESIGN)_%.lib: $(OUT)/6_final.odb flow/scripts/views.tcl $(VIEW_SDC)
	VIEW_CORNER=$* $(OPENROAD_RUN) -log $(OUT)/6_views_$*.log flow/scripts/views.tcl

# Layout picture
picture: $(OUT)/layout.png
$(OUT)/layout.png: $(OUT)/6_final.gds flow/scripts/picture.py
	$(PYTHON) flow/scripts/picture.py

# The whole partition, from the RTL to its views
all-stages: gds views picture

# Sign-off's early checks: constraints in every mode and corner, and taps
early: $(OUT)/$(EARLY_INPUT)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $<

# Floorplan and scan targets of the placed partition
CHECK_STAGE ?= 3_4_placed
check-floorplan: $(OUT)/$(CHECK_STAGE).odb $(OUT)/1_synth.v
	CHECK_DATABASE=$< CHECK_STAT=$(OUT)/1_synth.stat.txt $(OPENROAD_RUN) scripts/check_floorplan.tcl

validate:
	$(SIGNOFF) validate signoff/$(LEVEL).toml

# Continuous integration: sign-off's source checks and mutants at both
# levels, beside the slice through detailed placement with the early checks
# on it and the top's synthesis with the early checks on its netlist. The two
# halves run side by side, and either failure fails the whole.
MUTANT_CORES ?= 6

ci:
	$(MAKE) -k -j2 ci-design ci-flow

ci-design:
	$(SIGNOFF) run signoff/rob_slice.toml --only lock,design,bench,mutants -j $(MUTANT_CORES)
	$(SIGNOFF) run signoff/rob_top.toml --only lock,design,bench,mutants -j $(MUTANT_CORES)

ci-flow:
	$(MAKE) LEVEL=rob_slice validate placed
	$(MAKE) LEVEL=rob_slice check-floorplan early
	$(MAKE) LEVEL=rob_top validate synth early

# Protocol models, outside CI
.PHONY: model check-latency check-fourstate
model:
	model/run_models.sh

# The project's own checks on the RTL
check-latency:
	scripts/check_latency.sh

check-fourstate:
	scripts/check_fourstate.sh

# Run a Tcl script of your own in the level's flow environment
openroad-script:
	$(OPENROAD_RUN) $(SCRIPT)
