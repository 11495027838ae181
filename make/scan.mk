# CELL MODELS
# A run-time copy of the platform's cell models under all three Vt suffixes, for zero-delay simulation. The
# timing section of each cell goes, with its specify block and the gates that only feed timing checks, and the
# delayed copies of the inputs that the checks drove become plain copies. This shortens a shift by about a
# quarter. Flops get 20 ps from clock to output, because the clock tree has no delay here and a
# flop behind more buffers would otherwise take its neighbour's new value.
CELL_SOURCES = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
CELL_MODELS = build/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_SOURCES) make/scan.mk
	test -n "$(CELL_SOURCES)"
	mkdir -p $(@D)
	for vt in R L SL; do \
	    sed -e '/^\s*\/\/ Timing$$/,/^\s*endspecify$$/d' \
	        -e '/^\s*wire delayed_[A-Za-z0-9]*[,;]/ s/delayed_\([A-Za-z0-9]*\)\([,;]\)/delayed_\1 = \1\2/g' \
	        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.02) (QN, int_fwire_IQN);/' $(CELL_SOURCES); \
	done > $@.new
	! grep -q -e specify -e '$$setuphold' $@.new
	test $$(grep -c '^module' $@.new) = $$(( 3 * $$(cat $(CELL_SOURCES) | grep -c '^module') ))
	mv $@.new $@

# RESET CHECK
# RESET_REPLACE names RTL files that stand in for the design files declaring the same modules.
RESET_REPLACE ?=

.PHONY: reset-check reset-check-cases
reset-check: $(CELL_MODELS)
	tclsh scripts/reset_check.tcl $(BUILD)/reset $(CELL_MODELS) $(RESET_REPLACE)

# Every bad RTL file under tests/cases/reset must make the check fail with the words on its expect line.
reset-check-cases: $(CELL_MODELS)
	@missed=0; \
	for case in tests/cases/reset/*.sv; do \
	    name=$$(basename $$case .sv); \
	    expect=$$(sed -n 's|^// expect: ||p' $$case); \
	    test -n "$$expect"; \
	    if tclsh scripts/reset_check.tcl $(BUILD)/reset/$$name $(CELL_MODELS) $$case > $(BUILD)/reset/$$name.out 2>&1; then \
	        echo "MISSED  $$name: the check passed"; missed=1; \
	    elif line=$$(grep -m1 "FAIL.*$$expect" $(BUILD)/reset/$$name.out); then \
	        echo "caught  $$name: $$line"; \
	    else \
	        echo "MISSED  $$name: no failure naming $$expect (see $(BUILD)/reset/$$name.out)"; missed=1; \
	    fi; \
	done; \
	test $$missed = 0

# SCAN FLUSH
# The chain report is the one that the stitch wrote beside the databases of the run.
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt

.PHONY: scan-flush scan-flush-cases
scan-flush: $(CELL_MODELS)
	tclsh scripts/scan_flush.tcl $(BUILD)/scan $(SCAN_ODB) $(SCAN_CHAINS) $(CELL_MODELS)

# Every script under tests/cases/scan damages a copy of the database, which must then fail with the words on
# its expect line. The chain report stays that of the undamaged database.
scan-flush-cases: $(CELL_MODELS)
	@missed=0; \
	for case in tests/cases/scan/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    work=$(BUILD)/scan/cases/$$name; \
	    expect=$$(sed -n 's|^# expect: ||p' $$case); \
	    test -n "$$expect"; \
	    mkdir -p $$work; \
	    printf 'read_db %s\nsource %s\nwrite_db %s\n' $(SCAN_ODB) $$case $$work/damaged.odb > $$work/damage.tcl; \
	    openroad -no_init -no_splash -exit $$work/damage.tcl > $$work/damage.log 2>&1; \
	    if tclsh scripts/scan_flush.tcl $$work $$work/damaged.odb $(SCAN_CHAINS) $(CELL_MODELS) > $$work/flush.out 2>&1; then \
	        echo "MISSED  $$name: the check passed"; missed=1; \
	    elif line=$$(grep -m1 -F "$$expect" $$work/flush.out); then \
	        echo "caught  $$name: $$line"; \
	    else \
	        echo "MISSED  $$name: no line with '$$expect' (see $$work/flush.out)"; missed=1; \
	    fi; \
	done; \
	test $$missed = 0
