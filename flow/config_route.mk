include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The stock repair after the tree is skipped, because the port budgets count from the mean clock arrival at
# the registers, which the SDC can find only once the tree exists. clock_tree_finish.tcl reads the SDC again
# and then repairs.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The nets above the leaves get their wide rule after repair, since repair_timing on a tree built with rules
# stops (ODB-0445).
# Leaf clusters of up to 30 registers within 60 um leave one branch level fewer than the tree builder's own
# choice of 20 within 50 um (variant gate3). Clock buffers and gates are SLVT, which is faster than LVT at
# every stage and takes 1.6% of the cells.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
# SRAM clock pins are brought to 30 ps before the latest register, in the middle of the 60 ps over which
# clock_balance.tcl spreads the registers, so that skew over every sink stays that of the registers.
export DSC_SRAM_CLOCK_OFFSET = 30
# Global-route parasitics read up to 100 ps worse than the placement estimate that the repair after the
# tree sees (route-1, route-2), so that repair works to a setup margin.
export SETUP_SLACK_MARGIN = 30

# GLOBAL ROUTE
# Timing is not repaired after global routing. After the hold repair there (1,700 to 2,500 buffers) the
# incremental reroute ran for up to an hour in FastRoute's maze routing without finishing (runs grt-1 and
# route-1). Hold left by the routed wires is repaired by an ECO on the routed database instead.
# The clock layer range is kept in the database, where clock_tree_finish.tcl sets M5 to M7. Global routing
# applies it only to clock nets that clock no register, and leaf nets use the signal layers. ORFS
# reads MIN_CLK_ROUTING_LAYER only at the floorplan, so it is not set here.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_finish.tcl

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
# Setup and hold are repaired on the routed database with OpenRCX parasitics at both corners. Hold keeps
# 10 ps over the 8 ps uncertainty: 5 ps because flat timing of a block inside its top read 4 to 6 ps worse
# than the block alone, and 5 ps because the full reroute moved the worst hold endpoint of route-6 by 5.4 ps
# at FF. Setup keeps 15 ps: route-7's reroute took 5.8 ps from the worst path, and the repaired nets are
# timed on global-route estimates until they are extracted again. Slew and capacitance are repaired to 10%
# below their limits for the same reason. After the reroute, cells on paths below 3 ps become SLVT.
export ECO_SETUP_MARGIN = 15
export ECO_SWAP_MARGIN = 3
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# The Liberty's max_transition for data pins, the specification's clock slew limit (at the typical corner),
# and the buffer that takes the farther half of a data net over its slew target.
export ECO_SLEW_LIMIT = 320
export ECO_CLOCK_SLEW_LIMIT = 60
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
# Each round first brings early clock sinks back on the extracted parasitics (flow/eco_clock_balance.tcl):
# the fill port edges to within ECO_FILL_SPREAD_GOAL ps of each other, and every other sink to within
# ECO_CLOCK_SKEW_GOAL ps of the latest, against the own clock check's 20 and 80 ps. Route-13's routed clock
# wires left 29.8 and 88.6 ps.
export ECO_CLOCK_BALANCE = 1
export ECO_FILL_SPREAD_GOAL = 6
export ECO_CLOCK_SKEW_GOAL = 68
# The clock slew limit holds at the typical corner, so the ECO stage times that corner too. ECO_ROUND comes
# from the stage's command line.
ifneq ($(filter 5_4_eco_%,$(RUN_LOG_NAME_STEM)),)
export CORNERS = slow fast typical
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ECO_ROUND
endif

# FINISH
# No metal fill: the platform has no fill rules and its deck no density rule. Filler and decap cells close
# every row after detailed routing.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_finish.tcl
