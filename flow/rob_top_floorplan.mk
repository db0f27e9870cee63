# Top floorplan, power grid, clock trunk and placement settings

# Slice view, an abstract of the placed slice until the routed one exists
export SLICE_LEF := build/flow/top_trial/rob_slice.lef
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

# Clock trunk
export TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
export TRUNK_SPACING := 110.0
export TRUNK_NDR_LAYERS := M6 M7

# Placement
export TOP_PLACE_DENSITY := 0.55
