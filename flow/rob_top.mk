# Top level settings

DESIGN := rob_top
# The top's detailed route took 78 minutes on 8 threads (T6), so it runs on 12
THREADS := 12
DESIGN_JSON := designs/rob_top.json
EARLY_INPUT := 1_synth.v
FLOW_SDC := flow/sdc/rob_top.flow.sdc
STAGE_RULES := top_stages
PICTURE_SCRIPT := flow/scripts/top_picture.py

# Synthesis
VT_LIST := LVT RVT SLVT
MACROS := fakeregfile_128x64
CLOCK_PERIOD_PS := 888.9
KEEP_MODULES := rob_cpl_router rob_ar_arb rob_req_in rob_drr rob_rel_fifo rob_regs \
  rob_spine_station rob_rel_mux rob_port_enable
BLACKBOXES := rob_slice

# Scan: four chains on the core clock and one on the register clock, after
# the slices' 64. The reset synchronizers keep their asynchronous flops.
SCAN_ENABLE := scan_en
SCAN_CHAINS := core_clk 4 u_clk_div.u_gate.u_icg/GCLK 1
SCAN_FIRST_CHAIN := 64
SCAN_IN := scan_in
SCAN_OUT := scan_out
SCAN_BAND := 10.0
SCAN_SYNC_FIRST :=
SCAN_PLAIN := u_core_rst_*.stage* u_reg_rst*.stage*

# Slice views, written by the routed slice one corner a session
SLICE_DIR := build/flow/rob_slice
SLICE_VIEWS := $(SLICE_DIR)/views
export SLICE_LEF := $(SLICE_VIEWS)/rob_slice.lef
export BLOCK_LIBS_SLOW := $(SLICE_VIEWS)/rob_slice_slow.lib
export BLOCK_LIBS_FAST := $(SLICE_VIEWS)/rob_slice_fast.lib
export BLOCK_LIBS_TYPICAL := $(SLICE_VIEWS)/rob_slice_typical.lib
export BLOCK_LEFS := $(SLICE_LEF)
export BLOCK_GDS := $(SLICE_DIR)/6_final.gds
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
export TOP_ASPECT_TOLERANCE := 0.05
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
# Scan ports of the slices of pairs 2 and 3 and of the top's east chains, as
# ranges of chain indices
export TOP_SCAN_EAST_CHAINS := 32 63 66 68
export PIN_CLOCK := core_clk
export PIN_CLOCK_LAYER := M6

# Routing
export SIGNAL_LAYERS := M1-M7
export TOP_SIGNAL_WIRE_LAYER := M4
export CLOCK_LAYERS := M4-M7

# Power grid
export TOP_PDN_INPUT := 2_2_scan
export TOP_M7_PITCH := 10.8
# M8 and M9 straps at the kit's widest (2.0 um, M8.W.5) less a margin, 1.04 um
# apart, the least that the deck allows beside a long edge (M8.S.8, M9.S.8):
# each rail covers a third of both layers. With 1.6 um straps 2.4 um apart
# (a fifth), the drop from the bumps' feed points along M8 and M9 was the
# largest part of the top's drop.
export TOP_M89_PITCH := 6.0
export TOP_M89_WIDTH := 1.96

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
# The end regions' units are spread at this density over a box at the middle
# of their fences
export TOP_END_DENSITY := 0.60

# Repair. The placement and global-route estimates read the end regions'
# north-south wires, which extract on M3 at about twice the resistance of the
# M4 estimate, 26 to 60 ps short on T6's failing paths: global route showed
# +10.1 ps of setup and extraction -17.1 ps. Repair keeps 30 ps.
export SETUP_MARGIN_PS := 30
# Slew and load are repaired with a margin, because extracted wires come out
# slower than the estimate that the repair reads
export SLEW_MARGIN_PERCENT := 15
# Trees for nets of very high fanout ahead of repair: leaf groups and the
# buffer of each level, from the leaves up
export FANOUT_TREE_NETS := scan_en
export FANOUT_TREE_SIZE := 32
export FANOUT_TREE_BUFFERS := BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Buffer of every switching port, at its pin
export TOP_PORT_BUFFER := BUFx4_ASAP7_75t_L
export HOLD_MARGIN_PS := 8
export HOLD_BUFFER_PERCENT := 20
# Hold sessions after each repair stage: the functional mode at each corner
# alone for the register clock's paths, then the shift mode at both
TOP_HOLD_SESSIONS := fast slow shift
export TOP_SHIFT_SDC := flow/sdc/rob_top.shift.sdc

