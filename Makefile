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
PYTHON ?= $(or $(PYTHON_EXE),python3)

include flow/$(LEVEL).mk
include flow/kit.mk
include scripts/checks.mk
include tb/tb.mk
include flow/handoff.mk

OUT := build/flow/$(LEVEL)
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC_FILES := $(filter-out %.views.sdc,$(wildcard flow/sdc/$(LEVEL).*.sdc))
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

export SCAN_ENABLE SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_BAND SCAN_SYNC_FIRST SCAN_PLAIN SCAN_FIRST_CHAIN DESIGN RTL_FILES FLOW_SDC MACROS KEEP_MODULES BLACKBOXES CLOCK_PERIOD_PS
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS FLOP_LIB MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
export PLATFORM_DIR PRIMARY_TAG DONT_USE REPAIR_DONT_USE TIE_HIGH TIE_LOW TAP_CELL SITE THREADS
export CORE_UTILIZATION CORE_ROWS CORE_MARGIN MACRO_HALO SRAM_COLUMN TAP_DISTANCE
export PIN_HORIZONTAL_LAYERS PIN_VERTICAL_LAYERS PIN_CLOCK PIN_CLOCK_LAYER PIN_WEST PIN_MIDDLE PIN_EAST
export SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export SRAM_CLOCK_BUFFERS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS
export CELL_GDS GDS_ALLOW_EMPTY VIEW_SDC BLOCK_LEFS BLOCK_GDS
export SUPPLY_PIN_LAYER STRAP_M5_PITCH STRAP_M6_PITCH PLACE_DENSITY PLACE_ROUTABILITY SETUP_MARGIN_PS
export OUT_DIR := $(OUT)

# Settings that each stage reads
SYNTH_SETTINGS = $(VT_LIST) $(MACROS) $(CLOCK_PERIOD_PS) $(KEEP_MODULES) $(BLACKBOXES) $(DONT_USE)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ROWS) $(CORE_MARGIN) $(MACRO_HALO) $(SRAM_COLUMN) \
  $(PIN_HORIZONTAL_LAYERS) $(PIN_VERTICAL_LAYERS) $(PIN_CLOCK) $(PIN_CLOCK_LAYER) \
  $(PIN_WEST) $(PIN_MIDDLE) $(PIN_EAST) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(TAP_DISTANCE)
