# ============================================================================
# Makefile
# Cell model tests under Verilator and Icarus
# ============================================================================

ROOT        := $(abspath ../../..)
BUILD       := $(ROOT)/build/link/cells
MODELS      := $(ROOT)/sim/ecp5
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5
HERE        := $(abspath .)

VERILATOR := verilator --binary --timing
IVERILOG  := iverilog -g2012

# The Yosys cell library is not ours and is not lint-clean.
LIBRARY_WAIVERS := -Wno-lint -Wno-style -Wno-SPECIFYIGN
LIBRARY         := -I$(YOSYS_CELLS) $(YOSYS_CELLS)/common_sim.vh $(YOSYS_CELLS)/ccu2c_sim.vh

.PHONY: test iddrx2f ddr_x1 delayf pll mult ram

# A run passes only if it exits with status 0 and printed its PASS line, so a
# simulator that stops without a verdict, or ends a hang with status 0, fails.
passed = status=$$?; cat $(1); test $$status -eq 0 && grep -q '^PASS: ' $(1)

test: iddrx2f ddr_x1 delayf pll mult ram
	@echo "cell model tests passed"

# ---------------------------------------------------------------- gearing and clocks
IDDR_FILES := $(HERE)/tb_iddrx2f.sv $(MODELS)/ECLKSYNCB.v $(MODELS)/CLKDIVF.v $(MODELS)/IDDRX2F.v

iddrx2f:
	mkdir -p $(BUILD)/iddrx2f
	cd $(BUILD)/iddrx2f && $(VERILATOR) --top-module tb_iddrx2f -Mdir obj -o tb $(IDDR_FILES)
	$(BUILD)/iddrx2f/obj/tb > $(BUILD)/iddrx2f/verilator.log 2>&1; $(call passed,$(BUILD)/iddrx2f/verilator.log)
	cd $(BUILD)/iddrx2f && $(IVERILOG) -o tb.vvp $(IDDR_FILES) && vvp -n tb.vvp > icarus.log 2>&1; $(call passed,$(BUILD)/$@/icarus.log)

DDR_FILES := $(HERE)/tb_ddr_x1.sv $(MODELS)/ODDRX1F.v $(MODELS)/IDDRX1F.v $(MODELS)/DELAYG.v

ddr_x1:
	mkdir -p $(BUILD)/ddr_x1
	cd $(BUILD)/ddr_x1 && $(VERILATOR) --top-module tb_ddr_x1 -Mdir obj -o tb $(DDR_FILES)
	$(BUILD)/ddr_x1/obj/tb > $(BUILD)/ddr_x1/verilator.log 2>&1; $(call passed,$(BUILD)/ddr_x1/verilator.log)
	cd $(BUILD)/ddr_x1 && $(IVERILOG) -o tb.vvp $(DDR_FILES) && vvp -n tb.vvp > icarus.log 2>&1; $(call passed,$(BUILD)/$@/icarus.log)

delayf:
	mkdir -p $(BUILD)/delayf
	cd $(BUILD)/delayf && $(VERILATOR) --top-module tb_delayf -Mdir obj -o tb $(HERE)/tb_delayf.sv $(MODELS)/DELAYF.v
	$(BUILD)/delayf/obj/tb > $(BUILD)/delayf/verilator.log 2>&1; $(call passed,$(BUILD)/delayf/verilator.log)
	cd $(BUILD)/delayf && $(IVERILOG) -o tb.vvp $(HERE)/tb_delayf.sv $(MODELS)/DELAYF.v && vvp -n tb.vvp > icarus.log 2>&1; $(call passed,$(BUILD)/$@/icarus.log)

pll:
	mkdir -p $(BUILD)/pll
	cd $(BUILD)/pll && $(VERILATOR) --top-module tb_pll -Mdir obj -o tb $(HERE)/tb_pll.sv $(MODELS)/EHXPLLL.v
	$(BUILD)/pll/obj/tb > $(BUILD)/pll/verilator.log 2>&1; $(call passed,$(BUILD)/pll/verilator.log)
	cd $(BUILD)/pll && $(IVERILOG) -o tb.vvp $(HERE)/tb_pll.sv $(MODELS)/EHXPLLL.v && vvp -n tb.vvp > icarus.log 2>&1; $(call passed,$(BUILD)/$@/icarus.log)

# ---------------------------------------------------------------- netlists from synth_ecp5
mult:
	mkdir -p $(BUILD)/mult
	cd $(BUILD)/mult && yosys -q -l synth.log -p "read_slang $(HERE)/mult_cases.sv --top mult_cases; \
	  synth_ecp5 -top mult_cases; rename mult_cases mult_cases_netlist; write_verilog -noattr netlist.v"
	cd $(BUILD)/mult && $(VERILATOR) $(LIBRARY_WAIVERS) --top-module tb_mult -Mdir obj -o tb \
	  $(HERE)/tb_mult.sv $(HERE)/mult_cases.sv netlist.v $(LIBRARY) $(MODELS)/MULT18X18D.v
	$(BUILD)/mult/obj/tb > $(BUILD)/mult/verilator.log 2>&1; $(call passed,$(BUILD)/mult/verilator.log)
	cd $(BUILD)/mult && $(IVERILOG) -o tb.vvp $(HERE)/tb_mult.sv $(HERE)/mult_cases.sv netlist.v \
	  $(LIBRARY) $(MODELS)/MULT18X18D.v && vvp -n tb.vvp > icarus.log 2>&1; $(call passed,$(BUILD)/$@/icarus.log)

ram:
	mkdir -p $(BUILD)/ram
	cd $(BUILD)/ram && yosys -q -l synth.log -p "read_slang $(HERE)/ram_cases.sv --top ram_cases --unroll-limit=10000; \
	  synth_ecp5 -top ram_cases; rename ram_cases ram_cases_netlist; write_verilog -noattr netlist.v"
	cd $(BUILD)/ram && $(VERILATOR) $(LIBRARY_WAIVERS) --top-module tb_ram -Mdir obj -o tb \
	  $(HERE)/tb_ram.sv $(HERE)/ram_cases.sv netlist.v $(LIBRARY) $(MODELS)/DP16KD.v
	$(BUILD)/ram/obj/tb > $(BUILD)/ram/verilator.log 2>&1; $(call passed,$(BUILD)/ram/verilator.log)
	cd $(BUILD)/ram && $(IVERILOG) -o tb.vvp $(HERE)/tb_ram.sv $(HERE)/ram_cases.sv netlist.v \
	  $(LIBRARY) $(MODELS)/DP16KD.v && vvp -n tb.vvp > icarus.log 2>&1; $(call passed,$(BUILD)/$@/icarus.log)
