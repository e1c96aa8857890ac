# ============================================================================
# Makefile
# Flow checks on small designs: flow/check_globals.py must pass a design
# whose global buffers all get a global and fail one that has too many
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/flow
CASES := $(ROOT)/tests/cases/globals
CHECK := $(ROOT)/flow/check_globals.py
PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8

.PHONY: test

test:
	@mkdir -p $(BUILD)
	yosys -q -p "read_verilog -sv $(CASES)/fits.v; synth_ecp5 -top globals_fits -json $(BUILD)/fits.json"
	yosys -q -p "read_verilog -sv $(CASES)/over.v; synth_ecp5 -top globals_over -json $(BUILD)/over.json"
	GLOBALS_REPORT=$(BUILD)/fits.txt GLOBALS_STOP=1 $(PNR) --json $(BUILD)/fits.json \
	  --pre-place $(CHECK) > $(BUILD)/fits.log 2>&1 || { tail -n 20 $(BUILD)/fits.log; exit 1; }
	grep -q "^9 buffers, 0 without a global" $(BUILD)/fits.txt
	grep -q "clock inputs only" $(BUILD)/fits.txt
	@rm -f $(BUILD)/over.txt
	@if GLOBALS_REPORT=$(BUILD)/over.txt GLOBALS_STOP=1 $(PNR) --json $(BUILD)/over.json \
	  --pre-place $(CHECK) > $(BUILD)/over.log 2>&1; then \
	  echo "check_globals passed a design with ten block RAM clocks"; exit 1; fi
	grep -q "^10 buffers, 2 without a global" $(BUILD)/over.txt
	@echo "flow checks passed"
