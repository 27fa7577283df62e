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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/wse_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/wse_slice_fast.lib

# Floorplan: four slices in a row over the south strip, the band above
include $(FLOW_DIR)/wse_slice/outline.mk
export SLICE_GAP = 12.000
export SLICE_END_GAP = 6.000
export SOUTH_STRIP = 10.240
export BAND_HEIGHT ?= 117.000
export TOP_WIDTH := $(shell echo "4 * $(SLICE_WIDTH) + 3 * $(SLICE_GAP) + 2 * $(SLICE_END_GAP)" | bc)
export TOP_HEIGHT := $(shell echo "x = $(SOUTH_STRIP) + $(SLICE_HEIGHT) + $(BAND_HEIGHT); scale = 0; (x / 0.27 + 1) * 0.27" | bc -l)
export DIE_AREA := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := 0.540 0.540 $(shell echo "$(TOP_WIDTH) - 0.540" | bc) $(shell echo "$(TOP_HEIGHT) - 0.540" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/top_regions.tcl
export RECEIVE_REGION = 80 30
export SWITCH_REGION = 100 35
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
export PLACE_DENSITY = 0.45
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/top_place_finish.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
