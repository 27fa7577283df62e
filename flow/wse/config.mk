# Top layout settings

export PLATFORM = asap7
export DESIGN_NAME = wse
export DESIGN_NICKNAME = wse
export FLOW_DIR = $(PROJECT_DIR)/flow
export SLICE_VIEWS = $(PROJECT_DIR)/build/wse_slice/final

# Netlist, constraints and views
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/wse/synth/wse.v
export SDC_FILE = $(TOP_SDC)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_VIEWS)/wse_slice.lef
export ADDITIONAL_GDS = $(SLICE_VIEWS)/wse_slice.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/wse_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/wse_slice_fast.lib

# Floorplan: four slices in a row over the south strip, the band above
include $(FLOW_DIR)/wse_slice/outline.mk
export SLICE_GAP = 12.000
export SLICE_END_GAP = 6.000
export SOUTH_STRIP = 10.240
export BAND_HEIGHT ?= 142.200
export TOP_WIDTH := $(shell echo "4 * $(SLICE_WIDTH) + 3 * $(SLICE_GAP) + 2 * $(SLICE_END_GAP)" | bc)
export TOP_HEIGHT := $(shell echo "x = $(SOUTH_STRIP) + $(SLICE_HEIGHT) + $(BAND_HEIGHT); scale = 0; (x / 0.27 + 1) * 0.27" | bc -l)
export DIE_AREA := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := 0.540 0.540 $(shell echo "$(TOP_WIDTH) - 0.540" | bc) $(shell echo "$(TOP_HEIGHT) - 0.540" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/top_regions.tcl
export RECEIVE_REGION = 80 30
export STRIP_SPLIT = 16
export LONG_END_HEIGHT = 2.16
export LONG_END_BUFFER = BUFx4_ASAP7_75t_R
export SWITCH_REGION = 160 50
export SWITCH_INPUT_LEVELS ?= 2
export TOP_SRAM_CHANNEL = 10.0
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/top_channels.tcl
export CHANNEL_KEEPOUT = 40.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/top_slice_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan: the slices' chains come out as 0 to 31
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_DOMAINS = clk:32:7 reg_clk:39:1
export SCAN_BLOCKS = u_slice0:0 u_slice1:8 u_slice2:16 u_slice3:24
export SCAN_EXCLUDE = *_sync.stage1*
export SCAN_RESETS = clk:rst_n:0 reg_clk:reg_rst_n:0

# Placement
# Each stack's beats run unbuffered on M7 over its slice, from the strip
# registers to the receive FIFO in the band.
export PRE_GLOBAL_PLACE_TCL = $(LONG_NETS_TCL)
export LONG_NETS = g_rx*u_rx.strip_data*
export LONG_NET_LAYERS = M7
export LONG_NET_ROUTE_LAYERS = M6-M7
export LONG_NET_DRIVER = BUFx12f_ASAP7_75t_R
export PLACE_DENSITY = 0.45
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/top_place_finish.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The slices' clock pins stay on the tree, which balances them against the
# insertion delay of the slice's timing view. The SRAMs come off it and hang
# on the tree afterwards, ahead of their input flops.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_enable -repair_clock_nets
export CTS_SKEW_LIMIT = 25
export CTS_SINK_SLEW_LIMIT = 60
export CLOCK_TREE_LIMITS_TCL ?= $(PROJECT_DIR)/tools/hooks/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_repair.tcl
export CLOCK_TREE_SDC = $(TOP_SDC)
export CLOCK_TREE_PORT = clk
export SRAM_MASTER = fakeram_256x128
export SRAM_CLOCK_PIN = clk
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_REACH = 30
export SRAM_CLOCK_FEED = 10
export SRAM_CLOCK_FEED_BUFFER = BUFx4f_ASAP7_75t_SL

# Global route
# The overflow that remains at the switch crossing and in the south strip
# lies within the router's reserve on every edge, so the route goes on to
# detailed routing, which judges it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export GLOBAL_ROUTE_TRACKS_TCL ?= $(PROJECT_DIR)/tools/hooks/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_HOLD_MARGIN = 10
export STRIP_CLOCK_TOLERANCE = 5
export STRIP_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export ROUTED_AREA_PER_PERIOD = 20
export LONG_WIRE_SLEW = 200
export LONG_WIRE_CHANNEL_REACH = 12
export LONG_WIRE_BLOCK = wse_slice
export LONG_WIRE_REPEATER = BUFx6f_ASAP7_75t_SL
export UNPAD_HOLD_MARGIN = 6
export LATE_PATH_ROUNDS = 3
export ENABLE_SLEW = 60
export ENABLE_BUFFER = BUFx6f_ASAP7_75t_SL
export PORT_CLOCK_TOLERANCE = 35
export PORT_CLOCK_BUFFER = BUFx2_ASAP7_75t_SL
export PORT_CLOCK_SIZES = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Last corrections on the open extractor's figures, which are sign-off's
include $(FLOW_DIR)/extract.mk
export REFERENCE_SETUP_MARGIN = 9
export GATE_CLOCK_BUFFER = BUFx2_ASAP7_75t_SL
export GATE_CLOCK_REACH = 30
export GATE_CLOCK_STEP = 8
export LATE_GATE_MOVES_TCL = $(FLOW_DIR)/scripts/late_gate_moves.tcl
export LATE_GATE_DETOUR = 40
