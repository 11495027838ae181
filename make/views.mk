# HAND-OFF VIEWS
# The views come from the routed database. On a placed one, for a trial, run
#   make views-timing VIEWS_ODB=.../3_place.odb VIEWS_PARASITICS=estimated
# which writes everything but the GDS and its manifest, with placement parasitics and ideal clocks. Every
# session runs on one thread, so -j3 builds the three corners at once.
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extracted
VIEWS_CLOCKS ?= $(if $(filter extracted,$(VIEWS_PARASITICS)),propagated,ideal)
VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_RUN = openroad -no_init -no_splash -exit -threads 1
VIEWS_FORWARD := ring_clk_out=ring_clk_in

# ORIGIN
# Every view names the run and the commit that it comes from. The commit is the last one that changed an
# input of the database or of the views, not HEAD, so that records and the committed views can follow in
# later commits and a whole run at any of them builds the same files. views-commit refuses sources with
# uncommitted changes. A run built before its sources were committed thus takes the new commit, and only
# its headers are written again. The run name lives in make/ as well, so it is committed with the sources.
# A derivative level's own files are no input of dsc's views.
VIEWS_RUN_NAME_dsc := route-14
VIEWS_RUN_NAME_dsc8 := dsc8-4
VIEWS_RUN_NAME := $(VIEWS_RUN_NAME_$(LEVEL))
VIEWS_INPUTS := rtl constraints flow scripts make design.json \
    $(if $(filter dsc,$(LEVEL)),':(exclude)flow/dsc8',designs/$(LEVEL).json)
VIEWS_COMMIT_DIR := views$(if $(filter-out dsc,$(LEVEL)),/$(LEVEL))

# CORNER LIBRARIES
# The platform's lists, read from ORFS. The two SRAM macros have a typical view alone, which serves at
# every corner.
orfs_value = $(shell $(ORFS_BASE) print-$(1) 2>/dev/null | sed -n 's/^$(1): *//p')
views_macro_libs = $(call orfs_value,ADDITIONAL_LIBS)
views_libs_ss = $(call orfs_value,WC_NLDM_LIB_FILES) $(views_macro_libs)
views_libs_tt = $(call orfs_value,TC_NLDM_LIB_FILES) $(views_macro_libs)
views_libs_ff = $(call orfs_value,BC_NLDM_LIB_FILES) $(views_macro_libs)

# Runs a command with its output in a log, and shows the log's end if it fails.
define logged
	@mkdir -p $(VIEWS_DIR)/work
	@echo "views: $(2)"
	@$(1) > $(VIEWS_DIR)/work/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/work/$(2).log; echo "views: $(2) failed, log in $(VIEWS_DIR)/work/$(2).log"; exit 1; }
endef

# The settings are kept in a stamp that changes only with them, so that a new database or setting
# rewrites every view.
.PHONY: views-settings-force
views-settings-force:
$(VIEWS_DIR)/work/settings.txt: views-settings-force
	@mkdir -p $(@D)
	@echo "$(abspath $(VIEWS_ODB)) $(VIEWS_PARASITICS) $(VIEWS_CLOCKS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: settings changed"; fi

