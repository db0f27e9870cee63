# Stages of the top level

TOP_FLOORPLAN_SETTINGS = $(TOP_END_UTILIZATION) $(TOP_CHANNEL_MAX) $(TOP_ASPECT_RATIO) $(TOP_ASPECT_TOLERANCE) $(TOP_SPINE_TRACK_USE) \
  $(TOP_FENCE_UTILIZATION) $(TOP_FENCE_END_MARGIN) $(TOP_CORE_MARGIN) $(MACRO_HALO) $(TAP_DISTANCE) \
  $(TOP_PIN_LAYERS) $(TOP_PIN_WEST) $(TOP_PIN_EAST) $(TOP_SCAN_EAST_CHAINS) $(PIN_CLOCK) $(PIN_CLOCK_LAYER) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) \
  $(TOP_WEST_UNITS) $(TOP_EAST_UNITS) $(TOP_PAIR_UNITS) $(TOP_CENTRE_UNITS)
TOP_PDN_SETTINGS = $(TOP_M7_PITCH) $(TOP_M89_PITCH) $(TOP_M89_WIDTH) $(BUMP_PITCH) $(BUMP_VDD_ORIGIN) \
  $(BUMP_VSS_ORIGIN) $(BUMP_PAD_SIZE) $(BUMP_POINT_STEP)
TOP_TRUNK_SETTINGS = $(TRUNK_BUFFER) $(TRUNK_SPACING) $(TRUNK_NDR_LAYERS)
TOP_CTS_SETTINGS = $(CTS_SETTINGS) $(CLOCK_PAD_BUFFER) $(GATE_BRANCH_BUFFER) $(GATE_CLUSTER_SIZE) $(SLICE_CLOCK_PIN)
TOP_FENCES := flow/scripts/top_fences.tcl
# The slice's timing views of both corners, which every stage that times the
# design reads (load.tcl, read_libraries): listed in those stages' checksums,
# so that new views rebuild them
TOP_BLOCK_VIEWS = $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST)

# Floorplan: outline, slices on the grid, fences, pins, rows and taps
floorplan: $(OUT)/2_1_floorplan.odb
$(OUT)/2_1_floorplan.sum: $(OUT)/1_synth.v flow/scripts/top_floorplan.tcl $(TOP_FENCES) $(SLICE_LEF) $(STAGE_COMMON) FORCE
	$(call checksum,$(TOP_FLOORPLAN_SETTINGS))
$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.sum
	$(OPENROAD_RUN) -log $(OUT)/2_1_floorplan.log flow/scripts/top_floorplan.tcl

# Scan flops in place of plain flops
scan: $(OUT)/2_2_scan.odb
$(OUT)/2_2_scan.sum: $(OUT)/2_1_floorplan.odb flow/scripts/scan.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(SCAN_ENABLE) $(SCAN_PLAIN))
$(OUT)/2_2_scan.odb: $(OUT)/2_2_scan.sum
	$(OPENROAD_RUN) -log $(OUT)/2_2_scan.log flow/scripts/scan.tcl

# Power grid of M7 to M9 over the slices, and the bumps' feed points
pdn: $(OUT)/2_3_pdn.odb
$(OUT)/2_3_pdn.sum: $(OUT)/2_2_scan.odb flow/scripts/top_pdn.tcl scripts/ir_sources.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(TOP_PDN_SETTINGS))
$(OUT)/2_3_pdn.odb: $(OUT)/2_3_pdn.sum
	$(OPENROAD_RUN) -log $(OUT)/2_3_pdn.log flow/scripts/top_pdn.tcl
	$(OPENROAD_RUN) -log $(OUT)/ir_sources.log scripts/ir_sources.tcl
	@cmp -s $(OUT)/ir_sources.toml signoff/rob_top.power.toml || { rm -f $@; \
	  echo "flow: the bumps' feed points differ from sign-off's (signoff/rob_top.power.toml);" \
	    "copy $(OUT)/ir_sources.toml there if the grid change is meant"; exit 1; }

# Clock trunk along the spine
trunk: $(OUT)/2_4_clock_trunk.odb
$(OUT)/2_4_clock_trunk.sum: $(OUT)/2_3_pdn.odb flow/scripts/top_clock.tcl $(TOP_BLOCK_VIEWS) $(STAGE_COMMON) FORCE
	$(call checksum,$(TOP_TRUNK_SETTINGS))
