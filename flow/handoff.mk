# Hand-off views of both levels

HANDOFF_SLICE_DIR ?= build/flow/rob_slice
HANDOFF_TOP_DIR ?= build/flow/rob_top
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2

# Commit that each level's layout was built at, by default this checkout's
# with a + for local changes
HANDOFF_CHECKOUT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo +)
HANDOFF_SLICE_COMMIT ?= $(HANDOFF_CHECKOUT)
HANDOFF_TOP_COMMIT ?= $(HANDOFF_CHECKOUT)

# Keep the views out of the checkout's tracked files
ifneq ($(filter $(CURDIR)/%,$(abspath $(HANDOFF_OUT))),)
ifeq ($(filter $(CURDIR)/build/%,$(abspath $(HANDOFF_OUT))),)
$(error HANDOFF_OUT must lie under build/ or outside the checkout, not at $(HANDOFF_OUT))
endif
endif

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD = THREADS=$(HANDOFF_THREADS) $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_FILES := $(foreach level,rob_slice rob_top,$(addprefix $(HANDOFF_OUT)/$(level)/$(level), \
  .gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc)))

# The levels' final files are named by absolute path, which no rule of the
# stages matches, so that the hand-off never rebuilds a layout. A missing
# file stops it here. The slice's views stage writes its netlist view only
# once the final abstract matches the one that the top is built from.
HANDOFF_SLICE_SOURCE := $(abspath $(HANDOFF_SLICE_DIR))
HANDOFF_TOP_SOURCE := $(abspath $(HANDOFF_TOP_DIR))
HANDOFF_SOURCES := $(addprefix $(HANDOFF_SLICE_SOURCE)/,$(addprefix 6_final.,odb gds v spef) views/rob_slice.lef views/rob_slice.v) \
  $(addprefix $(HANDOFF_TOP_SOURCE)/,$(addprefix 6_final.,odb gds v spef))
$(HANDOFF_SLICE_SOURCE)/%:
	@echo "handoff: $@ is missing; build the slice and its views first" >&2; exit 1
$(HANDOFF_TOP_SOURCE)/%:
	@echo "handoff: $@ is missing; build the top first" >&2; exit 1

# Copy a final file and report the time it took
define handoff_copy
	@mkdir -p $(@D)
	@start=$$(date +%s); cp $< $@; echo "handoff: $@ copied from $< in $$(( $$(date +%s) - start )) s"
endef

# Views of one level: $(1) names it, $(2) its folder, $(3) the views of the
# blocks that it holds, with % for the corner
define handoff_level
$(HANDOFF_OUT)/$(1)/$(1).gds: $(abspath $(2))/6_final.gds
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(1).v: $(abspath $(2))/6_final.v
	$$(handoff_copy)

# The kit has one set of extraction rules, so every corner has the same parasitics
$(HANDOFF_OUT)/$(1)/$(1)_%.spef: $(abspath $(2))/6_final.spef
	$$(handoff_copy)

# Timing model of one corner, in a session of its own
$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $(abspath $(2))/6_final.odb $(abspath $(2))/6_final.spef \
    flow/sdc/$(1).views.sdc $(3) flow/scripts/handoff_liberty.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_DESIGN=$(1) HANDOFF_SOURCE=$(2) HANDOFF_CORNER=$$* HANDOFF_VIEW=$$@ \
	  HANDOFF_VIEW_SDC=flow/sdc/$(1).views.sdc HANDOFF_BLOCK_LIBS="$$(filter %.lib,$$^)" \
	  $$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(1)_$$*.lib.log flow/scripts/handoff_liberty.tcl

# Sign-off mode file with its reference registers named, then read again on
# its own and timed against the mode file's figures
$(HANDOFF_OUT)/$(1)/$(1).%.sdc: flow/sdc/$(1).%.sdc $(abspath $(2))/6_final.odb $(abspath $(2))/6_final.spef \
    $(subst %,slow,$(3)) $(subst %,fast,$(3)) flow/scripts/handoff_sdc.tcl flow/scripts/load.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_SOURCE=$(2) HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ HANDOFF_SDC_FIGURES=$(HANDOFF_LOGS)/$(1).$$*.figures \
	  BLOCK_LIBS_SLOW="$$(filter %_slow.lib,$$^)" BLOCK_LIBS_FAST="$$(filter %_fast.lib,$$^)" \
	  $$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(1).$$*.sdc.log flow/scripts/handoff_sdc.tcl
	HANDOFF_SOURCE=$(2) HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ HANDOFF_SDC_FIGURES=$(HANDOFF_LOGS)/$(1).$$*.figures \
	  BLOCK_LIBS_SLOW="$$(filter %_slow.lib,$$^)" BLOCK_LIBS_FAST="$$(filter %_fast.lib,$$^)" HANDOFF_SDC_CHECK=1 \
	  $$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(1).$$*.sdc_check.log flow/scripts/handoff_sdc.tcl
endef

$(eval $(call handoff_level,rob_slice,$(HANDOFF_SLICE_DIR),))
$(eval $(call handoff_level,rob_top,$(HANDOFF_TOP_DIR),$(HANDOFF_OUT)/rob_slice/rob_slice_%.lib))

# The slice's abstract is the one that the top is built from
$(HANDOFF_OUT)/rob_slice/rob_slice.lef: $(HANDOFF_SLICE_SOURCE)/views/rob_slice.lef
	$(handoff_copy)

# The top's abstract, in a session of its own
$(HANDOFF_OUT)/rob_top/rob_top.lef: $(HANDOFF_TOP_SOURCE)/6_final.odb flow/scripts/handoff_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_SOURCE=$(HANDOFF_TOP_DIR) HANDOFF_VIEW=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/rob_top.lef.log flow/scripts/handoff_abstract.tcl

# Manifest of every view, with the database and commit it came from. The
# final files come first, so that a missing one stops the hand-off before
# any view is written.
.PHONY: handoff
handoff: $(HANDOFF_OUT)/manifest.txt
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_SOURCES) $(HANDOFF_FILES) flow/scripts/handoff_manifest.tcl FORCE
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_FILES="$(HANDOFF_FILES)" \
	  HANDOFF_SLICE_DIR=$(HANDOFF_SLICE_DIR) HANDOFF_SLICE_COMMIT=$(HANDOFF_SLICE_COMMIT) \
	  HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_TOP_COMMIT=$(HANDOFF_TOP_COMMIT) \
	  tclsh flow/scripts/handoff_manifest.tcl