# A new commit or run name rewrites only the headers.
$(VIEWS_DIR)/work/origin.txt: views-settings-force
	@mkdir -p $(@D)
	@commit=$$(git log -1 --format=%H -- $(VIEWS_INPUTS) | cut -c1-7); \
	test -n "$$commit" || { echo "views: git names no commit of $(VIEWS_INPUTS)"; exit 1; }; \
	changes=$$(git status --porcelain -- $(VIEWS_INPUTS)); \
	{ echo "run $(VIEWS_RUN_NAME)"; \
	  echo "commit $$commit"; \
	  echo "date $$(git log -1 --format=%cI $$commit)"; \
	  echo "sources $$(test -z "$$changes" && echo committed || echo modified)"; \
	  echo "parasitics $(VIEWS_PARASITICS)"; \
	  echo "clocks $(VIEWS_CLOCKS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: origin is now $$(paste -s -d ' ' $@)"; fi

VIEWS_TIMING = dsc.lef dsc.v dsc.pins dsc_func.sdc dsc_shift.sdc \
    $(foreach corner,$(VIEWS_CORNERS),dsc_$(corner).lib dsc_$(corner)_early.lib dsc_$(corner).spef)

.PHONY: views views-timing
views: $(VIEWS_DIR)/manifest.txt views-timing
views-timing: $(addprefix $(VIEWS_DIR)/,$(VIEWS_TIMING)) $(VIEWS_DIR)/source.txt

# The flow's GDS holds the time of writing in its library and cell records, so it is written again without.
$(VIEWS_DIR)/dsc.gds: $(VIEWS_GDS) scripts/views_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views_gds.py $< $@

# The sessions write into work/, and each view gets its header on the way out.
$(VIEWS_DIR)/work/dsc.lef $(VIEWS_DIR)/work/dsc.v $(VIEWS_DIR)/work/dsc.pins &: $(VIEWS_ODB) $(VIEWS_DIR)/work/settings.txt scripts/views_block.tcl
	$(call logged,VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_RUN) scripts/views_block.tcl,block)

# MODELS AND PARASITICS
$(VIEWS_DIR)/work/dsc_model.sdc: constraints/dsc_func.sdc constraints/dsc.sdc scripts/views_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_sdc.py constraints/dsc_func.sdc $@

$(VIEWS_DIR)/work/dsc_%.lib $(VIEWS_DIR)/work/dsc_%_early.lib $(VIEWS_DIR)/work/dsc_%.spef: $(VIEWS_ODB) $(VIEWS_DIR)/work/settings.txt $(VIEWS_DIR)/work/dsc_model.sdc $(VIEWS_DIR)/work/dsc.pins scripts/views_corner.tcl scripts/views_input_slew.py scripts/views_loads.py scripts/views_liberty.py scripts/views_capacitance.py scripts/views_early.py
	@test -n "$(strip $(views_libs_$*))" || { echo "views: no libraries for corner $*"; exit 1; }
	$(call logged,VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(views_libs_$*)" VIEWS_SDC=$(VIEWS_DIR)/work/dsc_model.sdc VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CLOCKS=$(VIEWS_CLOCKS) VIEWS_PINS=$(VIEWS_DIR)/work/dsc.pins VIEWS_FORWARD=$(VIEWS_FORWARD) VIEWS_DIR=$(VIEWS_DIR) PYTHON=$(PYTHON) $(VIEWS_RUN) scripts/views_corner.tcl,corner_$*)
	$(PYTHON) scripts/views_liberty.py $(VIEWS_DIR)/work/dsc_$*_raw.lib $(VIEWS_DIR)/work/dsc_$*_arcs.lib $(VIEWS_FORWARD) $(VIEWS_CLOCKS) $(VIEWS_DIR)/work/dsc_$*_outputs.txt
	$(PYTHON) scripts/views_capacitance.py $(VIEWS_DIR)/work/dsc_$*_arcs.lib $(VIEWS_DIR)/work/dsc_$*_inputs.txt $(VIEWS_DIR)/work/dsc_$*.lib
	$(PYTHON) scripts/views_early.py $(VIEWS_DIR)/work/dsc_$*.lib $(VIEWS_DIR)/work/dsc_$*_early.txt $(VIEWS_DIR)/work/dsc_$*_early.lib dsc_$*_early

# The hand-off constraints of both modes, at the slow corner.
$(VIEWS_DIR)/work/dsc_func.sdc $(VIEWS_DIR)/work/dsc_shift.sdc: $(VIEWS_DIR)/work/dsc_%.sdc: $(VIEWS_DIR)/work/dsc_ss.spef constraints/dsc_%.sdc constraints/dsc.sdc scripts/views_mode_sdc.tcl
	$(call logged,VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$* VIEWS_LIBS="$(views_libs_ss)" VIEWS_SPEF=$< VIEWS_CLOCKS=$(VIEWS_CLOCKS) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_RUN) scripts/views_mode_sdc.tcl,sdc_$*)

