# ============================================================================
# Makefile
# Unit tests and timing of the long-term accumulator
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/lta
HERE  := $(abspath .)

RTL := $(ROOT)/rtl/common/tarpon_pkg.sv $(ROOT)/rtl/cdc/sync_bit.sv \
       $(wildcard $(ROOT)/rtl/lta/*.sv)
CELLS := $(addprefix $(ROOT)/sim/ecp5/,ODDRX1F.v IDDRX1F.v OB.v BB.v)
TB    := $(CELLS) $(addprefix $(ROOT)/tests/models/,tb_pkg.sv sdram_model.sv) \
         $(HERE)/tb_long_term.sv

SCENARIOS := basic cutoff dropped newer skip reset stop closes held queue readout_reset full_s full_l \
             newer_cause

# Behavioural code in the testbench and model uses blocking timing on purpose. No
# delay in either is ever zero. Verilator 5.046 loses the join of the main fork
# when it splits the testbench's functions, so they are kept whole.
WARNINGS := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-SYMRSVDWORD
VERILATE := verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -j 4 \
            --output-split-cfuncs 0 $(WARNINGS) --top-module tb_long_term -o tb

.PHONY: test lint plant mutants unmutated timing clean

# ---------------------------------------------------------------- lint
# Warnings from the shared package and cell models belong to their own lint run.
lint:
	@mkdir -p $(BUILD)
	@verilator --lint-only -Wall --timescale 1ps/1ps $(RTL) $(CELLS) --top-module long_term \
	  > $(BUILD)/lint.log 2>&1; rc=$$?; \
	if [ $$rc -ne 0 ] && ! grep -q "^%Error: Exiting due to" $(BUILD)/lint.log; then \
	  cat $(BUILD)/lint.log; echo "lint: did not run"; exit 1; fi; \
	if grep "^%" $(BUILD)/lint.log | grep -v "rtl/common/\|sim/ecp5/\|^%Error: Exiting"; then \
	  echo "lint: FAIL"; exit 1; fi; \
	echo "lint: clean"

# ---------------------------------------------------------------- scenarios
$(BUILD)/obj_default/tb: $(RTL) $(TB)
	@mkdir -p $(BUILD)
	$(VERILATE) -Mdir $(BUILD)/obj_default $(RTL) $(TB) > $(BUILD)/obj_default.log 2>&1 \
	  || (cat $(BUILD)/obj_default.log; exit 1)

# The SDRAM model's board delays are run at the middle and at both ends of the
# read loop's range: 3.88 ns (2,758 + 1,121 ps) and 4.71 ns (3,336 + 1,370 ps).
G_loop_short := -GMODEL_DELAY_OUT=2758 -GMODEL_DELAY_IN=1121
G_loop_long  := -GMODEL_DELAY_OUT=3336 -GMODEL_DELAY_IN=1370
LOOPS        := default loop_short loop_long

test: lint mutants $(foreach b,$(LOOPS),$(BUILD)/obj_$(b)/tb)
	@failed=0; \
	for b in $(LOOPS); do \
	  for s in $(SCENARIOS); do \
	    if $(BUILD)/obj_$$b/tb +scenario=$$s > $(BUILD)/$$b-$$s.log 2>&1 \
	       && grep -q "^PASS $$s" $(BUILD)/$$b-$$s.log; then \
	      grep "update of\|^scenario" $(BUILD)/$$b-$$s.log; echo "PASS $$b $$s"; \
	    else \
	      tail -25 $(BUILD)/$$b-$$s.log; echo "FAIL $$b $$s"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$(( $(words $(LOOPS)) * $(words $(SCENARIOS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- planted faults
# Each entry is scenario:plusarg plant or scenario:build plant. Every one must
# make its run fail.
RUN_PLANTS := basic:data basic:header basic:contention basic:first basic:start basic:priority \
              basic:stable basic:bin basic:last basic:unwritten cutoff:causes \
              dropped:dropped dropped:extra newer:newer skip:skip skip:status \
              reset:reset stop:stop full_s:budget full_s:rows

G_trcd     := -GRTL_T_RCD_PS=7000
G_trp      := -GRTL_T_RP_PS=7000
G_twr      := -GRTL_T_WR_PS=7000
G_trfc     := -GRTL_T_RFC_PS=30000
G_tmrd     := -GRTL_T_MRD_CYCLES=1
G_refresh  := -GRTL_REFRESH_PS=20000000
G_powerup  := -GRTL_POWER_UP_PS=100000000
G_cas      := -GRTL_CAS_LATENCY=2
G_capture  := -GRTL_CAPTURE_FALL=1
G_clock    := -GRTL_CLOCK_FALL=0
G_tras     := -GMODEL_T_RAS=10000000
G_trc      := -GMODEL_T_RC=10000000
G_trasmax  := -GMODEL_T_RAS_MAX=2000000
BUILD_PLANTS := trcd trp twr trfc tmrd refresh powerup cas capture clock tras trc trasmax

$(BUILD)/obj_%/tb: $(RTL) $(TB)
	@mkdir -p $(BUILD)
	$(VERILATE) $(G_$*) -Mdir $(BUILD)/obj_$* $(RTL) $(TB) > $(BUILD)/obj_$*.log 2>&1 \
	  || (cat $(BUILD)/obj_$*.log; exit 1)

plant: $(BUILD)/obj_default/tb $(foreach p,$(BUILD_PLANTS),$(BUILD)/obj_$(p)/tb)
	@missed=0; \
	for entry in $(RUN_PLANTS); do \
	  s=$${entry%%:*}; p=$${entry##*:}; \
	  if $(BUILD)/obj_default/tb +scenario=$$s +plant=$$p > $(BUILD)/plant_$$p.log 2>&1; then \
	    echo "MISSED $$p"; missed=$$((missed + 1)); \
	  else echo "caught $$p: $$(grep -m1 'ERROR\|FAIL SDRAM' $(BUILD)/plant_$$p.log)"; fi; \
	done; \
	for p in $(BUILD_PLANTS); do \
	  if $(BUILD)/obj_$$p/tb +scenario=basic > $(BUILD)/plant_$$p.log 2>&1; then \
	    echo "MISSED $$p"; missed=$$((missed + 1)); \
	  else echo "caught $$p: $$(grep -m1 'ERROR\|FAIL SDRAM' $(BUILD)/plant_$$p.log)"; fi; \
	done; \
	echo "$$missed planted faults missed"; \
	test $$missed -eq 0

# ---------------------------------------------------------------- mutants
# Each row of the mutant table is planted alone in a copy of rtl/, and one of
# the scenarios below must then fail with the check that the row names. The
# scenarios must pass on the unmutated RTL first. A mutant's C++ is compiled
# as one file without optimization, which halves its build time. Its run ends
# at the first error, and the unique-case assertions are left out so that a
# fault reaches the testbench's own checks.
PLANT_MUTANT     := python3 $(ROOT)/tests/unit/link/plant_mutant.py
MUTANT_TABLE     := $(ROOT)/tests/cases/lta_mutants.txt
MUTANT_ROWS      := $(shell $(PLANT_MUTANT) list $(MUTANT_TABLE))
MUTANT_SCENARIOS := closes held queue readout_reset basic skip cutoff
MUTANTS          := $(BUILD)/mutants
MUTANT_BUILD     := verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps \
                    --output-split-cfuncs 0 --no-assert $(WARNINGS) --top-module tb_long_term -o tb \
                    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 VM_PARALLEL_BUILDS=0"

mutants: $(addprefix mutant-,$(MUTANT_ROWS))
	$(PLANT_MUTANT) list $(MUTANT_TABLE) > /dev/null
	test -n "$(MUTANT_ROWS)"
	@echo "$(words $(MUTANT_ROWS)) long-term mutants caught"

unmutated: $(BUILD)/obj_default/tb
	@for s in $(MUTANT_SCENARIOS); do \
	  $(BUILD)/obj_default/tb +scenario=$$s > $(BUILD)/unmutated-$$s.log 2>&1 \
	    && grep -q "^PASS $$s" $(BUILD)/unmutated-$$s.log \
	    || { grep -m3 "ERROR" $(BUILD)/unmutated-$$s.log; echo "unmutated RTL fails $$s"; exit 1; }; \
	done

mutant-%: unmutated
	rm -rf $(MUTANTS)/$* && mkdir -p $(MUTANTS)/$*
	cp -r $(ROOT)/rtl $(MUTANTS)/$*/rtl
	$(PLANT_MUTANT) apply $(MUTANT_TABLE) $* $(MUTANTS)/$*
	cd $(MUTANTS)/$* && $(MUTANT_BUILD) -Mdir obj $(patsubst $(ROOT)/%,$(MUTANTS)/$*/%,$(RTL)) $(TB) \
	  > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@check=$$(cat $(MUTANTS)/$*/check); \
	for s in $(MUTANT_SCENARIOS); do \
	  log=$(MUTANTS)/$*/$$s.log; \
	  $(MUTANTS)/$*/obj/tb +scenario=$$s +first_error > $$log 2>&1; \
	  if grep -q "ERROR $$check:" $$log; then \
	    echo "mutant $* caught in $$s: $$(grep -m1 "ERROR $$check:" $$log)"; exit 0; fi; \
	done; \
	echo "mutant $* NOT CAUGHT by $$check:"; grep -h -m1 "ERROR" $(MUTANTS)/$*/*.log; exit 1

# ---------------------------------------------------------------- timing
# Out-of-context placement at a third above sys_clk, with the SDRAM pins put
# in bank 1 so that the I/O registers can be placed.
timing:
	@mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/synth.log $(HERE)/long_term.ys
	cd $(BUILD) && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --placer static --json long_term.json --pre-pack $(HERE)/timing.py \
	  --report timing.json -l nextpnr.log
	@grep -A12 "Device utilisation" $(BUILD)/nextpnr.log | grep "TRELLIS_COMB\|TRELLIS_FF\|DP16KD\|TRELLIS_IO\|SIOLOGIC\|CCU2"
	@grep "Max frequency" $(BUILD)/nextpnr.log | tail -2

clean:
	rm -rf $(BUILD)
