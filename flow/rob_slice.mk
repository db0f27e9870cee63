# Slice partition settings

DESIGN := rob_slice
DESIGN_JSON := designs/rob_slice.json
EARLY_INPUT := 3_4_placed.odb
FLOW_SDC := flow/sdc/rob_slice.flow.sdc
STAGE_RULES := partition_stages
PICTURE_SCRIPT := flow/scripts/picture.py

# Synthesis
VT_LIST := LVT RVT SLVT
MACROS := fakeregfile_128x64
CLOCK_PERIOD_PS := 888.9
KEEP_MODULES := rob_frame_queue rob_splitter rob_tag_pool rob_slot_table rob_release_ptr rob_aligner
BLACKBOXES :=

# Floorplan. The slice's rows set the top's aspect: the top is two slices and
# the spine band (about 71 um from its wiring) high, and four slices, three
# 12 um channels and the end regions (about 90 um) wide. At the slice's 53%
# area of about 11,300 um2, 200 rows (54.0 um of core) give a strip of about
# 933 x 185 um, 5.04:1, and the top's floorplan widens the band to make it 5:1.
# 202 rows would give 4.96:1, inside the limits but with no room left.
CORE_UTILIZATION := 53
CORE_ROWS := 200
CORE_MARGIN := 1.08
MACRO_HALO := 2.0
SRAM_COLUMN := 18.0

# Pins, all on the spine-facing north edge and so on the vertical layers.
# Completions arrive from the AXI4 read master at the west end and read
# requests leave for it, and frame requests feed the same splitter. Grants,
# release credits and release beats face the DRR and the stream output at the
# east end. Clock, reset and test pins sit at the middle of the edge.
PIN_HORIZONTAL_LAYERS := M4
PIN_VERTICAL_LAYERS := M3 M5
PIN_CLOCK := clk
PIN_CLOCK_LAYER := M5
PIN_WEST := cpl_* rdq_* frq_*
PIN_MIDDLE := rst test_mode scan_* ring_enable
PIN_EAST := gnt_* crd_* rls_*

# Routing, with M1 left to cell pins and rails, and taps
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6
TAP_DISTANCE := 25

# Scan: one clock domain with eight chains, walked in vertical bands
SCAN_ENABLE := scan_en
SCAN_CHAINS := clk 8
SCAN_IN := scan_in
SCAN_OUT := scan_out
SCAN_BAND := 1.5
SCAN_SYNC_FIRST :=
SCAN_PLAIN :=
SCAN_FIRST_CHAIN := 0

# Power grid. The M5 pitch is nominal: the grid script sets it to divide the
# distance between the two SRAM logic columns into whole steps.
SUPPLY_PIN_LAYER := M6
# Length of the supply pin segments in the abstract: two pitches of the top's
# M7 strap pairs over the slice (flow/scripts/top_pdn.tcl)
export SUPPLY_PIN_SEGMENT_UM := 4.352
STRAP_M5_PITCH := 3.2
STRAP_M6_PITCH := 5.4

# Placement; routability-driven placement adds about two minutes
PLACE_DENSITY := 0.62
PLACE_ROUTABILITY := 0

# Longest wire that repair before the tree leaves without a repeater. In S6
# the read data of SRAM 0 crossed 140 um of the slice to the aligner on one
# wire, routed to 307 um, and set the slice's setup miss (-18.8 ps at SS).
# The later repairs keep no such limit: at global route it added 521 buffers
# and left 61 pins over 256 ps on the routes' estimate (worst 389.9 ps, the
# release pointer's wide nets), against none without it.
export MAX_WIRE_UM := 80

# Setup margin of every repair. Long nets lost up to 12 ps between global
# route and extraction, and sign-off wants 10 ps left at SS.
SETUP_MARGIN_PS := 25