# HEADERS
# The SPEF's date becomes that of the commit named, so that two builds of one database are equal.
$(addprefix $(VIEWS_DIR)/,$(VIEWS_TIMING)): $(VIEWS_DIR)/%: $(VIEWS_DIR)/work/% $(VIEWS_DIR)/work/origin.txt scripts/views_stamp.py
	$(PYTHON) scripts/views_stamp.py view $(VIEWS_DIR)/work/origin.txt $< $@

# MANIFEST
# The netlist, the GDS and the SPEF stay out of git under the project's rules, and the SPEF would be too
# large for it in any case (42 MB a corner on route-10's placed database, the netlist 7.7 MB). Their size
# and SHA-256 stand in the manifest, which is committed with the other views. The largest of those, a
# Liberty model, is about 0.4 MB, and all eleven come to 2.8 MB.
VIEWS_LISTED = dsc.gds dsc.v $(foreach corner,$(VIEWS_CORNERS),dsc_$(corner).spef)

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_LISTED)) $(VIEWS_DIR)/work/origin.txt scripts/views_stamp.py
	$(PYTHON) scripts/views_stamp.py manifest $(VIEWS_DIR)/work/origin.txt $@ $(addprefix $(VIEWS_DIR)/,$(VIEWS_LISTED))
	cat $@

# Where the views came from. The database is named relative to the checkout.
$(VIEWS_DIR)/source.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_TIMING)) $(VIEWS_DIR)/work/origin.txt
	{ echo "database $(patsubst $(CURDIR)/%,%,$(abspath $(VIEWS_ODB)))"; \
	  echo "sha256 $$(sha256sum $(VIEWS_ODB) | cut -c1-16)"; \
	  cat $(VIEWS_DIR)/work/origin.txt; } | awk '{ printf "%-10s %s\n", $$1, substr($$0, length($$1) + 2) }' > $@
	cat $@

# COMMITTED HAND-OFF
# views/ holds a copy of the views that a top reads, and the manifest of the rest. Only views of the final
# database with extracted parasitics and propagated clocks, built from committed sources, are copied. Every
# whole run builds the views again, and signoff's rebuilt check compares them with these.
VIEWS_COMMITTED = dsc.lef dsc.pins dsc_func.sdc dsc_shift.sdc manifest.txt \
    $(foreach corner,$(VIEWS_CORNERS),dsc_$(corner).lib dsc_$(corner)_early.lib)

.PHONY: views-commit
views-commit: views
	@test "$(abspath $(VIEWS_ODB)) $(abspath $(VIEWS_GDS)) $(VIEWS_PARASITICS) $(VIEWS_CLOCKS)" = "$(abspath $(FLOW_RESULTS)/6_final.odb) $(abspath $(FLOW_RESULTS)/6_final.gds) extracted propagated" \
	    || { echo "views-commit: these views are not of the flow's final database with extracted parasitics and propagated clocks"; exit 1; }
	@grep -qx "sources committed" $(VIEWS_DIR)/work/origin.txt \
	    || { echo "views-commit: $(VIEWS_INPUTS) have uncommitted changes, so no commit holds the sources of these views"; exit 1; }
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT_DIR)/
	git status --short $(VIEWS_COMMIT_DIR)

# TWO-INSTANCE COMPARISON
# Two abutted copies, timed with the Liberty models and flat with both netlists and their SPEF, must agree
# within 5 ps on every boundary path at each corner.
TWO_DIR := $(BUILD)/two_instance
TWO_RUN = sta -no_init -no_splash -exit
TWO_PROPAGATED = $(if $(filter propagated,$(VIEWS_CLOCKS)),1,0)

