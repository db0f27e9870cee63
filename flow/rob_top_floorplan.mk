# Top floorplan, power grid, clock trunk and placement settings

# Slice views: the routed slice's abstract and Liberty of each corner once
# they are written, and until then an abstract of the placed slice
SLICE_VIEWS := build/flow/rob_slice/views
ifneq ($(wildcard $(SLICE_VIEWS)/rob_slice.lef),)
export SLICE_LEF := $(SLICE_VIEWS)/rob_slice.lef
export SLICE_LIB_SLOW := $(SLICE_VIEWS)/rob_slice_slow.lib
export SLICE_LIB_FAST := $(SLICE_VIEWS)/rob_slice_fast.lib
else
export SLICE_LEF := build/flow/top_trial/rob_slice.lef
endif
export SLICE_MASTER := rob_slice

# Units by region, as instance name prefixes; % stands for the pair index
export TOP_WEST_UNITS := u_cpl_router u_ar_arb u_core_rst_west u_west_open
export TOP_EAST_UNITS := u_req_in u_drr u_rel_fifo u_regs u_clk_div u_core_rst_east u_reg_rst_core u_reg_rst u_east_open
export TOP_PAIR_UNITS := u_station_% u_rel_pad_%
export TOP_CENTRE_UNITS := u_rel_mid

# Floorplan. The end regions start at 30% because they take the port buses
# and grow with scan, repair and hold buffers. The spine band is sized by the
# east-west signals that cross its busiest line, on the share of each layer's
# tracks that is left after cell pins, straps and the clock trunk.
export TOP_END_UTILIZATION := 30
export TOP_CHANNEL_MAX := 12.0
export TOP_ASPECT_RATIO := 5.0
export TOP_SPINE_TRACK_USE := M2 0.1 M4 0.7 M6 0.5
export TOP_FENCE_UTILIZATION := 50
export TOP_FENCE_END_MARGIN := 0.1
export TOP_CORE_MARGIN := 1.08
export MACRO_HALO := 1.08
export TAP_DISTANCE := 25

# Pins, on the short edges only
export TOP_PIN_LAYERS := M4 M6
export TOP_PIN_WEST := m_axi_* core_rst_n scan_* test_mode
export TOP_PIN_EAST := req_* rel_* s_axil_* reg_rst_n reg_clk_phase
export PIN_CLOCK := core_clk
export PIN_CLOCK_LAYER := M6

# Routing
export SIGNAL_LAYERS := M1-M7
export CLOCK_LAYERS := M4-M7

# Power grid
export TOP_PDN_INPUT := 2_1_floorplan
export TOP_M7_PITCH := 10.8
export TOP_M89_PITCH := 8.0
export TOP_M89_WIDTH := 1.6

# Bumps for static IR analysis, each rail on its own grid
export BUMP_PITCH := 50.0
export BUMP_VDD_ORIGIN := 25.0 25.0
export BUMP_VSS_ORIGIN := 50.0 50.0
export BUMP_PAD_SIZE := 16.0
export BUMP_POINT_STEP := 4.0

# Clock trunk. SLVT buffers take about 45 ps off the way to the pair taps,
# which the core insertion delay needs once the slice's own tree is added.
export TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
export TRUNK_SPACING := 110.0
export TRUNK_NDR_LAYERS := M6 M7

# Placement
export TOP_PLACE_DENSITY := 0.55

# Repair
export SETUP_MARGIN_PS := 10
export HOLD_MARGIN_PS := 8
export HOLD_BUFFER_PERCENT := 20

# Clock tree below the taps. The registers of each tap are delayed to the
# slices' arrival, the slice pin arrival plus the partition's own latency.
export TOP_CTS_INPUT := 3_3_repair
export SLICE_CLOCK_LATENCY := build/flow/rob_slice/clock_latency.txt
export SLICE_CLOCK_PIN := clk
export CLOCK_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 20
export CLOCK_PAD_BUFFER := BUFx4_ASAP7_75t_L

# Routing and fill
export ROUTE_LAYER_ADJUSTMENT := 0.25
export ROUTE_ITERATIONS := 64
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
