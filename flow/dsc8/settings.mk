# Settings of the derivative dsc8 that differ from dsc's. Each section enters the hash of its own stage
# (flow/flow.mk: SYNTHESIS by the settings that synthesis reads, then FLOORPLAN, PLACEMENT, CLOCK TREE, GLOBAL
# ROUTE, DETAILED ROUTE, ECO and FINISH), so a change here redoes that stage and those after it.

# SYNTHESIS
# Eight range-tap lanes, chosen by the define that the package reads (design description designs/dsc8.json).
export VERILOG_DEFINES = -DDSC_RANGE_LANES=8

# FLOORPLAN
# From scripts/die_size.py on dsc8's synthesized netlist: 1.4:1, 54% of the core taken by cells (after the
# scan swap) and macros, 2.16 um between die and core edges.
export DIE_AREA = 0 0 212.058 151.470
export CORE_AREA = 2.16 2.16 209.898 149.310
# The bank columns and the weight table are placed for eight range lanes (flow/dsc8/macros.tcl).
export MACRO_PLACEMENT_TCL = $(DSC8_FLOW_DIR)macros.tcl

# ECO
# No clock balance on the routed database: dsc8-4's routed clock met the own clock check as the clock tree
# stage left it (skew 62.1 ps, fill port spread 8.8 ps), and its ECO rounds run as they did for that layout.
export ECO_CLOCK_BALANCE = 0
