# ============================================================================
# Makefile
# Correlator unit tests and out-of-context timing
# ============================================================================

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/corr
HERE     := $(ROOT)/tests/unit/corr
PACKAGE  := $(ROOT)/rtl/common/tarpon_pkg.sv
RTL      := $(PACKAGE) $(addprefix $(ROOT)/rtl/corr/,corr_pkg.sv corr_ram.sv \
            corr_code_table.sv corr_sequencer.sv corr_lane.sv corr_bank.sv corr_dump.sv \
            correlator.sv)
BANK_RTL := $(addprefix $(ROOT)/rtl/corr/,corr_pkg.sv corr_ram.sv corr_bank.sv)

VARIANTS := S L
CASES    := basic fullscale drop abort reset window
VFLAGS   := --binary --timing -O3 --timescale 1ps/1ps $(HERE)/lint.vlt
GOLDEN   := python3 $(HERE)/corr_golden.py

.PHONY: test lint cases bank negative timing clean
.DELETE_ON_ERROR:
.SECONDARY:

test: lint cases bank negative

# ---------------------------------------------------------------- lint
lint:
	for v in $(VARIANTS); do \
	  verilator --lint-only -Wall $(HERE)/lint.vlt -GVARIANT='"'$$v'"' $(RTL) \
	    --top-module correlator || exit 1; \
	done

# ---------------------------------------------------------------- simulators
$(BUILD)/sim_%/tb: $(RTL) $(HERE)/tb_correlator.sv
	mkdir -p $(@D)
	verilator $(VFLAGS) -GVARIANT='"$*"' --top-module tb_correlator -Mdir $(BUILD)/sim_$* \
	  -o tb $(RTL) $(HERE)/tb_correlator.sv

$(BUILD)/bank_%/tb: $(BANK_RTL) $(HERE)/tb_bank.sv
	mkdir -p $(@D)
	verilator $(VFLAGS) -GBINS=$* --top-module tb_bank -Mdir $(BUILD)/bank_$* \
	  -o tb $(BANK_RTL) $(HERE)/tb_bank.sv

# ---------------------------------------------------------------- golden cases
cases: $(foreach v,$(VARIANTS),$(foreach c,$(CASES),$(BUILD)/cases/$(v)/$(c)/pass))

define case_rule
$(BUILD)/cases/$(1)/%/pass: $(HERE)/corr_golden.py $(BUILD)/sim_$(1)/tb
	$(GOLDEN) --variant $(1) --case $$* --out $$(@D)
	$(BUILD)/sim_$(1)/tb +stim=$$(@D)/stim.txt +expect=$$(@D)/expect.txt > $$(@D)/sim.log 2>&1 \
	  || { tail -20 $$(@D)/sim.log; exit 1; }
	grep '^PASS' $$(@D)/sim.log > $$@
endef

$(foreach v,$(VARIANTS),$(eval $(call case_rule,$(v))))

# ---------------------------------------------------------------- bank alone
bank: $(BUILD)/bank_4096/tb $(BUILD)/bank_4480/tb
	$(BUILD)/bank_4096/tb > $(BUILD)/bank_4096/run.log 2>&1
	grep -q '^PASS' $(BUILD)/bank_4096/run.log
	$(BUILD)/bank_4480/tb > $(BUILD)/bank_4480/run.log 2>&1
	grep -q '^PASS' $(BUILD)/bank_4480/run.log

# ---------------------------------------------------------------- checks seen to fail
# Every run below carries a fault and must be rejected with the named message.
NEG := $(BUILD)/negative

define expect_failure
	! $(2) > $(NEG)/$(1).log 2>&1
	grep -q '$(3)' $(NEG)/$(1).log
	@echo "rejected as expected: $(1)"
endef

