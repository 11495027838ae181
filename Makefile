SHELL := bash
.SHELLFLAGS := -euo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
# LEVEL names the macro: dsc at four range lanes, or the derivative dsc8 at eight. dsc builds in build/,
# every other level in build/LEVEL/, so that one level's runs never touch another's files.
LEVEL ?= dsc
CONFIG := signoff/$(LEVEL).toml
BUILD := build$(if $(filter-out dsc,$(LEVEL)),/$(LEVEL))
JOBS ?= $(shell nproc)

.PHONY: all test vectors model-check bench bench-dsc8 function early signoff signoff-run clean unit-cells

all: test

# VECTORS
vectors:
	$(PYTHON) model/gen_vectors.py

model-check:
	$(PYTHON) model/dsc_model.py --selftest
	$(PYTHON) model/gen_vectors.py --check

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

# At low priority, so that it takes only the cores that the flow beside it in make test leaves free.
function:
	nice -n 10 $(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/function

# The derivative's lock, design description and bench, on the same RTL at eight range lanes.
bench-dsc8:
	$(SIGNOFF) run signoff/dsc8.toml --only lock,design,bench -j $(JOBS) --out build/dsc8/signoff/bench

# SIZE BY LANE COUNT
UNIT_LANES := 4 8 16

unit-cells:
	mkdir -p build/units
	for lanes in $(UNIT_LANES); do RANGE_LANES=$$lanes OUT=build/units/n$$lanes TMPDIR=/tmp yosys -q -c scripts/unit_cells.tcl > build/units/n$$lanes.log 2>&1 & done; wait
	$(PYTHON) scripts/unit_cells_table.py $(foreach lanes,$(UNIT_LANES),$(lanes)=build/units/n$(lanes)/cells.txt)

# CI
# The function runs and the flow share no files, so they run side by side. The placement check, the
# floorplan check and the early run then start together on the placed database.
TEST_GOALS := model-check function bench-dsc8 reset-sweep reset-sweep-cases place check-floorplan early

test:
	$(MAKE) --no-print-directory -j $(words $(TEST_GOALS)) --output-sync=target $(TEST_GOALS)

# SIGN-OFF
# Rebuilds the layout through GDS, runs the sign-off command on it and then every own check. Run with -k to
# see every miss in one pass.
signoff: signoff-run own-checks scan-flush reset-check views two-instance drc-standin drc-standin-cases

# SIGNOFF_FLAGS=--record writes runs/signoff.csv. signoff refuses --release in the same run, since a release
# compares its figures with that record, so the release is a later run of its own. The views are built
# first, because signoff compares them with the committed ones in views/.
SIGNOFF_FLAGS ?=
signoff-run: finish views
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(LEVEL)

own-checks scan-flush views: finish

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

include flow/flow.mk
-include formal/model.mk
include make/scan.mk
include make/views.mk
include make/checks.mk
include make/drc.mk
include make/reset_sweep.mk
