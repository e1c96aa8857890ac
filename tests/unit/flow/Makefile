# ============================================================================
# Makefile
# Flow checks: global buffers on small designs and the seed table rule
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/flow
CASES := $(ROOT)/tests/cases/globals
CHECK := $(ROOT)/flow/check_globals.py
PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8

.PHONY: test seed-table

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
	$(MAKE) --no-print-directory seed-table
	@echo "flow checks passed"

# ---------------------------------------------------------------- seed table
# Run folders are made from the rows of runs.txt, one set each. Set good meets
# the release rule in both variants; set first misses on the committed seed and
# set other meets only on a seed whose shell moved.
SEED_RUNS := $(BUILD)/seed_table
TABLE     := python3 $(ROOT)/flow/report.py table

seed-table:
	rm -rf $(SEED_RUNS)
	grep -v '^#' $(ROOT)/tests/cases/seed_table/runs.txt | while read set variant seed verdict shell mhz; do \
	  run=$(SEED_RUNS)/$$set/$$variant/seed$$seed; mkdir -p $$run/shell_record; \
	  printf 'variant %s seed %s: %s\nbeam_clk %s MHz  target  120.00  x\n' \
	    $$variant $$seed $$verdict $$mhz > $$run/summary.txt; \
	  case $$shell in \
	    locked)   echo "shell placement: unchanged" > $$run/shell_lock.txt ;; \
	    MOVED)    echo "shell placement: 12 cells moved" > $$run/shell_lock.txt ;; \
	    recorded) echo site > $$run/shell_record/sites.txt ;; \
	  esac; \
	done
	$(TABLE) $$(ls -d $(SEED_RUNS)/good/*/seed*) --committed-seed 1 > $(SEED_RUNS)/good.txt
	grep -q "^rule S: committed seed 1 met, other seeds met: 2  met" $(SEED_RUNS)/good.txt
	grep -q "^rule L: committed seed 1 met, other seeds met: 4  met" $(SEED_RUNS)/good.txt
	if $(TABLE) $$(ls -d $(SEED_RUNS)/good/*/seed*) > /dev/null; then \
	  echo "seed table passed a set with a missed run and no rule"; exit 1; fi
	for set in first other; do \
	  if $(TABLE) $$(ls -d $(SEED_RUNS)/$$set/*/seed*) --committed-seed 1 > $(SEED_RUNS)/$$set.txt; then \
	    echo "seed table passed set $$set"; exit 1; fi; \
	done
	grep -q "^rule S: committed seed 1 MISSED" $(SEED_RUNS)/first.txt
	grep -q "^rule S: committed seed 1 met, other seeds met: none  MISSED" $(SEED_RUNS)/other.txt
	@echo "seed table rule checks passed"