PDN_SETTINGS = $(SUPPLY_PIN_LAYER) $(STRAP_M5_PITCH) $(STRAP_M6_PITCH)
PLACE_SETTINGS = $(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(SETUP_MARGIN_PS) $(REPAIR_DONT_USE)
CTS_SETTINGS = $(CLOCK_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
  $(CTS_CLUSTER_DIAMETER) $(SRAM_CLOCK_BUFFERS) $(MACRO_HALO)
HOLD_SETTINGS = $(HOLD_MARGIN_PS) $(HOLD_BUFFER_PERCENT) $(CLOCK_WIRE_LAYER)
ROUTE_SETTINGS = $(ROUTE_LAYER_ADJUSTMENT) $(ROUTE_ITERATIONS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
STITCH_SETTINGS = $(SCAN_CHAINS) $(SCAN_IN) $(SCAN_OUT) $(SCAN_BAND) $(SCAN_SYNC_FIRST) $(SCAN_FIRST_CHAIN)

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
.PHONY: cts cts-repair grt route fill eco hold-round final gds abstract views picture all-stages ties
.PHONY: ci ci-design ci-flow validate openroad-script
FORCE:

help:
	@echo "make [LEVEL=rob_slice|rob_top] synth floorplan scan pdn global stitch repair placed"
	@echo "make [LEVEL=rob_slice] abstract cts cts-repair grt route fill eco final gds views picture all-stages"
	@echo "make LEVEL=rob_top synth floorplan scan pdn trunk global stitch legal repair cts cts-repair ties grt route fill eco hold-round final gds picture all-stages"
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

include flow/$(STAGE_RULES).mk

# GDS, merged with the kit's cell layouts. The kit's fakeregfile SRAMs are
# abstracts with no layout of their own, so their cells may stay empty.
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
gds: $(OUT)/6_final.gds
$(OUT)/6_final.gds: $(OUT)/6_final.odb $(BLOCK_GDS) flow/scripts/stream_gds.py
	$(PYTHON) flow/scripts/stream_gds.py 2>&1 | tee $(OUT)/6_final.gds.log

# Layout picture
picture: $(OUT)/layout.png
$(OUT)/layout.png: $(OUT)/6_final.gds $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT)

# Sign-off's early checks: constraints in every mode and corner, and taps
early: $(OUT)/$(EARLY_INPUT)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $<

# Floorplan and scan targets, of the partition once placed and of the top from
# its floorplan on
CHECK_SCRIPT.rob_slice := scripts/check_floorplan.tcl
CHECK_SCRIPT.rob_top := scripts/check_top_floorplan.tcl
CHECK_STAGE.rob_slice := 3_4_placed
CHECK_STAGE.rob_top := 2_1_floorplan
CHECK_STAGE ?= $(CHECK_STAGE.$(LEVEL))
CHECK_LIMITS ?= signoff/$(LEVEL).limits.toml
check-floorplan: $(OUT)/$(CHECK_STAGE).odb $(OUT)/1_synth.v
	CHECK_DATABASE=$< CHECK_STAT=$(OUT)/1_synth.stat.txt CHECK_LIMITS=$(CHECK_LIMITS) CHECK_PYTHON=$(PYTHON) \
	  $(OPENROAD_RUN) $(CHECK_SCRIPT.$(LEVEL))

validate:
	$(SIGNOFF) validate signoff/$(LEVEL).toml

# Continuous integration: sign-off's source checks, coverage and mutants at
# both levels, beside the slice through detailed placement with the early checks
# and the floorplan check on it, the top's synthesis with the early checks on its
# netlist, and the top's floorplan, from the slice's abstract, with its floorplan
# check. The two halves run side by side, and either failure fails the whole.
MUTANT_CORES ?= 6

ci:
	$(MAKE) -k -j2 ci-design ci-flow

ci-design:
	$(SIGNOFF) run signoff/rob_slice.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_CORES)
	$(SIGNOFF) run signoff/rob_top.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_CORES)

ci-flow:
	$(MAKE) check-via-enclosure-test
	$(LEVEL_MAKE) LEVEL=rob_slice validate placed
	$(LEVEL_MAKE) LEVEL=rob_slice check-floorplan early abstract
	$(LEVEL_MAKE) LEVEL=rob_top validate synth early
	$(LEVEL_MAKE) LEVEL=rob_top floorplan check-floorplan

# The make of one level for another level's make: without the settings that
# either level's file sets, since a make exports its own level's settings
# and the other level's make would inherit those that its file leaves unset
LEVEL_SETTINGS := $(sort $(shell sed -n 's/^\(export \)\{0,1\}\([A-Z][A-Z0-9_]*\) *[:?+]\{0,1\}=.*/\2/p' \
  flow/rob_slice.mk flow/rob_top.mk))
LEVEL_MAKE = env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE)

# Sign-off: the slice built to GDS first, its ECO included; then the top
# built to GDS on its 12 threads while the slice's recorded sign-off run takes
# 3 beside it; then the top's recorded sign-off run, and the project's own
# checks on the flat design. The top's run waits for the slice's, so that
# the two records in runs/signoff.csv are written one after the other; a
# failed slice run therefore leaves the top unsigned in that make.
SIGNOFF_SLICE_THREADS := 3
SIGNOFF_TOP_THREADS := 14
.PHONY: signoff signoff-slice signoff-top top-stages
signoff:
	$(LEVEL_MAKE) LEVEL=rob_slice all-stages
	status=0; \
	  $(MAKE) -k -j2 signoff-top || status=1; \
	  $(MAKE) -k -j3 signoff-own check-latency check-fourstate check-scan-shift check-mutant-17 || status=1; \
	  exit $$status

top-stages:
	$(LEVEL_MAKE) LEVEL=rob_top all-stages

signoff-slice:
	$(SIGNOFF) run signoff/rob_slice.toml -j $(SIGNOFF_SLICE_THREADS) --record

signoff-top: top-stages | signoff-slice
	$(SIGNOFF) run signoff/rob_top.toml -j $(SIGNOFF_TOP_THREADS) --record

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
