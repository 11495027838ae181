export DESIGN_NAME = dsc
export DESIGN_NICKNAME = dsc
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
MACRO_DIR = $(PLATFORM_DIR)

# SOURCES
# The bench models of the two macros stay out: synthesis takes the platform's views.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(PROJECT_DIR)/design.json"))["files"] if not f.startswith("tb/")))' 2>/dev/null)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/dsc.sdc
export DSC_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef \
                         $(MACRO_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# abc maps to this target with no clock-to-output, setup, uncertainty, derate or wire, and at the full
# 1000 ps it traded the Kogge-Stone adders for ripple chains that missed after placement.
export ABC_CLOCK_PERIOD_IN_PS = 750
export ADDER_MAP_FILE :=
# No FSM recoding, so that every register keeps its RTL encoding and pairs with the RTL in sign-off.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl

# FLOORPLAN
# From scripts/die_size.py on the synthesized netlist: 1.4:1, 54% of the core taken by cells (after the
# scan swap) and macros, 2.16 um between die and core edges.
export DIE_AREA = 0 0 206.388 147.420
export CORE_AREA = 2.16 2.16 204.228 145.260
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export DSC_KEEP_OUT = 2.16
export MACRO_ROWS_HALO_X = $(DSC_KEEP_OUT)
export MACRO_ROWS_HALO_Y = $(DSC_KEEP_OUT)
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_fences.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_supplies.tcl
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