negative: $(BUILD)/sim_S/tb $(BUILD)/sim_L/tb $(BUILD)/bank_4480/tb
	mkdir -p $(NEG)
	for plant in bin dropped missing extra; do \
	  $(GOLDEN) --variant L --case fullscale --plant $$plant --out $(NEG)/$$plant > /dev/null \
	    || exit 1; \
	done
	$(GOLDEN) --variant S --case overrun --out $(NEG)/overrun > /dev/null
	$(GOLDEN) --variant S --case drop --out $(NEG)/drop > /dev/null
	$(GOLDEN) --variant S --case window --plant window --out $(NEG)/window > /dev/null
	$(call expect_failure,bin,$(BUILD)/sim_L/tb +stim=$(NEG)/bin/stim.txt +expect=$(NEG)/bin/expect.txt,of segment 0 is)
	$(call expect_failure,dropped,$(BUILD)/sim_L/tb +stim=$(NEG)/dropped/stim.txt +expect=$(NEG)/dropped/expect.txt,cycle_dropped pulsed)
	$(call expect_failure,missing,$(BUILD)/sim_L/tb +stim=$(NEG)/missing/stim.txt +expect=$(NEG)/missing/expect.txt,missing at the end)
	$(call expect_failure,extra,$(BUILD)/sim_L/tb +stim=$(NEG)/extra/stim.txt +expect=$(NEG)/extra/expect.txt,unexpected dump word)
	$(call expect_failure,ready,$(BUILD)/sim_S/tb +stim=$(NEG)/drop/stim.txt +expect=$(NEG)/drop/expect.txt +ready_slack=1,after dump_ready fell)
	$(call expect_failure,overrun,$(BUILD)/sim_S/tb +stim=$(NEG)/overrun/stim.txt +expect=$(NEG)/overrun/expect.txt,job queue full)
	$(call expect_failure,window,$(BUILD)/sim_S/tb +stim=$(NEG)/window/stim.txt +expect=$(NEG)/window/expect.txt,dump word 0 of segment 0 is)
	$(call expect_failure,hazard,$(BUILD)/bank_4480/tb +bad,read again before its last write)

# ---------------------------------------------------------------- timing
# Out of context, one seed. nextpnr fails the run when a clock is missed.
TIMING  := $(BUILD)/timing
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
           --seed 1

timing: $(TIMING)/bank_4480.pass $(TIMING)/corr_S.pass $(TIMING)/corr_L.pass

SYNTH_CORR = read_slang $(RTL) --top correlator -G VARIANT="$*"; \
             synth_ecp5 -nowidelut -top correlator -json $@; stat
SYNTH_BANK = read_slang $(BANK_RTL) --top corr_bank -G BINS=$*; \
             synth_ecp5 -nowidelut -top corr_bank -json $@; stat

$(TIMING)/corr_%.json: $(RTL)
	mkdir -p $(@D)
	yosys -q -l $(TIMING)/corr_$*_synth.log -p '$(SYNTH_CORR)'

$(TIMING)/bank_%.json: $(BANK_RTL)
	mkdir -p $(@D)
	yosys -q -l $(TIMING)/bank_$*_synth.log -p '$(SYNTH_BANK)'

$(TIMING)/corr_%.pass: $(TIMING)/corr_%.json $(HERE)/corr_clocks.py
	$(NEXTPNR) --json $< --pre-pack $(HERE)/corr_clocks.py -l $(TIMING)/corr_$*_pnr.log \
	  > /dev/null 2>&1 || { grep 'Max frequency' $(TIMING)/corr_$*_pnr.log; exit 1; }
	grep 'Max frequency' $(TIMING)/corr_$*_pnr.log | tail -2 > $@

$(TIMING)/bank_%.pass: $(TIMING)/bank_%.json $(HERE)/bank_clocks.py
	$(NEXTPNR) --json $< --pre-pack $(HERE)/bank_clocks.py -l $(TIMING)/bank_$*_pnr.log \
	  > /dev/null 2>&1 || { grep 'Max frequency' $(TIMING)/bank_$*_pnr.log; exit 1; }
	grep 'Max frequency' $(TIMING)/bank_$*_pnr.log | tail -1 > $@

clean:
	rm -rf $(BUILD)/sim_* $(BUILD)/bank_* $(BUILD)/cases $(NEG)
