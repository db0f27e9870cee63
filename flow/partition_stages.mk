# Stages of a hardened partition

# Floorplan: outline, SRAMs, pins, rows and taps
floorplan: $(OUT)/2_1_floorplan.odb
$(OUT)/2_1_floorplan.sum: $(OUT)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(FLOORPLAN_SETTINGS))
$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.sum
	$(OPENROAD_RUN) -log $(OUT)/2_1_floorplan.log flow/scripts/floorplan.tcl

# Scan flops in place of plain flops
scan: $(OUT)/2_2_scan.odb
$(OUT)/2_2_scan.sum: $(OUT)/2_1_floorplan.odb flow/scripts/scan.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(SCAN_ENABLE) $(SCAN_PLAIN))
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
	$(call checksum,$(PLACE_SETTINGS) $(MAX_WIRE_UM))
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
	$(call checksum,$(CTS_SETTINGS) $(CTS_SRAM_BAND))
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
	$(call checksum,$(PLACE_SETTINGS) $(HOLD_SETTINGS) $(ROUTE_SETTINGS) $(ROUTE_LAYER_ADJUSTMENTS))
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

# ECO on the routed database against its extracted parasitics: slew,
# clock-pin slew and late clock leaves, then setup and hold. The input is
# extracted in a session of its own, since extraction drops the router's
# patches. The final stage reads the ECO's database only where the level's
# FINAL_INPUT names it.
eco: $(OUT)/5_4_eco.odb
$(OUT)/5_4_eco.sum: $(OUT)/5_3_fill.odb flow/scripts/eco.tcl $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(ECO_SETTINGS) $(HOLD_BUFFER_PERCENT) $(ROUTE_SETTINGS) $(FILL_CELLS))
$(OUT)/5_4_eco.odb: $(OUT)/5_4_eco.sum
	ECO_EXTRACT=1 $(OPENROAD_RUN) -log $(OUT)/5_4_eco_extract.log flow/scripts/eco.tcl
	rm -f $(OUT)/5_4_eco.reroute
	for attempt in 1 2 3 4; do \
	  if $(OPENROAD_RUN) -log $(OUT)/5_4_eco.log flow/scripts/eco.tcl; then exit 0; fi; \
	  test -s $(OUT)/5_4_eco.reroute || exit 1; \
	  echo "flow: ECO run $$attempt stopped on a pin without access; running it again"; \
	done; exit 1

# Final database, DEF, netlist and parasitics, with the routed timing
final: $(OUT)/6_final.odb
$(OUT)/6_final.sum: $(OUT)/$(FINAL_INPUT).odb flow/scripts/final.tcl flow/scripts/sram_pads.tcl $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,)
$(OUT)/6_final.odb: $(OUT)/6_final.sum
	$(OPENROAD_RUN) -log $(OUT)/6_final.log flow/scripts/final.tcl

# Abstract view for the top, written from the placed partition, since the
# grid stage fixes the outline and the supply pins, and global placement the
# signal pins
abstract: $(OUT)/views/$(DESIGN).lef
$(OUT)/views/$(DESIGN).lef: $(OUT)/3_4_placed.odb flow/scripts/abstract.tcl
	ABSTRACT_INPUT=3_4_placed ABSTRACT_OUTPUT=$@ $(OPENROAD_RUN) -log $(OUT)/3_5_abstract.log flow/scripts/abstract.tcl

# Netlist and one Liberty a corner for the top, each corner in a session of
# its own. The final database's abstract must equal the placed one, which
# the top may have been built from.
VIEWS := $(OUT)/views/$(DESIGN).v $(foreach corner,slow typical fast,$(OUT)/views/$(DESIGN)_$(corner).lib)
views: $(VIEWS)
$(OUT)/views/$(DESIGN).v: $(OUT)/6_final.odb $(OUT)/views/$(DESIGN).lef flow/scripts/abstract.tcl
	ABSTRACT_INPUT=6_final ABSTRACT_OUTPUT=$(OUT)/views/$(DESIGN).final.lef \
	  $(OPENROAD_RUN) -log $(OUT)/6_views_abstract.log flow/scripts/abstract.tcl
	@cmp -s $(OUT)/views/$(DESIGN).final.lef $(OUT)/views/$(DESIGN).lef || \
	  { echo "flow: the final abstract differs from the placed one"; exit 1; }
	cp $(OUT)/6_final.v $@
$(OUT)/views/$(DESIGN)_%.lib: $(OUT)/6_final.odb flow/scripts/views.tcl $(VIEW_SDC)
	VIEW_CORNER=$* $(OPENROAD_RUN) -log $(OUT)/6_views_$*.log flow/scripts/views.tcl

# The whole partition, from the RTL to its views
all-stages: gds views picture

