# ============================================================================
# Makefile
# Lint, tests, synthesis and the full-size flow
# ============================================================================

ROOT     := $(abspath .)
BUILD    := $(ROOT)/build
VARIANT  ?= S
SEED     ?= 1
BUILD_ID := $(shell git -C $(ROOT) rev-parse --short=8 HEAD 2>/dev/null || echo 00000000)
RTL      := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))
CELLS    := $(wildcard $(ROOT)/sim/ecp5/*.v)
export ROOT

.PHONY: test lint model-test unit-test tb synth shell correlator pack fullsize model pins clean

# ---------------------------------------------------------------- CI
test: pins lint model-test unit-test tb pack

pins:
	python3 flow/pinplan.py --check

lint:
	for v in S L; do \
	  verilator --lint-only -Wall --timescale 1ps/1ps --top-module tarpon_top -GVARIANT='"'$$v'"' \
	    rtl/lint.vlt $(RTL) sim/ecp5/*.v || exit 1; \
	  VARIANT=$$v yosys -q -c flow/elaborate.tcl || exit 1; \
	done

model-test:
	python3 -m unittest discover -s model/tests -t model

unit-test:
	for d in tests/unit/*/; do $(MAKE) -C $$d test || exit 1; done

tb:
	tests/top/run_cases.sh

# ---------------------------------------------------------------- synthesis
$(BUILD)/shell/shell.json: $(RTL) flow/synth_shell.tcl
	mkdir -p $(@D)
	OUT=$@ yosys -q -l $(@D)/yosys.log -c flow/synth_shell.tcl

$(BUILD)/%/correlator.json: $(RTL) flow/synth_correlator.tcl
	mkdir -p $(@D)
	OUT=$@ VARIANT=$* yosys -q -l $(@D)/yosys_correlator.log -c flow/synth_correlator.tcl

$(BUILD)/%/tarpon.json: $(BUILD)/shell/shell.json $(BUILD)/%/correlator.json flow/merge.tcl rtl/top/tarpon_top.sv
	OUT=$@ BUILD_ID=$(BUILD_ID) SHELL_JSON=$(BUILD)/shell/shell.json CORRELATOR_JSON=$(BUILD)/$*/correlator.json \
	  yosys -q -l $(@D)/yosys_merge.log -c flow/merge.tcl

synth: $(BUILD)/$(VARIANT)/tarpon.json

shell: $(BUILD)/shell/shell.json

correlator: $(BUILD)/$(VARIANT)/correlator.json

# Packs each variant and stops before placement, after flow/hardblocks.py has
# given every multiplier and block RAM its site and flow/check_globals.py has
# checked that every global buffer gets a global network. The last script ends
# the run itself, so the log is taken from standard error.
pack: $(BUILD)/S/tarpon.json $(BUILD)/L/tarpon.json
	for v in S L; do \
	  GLOBALS_REPORT=$(BUILD)/$$v/globals.txt HARDBLOCKS_REPORT=$(BUILD)/$$v/hardblocks.txt GLOBALS_STOP=1 \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/tarpon.lpf \
	    --json $(BUILD)/$$v/tarpon.json --pre-place flow/hardblocks.py --pre-place flow/check_globals.py \
	    > $(BUILD)/$$v/pack.out 2> $(BUILD)/$$v/pack.log \
	    || { tail -n 20 $(BUILD)/$$v/pack.log; exit 1; }; \
	  grep -q "buffers, 0 without a global" $(BUILD)/$$v/globals.txt || exit 1; \
	  grep -q "MULT Y58: " $(BUILD)/$$v/hardblocks.txt || exit 1; \
	  python3 flow/report.py pack $(BUILD)/$$v/pack.log || exit 1; \
	done

# ---------------------------------------------------------------- full size
REGIONS ?=
HARDBLOCKS ?= flow/hardblocks.py
ROUTER  ?= router2
PLACER  ?= heap
RUN     ?= seed$(SEED)
PNR_OPTS ?=
FULL    := $(BUILD)/$(VARIANT)/$(RUN)

fullsize: $(BUILD)/$(VARIANT)/tarpon.json
	mkdir -p $(FULL)
	GLOBALS_REPORT=$(FULL)/globals.txt HARDBLOCKS_REPORT=$(FULL)/hardblocks.txt \
	PLACEMENT_PNG=$(FULL)/placement.png CONGESTION_PNG=$(FULL)/congestion.png \
	CONGESTION_REPORT=$(FULL)/congestion.txt nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/tarpon.lpf \
	  --json $< --placer $(PLACER) --router $(ROUTER) --seed $(SEED) $(PNR_OPTS) \
	  $(if $(HARDBLOCKS),--pre-place $(HARDBLOCKS)) --pre-place flow/check_globals.py \
	  $(if $(REGIONS),--pre-place $(REGIONS)) \
	  --pre-route flow/placement.py --report $(FULL)/report.json \
	  --textcfg $(FULL)/tarpon.config -l $(FULL)/nextpnr.log || true
	test -f $(FULL)/tarpon.config && ecppack --compress $(FULL)/tarpon.config $(FULL)/tarpon.bit || true
	python3 flow/report.py full $(FULL) --variant $(VARIANT) --seed $(SEED)

# ---------------------------------------------------------------- model checking
model:
	$(MAKE) -C model/murphi all faults

clean:
	rm -rf $(BUILD)/*