# Clock tree in SLVT buffers, which take about a fifth off the slice's own
# latency (197 ps at SS in LVT) so that the longer trunk of the 5:1 strip still
# leaves the core insertion within 595 ps. Clock wires are estimated on M5,
# where the tree runs, rather than at the platform's average of the layers.
CLOCK_WIRE_LAYER := M5
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
CTS_BUFFERS := $(foreach drive,4 6f 8 12,BUFx$(drive)_ASAP7_75t_SL)
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 20
# Tree buffers within this distance of an SRAM's halo move to the side of the
# SRAM where most of their loads lie, this far clear of the halo
export CTS_SRAM_BAND := 4.0
SRAM_CLOCK_BUFFERS := $(foreach drive,2 3 4 6f 8 12,BUFx$(drive)_ASAP7_75t_SL)

# Hold repair. Extraction took 3.8 ps of hold at FF from the global route's
# estimate (S4: 15.0 ps at global route, 11.2 ps at sign-off), and flat timing
# read every slice instance's hold exactly as the slice alone did (F2: 11.2 ps
# in both). A margin of 10 ps on capture and shift paths alike so leaves about
# 6 ps at sign-off. The 18 and 15 ps of S4 took the hold buffers from 2.98% to
# 7.08% of the cell area.
HOLD_MARGIN_PS := 10
export SHIFT_HOLD_MARGIN_PS := 10
HOLD_BUFFER_PERCENT := 20

# Routing
ROUTE_LAYER_ADJUSTMENT := 0.25
# M5 and M6 keep more of their tracks for the global route. The nets that
# cross SRAM 1 and SRAM 3 east to west have only M6 over them (M4 is the
# SRAM's), and at 0.25 the global route took them round the SRAMs: in the
# first route of S7, SRAM 1's column carried 40 to 49 M6 routes in each 5 um
# of height, and the worst path before repair read -146.0 ps at SS. With 0.05
# on M6 and 0.15 on M5 the same route read -52.4 ps.
export ROUTE_LAYER_ADJUSTMENTS := M5 0.15 M6 0.05
ROUTE_ITERATIONS := 64
FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
VIEW_SDC := flow/sdc/rob_slice.views.sdc

# ECO on the routed partition. Data pins are held 20 ps under the library's
# 320 ps and repaired with a further margin. Clock pins are held 10 ps under
# the 60 ps that sign-off allows at TT. The buffer that drives a clock pin over
# that target, and the one ahead of the slowest wire above each register later
# than the arrival target at SS, are resized rather than split, in their own
# flavour, and the latter is moved halfway towards its loads. Slew is repaired
# 20% under the limit, since rerouted nets can detour again. Hold is repaired
# to 5 ps only: S7's routed hold is +6.7 ps at FF, and on S6 (E3) a margin of
# 17 ps took 3,181 hold buffers, whose reroute left hold at -13.7 ps and
# brought back 52 pins over 300 ps. The arrival target lies just above S7's
# latest sink before the ECO (195.2 ps at SS), so that only the few latest
# leaves move.
export ECO_DATA_SLEW_PS := 300
export ECO_SLEW_MARGIN := 20
export ECO_CLOCK_SLEW_PS := 50
export ECO_CLOCK_ARRIVAL_PS := 200
export ECO_CLOCK_BUFFER := BUFx16f
export ECO_SETUP_MARGIN_PS := 14
export ECO_HOLD_MARGIN_PS := 5
# The buffer that takes the far half of a data net still over the limit
export ECO_SPLIT_BUFFER := BUFx6f_ASAP7_75t_L
# Instances whose nets route again with the changed ones: the router found no
# access to a scan pin of these flops beside the ECO's cells (DRT-1231, the
# first in S5, the other two in S6)
export ECO_REROUTE_INSTANCES := u_frame_queue/entry[414]$$_DFFE_PP_ u_slot_table/next_flags[318]$$_DFFE_PP_ \
  u_slot_table/next_flags[181]$$_DFFE_PP_
ECO_SETTINGS = $(ECO_DATA_SLEW_PS) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_SLEW_PS) $(ECO_CLOCK_ARRIVAL_PS) \
  $(ECO_CLOCK_BUFFER) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SPLIT_BUFFER) $(ECO_REROUTE_INSTANCES)

# The final stage reads the routed ECO. S7 without it missed setup by 34.2 ps
# at SS on three release-pointer endpoints, below a late leaf.
export FINAL_INPUT := 5_4_eco
