# ============================================================================
# Makefile
# Credit stream unit test and its planted fault
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/stream/unit
HERE  := $(abspath .)

VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps
SOURCES   := $(ROOT)/rtl/common/stream_credit.sv $(HERE)/tb_stream_credit.sv

# A run passes only if it exits with status 0 and printed its PASS line.
passed = status=$$?; cat $(1); test $$status -eq 0 && grep -q '^PASS: ' $(1)

.PHONY: test test-fault tools

tools:
	@command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }

test: tools
	mkdir -p $(BUILD)/test
	cd $(BUILD)/test && $(VERILATOR) --top-module tb_stream_credit -Mdir obj -o tb $(SOURCES)
	$(BUILD)/test/obj/tb > $(BUILD)/test/verilator.log 2>&1; $(call passed,$(BUILD)/test/verilator.log)
	@echo "stream unit tests passed"

# The scoreboard loses every fifth word, so this target must fail.
test-fault: tools
	mkdir -p $(BUILD)/fault
	cd $(BUILD)/fault && $(VERILATOR) +define+PLANT_FAULT --top-module tb_stream_credit -Mdir obj -o tb $(SOURCES)
	$(BUILD)/fault/obj/tb > $(BUILD)/fault/verilator.log 2>&1; $(call passed,$(BUILD)/fault/verilator.log)
