# acc flow settings

export DESIGN_NAME = acc
export DESIGN_NICKNAME = acc
export PLATFORM = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/acc_flow.sdc
export ACC_SDC = constraints/acc_flow.sdc

# SRAM views
export SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_HOME)/lef/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_HOME)/gds/$(master).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach master,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(master)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach master,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(master)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_PINS = GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_FLOPS = 2
export KEEP_CELLS = sg13g2_slgcp_1 $(SRAM_MASTERS)

# Floorplan
# The core is sized for 53% utilization after routing (run signoff-1).
export DIE_AREA = 0 0 1888.11 1258.74
export CORE_AREA = 11.52 7.56 1874.40 1251.18
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
# Timing-driven placement may resize flops before the chains are stitched, so every drive strength counts.
export SCAN_FLOP_CELLS = sg13g2_sdfrbp_* sg13g2_sdfrbpq_*

# Macros
# Each slot gives a row, a side, an orientation and an instance name pattern. Every SRAM must fill exactly one.
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_SLOTS = \
    south  west MX *g_lane?0?.u_lane.u_history_ram.* \
    south  east MX *g_lane?1?.u_lane.u_history_ram.* \
    middle west R0 *g_lane?0?.u_lane.u_coefficient_ram.* \
    middle east R0 *g_lane?1?.u_lane.u_coefficient_ram.* \
    north  west R0 *u_front_end.u_filter_ram.* \
    north  east R0 *u_wanted_delay.u_ram.*
export LANE_BAND_HEIGHT = 560
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = flow/tapcell.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export WEST_PINS = in_* clk rst_n
export EAST_PINS = out_*
export NORTH_PINS = ring_* scan_*
export PIN_GAP_MARGIN = 5
# Clock ports go on the trunk layer that runs into their edge
export CLOCK_PORT_LAYERS = clk Metal5 ring_clk Metal4

# Power grid
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl
export RAIL_WIDTH = 0.44
export STRIPE_WIDTH_TOPMETAL1 = 5.0
export STRIPE_PITCH_TOPMETAL1 = 75.6
export SRAM_STRIPE_WIDTH = 2.0
export SRAM_STRIPE_PITCH = 10.0

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place_post.tcl
export PLACE_DENSITY = 0.65
export CLOCK_HUB_SIZE = 60
export CLOCK_HUB_CELL = sg13g2_slgcp_1
export CLOCK_HUB_PATTERNS = *u_gate*
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_HUB_PORT = clk

# Scan
# Chains 0 to 6 are on clk and chain 7 on ring_clk. No chain may end on a synchronizer's first stage.
export SCAN_CHAINS = 8
export SCAN_BAND_HEIGHT = 20
export SCAN_OUT_CELL = sg13g2_and2_1
export SCAN_PORT_BUFFER = sg13g2_buf_1
export SYNC_FIRST_STAGE_PATTERN = *stage_1$$*

# Spare cells
# Every cluster holds the same mix for metal-only fixes. Their inputs sit on tie cells of at most eight
# loads, so that a fix cuts a tie in metal, and their outputs are open.
export SPARE_CELLS = sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 \
    sg13g2_mux2_2 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_buf_8 1 sg13g2_dfrbp_1 2
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_GRID = 8 5
export SPARE_CONTROL_CLUSTERS = \
    ring *u_ring.frame*,*u_ring.settings*,*u_ring.ring_status* \
    crossing *u_ring.u_crossing.* \
    sequencer *u_sequencer.* \
    nlms_step *u_nlms.scale*,*u_nlms.quotient*,*u_nlms.rounded_* \
    detector_upper *u_front_end.u_upper.present*,*u_front_end.u_upper.threshold* \
    detector_lower *u_front_end.u_lower.present*,*u_front_end.u_lower.threshold* \
    output out_*,output*

