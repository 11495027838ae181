# RESET SWEEP
# Short rst_n pulses at every position of a core command handshake (tb/dsc_reset_sweep_tb.sv), on the RTL of
# dsc; the ring core is the same RTL at every level. SWEEP_REPLACE names an RTL file that stands in for the
# design file of the same name.
SWEEP_REPLACE ?=
SWEEP_WORK = $(BUILD)/reset_sweep/$(if $(SWEEP_REPLACE),$(basename $(notdir $(SWEEP_REPLACE))),rtl)
# A design file that declares a module of SWEEP_REPLACE is left out.
SWEEP_RTL = $(shell python3 -c 'import json, re, sys; declared = lambda f: set(re.findall(r"^module\s+(\w+)", open(f).read(), re.M)); cases = sys.argv[1:]; modules = set().union(*map(declared, cases)); print(" ".join([f for f in json.load(open("design.json"))["files"] if not declared(f) & modules] + cases))' $(SWEEP_REPLACE))
SWEEP_FILES = $(SWEEP_RTL) $(CELL_MODELS) tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/dsc_tb_ring.sv tb/dsc_reset_sweep_tb.sv

.PHONY: reset-sweep reset-sweep-cases
reset-sweep: $(CELL_MODELS)
	@rm -rf $(SWEEP_WORK) && mkdir -p $(SWEEP_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dsc_reset_sweep_tb -j 4 \
	    -Mdir $(SWEEP_WORK)/obj $(SWEEP_FILES) > $(SWEEP_WORK)/build.log 2>&1 || { tail -20 $(SWEEP_WORK)/build.log; exit 1; }
	$(SWEEP_WORK)/obj/Vdsc_reset_sweep_tb > $(SWEEP_WORK)/run.log 2>&1 || true
	@grep '^reset_sweep:' $(SWEEP_WORK)/run.log | tail -22
	@grep -qx 'reset_sweep: PASS' $(SWEEP_WORK)/run.log

# Every bad RTL file under tests/cases/reset_sweep must make the sweep fail with the words on its expect line.
reset-sweep-cases: $(CELL_MODELS)
	@mkdir -p $(BUILD)/reset_sweep; missed=0; \
	for case in tests/cases/reset_sweep/*.sv; do \
	    name=$$(basename $$case .sv); \
	    expect=$$(sed -n 's|^// expect: ||p' $$case); \
	    test -n "$$expect"; \
	    if $(MAKE) --no-print-directory reset-sweep SWEEP_REPLACE=$$case > $(BUILD)/reset_sweep/$$name.out 2>&1; then \
	        echo "MISSED  $$name: the sweep passed"; missed=1; \
	    elif line=$$(grep -m1 "MISS.*$$expect" $(BUILD)/reset_sweep/$$name.out); then \
	        echo "caught  $$name: $$line"; \
	    else \
	        echo "MISSED  $$name: no miss naming $$expect (see $(BUILD)/reset_sweep/$$name.out)"; missed=1; \
	    fi; \
	done; \
	test $$missed = 0
