# Slice layout settings

export PLATFORM = asap7
export DESIGN_NAME = wse_slice
export DESIGN_NICKNAME = wse_slice
export FLOW_DIR = $(PROJECT_DIR)/flow

# Netlist, constraints and views
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/wse_slice/synth/wse_slice.v
export SDC_FILE = $(SLICE_SDC)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# Floorplan
include $(FLOW_DIR)/wse_slice/outline.mk
export DIE_AREA := 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA := 0.540 0.540 $(shell echo "$(SLICE_WIDTH) - 0.540" | bc) $(shell echo "$(SLICE_HEIGHT) - 0.540" | bc)
# The platform sets its own track script after this file is read, so only
# an override keeps every third M6 track free
override export MAKE_TRACKS = $(FLOW_DIR)/scripts/slice_tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export SLICE_SRAM_PATTERN = g_group\[(\d)\]\.g_block\[(\d)\]
export SLICE_COLUMN_CHANNEL = 24.0
export SLICE_TOP_STRIP = 6.48
export SLICE_SRAM_GAP = 1.08
export PDN_TCL = $(FLOW_DIR)/scripts/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/slice_m6_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_DOMAINS = clk:0:8
export SCAN_EXCLUDE = *_sync.stage1*
export SCAN_RESETS = clk:rst_n:0

# Placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 0

# Clock tree
# Build the tree from SLVT buffers with a bounded skew and a sink slew well
# inside sign-off's 60 ps at the typical corner.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_enable -repair_clock_nets
export CTS_SKEW_LIMIT = 25
export CTS_SINK_SLEW_LIMIT = 60
export CLOCK_TREE_LIMITS_TCL ?= $(PROJECT_DIR)/tools/hooks/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_repair.tcl
export CLOCK_TREE_SDC = $(SLICE_SDC)
export CLOCK_TREE_PORT = clk

# Clock each SRAM 40 ps ahead of its input flops at the fast corner, which
# covers its 50 ps hold there
export SRAM_MASTER = fakeram_256x128
export SRAM_CLOCK_PIN = clk
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_REACH = 30
export SRAM_CLOCK_FEED = 10
export SRAM_CLOCK_FEED_BUFFER = BUFx4f_ASAP7_75t_SL

# Global route
# Keep the router to the tracks that the floorplan made, so that every third
# M6 track stays free for the top.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export GLOBAL_ROUTE_TRACKS_TCL ?= $(PROJECT_DIR)/tools/hooks/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/slice_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl
