include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The stock repair after the tree is skipped, because the port budgets count from the mean clock arrival at
# the registers, which the SDC can find only once the tree exists. clock_tree_finish.tcl reads the SDC again
# and then repairs.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk gets its own rule after repair, since repair_timing on a tree built with rules stops (ODB-0445).
# Leaf clusters of up to 30 registers within 60 um leave one branch level fewer than the tree builder's own
# choice of 20 within 50 um (variant gate3).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export DSC_SRAM_CLOCK_LEAD = 80
# Global-route parasitics read up to 100 ps worse than the placement estimate that the repair after the
# tree sees (route-1, route-2), so that repair works to a setup margin.
export SETUP_SLACK_MARGIN = 30

# GLOBAL ROUTE
# Timing is not repaired after global routing. After the hold repair there (1,700 to 2,500 buffers) the
# incremental reroute ran for up to an hour in FastRoute's maze routing without finishing (runs grt-1 and
# route-1). Hold left by the routed wires is repaired by an ECO on the routed database instead. The clock
# layer range comes from the floorplan (M4 to M7 for clock nets above the leaves).
export SKIP_INCREMENTAL_REPAIR = 1
# Clock nets may use M2 and M3 as the other nets do. Held to M4 and above as the platform sets them, short
# nets of the tag store and gather trees detoured around the crowded M4 there and read 50 to 70 ps slower
# than placed (run route-3).
export MIN_CLK_ROUTING_LAYER = M2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_finish.tcl

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
# Setup and hold are repaired on the routed database with OpenRCX parasitics at both corners. Hold keeps
# 10 ps over the 8 ps uncertainty: 5 ps because flat timing of a block inside its top read 4 to 6 ps worse
# than the block alone, and 5 ps because the full reroute moved the worst hold endpoint of route-6 by 5.4 ps
# at FF. Setup keeps 5 ps because the repaired nets are timed on global-route estimates until they are
# extracted again. Slew and capacitance are repaired to 10% below their limits for the same reason.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10

# FINISH
# No metal fill: the platform has no fill rules and its deck no density rule. Filler and decap cells close
# every row after detailed routing.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_finish.tcl
