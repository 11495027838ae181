# LOCATIONS
# A derivative level has its own variant and build folder, and its settings in flow/LEVEL/settings.mk, which
# its config.mk and config_route.mk read after dsc's.
FLOW_VARIANT ?= $(if $(filter dsc,$(LEVEL)),base,$(LEVEL))
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_CONFIG_DIR := flow$(if $(filter-out dsc,$(LEVEL)),/$(LEVEL))
FLOW_LEVEL_FILES := $(if $(filter-out dsc,$(LEVEL)),$(sort $(wildcard flow/$(LEVEL)/*)))
FLOW_LEVEL_SETTINGS := $(filter %/settings.mk,$(FLOW_LEVEL_FILES))
FLOW_SETTINGS := flow/config.mk $(FLOW_LEVEL_SETTINGS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dsc/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dsc/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
PLACE_CHECKED = $(FLOW_STAMPS)/place.checked
FLOW_SDC = constraints/dsc.sdc
FLOW_CHECK = openroad -no_init -no_splash -exit -threads 4

# ORFS
# ORFS runs the steps of a stage as goals of one call, which a parallel make would start together, so it
# always gets one job.
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 and DFFLQx4 have
# Q outputs and no scan twin, and would otherwise take most flops.
# Synthesis maps to LVT alone, so that RVT and SLVT enter only where repair asks for them (SLVT is limited
# to 28% of the cells, and ABC would take it freely).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
# Thread counts are pinned, because the placer and the router give other results at another count: four
# up to placement, twelve from the clock tree on. dsc8 routes on eight, so that it can run beside dsc.
FLOW_CORES := 4
ROUTE_CORES := $(if $(filter dsc,$(LEVEL)),12,8)
ORFS_BASE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(FLOW_CORES) $(if $(DESIGN_FILES),DESIGN_FILES="$(DESIGN_FILES)")
ORFS = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Settings from the clock tree on stand in config_route.mk, which includes config.mk, so that a change
# there never redoes a placement. These stages run on ROUTE_CORES threads.
ORFS_ROUTE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG_DIR)/config_route.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(ROUTE_CORES) $(if $(DESIGN_FILES),DESIGN_FILES="$(DESIGN_FILES)") DONT_USE_CELLS="$(FLOW_DONT_USE)"

# INPUTS BY STAGE
# A stage is redone when the content of its inputs changes. Each stamp holds a hash of the inputs and of
# the stamp before it, and is rewritten only when that hash changes. Paths enter the hash relative to the
# checkout, so that a build copied from another checkout of the same files keeps its stamps. Synthesis sees only its own settings and
# the RTL files, and the SDC enters at the floorplan, so neither a bench change, a new constraint nor a
# placement setting resynthesizes.
FLOW_RTL = $(if $(DESIGN_FILES),$(DESIGN_FILES),$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("tb/")))'))
SYNTH_SETTINGS = ^export (DESIGN_|PLATFORM|VERILOG_|ADDITIONAL_LIBS|CORNER |ASAP7_USE_VT|SYNTH_|ABC_|ADDER_)
FLOORPLAN_INPUTS = flow/config.mk flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_SDC) \
    $(filter-out %/settings.mk,$(FLOW_LEVEL_FILES))
PLACE_INPUTS = flow/config.mk flow/port_fences.tcl flow/scan_stitch.tcl flow/place_supplies.tcl scripts/check_place.tcl
CTS_INPUTS = flow/clock_tree_prepare.tcl flow/clock_gates.tcl flow/clock_tree_finish.tcl flow/clock_trunk.tcl flow/clock_balance.tcl \
    flow/stage_report.tcl
GRT_INPUTS = flow/global_route_finish.tcl flow/stage_report.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_split.tcl flow/eco_clock_balance.tcl flow/net_names.tcl flow/stage_report.tcl
SWAP_INPUTS = flow/hold_swap.tcl flow/eco_split.tcl
FINISH_INPUTS = flow/final_report_prepare.tcl flow/net_names.tcl flow/final_report_finish.tcl flow/stage_report.tcl

# Each later stage hashes only its own section of config_route.mk, and of a level's settings.mk, whose
# floorplan and placement sections enter those stages.
route_settings = awk '/^\# [A-Z ]+$$/ {on = ($$0 == "\# $(1)")} on' flow/config_route.mk $(FLOW_LEVEL_SETTINGS)
level_settings = $(if $(FLOW_LEVEL_SETTINGS),awk '/^\# [A-Z ]+$$/ {on = ($$0 == "\# $(1)")} on' $(FLOW_LEVEL_SETTINGS),true)

define stage_hash
	@mkdir -p $(@D)
	@{ echo "$(FLOW_SYNTH_DONT_USE) $(DESIGN_FILES)"; $(1); } | sed 's|$(CURDIR)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-hash-force
flow-hash-force:

$(FLOW_STAMPS)/synth.hash: flow-hash-force
	$(call stage_hash,cat $(FLOW_SETTINGS) | grep -E '$(SYNTH_SETTINGS)'; sha256sum $(FLOW_RTL) flow/synth_canonicalize.tcl)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_RESULTS)/1_synth.odb flow-hash-force
	$(call stage_hash,$(call level_settings,FLOORPLAN); sha256sum $(FLOORPLAN_INPUTS) $(FLOW_STAMPS)/synth.hash $(FLOW_RESULTS)/1_2_yosys.v)

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash flow-hash-force
	$(call stage_hash,$(call level_settings,PLACEMENT); sha256sum $(PLACE_INPUTS) $(FLOW_STAMPS)/floorplan.hash)

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.hash flow-hash-force
	$(call stage_hash,$(call route_settings,CLOCK TREE); sha256sum $(CTS_INPUTS) $(FLOW_STAMPS)/place.hash)

$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.hash flow-hash-force
	$(call stage_hash,$(call route_settings,GLOBAL ROUTE); sha256sum $(GRT_INPUTS) $(FLOW_STAMPS)/cts.hash)

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/grt.hash flow-hash-force
	$(call stage_hash,$(call route_settings,DETAILED ROUTE); sha256sum $(FLOW_STAMPS)/grt.hash)

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/route.hash flow-hash-force
	$(call stage_hash,$(call route_settings,ECO); echo "rounds $(ECO_ROUNDS)"; sha256sum $(ECO_INPUTS) $(FLOW_STAMPS)/route.hash)

$(FLOW_STAMPS)/swap.hash: $(FLOW_STAMPS)/eco.hash flow-hash-force
	$(call stage_hash,sha256sum $(SWAP_INPUTS) $(FLOW_STAMPS)/eco.hash)

$(FLOW_STAMPS)/finish.hash: $(FLOW_STAMPS)/swap.hash flow-hash-force
	$(call stage_hash,$(call route_settings,FINISH); sha256sum $(FINISH_INPUTS) $(FLOW_STAMPS)/swap.hash)

# STAGES
# The floorplan takes the SDC afresh, in place of the copy that synthesis made.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	rm -f $@
	$(ORFS_BASE) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" clean_synth synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash
	rm -f $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

$(PLACED_ODB): $(FLOW_STAMPS)/place.hash | $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $@ $(PLACE_CHECKED)
	$(ORFS) do-place

# A placed database that fails check_place is renamed, so that the next run starts again.
$(PLACE_CHECKED): $(PLACED_ODB)
	PLACED_ODB=$< FLOW_SDC=$(FLOW_SDC) $(FLOW_CHECK) scripts/check_place.tcl || { mv $< $(<:.odb=-failed.odb); exit 1; }
	touch $@

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash | $(PLACE_CHECKED)
	rm -f $@
	$(ORFS_ROUTE) do-cts

# Global routing repairs antennas after its timing repair.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.hash | $(FLOW_RESULTS)/4_cts.odb
	rm -f $@
	$(ORFS_ROUTE) do-5_1_grt

# Detailed routing, then filler cells.
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.hash | $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $@
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell

# Timing repair on the routed database, in rounds that each end with a full reroute and extraction. ORFS
# runs eco.tcl with its own environment and scripts. Another round follows while the last one leaves a setup,
# hold or slew miss on its extracted parasitics, up to ECO_ROUNDS, and the last round's database is the
# stage's result.
ECO_ROUNDS := 3
$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc &: $(FLOW_STAMPS)/eco.hash | $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_4_eco_*
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round ECO_ROUND=$$round; \
	    test -s $(FLOW_RESULTS)/5_4_eco_$$round.odb; \
	    test -s $(FLOW_RESULTS)/5_4_eco_$$round.sdc; \
	    cat $(FLOW_RESULTS)/5_4_eco_$$round.misses; \
	    last=$$round; \
	    if grep -q '^misses: none' $(FLOW_RESULTS)/5_4_eco_$$round.misses; then break; fi; \
	done; \
	cp $(FLOW_RESULTS)/5_4_eco_$$last.sdc $(FLOW_RESULTS)/5_4_eco.sdc; \
	cp $(FLOW_RESULTS)/5_4_eco_$$last.odb $(FLOW_RESULTS)/5_4_eco.odb

# Hold left by the last round's reroute is mended by threshold swaps, which need no routing.
$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc &: $(FLOW_STAMPS)/swap.hash | $(FLOW_RESULTS)/5_4_eco.odb
	rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/hold_swap.tcl RUN_LOG_NAME_STEM=5_5_hold_swap
	test -s $(FLOW_RESULTS)/5_route.odb
	test -s $(FLOW_RESULTS)/5_route.sdc

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds &: $(FLOW_STAMPS)/finish.hash | $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
	$(ORFS_ROUTE) do-finish do-gds

.PHONY: synth floorplan place cts grt route eco finish
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACE_CHECKED)
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds

# CHECKS
# check_place fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, and runs after every placement too (make place). check_floorplan holds the placed design
# to the floorplan and scan targets, and the early sign-off holds its constraints and taps.
.PHONY: check-place check-floorplan early check-flow-cases
check-place: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) FLOW_SDC=$(FLOW_SDC) $(FLOW_CHECK) scripts/check_place.tcl

check-floorplan: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb FLOW_CONFIG="$(FLOW_SETTINGS)" $(FLOW_CHECK) scripts/check_floorplan.tcl

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) --early $(PLACED_ODB) -j $(JOBS) --out $(BUILD)/signoff/early

# Every bad input in tests/cases/flow must make its check fail.
check-flow-cases: $(PLACED_ODB)
	CASES_WORK=$(BUILD)/flow/cases tclsh scripts/check_flow_cases.tcl $(FLOW_RESULTS) $(FLOW_SDC)

# PICTURE
.PHONY: flow-picture routed-picture
flow-picture: $(FLOW_REPORTS)/placed.png
routed-picture: $(FLOW_REPORTS)/routed.png
$(FLOW_REPORTS)/placed.png: $(PLACED_ODB) scripts/layout_boxes.tcl scripts/layout_picture.py
	PLACED_ODB=$(PLACED_ODB) BOXES=$(FLOW_REPORTS)/placed_boxes.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_REPORTS)/placed_boxes.txt $@
$(FLOW_REPORTS)/routed.png: $(FLOW_RESULTS)/6_final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PLACED_ODB=$< BOXES=$(FLOW_REPORTS)/routed_boxes.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_REPORTS)/routed_boxes.txt $@
