# ============================================================================
# Makefile
# Lint, unit test, planted faults and timing of eth_unit
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/eth
HERE   := $(ROOT)/tests/unit/eth

RTL    := $(ROOT)/rtl/common/tarpon_pkg.sv \
          $(ROOT)/rtl/eth/eth_pkg.sv \
          $(ROOT)/rtl/cdc/reset_sync.sv \
          $(ROOT)/rtl/cdc/sync_bit.sv \
          $(ROOT)/rtl/cdc/async_fifo.sv \
          $(ROOT)/rtl/eth/eth_ram.sv \
          $(ROOT)/rtl/eth/ip_checksum.sv \
          $(ROOT)/rtl/eth/rgmii_receive.sv \
          $(ROOT)/rtl/eth/rgmii_transmit.sv \
          $(ROOT)/rtl/eth/frame_receive.sv \
          $(ROOT)/rtl/eth/frame_transmit.sv \
          $(ROOT)/rtl/eth/register_file.sv \
          $(ROOT)/rtl/eth/register_bridge.sv \
          $(ROOT)/rtl/eth/result_framer.sv \
          $(ROOT)/rtl/eth/eth_unit.sv

MODELS := $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/ODDRX1F.v
BENCH  := $(HERE)/eth_unit_tb.sv

# Each planted fault must make the testbench fail.
PLANTS := fcs_host ipsum_host min_length gap_host arp_target id_value \
          status_word link_included power_latency clamp weight_data \
          status_malformed status_opcode status_unmapped status_reset \
          status_noclock status_refused status_access refused_arm refused_code \
          drop_fcs drop_ip_sum reply_order second_count second_limit sys_reset_order \
          result_data result_first_bin result_planned early_sys early_rgmii

.PHONY: test lint planted mutants synth timing clean

test: $(BUILD)/sim/Veth_unit_tb $(BUILD)/sim_s/Veth_unit_tb $(BUILD)/sim/xcheck.vvp \
      $(BUILD)/fifo16/Vasync_fifo_tb $(BUILD)/fifo32/Vasync_fifo_tb
	$(BUILD)/sim/Veth_unit_tb +ppm=50
	$(BUILD)/sim/Veth_unit_tb +ppm=-50
	$(BUILD)/sim_s/Veth_unit_tb +ppm=50
	$(BUILD)/sim/Veth_unit_tb +part=revision
	$(BUILD)/fifo16/Vasync_fifo_tb
	$(BUILD)/fifo32/Vasync_fifo_tb
	vvp -N $(BUILD)/sim/xcheck.vvp | tee $(BUILD)/sim/xcheck.log
	grep -q '^PASS' $(BUILD)/sim/xcheck.log
	$(MAKE) mutants
	$(BUILD)/sim/Veth_unit_tb +part=ring

# Gray-pointer FIFO at the depth of the RGMII receive FIFO and at 32 entries.
FIFO_RTL := $(ROOT)/rtl/cdc/reset_sync.sv $(ROOT)/rtl/cdc/sync_bit.sv $(ROOT)/rtl/cdc/async_fifo.sv

$(BUILD)/fifo%/Vasync_fifo_tb: $(FIFO_RTL) $(HERE)/async_fifo_tb.sv
	mkdir -p $(BUILD)/fifo$*
	verilator --binary --timing -Wno-fatal --top-module async_fifo_tb \
	  -GADDR_WIDTH=$(if $(filter 16,$*),4,5) --Mdir $(BUILD)/fifo$* -o Vasync_fifo_tb \
	  $(FIFO_RTL) $(HERE)/async_fifo_tb.sv > $(BUILD)/fifo$*/build.log 2>&1 \
	  || (tail -40 $(BUILD)/fifo$*/build.log; exit 1)

# Each fault of the mutant table is planted in a copy of the RTL, and its
# bench must fail with the check named there. The copies build without C++
# optimization, which halves the time of each build.
JOBS    ?= 3
MUTANTS ?=