# Utilization targets
export UTILIZATION_TARGET = 53
export PLACED_UTILIZATION_TARGET = 49
export UTILIZATION_TOLERANCE = 3
# Hold every clock gate's test pin to scan_en
export CHECK_GATE_TEST_ENABLE = 1

# Clock tree
# The tree is built without the tool's own rule, and the trunk rule is set after timing repair.
export CLOCK_WIRE_RC = 3.29E-04 1.26E-04
export PRE_CTS_TCL = flow/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 1000 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_post.tcl
export CLOCK_PORTS = clk ring_clk
export CLOCK_TRUNK_LAYERS = Metal4 Metal5
export CLOCK_MAX_FANOUT = 8
export CLOCK_SPLIT_BUFFER = sg13g2_buf_16
# The SRAMs join the tree after it is built, clocked ahead of their flops, which gives time to the read
# paths and hold margin to the SRAM inputs.
export SRAM_CLOCK_PINS = A_CLK B_CLK
export SRAM_CLOCK_ADVANCE = 0.3
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_BUFFER_DELAY = 0.15
export CLOCK_PAD_BUFFER = sg13g2_buf_2
# Fast-corner hold on the extracted layout read up to 0.065 ns worse than on global-route estimates
# (run signoff-1), so repair keeps 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1

# Timing repair
# Slew and capacitance repair leaves room for the routed loads, which run full-1 found heavier.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_REPAIR_AFTER_CHAINS = unbuffer,sizeup,swap,clone

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# The trunk stage routes the trunks alone on Metal4 and Metal5 before every other net, and the route
# step takes them from its database as fixed wire (runs trunks-2 and trunks-3).
export PRE_DETAIL_ROUTE_TCL = flow/detail_route_pre.tcl
export CLOCK_TRUNK_ROUTE_ITERATIONS = 64
export CLOCK_TRUNK_ANTENNA_ROUNDS = 2
export CLOCK_TRUNK_DIODE_CELL = sg13g2_antennanp
# Reaches in um, the wider ones only when no site is free nearer, as beside an SRAM's capture flops
export CLOCK_TRUNK_DIODE_REACH = 15 30 60

# The route hook repairs antennas itself, with the trunks checked before and after
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Route ECO
# The route stage drops the flow's hold margin, so the ECO keeps one on the extracted layout (run eco-2).
export POST_DETAIL_ROUTE_TCL = flow/eco.tcl
export ECO_HOLD_MARGIN = 0.05
# Setup is repaired by sizing only, to a margin for the routes that change. A margin of 0.2 ns left
# more endpoints than it mended (run trunks-3), so a second pass on a fresh extraction takes the rest.
export ECO_SETUP_MARGIN = 0.05
export ECO_PASSES = 2
# A macro pin over its slew or capacitance limit, or within 10% of the SRAMs' 64 fF and 0.595 ns,
# gets a buffer beside it
export ECO_MACRO_PIN_BUFFER = sg13g2_buf_4
export ECO_MACRO_PATTERN = RM_IHPSG13_*
export ECO_MACRO_PIN_TARGET = 0.0576 0.536
# The buffer goes this far from the macro edge, just past the placement halo. The flow's own
# MACRO_PLACE_HALO is not passed to the route step.
export ECO_MACRO_PIN_GAP = 21
# Scale capacitance per corner as sign-off does
export ECO_CAP_SCALE = slow 1.12 fast 0.88
# Endpoints that hold repair leaves under the margin get a delay cell where setup can take it
export ECO_PAD_CELL = sg13g2_dlygate4sd1_1
export ECO_PAD_SETUP_SLACK = 1.0
# Nets that the ECO routes again can break the antenna rule, as the router's first routes can
export ECO_ANTENNA_ROUNDS = 3
# Rounds of rerouting the signal nets at the markers of the design-rule check after each route
export ROUTE_CLEAN_ROUNDS = 3

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = flow/fill_post.tcl
export SKIP_REPORT_METRICS = 1
