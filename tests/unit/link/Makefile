# ============================================================================
# Makefile
# Link receiver unit tests
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/link/unit
MODELS := $(ROOT)/sim/ecp5
HERE   := $(abspath .)

# The shared package has a record field named abort, a C++ word.
VERILATOR := verilator --binary --timing -Wno-SYMRSVDWORD

PACKAGES := $(ROOT)/rtl/common/tarpon_pkg.sv $(ROOT)/rtl/link/link_pkg.sv
RTL      := $(PACKAGES) $(ROOT)/rtl/cdc/reset_sync.sv $(ROOT)/rtl/cdc/reset_fanout.sv $(ROOT)/rtl/cdc/sync_bit.sv \
            $(ROOT)/rtl/link/link_lane.sv $(ROOT)/rtl/link/link_align.sv \
            $(ROOT)/rtl/link/link_store.sv $(ROOT)/rtl/link/link_core.sv $(ROOT)/rtl/link/link_rx.sv
CELLS    := $(MODELS)/ECLKSYNCB.v $(MODELS)/CLKDIVF.v $(MODELS)/DELAYF.v $(MODELS)/IDDRX2F.v

.PHONY: test crc link_rx store train mutants

test: crc link_rx store train mutants
	@echo "link receiver tests passed"

crc:
	mkdir -p $(BUILD)/crc
	cd $(BUILD)/crc && $(VERILATOR) --top-module tb_link_crc -Mdir obj -o tb $(PACKAGES) $(HERE)/tb_link_crc.sv
	$(BUILD)/crc/obj/tb

# RTL files carry no timescale, so they take the models' one.
link_rx:
	mkdir -p $(BUILD)/link_rx
	cd $(BUILD)/link_rx && $(VERILATOR) -O3 --timescale 1ps/1ps --top-module tb_link_rx -Mdir obj -o tb \
	  $(RTL) $(CELLS) $(HERE)/tb_link_rx.sv
	$(BUILD)/link_rx/obj/tb

store:
	mkdir -p $(BUILD)/store
	cd $(BUILD)/store && $(VERILATOR) --timescale 1ns/1ps --top-module tb_link_store -Mdir obj -o tb \
	  $(ROOT)/rtl/link/link_store.sv $(HERE)/tb_link_store.sv > build.log 2>&1 || { tail -20 build.log; exit 1; }
	$(BUILD)/store/obj/tb

# ---------------------------------------------------------------- training and loss
# The training testbench drives link_core with nibbles, so it needs no cell
# models. Every planted fault rebuilds it and the run is short, so its C++ is
# compiled as one file without optimization, which halves the build time.
TRAIN_FILES = $(addprefix $(1)/,common/tarpon_pkg.sv link/link_pkg.sv cdc/reset_sync.sv cdc/reset_fanout.sv \
              cdc/sync_bit.sv link/link_lane.sv link/link_align.sv link/link_store.sv link/link_core.sv)
TRAIN_BUILD = $(VERILATOR) --timescale 1ns/1ps --top-module tb_link_train -Mdir obj -o tb \
              -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 VM_PARALLEL_BUILDS=0"

train:
	mkdir -p $(BUILD)/train
	cd $(BUILD)/train && $(TRAIN_BUILD) $(call TRAIN_FILES,$(ROOT)/rtl) $(HERE)/tb_link_train.sv > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	$(BUILD)/train/obj/tb

# Each row of the mutant table is planted alone in a copy of rtl/, and the
# training testbench must then fail with the check that the row names.
MUTANT_TABLE := $(ROOT)/tests/cases/link_mutants.txt
MUTANT_ROWS  := $(shell python3 $(HERE)/plant_mutant.py list $(MUTANT_TABLE))
MUTANTS      := $(BUILD)/mutants

mutants: $(addprefix mutant-,$(MUTANT_ROWS))
	python3 $(HERE)/plant_mutant.py list $(MUTANT_TABLE) > /dev/null
	test -n "$(MUTANT_ROWS)"
	@echo "$(words $(MUTANT_ROWS)) link mutants caught"

mutant-%: train
	rm -rf $(MUTANTS)/$* && mkdir -p $(MUTANTS)/$*
	cp -r $(ROOT)/rtl $(MUTANTS)/$*/rtl
	python3 $(HERE)/plant_mutant.py apply $(MUTANT_TABLE) $* $(MUTANTS)/$*
	cd $(MUTANTS)/$* && $(TRAIN_BUILD) $(call TRAIN_FILES,$(MUTANTS)/$*/rtl) $(HERE)/tb_link_train.sv > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	@check=$$(cat $(MUTANTS)/$*/check); log=$(MUTANTS)/$*/run.log; \
	if $(MUTANTS)/$*/obj/tb > $$log 2>&1; then echo "mutant $* NOT CAUGHT"; exit 1; fi; \
	if ! grep -q "^FAIL $$check " $$log; then \
	  echo "mutant $* failed without a $$check failure:"; grep -m3 "^FAIL" $$log; exit 1; fi; \
	echo "mutant $* caught: $$(grep -m1 "^FAIL $$check " $$log)"

# ---------------------------------------------------------------- synthesis and timing
# nextpnr cannot place DELAYF or the edge clock cells out of context, so the
# whole receiver is only synthesized and the fabric behind the gearing cells
# (link_core) is placed and timed alone, link_sclk at 170 MHz and beam_clk at 160.
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5
TIMING      := $(ROOT)/build/link/timing
CORE_RTL    := $(filter-out $(ROOT)/rtl/link/link_rx.sv,$(RTL))
SEED        ?= 1

.PHONY: timing

timing:
	mkdir -p $(TIMING)
	cd $(TIMING) && yosys -q -l synth_rx.log -p "read_slang --empty-blackboxes -v $(YOSYS_CELLS)/cells_bb.v \
	  $(RTL) --top link_rx; synth_ecp5 -nowidelut -top link_rx; tee -o stat_rx.txt stat"
	cd $(TIMING) && yosys -q -l synth_core.log -p "read_slang $(CORE_RTL) --top link_core; \
	  synth_ecp5 -nowidelut -top link_core -json link_core.json; tee -o stat_core.txt stat"
	printf 'ctx.addClock("sclk", 170)\nctx.addClock("beam_clk", 160)\n' > $(TIMING)/clocks.py
	cd $(TIMING) && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --seed $(SEED) --json link_core.json --pre-pack clocks.py --log pnr_core.log
	grep -E "Total LUT4s|Total DFFs|DP16KD:|Max frequency" $(TIMING)/pnr_core.log | tail -6