mutants:
	python3 $(HERE)/mutants.py --root $(ROOT) --build $(BUILD)/mutants \
	  --table $(ROOT)/tests/cases/eth_mutants.txt --jobs $(JOBS) \
	  --sources "$(RTL) $(MODELS) $(BENCH)" $(if $(MUTANTS),--only $(MUTANTS))

# Four-state run in Icarus, for unknown control outputs after reset.
$(BUILD)/sim/xcheck.vvp: $(RTL) $(MODELS) $(HERE)/eth_unit_xcheck_tb.sv
	mkdir -p $(BUILD)/sim
	iverilog -g2012 -o $@ -s eth_unit_xcheck_tb $(RTL) $(MODELS) $(HERE)/eth_unit_xcheck_tb.sv

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module eth_unit $(HERE)/lint.vlt $(RTL) $(MODELS)

$(BUILD)/sim/Veth_unit_tb: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -O2 --top-module eth_unit_tb \
	  --Mdir $(BUILD)/sim -o Veth_unit_tb $(HERE)/lint.vlt $(RTL) $(MODELS) $(BENCH) \
	  > $(BUILD)/sim/build.log 2>&1 || (tail -40 $(BUILD)/sim/build.log; exit 1)

# Variant S at 208 gates: 26,624 bins in 416 datagrams an integration.
$(BUILD)/sim_s/Veth_unit_tb: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)/sim_s
	verilator --binary --timing -Wno-fatal -O2 --top-module eth_unit_tb \
	  -GGATES=208 -GBEAMS=8 -GGATE_REV=1 \
	  --Mdir $(BUILD)/sim_s -o Veth_unit_tb $(HERE)/lint.vlt $(RTL) $(MODELS) $(BENCH) \
	  > $(BUILD)/sim_s/build.log 2>&1 || (tail -40 $(BUILD)/sim_s/build.log; exit 1)

planted: $(BUILD)/sim/Veth_unit_tb $(BUILD)/sim/xcheck.vvp
	@failed=0; \
	for p in $(PLANTS); do \
	  if $(BUILD)/sim/Veth_unit_tb +plant=$$p > $(BUILD)/sim/plant_$$p.log 2>&1; then \
	    echo "NOT CAUGHT $$p"; failed=1; \
	  else \
	    echo "caught $$p: $$(grep -m1 FAIL $(BUILD)/sim/plant_$$p.log)"; \
	  fi; \
	done; \
	if vvp -N $(BUILD)/sim/xcheck.vvp +plant > $(BUILD)/sim/plant_xcheck.log 2>&1; then \
	  echo "NOT CAUGHT xcheck"; failed=1; \
	else \
	  echo "caught xcheck: $$(grep -m1 FAIL $(BUILD)/sim/plant_xcheck.log)"; \
	fi; \
	exit $$failed

# The netlist for the device keeps the DDR cells. The out-of-context run
# replaces them with fabric flops, which nextpnr can place without pads.
synth:
	mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && yosys -q -l synth.log \
	  -p "read_verilog -lib +/ecp5/cells_bb.v" \
	  -p "read_slang $(RTL) --top eth_unit" \
	  -p "synth_ecp5 -nowidelut -top eth_unit -json eth_unit.json" \
	  -p "tee -o utilization.txt stat"

SEED ?= 1

timing:
	mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && yosys -q -l synth_ooc.log \
	  -p "read_slang $(RTL) $(HERE)/ooc_ddr_standins.sv --top eth_unit" \
	  -p "synth_ecp5 -nowidelut -top eth_unit -json eth_unit_ooc.json"
	cd $(BUILD)/timing && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --placer static --seed $(SEED) --json eth_unit_ooc.json --pre-pack $(HERE)/clocks.py \
	  --report report_$(SEED).json -l nextpnr_$(SEED).log

clean:
	rm -rf $(BUILD)/sim $(BUILD)/sim_s $(BUILD)/timing $(BUILD)/fifo16 $(BUILD)/fifo32 $(BUILD)/mutants
