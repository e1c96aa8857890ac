# ============================================================================
# ooc.mk
# Out-of-context timing of five units, a third above their clocks
# ============================================================================

ROOT  ?= $(abspath .)
OOC   := $(ROOT)/build/ooc
SEED  ?= 1
PLACER ?= static
RELOCATE ?=
RTL   := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))
PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
         --placer $(PLACER) --router router2 --seed $(SEED)
export ROOT

# ---------------------------------------------------------------- units
# Targets: beam_clk 120 -> 160, acc_clk 90 -> 120, sys_clk and rgmii_rxc
# 125 -> 167, link_sclk 128 -> 171 MHz. A bank holds 4096 bins in S and in L, so one run serves
# both, and 4480 in S after the 208-gate change.
UNITS := beam bank4096 bank4480 lta eth link

beam_TOP        := beam_unit
beam_CLOCKS     := beam_clk=160 sys_clk=167
beam_LABEL      := beam_unit, beamformer with weights, health and records

bank4096_TOP    := corr_bank
bank4096_PARAMS := BINS=4096
bank4096_CLOCKS := clk=120
bank4096_LABEL  := corr_bank BINS=4096 (S and L), clk is acc_clk

bank4480_TOP    := corr_bank
bank4480_PARAMS := BINS=4480
bank4480_CLOCKS := clk=120
bank4480_LABEL  := corr_bank BINS=4480 (S with 208 gates), clk is acc_clk

lta_TOP         := long_term
lta_CLOCKS      := sys_clk=167
lta_LABEL       := long_term with its SDRAM pads at their pins

eth_TOP         := eth_unit_pads
eth_EXTRA       := flow/eth_unit_pads.sv
eth_CLOCKS      := sys_clk=167 rgmii_rxc=167
eth_LABEL       := eth_unit with its RGMII pads at their pins

# nextpnr places no DELAYF or edge clock cell out of context, so the link
# unit starts behind the gearing cells and sclk stands for link_sclk.
link_TOP        := link_core
link_CLOCKS     := sclk=171 beam_clk=160
link_LABEL      := link_core, one link receiver behind its gearing cells

.PHONY: ooc
.SECONDARY:

ooc: $(foreach unit,$(UNITS),$(OOC)/$(unit)/report.json)
	python3 $(ROOT)/flow/ooc_report.py $(OOC)/summary.txt $(addprefix $(OOC)/,$(UNITS))

# ---------------------------------------------------------------- synthesis
$(OOC)/%/unit.json: $(RTL) $(ROOT)/flow/synth_ooc.tcl
	mkdir -p $(@D)
	OUT=$@ TOP=$($*_TOP) PARAMS="$($*_PARAMS)" EXTRA="$($*_EXTRA)" \
	  yosys -q -l $(@D)/yosys.log -c $(ROOT)/flow/synth_ooc.tcl

$(OOC)/eth/unit.json: $(ROOT)/$(eth_EXTRA)

# ---------------------------------------------------------------- place and route
# nextpnr exits with 1 when a clock misses its target and still writes its
# report, so the run is judged by the report script and a missing report.
$(OOC)/%/report.json: $(OOC)/%/unit.json $(ROOT)/flow/ooc_constraints.py
	rm -f $@
	echo "$($*_LABEL)" > $(@D)/unit.txt
	OOC_CLOCKS="$($*_CLOCKS)" RELOCATE_REPORT=$(@D)/relocate.txt $(PNR) --json $< --pre-pack $(ROOT)/flow/ooc_constraints.py \
	  $(if $(RELOCATE),--pre-route $(ROOT)/$(RELOCATE)) --report $@ -l $(@D)/nextpnr.log > /dev/null 2>&1 || true
	test -f $@
