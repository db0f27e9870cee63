# The project's own sign-off checks

STA ?= sta
OPENROAD ?= openroad
TCLSH ?= tclsh

CHECKS_OUT ?= build/checks
SIGNOFF_OUT ?= build/signoff
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/rob_top
SLICE_SIGNOFF ?= $(SIGNOFF_OUT)/rob_slice
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
SLICE_PARASITICS ?= $(SLICE_SIGNOFF)/parasitics
CLOCK_BUDGET ?= build/flow/rob_slice/6_final.clock_latency.txt
IR_REPORTS ?= $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

FLAT_OUT := $(CHECKS_OUT)/flat
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# The Liberty and LEF lists come from flow/kit.mk, which must be included first
FLAT_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)

.PHONY: check-flat check-clock check-cells check-ir-sum check-drc-sram check-via-enclosure check-via-enclosure-test signoff-own

# Flat session of one mode and corner. The script exits with 3 when it
# finished with a miss, which the check targets below then report, and with
# any other failure when it could not run. Each session holds several GB, so
# the shift sessions wait for the functional ones and two run at most.
define flat_session
$(FLAT_OUT)/$(1)_$(2).done: scripts/flat_timing.tcl scripts/check_clock.tcl flow/sdc/rob_top.$(1).sdc \
    $(TOP_NETLIST) $(TOP_PARASITICS)/$(2).spef $(SLICE_NETLIST) $(SLICE_PARASITICS)/$(2).spef \
    $(if $(filter func,$(1)),$(CLOCK_BUDGET)) | $(3)
	@mkdir -p $$(@D)
	@rm -f $$@
	@set +e; FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_OUT) FLAT_SDC=flow/sdc/rob_top.$(1).sdc \
	  FLAT_LIBS="$$(FLAT_LIBS_$(2))" FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_PARASITICS)/$(2).spef \
	  FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_SLICE_SPEF=$(SLICE_PARASITICS)/$(2).spef CLOCK_BUDGET=$(CLOCK_BUDGET) \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_OUT)/$(1)_$(2).log; \
	  status=$$$${PIPESTATUS[0]}; test $$$$status -eq 0 -o $$$$status -eq 3
	@touch $$@
endef
$(eval $(call flat_session,func,SS,))
$(eval $(call flat_session,func,FF,))
$(eval $(call flat_session,shift,SS,$(FLAT_OUT)/func_SS.done))
$(eval $(call flat_session,shift,FF,$(FLAT_OUT)/func_FF.done))

# Print each session's figures and fail unless every verdict is a pass
define report_verdicts
status=0; for run in $(2); do \
	  file=$(FLAT_OUT)/$$run.$(1).txt; \
	  echo "$(3): $$run, from $$file"; \
	  grep -v '^#' $$file | sed 's/^/    /' || true; \
	  [ "$$(tail -n 1 $$file 2>/dev/null)" = "verdict PASS" ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(3): PASS"; else echo "$(3): FAIL"; fi; exit $$status
endef

check-flat: $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run).done)
	@$(call report_verdicts,timing,$(FLAT_RUNS),check-flat)

check-clock: $(FLAT_OUT)/func_SS.done $(FLAT_OUT)/func_FF.done
	@$(call report_verdicts,clock,func_SS func_FF,check-clock)

# Hold buffer area and SLVT share, counted over the flat netlist
check-cells: $(TOP_NETLIST) $(SLICE_NETLIST)
	@CELLS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELLS_TOP_NETLIST=$(TOP_NETLIST) \
	  CELLS_SLICE_NETLIST=$(SLICE_NETLIST) CELLS_OUT=$(CHECKS_OUT)/cells \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_cells.tcl

# Static IR drop of both levels, summed per rail
check-ir-sum:
	@IR_REPORTS="$(IR_REPORTS)" IR_OUT=$(CHECKS_OUT)/ir $(TCLSH) scripts/check_ir_sum.tcl

# The top's M4.W.3 markers, which its drc found on the slices' via pads onto
# the SRAMs' supply bars, must all lie over an SRAM. This stood in for that
# rule in release 1.0, while the rule was an open sign-off item. The slice's
# final stage now grows those pads to an odd multiple of the rule's width, so
# sign-off's own drc judges the rule and passes, and this check, which fails
# when it finds no marker, is no longer part of signoff-own.
SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
check-drc-sram:
	@python3 scripts/check_drc_sram.py M4.W.3 $(TOP_SIGNOFF)/drc/violations.txt $(TOP_SIGNOFF)/layout/final.def \
	  $(SLICE_SIGNOFF)/layout/final.def $(SRAM_LEF)

# Via enclosure on two opposite sides (V2.M2.EN.1 to V7.M7.EN.1), measured
# on every cut of each level's whole GDS, which sign-off's drc reads in some
# windows only; the slice has no V6 or V7. check-via-enclosure-test runs the
# check on its test layout, where it must flag exactly the cases drawn short.
SLICE_GDS ?= build/flow/rob_slice/6_final.gds
TOP_GDS ?= build/flow/rob_top/6_final.gds
VIA_RULES_SLICE := V2.M2.EN.1,V3.M3.EN.1,V3.M4.EN.2,V4.M4.EN.1,V5.M5.EN.1
VIA_RULES_TOP := $(VIA_RULES_SLICE),V6.M6.EN.1,V7.M7.EN.1
check-via-enclosure:
	@mkdir -p $(CHECKS_OUT)/via
	@status=0; \
	  $(PYTHON) scripts/check_via_enclosure.py --rules $(VIA_RULES_SLICE) $(SLICE_GDS) rob_slice \
	    $(CHECKS_OUT)/via/rob_slice.txt || status=1; \
	  $(PYTHON) scripts/check_via_enclosure.py --rules $(VIA_RULES_TOP) $(TOP_GDS) rob_top \
	    $(CHECKS_OUT)/via/rob_top.txt || status=1; \
	  if [ $$status -eq 0 ]; then echo "check-via-enclosure: PASS"; else echo "check-via-enclosure: FAIL"; fi; \
	  exit $$status

check-via-enclosure-test:
	$(PYTHON) tests/via_enclosure/run.py $(CHECKS_OUT)/via_test

# Every check, each to its verdict even when another fails
signoff-own:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j2 check-flat check-clock check-cells check-ir-sum check-via-enclosure

# Slice mutant survivor 17, proved equivalent by PDR. MUTANT_PORT=B inverts
# pin B of the same multiplexer instead, a mutant that the check must reject.
MUTANT_PORT ?= A
MUTANT_OUT ?= build/mutants

.PHONY: check-mutant-17
check-mutant-17:
	@tests/mutants/check_mutant17.sh $(MUTANT_PORT) $(MUTANT_OUT)