$(OUT)/2_4_clock_trunk.odb: $(OUT)/2_4_clock_trunk.sum
	$(OPENROAD_RUN) -log $(OUT)/2_4_clock_trunk.log flow/scripts/top_clock.tcl

# Global placement with the fences lifted
global: $(OUT)/3_1_global.odb
$(OUT)/3_1_global.sum: $(OUT)/2_4_clock_trunk.odb flow/scripts/top_place.tcl $(TOP_FENCES) $(TOP_BLOCK_VIEWS) $(STAGE_COMMON) FORCE
	$(call checksum,$(TOP_PLACE_DENSITY) $(TOP_SCAN_EAST_CHAINS) $(TOP_SIGNAL_WIRE_LAYER))
$(OUT)/3_1_global.odb: $(OUT)/3_1_global.sum
	$(OPENROAD_RUN) -log $(OUT)/3_1_global.log flow/scripts/top_place.tcl

# Scan chains stitched by location
stitch: $(OUT)/3_2_stitch.odb
$(OUT)/3_2_stitch.sum: $(OUT)/3_1_global.odb flow/scripts/scan_stitch.tcl $(STAGE_COMMON) FORCE
	$(call checksum,$(STITCH_SETTINGS))
$(OUT)/3_2_stitch.odb: $(OUT)/3_2_stitch.sum
	$(OPENROAD_RUN) -log $(OUT)/3_2_stitch.log flow/scripts/scan_stitch.tcl

# Legal placement inside the fences
legal: $(OUT)/3_3_legal.odb
$(OUT)/3_3_legal.sum: $(OUT)/3_2_stitch.odb flow/scripts/top_legalize.tcl $(TOP_FENCES) $(TOP_BLOCK_VIEWS) $(STAGE_COMMON) FORCE
	$(call checksum,$(TOP_PLACE_DENSITY) $(TOP_END_DENSITY))
$(OUT)/3_3_legal.odb: $(OUT)/3_3_legal.sum
	$(OPENROAD_RUN) -log $(OUT)/3_3_legal.log flow/scripts/top_legalize.tcl

# Port buffers, then repair with ideal clocks
repair: $(OUT)/3_4_repair.odb
$(OUT)/3_4_repair.sum: $(OUT)/3_3_legal.odb flow/scripts/top_repair.tcl $(TOP_FENCES) $(TOP_BLOCK_VIEWS) $(STAGE_COMMON) FORCE
	$(call checksum,$(SETUP_MARGIN_PS) $(SLEW_MARGIN_PERCENT) $(FANOUT_TREE_NETS) $(FANOUT_TREE_SIZE) $(FANOUT_TREE_BUFFERS) \
	  $(TOP_PORT_BUFFER) $(REPAIR_DONT_USE))
$(OUT)/3_4_repair.odb: $(OUT)/3_4_repair.sum
	$(OPENROAD_RUN) -log $(OUT)/3_4_repair.log flow/scripts/top_repair.tcl

# Clock tree below the trunk's taps, balanced to the slices' latency
cts: $(OUT)/4_1_cts.odb
$(OUT)/4_1_cts.sum: $(OUT)/3_4_repair.odb flow/scripts/top_cts.tcl $(SLICE_CLOCK_LATENCY) $(TOP_FENCES) $(TOP_BLOCK_VIEWS) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(TOP_CTS_SETTINGS))
$(OUT)/4_1_cts.odb: $(OUT)/4_1_cts.sum
	$(OPENROAD_RUN) -log $(OUT)/4_1_cts.log flow/scripts/top_cts.tcl

# Hold sessions after a repair stage, on its database: $(1) is the stage,
# $(2) its parasitics, $(3) further settings
TOP_HOLD := flow/scripts/top_hold.tcl
define hold_sessions
	for session in $(TOP_HOLD_SESSIONS); do \
	  HOLD_STAGE=$(1) HOLD_PARASITICS=$(2) HOLD_SESSION=$$session $(3) \
	    $(OPENROAD_RUN) -log $(OUT)/$(1).$$session.log $(TOP_HOLD); \
	done
endef

