# Settings of the derivative dsc8 that differ from dsc's. Each section is hashed with the stage of dsc's
# section of the same name (flow/flow.mk), so a change here redoes only that stage and those after it.

# SYNTHESIS
# Eight range-tap lanes, chosen by the define that the package reads (design description designs/dsc8.json).
export VERILOG_DEFINES = -DDSC_RANGE_LANES=8

# FLOORPLAN
# A trial outline until scripts/die_size.py has sized dsc8's own netlist.
export DIE_AREA = 0 0 212.058 151.470
export CORE_AREA = 2.16 2.16 209.898 149.310
