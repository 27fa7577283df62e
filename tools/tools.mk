# Tool commands and settings

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD_GUI ?= openroad

# Name the layout tool for the rest of the build
LAYOUT_TOOL := $(LAYPNR)

# Run the stock flow on the layout tool
export OPENROAD_EXE := $(LAYPNR)
export PNR_TOOL := laypnr

# Have every step aim at sign-off's timing
export PNR_AIM ?= 1
export PNR_EFFORT ?= normal

# Run a bench in the simulator, in four states
# $(1) file list, $(2) top, $(3) seed, $(4) plusargs
SIMULATOR ?= poppy
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --timescale 1ps/1ps $(4)

# Synthesize one level with the project's script
# $(1) top, $(2) file list, $(3) SDC, $(4) output folder, $(5) parameters, $(6) black boxes, $(7) macro Liberty
define synthesize
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_PARAMS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_MACRO_LIBS="$(7)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
	grep -E "^synthesis:|FLOW-040" $(4)/synth.log
endef

# Hooks that use the layout tool's own commands
export LONG_NETS_TCL := $(PROJECT_DIR)/tools/hooks/long_nets.tcl
export NOISE_CURES_TCL := $(PROJECT_DIR)/tools/hooks/noise_cures.tcl
export ROUTED_REPAIR_TCL := $(PROJECT_DIR)/tools/hooks/routed_repair.tcl
export LONG_NET_ROUTES_TCL := $(PROJECT_DIR)/tools/hooks/long_net_routes.tcl
export STRIP_CLOCK_TCL := $(PROJECT_DIR)/tools/hooks/strip_clock.tcl
export LONG_WIRE_REPEATERS_TCL := $(PROJECT_DIR)/tools/hooks/long_wire_repeaters.tcl
export LATE_PATH_FIXES_TCL := $(PROJECT_DIR)/tools/hooks/late_path_fixes.tcl
export PORT_CLOCK_TCL := $(PROJECT_DIR)/tools/hooks/port_clock.tcl
export REFERENCE_VIEW_TCL := $(PROJECT_DIR)/tools/hooks/reference_view.tcl
export ECO_NETLIST_TCL := $(PROJECT_DIR)/tools/hooks/eco_netlist.tcl
