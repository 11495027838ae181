# OWN CHECKS ON THE LAYOUT
# Targets of the specification that signoff does not judge, on the routed database. The floorplan check runs
# again here, so that pin twins, outline and scan chains are held on the final layout too.
OWN_ODB ?= $(FLOW_RESULTS)/6_final.odb
OWN_FLOORPLAN_ODB = $(dir $(OWN_ODB))2_1_floorplan.odb
OWN_CHECKS = vt_mix pass_through clock_tree floorplan
OWN_CASES = $(sort $(wildcard tests/cases/checks/*.tcl)) tests/cases/flow/pin_twin_moved.tcl
OWN_LOGS = $(BUILD)/checks

.PHONY: own-checks own-checks-cases
own-checks:
	@mkdir -p $(OWN_LOGS)
	@for file in $(OWN_ODB) $(OWN_FLOORPLAN_ODB); do test -f $$file || { echo "own-checks: $$file is missing"; exit 1; }; done
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    CHECK_ODB=$(OWN_ODB) PLACED_ODB=$(OWN_ODB) FLOORPLAN_ODB=$(OWN_FLOORPLAN_ODB) CHECK_WORK=$(OWN_LOGS) FLOW_CONFIG="$(FLOW_SETTINGS)" \
	        $(FLOW_CHECK) scripts/check_$$check.tcl > $(OWN_LOGS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    grep -E '^(FIGURE|FAIL)' $(OWN_LOGS)/$$check.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks on $(OWN_ODB) failed:$$failed"; exit 1; fi; \
	echo "own-checks on $(OWN_ODB): all passed"

# Every case in tests/cases/checks, and the moved pin twin, must make its check fail on a copy of OWN_ODB.
own-checks-cases:
	CHECK_WORK=$(OWN_LOGS) CASES_WORK=$(OWN_LOGS)/cases FLOW_CONFIG="$(FLOW_SETTINGS)" tclsh scripts/check_own_cases.tcl $(OWN_ODB) $(OWN_CASES)