# Repair against the built tree, then hold in each mode and corner
cts-repair: $(OUT)/4_2_cts_repair.odb
$(OUT)/4_2_cts_repair.sum: $(OUT)/4_1_cts.odb flow/scripts/top_cts_repair.tcl $(TOP_HOLD) $(TOP_FENCES) $(TOP_BLOCK_VIEWS) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(SETUP_MARGIN_PS) $(SLEW_MARGIN_PERCENT) $(HOLD_SETTINGS) $(TOP_HOLD_SESSIONS))
$(OUT)/4_2_cts_repair.odb: $(OUT)/4_2_cts_repair.sum
	$(OPENROAD_RUN) -log $(OUT)/4_2_cts_repair.log flow/scripts/top_cts_repair.tcl
	$(call hold_sessions,4_2_cts_repair,placement)

# Tie cells by their loads, and the pair taps at single width
ties: $(OUT)/5_0_ties.odb
$(OUT)/5_0_ties.sum: $(OUT)/4_2_cts_repair.odb flow/scripts/top_ties.tcl $(TOP_FENCES) $(TOP_BLOCK_VIEWS) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(TIE_LOW) $(TIE_HIGH))
$(OUT)/5_0_ties.odb: $(OUT)/5_0_ties.sum
	$(OPENROAD_RUN) -log $(OUT)/5_0_ties.log flow/scripts/top_ties.tcl

# Global route, with repair on the routes' parasitics, then hold in each mode
# and corner
grt: $(OUT)/5_1_grt.odb
$(OUT)/5_1_grt.sum: $(OUT)/5_0_ties.odb flow/scripts/top_grt.tcl $(TOP_HOLD) $(TOP_FENCES) $(TOP_BLOCK_VIEWS) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(SETUP_MARGIN_PS) $(SLEW_MARGIN_PERCENT) $(HOLD_SETTINGS) $(TOP_HOLD_SESSIONS) $(ROUTE_SETTINGS) \
	  $(TOP_CONGESTION_ROUNDS))
$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.sum
	$(OPENROAD_RUN) -log $(OUT)/5_1_grt.log flow/scripts/top_grt.tcl
	$(call hold_sessions,5_1_grt,global_routing)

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

# ECO on the routed top against its extracted parasitics: slew, clock-pin
# slew, setup and hold, then hold in each mode and corner. The input is
# extracted and recorded in a session of its own, since extraction drops the
# router's patches, and the changed cells are legalized and routed once the
# hold sessions are done. The routed result is then reported at each corner
# alone and in the shift mode. The final stage reads the ECO's database only
# where FINAL_INPUT names it.
TOP_ECO := flow/scripts/top_eco.tcl
ECO_HOLD_SETTINGS = HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)
eco: $(OUT)/5_4_eco.odb
$(OUT)/5_4_eco.sum: $(OUT)/5_3_fill.odb $(TOP_ECO) $(TOP_HOLD) $(TOP_FENCES) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) \
  $(BLOCK_LIBS_TYPICAL) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(ECO_SETTINGS) $(HOLD_BUFFER_PERCENT) $(TOP_HOLD_SESSIONS) $(ROUTE_SETTINGS) $(FILL_CELLS))
$(OUT)/5_4_eco.odb: $(OUT)/5_4_eco.sum
	ECO_STEP=extract $(OPENROAD_RUN) -log $(OUT)/5_4_eco_extract.log $(TOP_ECO)
	ECO_STEP=repair $(OPENROAD_RUN) -log $(OUT)/5_4_eco_repair.log $(TOP_ECO)
	$(call hold_sessions,5_4_eco_edit,extracted,HOLD_SPEF=$(OUT)/5_4_eco.input.spef $(ECO_HOLD_SETTINGS))
	rm -f $(OUT)/5_4_eco.reroute
	for attempt in 1 2 3 4; do \
	  if ECO_STEP=route $(OPENROAD_RUN) -log $(OUT)/5_4_eco.log $(TOP_ECO); then break; fi; \
	  test -s $(OUT)/5_4_eco.reroute || exit 1; \
	  test $$attempt -lt 4 || exit 1; \
	  echo "flow: ECO route $$attempt stopped on a pin without access; running it again"; \
	done
	$(call hold_sessions,5_4_eco,extracted,HOLD_SPEF=$(OUT)/5_4_eco.spef HOLD_REPORT_ONLY=1)

