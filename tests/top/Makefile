# ============================================================================
# Makefile
# Top-level testbench builds and runs
# ============================================================================

ROOT           := $(abspath ../..)
BUILD          ?= $(ROOT)/build/tb
VARIANT        ?= S
SECOND_SAMPLES ?= 24000
FILES          ?= $(ROOT)/rtl/files.f
CASE           ?=
LINK_MODEL     ?= serial
RUN            ?= $(BUILD)/runs/$(VARIANT)/$(notdir $(abspath $(CASE)))
JOBS           ?= 6

MODELS := $(addprefix $(ROOT)/tests/models/, tb_pkg.sv link_tx.sv timing_sources.sv \
            rgmii_host.sv sdram_model.sv)
TB     := $(MODELS) $(ROOT)/tests/top/tb_top.sv
CELLS  := $(wildcard $(ROOT)/sim/ecp5/*.v)

VERILATOR := verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps \
             --top-module tb_top -j $(JOBS) -O3 --x-assign fast --x-initial fast \
             -MAKEFLAGS "OPT_FAST=-O3 OPT_GLOBAL=-O2"

.PHONY: sim build lint stub-build stub-test stub-speed

# ---------------------------------------------------------------- board runs
# File lists name their files from the repository root. The simulator is a file
# target, so runs started side by side never rebuild it at the same time. Warnings stay
# non-fatal here only because the RTL and cell models are built in.
BIN       := $(BUILD)/$(VARIANT)_$(SECOND_SAMPLES)_$(LINK_MODEL)/Vtb_top
RTL_NAMES := $(shell sed -e 's/\#.*//' -e '/^ *[-+]/d' $(FILES) 2>/dev/null)
RTL       := $(foreach name,$(RTL_NAMES),$(if $(filter /%,$(name)),$(name),$(ROOT)/$(name)))

$(FILES):
	@echo "$@ not found"; exit 1

# LINK_MODEL=words builds the word-level link inputs of the full-length runs
# (specification, section 10.9), each form in a folder of its own.
LINK_DEFINES := $(if $(filter words,$(LINK_MODEL)),+define+LINK_WORDS,$(if $(filter serial,$(LINK_MODEL)),,$(error LINK_MODEL is serial or words)))

$(BIN): $(TB) $(FILES) $(RTL) $(CELLS)
	mkdir -p $(dir $(BIN))
	cd $(ROOT) && $(VERILATOR) -Wall -Wno-fatal $(LINK_DEFINES) -GVARIANT='"$(VARIANT)"' \
	  -GSECOND_SAMPLES=$(SECOND_SAMPLES) --Mdir $(dir $(BIN)) -o Vtb_top \
	  $(TB) -f $(abspath $(FILES)) $(CELLS)

build: $(BIN)

# Link edges and DELAYF outputs are put on a grid of a quarter of the nominal bit, which
# halves the time steps of a run. Every link edge then lies up to 250 ps from its ideal
# time, clock and data of a link together, and lane skews are rounded to whole grid
# steps. LINK_GRID_PS=1 gives exact edges.
LINK_GRID_PS ?= 488.28125

sim: $(BIN)
	@test -n "$(CASE)" || { echo "CASE=<folder> is required"; exit 1; }
	mkdir -p $(RUN)
	$(BIN) +case=$(abspath $(CASE)) +run=$(abspath $(RUN)) +link_grid_ps=$(LINK_GRID_PS)

# ---------------------------------------------------------------- testbench alone
lint:
	cd $(ROOT) && verilator --lint-only -Wall --timing --no-sched-zero-delay \
	  --timescale 1ps/1ps --top-module tb_top +define+TB_STUB $(TB) -f tests/top/stub/files.f

STUB_BIN   := $(BUILD)/stub/Vtb_top
STUB_CASES := $(BUILD)/cases/stub
STUB_RUNS  := $(BUILD)/runs/stub

$(STUB_BIN): $(TB) stub/files.f stub/tarpon_top.sv
	mkdir -p $(dir $(STUB_BIN))
	cd $(ROOT) && $(VERILATOR) -Wall --Mdir $(BUILD)/stub -o Vtb_top +define+TB_STUB $(TB) \
	  -f tests/top/stub/files.f

stub-build: $(STUB_BIN)

$(STUB_CASES)/full/params.txt: stub/make_case.py
	python3 stub/make_case.py --out $(STUB_CASES)/full --ms 13

$(STUB_CASES)/wrong_read/params.txt: stub/make_case.py
	python3 stub/make_case.py --out $(STUB_CASES)/wrong_read --ms 13 --fault wrong_read

$(STUB_CASES)/short/params.txt: stub/make_case.py
	python3 stub/make_case.py --out $(STUB_CASES)/short --ms 1.5

$(STUB_CASES)/speed/params.txt: stub/make_case.py
	python3 stub/make_case.py --out $(STUB_CASES)/speed --ms 40

$(STUB_CASES)/%/params.txt: stub/make_case.py
	python3 stub/make_case.py --out $(STUB_CASES)/$* --ms 1.5 --fault $*

# stub/expected.txt lists each case and stub fault with the result it must give. Run
# with -j to run the tests side by side.
STUB_TESTS := $(shell awk '!/^\#/ && NF {print $$1 "-" $$2}' stub/expected.txt)
STUB_CASE_NAMES := $(sort $(foreach test,$(STUB_TESTS),$(firstword $(subst -, ,$(test)))))

STUB_CASE_FILES := $(foreach name,$(STUB_CASE_NAMES),$(STUB_CASES)/$(name)/params.txt)

$(STUB_RUNS)/%/result: $(STUB_BIN) $(STUB_CASE_FILES)
	mkdir -p $(STUB_RUNS)/$*
	if $(STUB_BIN) +case=$(STUB_CASES)/$(firstword $(subst -, ,$*)) +run=$(STUB_RUNS)/$* \
	     +stub_fault=$(lastword $(subst -, ,$*)) > $(STUB_RUNS)/$*/stdout.txt 2>&1; \
	then echo pass > $@; else echo fail > $@; fi

# A test that must fail passes only when its expected failure is among those logged.
stub-test: $(foreach test,$(STUB_TESTS),$(STUB_RUNS)/$(test)/result)
	@rm -f $(STUB_RUNS)/wrong.txt; grep -v '^#' stub/expected.txt | while read case fault expect; do \
	  run=$(STUB_RUNS)/$$case-$$fault; got=$$(cat $$run/result); \
	  summary=$$(grep -E '[0-9]+ passed, [0-9]+ failed' $$run/stdout.txt | tail -1 | sed 's/.*] //'); \
	  if [ "$$expect" = pass ]; then good=$$([ $$got = pass ] && echo yes || echo no); \
	  else good=$$([ $$got = fail ] && grep FAIL $$run/stdout.txt \
	                | grep -F -q -- "$$expect" && echo yes || echo no); fi; \
	  printf '%-4s %-3s %-17s %-13s %-22s %s\n' $$got $$good $$case $$fault "$$summary" "$$expect"; \
	  [ $$good = yes ] || echo wrong >> $(STUB_RUNS)/wrong.txt; \
	done; \
	if [ -f $(STUB_RUNS)/wrong.txt ]; then \
	  echo "$$(wc -l < $(STUB_RUNS)/wrong.txt) stub tests gave an unexpected result"; \
	  rm $(STUB_RUNS)/wrong.txt; exit 1; fi; \
	echo "every stub test gave its expected result"

stub-speed: $(STUB_BIN) $(STUB_CASES)/speed/params.txt
	mkdir -p $(STUB_RUNS)/speed
	/usr/bin/time -f "%e s wall, %M kB" $(STUB_BIN) +case=$(STUB_CASES)/speed \
	  +run=$(STUB_RUNS)/speed