# Clock tree below the taps. The registers of each tap are delayed to the
# slices' arrival, the slice pin arrival plus the partition's own latency.
# The tree and the gate branches are SLVT, as the slice's tree is: in LVT
# (T7) the end regions' trees took 173 to 198 ps below taps that the trunk
# reaches 50 to 90 ps after the pair taps, and their registers arrived at up
# to 619.8 ps against the slices' 579 ps and the 595 ps insertion limit.
# Delay pads stay LVT, for more delay a cell.
export TOP_CTS_INPUT := 3_4_repair
export SLICE_CLOCK_LATENCY := $(SLICE_DIR)/6_final.clock_latency.txt
export SLICE_CLOCK_PIN := clk
export CLOCK_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 20
export CLOCK_PAD_BUFFER := BUFx4_ASAP7_75t_L
# The buffers of the end regions' gate branches, and the gates a buffer drives
export GATE_BRANCH_BUFFER := BUFx16f_ASAP7_75t_SL
export GATE_CLUSTER_SIZE := 8
# The gate branch round moves a buffer only when it stands further than this
# from the centre of its loads. T11's round moved buffers 13.8 to 35.3 um;
# since the clock tree stage places them, T12's moved 0.0 to 0.9 um, and the
# route of those moves drew the one wire that T12's sign-off routing check
# failed on (runs/top_t12.rst)
export GATE_MOVE_MIN_UM := 2.0

# Routing and fill
# The first global route of the top overflowed by one or two tracks a gcell
# on M2, M4 and M6 at the east end of pair 3, where the release merge meets
# the release FIFO, so the top keeps less of each layer in reserve
export ROUTE_LAYER_ADJUSTMENT := 0.15
export ROUTE_ITERATIONS := 64
export TOP_CONGESTION_ROUNDS := 15
# Fillers of every flavour, since a gap takes the implant of its neighbours
export FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))

# Routed ECO. Data pins are held 20 ps under the library's 320 ps and
# repaired with a further 20% margin, since rerouted nets can detour again.
# Clock pins are held 10 ps under the 60 ps that sign-off allows at TT, and
# the buffer that drives one over that is resized.
export ECO_DATA_SLEW_PS := 300
export ECO_SLEW_MARGIN := 20
export ECO_CLOCK_SLEW_PS := 50
export ECO_CLOCK_BUFFER := BUFx16f
# Leaf drivers of registers later than this at SS are resized too: T8's top
# registers reached 599.6 ps against the 595 ps insertion limit
export ECO_CLOCK_ARRIVAL_PS := 590
export ECO_SETUP_MARGIN_PS := 10
export ECO_HOLD_MARGIN_PS := 10
# The buffer that takes the far half of a data net still over the limit, and
# the longest wire between repeaters on a single-load net over the limit
export ECO_SPLIT_BUFFER := BUFx6f_ASAP7_75t_L
export ECO_REPEATER_SPACING_UM := 100
# Instances whose nets route again with the changed ones: the router found no
# access to a pin of these flops beside the ECO's cells (DRT-1231), the first
# on T8 and the other three on T12
export ECO_REROUTE_INSTANCES := u_ar_arb/g_queue[4].g_entry[2].value[28]$$_DFF_P_ \
  u_ar_arb/g_queue[5].g_entry[2].value[29]$$_DFF_P_ u_rel_fifo/g_entry[6].value[80]$$_DFF_P_ \
  u_rel_fifo/g_entry[6].value[82]$$_DFF_P_
ECO_SETTINGS = $(ECO_DATA_SLEW_PS) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_SLEW_PS) $(ECO_CLOCK_BUFFER) $(ECO_CLOCK_ARRIVAL_PS) \
  $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SPLIT_BUFFER) $(ECO_REPEATER_SPACING_UM) $(ECO_REROUTE_INSTANCES)

# Hold margin of the hold round on the routed ECO. The ECO's sessions repair
# to 10 ps on the unrouted estimate; T10's route then left one scan hop at
# -5.7 ps at FF. The margin leaves room for flat timing reading a top path
# worse than the top's own run: with 5 ps, flat timing of T10 (F5) read
# -0.04 ps at FF in shift on a top input path whose input delay counts from
# a slice register, and the slices' registers arrive up to 4.4 ps before
# their budget at FF in flat timing (F5; F4: -0.4 ps where the top passed).
# At 10 ps, T10's final would have had 115 endpoints to repair at FF.
export HOLD_ROUND_MARGIN_PS := 10

# The final stage reads the hold round on the routed ECO. T8's sign-off
# without the ECO missed setup by 6.0 ps at SS and hold by 1.6 ps at FF, with
# 25 data pins over 320 ps on two single-load nets to the release FIFO.
export FINAL_INPUT := 5_5_hold