# Rounds on the routed top, each recording its input, making its edit, and
# legalizing and routing the changed cells as the ECO does; $(1) is the
# round's stage, $(2) its input, $(3) its log's name
TOP_ECO_HOLD := flow/scripts/top_eco_hold.tcl
define round_route
	rm -f $(OUT)/$(1).reroute
	for attempt in 1 2 3 4; do \
	  if ECO_STEP=route ROUND_STAGE=$(1) HOLD_ROUND_INPUT=$(2) $(OPENROAD_RUN) -log $(OUT)/$(1).log $(TOP_ECO_HOLD); then break; fi; \
	  test -s $(OUT)/$(1).reroute || exit 1; \
	  test $$attempt -lt 4 || exit 1; \
	  echo "flow: $(3) route $$attempt stopped on a pin without access; running it again"; \
	done
endef

# Gate branch round on the routed ECO: the gate branches' buffers moved to
# their clock gates, which the tree builder had moved to their registers
gate-roots: $(OUT)/5_4_gates.odb
$(OUT)/5_4_gates.sum: $(OUT)/5_4_eco.odb $(TOP_ECO_HOLD) $(TOP_FENCES) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(ROUTE_SETTINGS) $(FILL_CELLS) $(GATE_MOVE_MIN_UM))
$(OUT)/5_4_gates.odb: $(OUT)/5_4_gates.sum
	ECO_STEP=record ROUND_STAGE=5_4_gates HOLD_ROUND_INPUT=5_4_eco $(OPENROAD_RUN) -log $(OUT)/5_4_gates_record.log $(TOP_ECO_HOLD)
	ECO_STEP=gates ROUND_STAGE=5_4_gates HOLD_ROUND_INPUT=5_4_eco $(OPENROAD_RUN) -log $(OUT)/5_4_gates_edit.log $(TOP_ECO_HOLD)
	$(call round_route,5_4_gates,5_4_eco,gate branch round)

# Hold round on the gate branch round, on its extracted parasitics: hold
# repaired at every corner, then in each mode and corner by the hold
# sessions, and the new cells legalized and routed as in the ECO. Reported
# like the ECO.
HOLD_ROUND_SETTINGS = HOLD_MARGIN_PS=$(HOLD_ROUND_MARGIN_PS) SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)
hold-round: $(OUT)/5_5_hold.odb
$(OUT)/5_5_hold.sum: $(OUT)/5_4_gates.odb $(TOP_ECO_HOLD) $(TOP_HOLD) $(TOP_FENCES) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) \
  $(BLOCK_LIBS_TYPICAL) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,$(HOLD_ROUND_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(HOLD_BUFFER_PERCENT) $(TOP_HOLD_SESSIONS) \
	  $(ROUTE_SETTINGS) $(FILL_CELLS))
$(OUT)/5_5_hold.odb: $(OUT)/5_5_hold.sum
	ECO_STEP=record ROUND_STAGE=5_5_hold HOLD_ROUND_INPUT=5_4_gates $(OPENROAD_RUN) -log $(OUT)/5_5_hold_record.log $(TOP_ECO_HOLD)
	ECO_STEP=repair ROUND_STAGE=5_5_hold HOLD_ROUND_INPUT=5_4_gates $(HOLD_ROUND_SETTINGS) $(OPENROAD_RUN) \
	  -log $(OUT)/5_5_hold_repair.log $(TOP_ECO_HOLD)
	$(call hold_sessions,5_5_hold_edit,extracted,HOLD_SPEF=$(OUT)/5_4_gates.spef $(HOLD_ROUND_SETTINGS))
	$(call round_route,5_5_hold,5_4_gates,hold round)
	$(call hold_sessions,5_5_hold,extracted,HOLD_SPEF=$(OUT)/5_5_hold.spef HOLD_REPORT_ONLY=1)

# Final database, DEF, netlist and parasitics, with the routed timing
final: $(OUT)/6_final.odb
$(OUT)/6_final.sum: $(OUT)/$(FINAL_INPUT).odb flow/scripts/final.tcl flow/scripts/sram_pads.tcl $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) $(CLOCK_COMMON) $(STAGE_COMMON) FORCE
	$(call checksum,)
$(OUT)/6_final.odb: $(OUT)/6_final.sum
	$(OPENROAD_RUN) -log $(OUT)/6_final.log flow/scripts/final.tcl

# The whole top, from the RTL to its layout picture
all-stages: gds picture
