# DRC STAND-IN
# signoff's drc check runs the platform's ASAP7 KLayout deck on a draw of the die's windows that never
# reaches some of them (over the bank macros and at the die corners). The stand-in runs the same deck on
# each window that none of the level's passed seeds drew (specification, section "DRC over the whole die").
# DRC_SEEDS_<level> are the seeds whose `signoff run --only drc --seed N` passed on the level's layout, listed in
# runs/drc-seeds.txt, and DRC_WINDOWS_<level> the windows that each seed draws, from scripts/drc_windows.py on
# their window files. Both follow the layout, so they stay out of the flow's inputs.
DRC_SEEDS_FILE = runs/drc-seeds.txt
DRC_SEEDS_dsc := $(shell sed -n 's/^dsc: *//p' $(DRC_SEEDS_FILE))
DRC_WINDOWS_dsc := runs/drc-windows.csv
DRC_SEEDS_dsc8 := $(shell sed -n 's/^dsc8: *//p' $(DRC_SEEDS_FILE))
DRC_WINDOWS_dsc8 := runs/drc-windows-dsc8.csv
# The bad input of the cases: two M5 wires 10 nm apart over bank 1, in window 9,5 of both levels, which none of
# seeds 1 to 40 draws on the current layouts (runs/drc-windows.csv, runs/drc-windows-dsc8.csv). A spot in a window
# that a listed seed draws is refused by the stand-in, which checks only the windows that no listed seed drew.
DRC_CASE_AT_dsc := 92.5 53.0
DRC_CASE_AT_dsc8 := 92.5 53.0

DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_GDS ?= $(FLOW_RESULTS)/6_final.gds
DRC_ODB ?= $(FLOW_RESULTS)/6_final.odb
DRC_WORK = $(BUILD)/drc_standin
DRC_JOBS ?= 12
DRC_STANDIN = $(PYTHON_EXE) scripts/drc_standin.py --deck $(DRC_DECK) --windows $(DRC_WINDOWS_$(LEVEL)) \
    --seeds "$(DRC_SEEDS_$(LEVEL))" --stock scripts/drc_stock_rules.txt --pins $(DRC_WORK)/pins.csv

.PHONY: drc-standin drc-standin-cases drc-standin-pins
drc-standin drc-standin-cases: drc-standin-pins
drc-standin-pins: finish
	@test -n "$(PYTHON_EXE)" || { echo "drc-standin: PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	@test -n "$(DRC_SEEDS_$(LEVEL))" || { echo "drc-standin: no seeds are listed for level $(LEVEL)"; exit 1; }
	mkdir -p $(DRC_WORK)
	openroad -python -exit scripts/drc_standin_pins.py $(DRC_ODB) $(DRC_WORK)/pins.csv > $(DRC_WORK)/pins.log 2>&1 \
	    || { tail -5 $(DRC_WORK)/pins.log; exit 1; }

drc-standin:
	$(DRC_STANDIN) --gds $(DRC_GDS) --jobs $(DRC_JOBS) --out $(DRC_WORK)/die

# The stand-in must fail on the bad input, and name the rule that was broken.
drc-standin-cases:
	mkdir -p $(DRC_WORK)/cases
	$(PYTHON_EXE) tests/cases/drc/m5_spacing.py $(DRC_GDS) $(DRC_WORK)/cases/m5_spacing.gds $(DRC_CASE_AT_$(LEVEL))
	window=$$($(PYTHON_EXE) scripts/drc_standin.py --window-of $(DRC_GDS) $(DRC_CASE_AT_$(LEVEL))); \
	if $(DRC_STANDIN) --gds $(DRC_WORK)/cases/m5_spacing.gds --jobs 1 --only "$$window" --out $(DRC_WORK)/cases/out \
	    > $(DRC_WORK)/cases/m5_spacing.log 2>&1; then \
	    echo "drc-standin-cases: the stand-in passed the GDS with an M5 spacing violation"; exit 1; fi; \
	grep -q "^FAIL rule M5.S.1:" $(DRC_WORK)/cases/m5_spacing.log \
	    || { echo "drc-standin-cases: the stand-in failed without naming M5.S.1"; tail -5 $(DRC_WORK)/cases/m5_spacing.log; exit 1; }; \
	$(DRC_STANDIN) --gds $(DRC_GDS) --jobs 1 --only "$$window" --out $(DRC_WORK)/cases/real > $(DRC_WORK)/cases/real.log 2>&1 \
	    || { echo "drc-standin-cases: window $$window of the real GDS fails"; tail -5 $(DRC_WORK)/cases/real.log; exit 1; }; \
	echo "drc-standin-cases: M5.S.1 over bank 1 (window $$window) fails the stand-in; the same window of the real GDS passes"