.PHONY: two-instance two-instance-case two-instance-spef-case
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(TWO_DIR)/dsc_pair_$(corner).spef)
two-instance: $(TWO_DIR)/compare.txt

$(TWO_DIR)/dsc_pair.v $(TWO_DIR)/dsc_pair.nets &: $(VIEWS_DIR)/dsc.v $(VIEWS_DIR)/dsc.pins scripts/two_instance_top.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/two_instance_top.py $(VIEWS_DIR)/dsc.v $(VIEWS_DIR)/dsc.pins $(TWO_DIR)/dsc_pair.v $(TWO_DIR)/dsc_pair.nets

$(TWO_DIR)/dsc_pair_%.spef: $(TWO_DIR)/dsc_pair.nets $(VIEWS_DIR)/dsc_%.spef scripts/two_instance_spef.py
	$(PYTHON) scripts/two_instance_spef.py $(VIEWS_DIR)/dsc_$*.spef $< $@

$(TWO_DIR)/%_model.txt: $(TWO_DIR)/dsc_pair.v $(VIEWS_DIR)/dsc_%.lib $(VIEWS_DIR)/dsc_%_early.lib scripts/two_instance.tcl scripts/two_instance.sdc
	$(call logged,PAIR_KIND=model PAIR_TOP=$< PAIR_MODEL=$(VIEWS_DIR)/dsc_$*.lib PAIR_MODEL_EARLY=$(VIEWS_DIR)/dsc_$*_early.lib PAIR_SLEWS=$(VIEWS_DIR)/work/dsc_$*_slews.tcl PAIR_PROPAGATED=$(TWO_PROPAGATED) PAIR_OUT=$@ $(TWO_RUN) scripts/two_instance.tcl,pair_$*_model)

$(TWO_DIR)/%_flat.txt: $(TWO_DIR)/dsc_pair.v $(TWO_DIR)/dsc_pair_%.spef $(VIEWS_DIR)/dsc.v $(VIEWS_DIR)/dsc_%.spef scripts/two_instance.tcl scripts/two_instance.sdc
	@test -n "$(strip $(views_libs_$*))" || { echo "views: no libraries for corner $*"; exit 1; }
	$(call logged,PAIR_KIND=flat PAIR_TOP=$< PAIR_LIBS="$(views_libs_$*)" PAIR_NETLIST=$(VIEWS_DIR)/dsc.v PAIR_SPEF=$(VIEWS_DIR)/dsc_$*.spef PAIR_TOP_SPEF=$(TWO_DIR)/dsc_pair_$*.spef PAIR_SLEWS=$(VIEWS_DIR)/work/dsc_$*_slews.tcl PAIR_PROPAGATED=$(TWO_PROPAGATED) PAIR_OUT=$@ $(TWO_RUN) scripts/two_instance.tcl,pair_$*_flat)

$(TWO_DIR)/compare.txt: $(foreach corner,$(VIEWS_CORNERS),$(TWO_DIR)/$(corner)_model.txt $(TWO_DIR)/$(corner)_flat.txt) scripts/two_instance_compare.py
	$(PYTHON) scripts/two_instance_compare.py $(foreach corner,$(VIEWS_CORNERS),$(corner) $(TWO_DIR)/$(corner)_model.txt $(TWO_DIR)/$(corner)_flat.txt) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Each bad view in tests/cases/two_instance must make the comparison fail on its own pin, and each bad
# block SPEF in tests/cases/two_instance_spef must stop the stitching of the top nets.
two-instance-spef-case:
	$(PYTHON) scripts/two_instance_spef_cases.py tests/cases/two_instance_spef

two-instance-case: two-instance-spef-case $(TWO_DIR)/dsc_pair.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dsc_$(corner).lib $(TWO_DIR)/$(corner)_flat.txt)
	$(PYTHON) scripts/two_instance_cases.py tests/cases/two_instance $(VIEWS_DIR) $(TWO_DIR) $(TWO_PROPAGATED)
