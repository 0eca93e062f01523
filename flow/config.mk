# acc flow settings

export DESIGN_NAME = acc
export DESIGN_NICKNAME = acc
export PLATFORM = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/acc_func.sdc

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
# The die is 3 wide by 2 high around a core of 313 rows and 3,692 sites, sized for 53% utilization.
export DIE_AREA = 0 0 1797.39 1198.26
export CORE_AREA = 11.52 7.56 1783.68 1190.70
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export SCAN_FLOP_CELLS = sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1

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
export LANE_BAND_HEIGHT = 530
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = flow/tapcell.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export WEST_PINS = in_* clk rst_n
export EAST_PINS = out_*
export NORTH_PINS = ring_* scan_*
export PIN_GAP_MARGIN = 5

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
export POST_GLOBAL_PLACE_TCL = flow/hub_region.tcl
export PLACE_DENSITY = 0.65
export CLOCK_HUB_SIZE = 60
export CLOCK_HUB_CELL = sg13g2_slgcp_1
export CLOCK_HUB_PATTERNS = *u_gate*

# Floorplan targets
export UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 3
# Hold every clock gate's test pin to scan_en once the chains are stitched
export CHECK_GATE_TEST_ENABLE = 0

# Later stages
export HOLD_SLACK_MARGIN = 0.05
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
