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

.PHONY: test lint model-test unit-test crossings-test hold-test ooc faults tb synth shell correlator pack shell-check fullsize lock-write lock-check seeds locked-seeds fulllength model pins coverage fourstate netlist-smoke release growth clean

# ---------------------------------------------------------------- CI
# The top-level testbench takes longest, so it is started first, and synthesis
# before the unit testbench folders.
test: tb pins lint model-test pack shell-check faults unit-test

pins:
	python3 flow/pinplan.py
	python3 flow/check_clocks.py

lint:
	python3 flow/check_docs.py doc/*.rst tests/cases/README.rst
	for v in S L; do \
	  verilator --lint-only -Wall --timescale 1ps/1ps --top-module tarpon_top -GVARIANT='"'$$v'"' \
	    rtl/lint.vlt $(RTL) sim/ecp5/*.v || exit 1; \
	  VARIANT=$$v yosys -q -c flow/elaborate.tcl || exit 1; \
	done

model-test:
	python3 -m unittest discover -s model/tests -t model

# Every unit testbench folder is one job, the slowest started first, and its
# output is shown whole when it ends.
UNITS      := $(patsubst tests/unit/%/,%,$(wildcard tests/unit/*/))
UNIT_FIRST := lock eth lta corr beam
UNIT_TESTS := $(addprefix unit-,$(filter $(UNITS),$(UNIT_FIRST)) $(filter-out $(UNIT_FIRST),$(UNITS)))
.PHONY: $(UNIT_TESTS)

unit-test: $(UNIT_TESTS)

$(UNIT_TESTS): unit-%:
	mkdir -p $(BUILD)/unit && $(MAKE) -C tests/unit/$* test > $(BUILD)/unit/$*.log 2>&1; \
	  status=$$?; cat $(BUILD)/unit/$*.log; exit $$status

tb:
	tests/top/run_cases.sh

crossings-test:
	$(MAKE) -C tests/unit/crossings test

hold-test:
	$(MAKE) -C tests/unit/hold test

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
# given every multiplier and block RAM its site, flow/reset_regions.py has
# found the beam_clk and sys_clk reset synchronizers, and flow/check_globals.py
# has checked that every global buffer gets a global network. The last script
# ends the run itself, so the log is taken from standard error.
pack: $(BUILD)/S/tarpon.json $(BUILD)/L/tarpon.json
	for v in S L; do \
	  GLOBALS_REPORT=$(BUILD)/$$v/globals.txt HARDBLOCKS_REPORT=$(BUILD)/$$v/hardblocks.txt GLOBALS_STOP=1 \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/tarpon.lpf \
	    --json $(BUILD)/$$v/tarpon.json --pre-place flow/hardblocks.py --pre-place flow/reset_regions.py \
	    --pre-place flow/check_globals.py \
	    > $(BUILD)/$$v/pack.out 2> $(BUILD)/$$v/pack.log \
	    || { tail -n 20 $(BUILD)/$$v/pack.log; exit 1; }; \
	  grep -q "buffers, 0 without a global" $(BUILD)/$$v/globals.txt || exit 1; \
	  grep -q "MULT Y58: " $(BUILD)/$$v/hardblocks.txt || exit 1; \
	  python3 flow/report.py pack $(BUILD)/$$v/pack.log || exit 1; \
	done

# ---------------------------------------------------------------- planted faults
# Each row of tests/faults/faults.txt is applied to its own copy of the tree
# under build/faults and must make its check fail. Constraint and flow rows
# that leave synthesis alone pack the netlists built here.
faults: $(BUILD)/S/tarpon.json $(BUILD)/L/tarpon.json
	python3 tests/faults/plant_faults.py run

# The shell cells of both variants, and of a merge under another build
# identifier, must match the shell netlist, the digest of the released shell
# that the specification states, and the closed shell's digest when a lock
# record is present (specification, section 8.3).
LOCK_DIR ?= $(BUILD)/lock

shell-check: $(BUILD)/S/tarpon.json $(BUILD)/L/tarpon.json
	OUT=$(BUILD)/shell/other_id.json BUILD_ID=5a5a5a5a SHELL_JSON=$(BUILD)/shell/shell.json \
	  CORRELATOR_JSON=$(BUILD)/S/correlator.json yosys -q -l $(BUILD)/shell/other_id.log -c flow/merge.tcl
	python3 flow/shell_netlist.py $(BUILD)/shell/shell.json $(BUILD)/S/tarpon.json \
	  $(BUILD)/L/tarpon.json $(BUILD)/shell/other_id.json \
	  $(if $(wildcard $(LOCK_DIR)/shell.digest),--record $(LOCK_DIR)/shell.digest) --release doc/specification.rst

# ---------------------------------------------------------------- full size
REGIONS ?=
HARDBLOCKS ?= flow/hardblocks.py
export HARDBLOCKS_PLAN ?= split
ROUTER  ?= router2
# Timing-driven rip-up: router2 goes on, after the last overuse is gone, while
# any arc fails its slack.
ROUTER_OPTS ?= --tmg-ripup
PLACER  ?= static
RUN     ?= seed$(SEED)
PNR_OPTS ?=
FULL    := $(BUILD)/$(VARIANT)/$(RUN)
SEEDS   ?= 1 2 3 4

# SHELL_LOCK (write, lock, route, place, guide or check) runs flow/shell_lock.py at
# every hook, and the routed shell is written to shell_record in the run
# folder. Without it the build does not lock (specification, section 8.3).
SHELL_LOCK ?=
# In mode route, a build whose router2 still has an overused wire at this
# iteration is stopped (flow/bounded_route.sh writes route_stalled); the
# builds that converged took 38 to 45 iterations (specification, section 8.3).
ROUTE_ITER_LIMIT ?= 300
# In every mode, a build whose router2 has no overused wire but still has
# arcs failing their constraint at this iteration is stopped
# (flow/bounded_route.sh writes route_failing) and misses its clocks.
ARC_ITER_LIMIT ?= 400
# In every mode, a build whose static placer spends this many seconds of CPU
# time in its strict legalisation is stopped (flow/bounded_route.sh writes
# place_stalled); the legalisation otherwise ends within seconds.
PLACE_CPU_LIMIT ?= 600
# RELOCATE=flow/relocate.py moves pass-on flip-flops left far from their
# drivers or loads after placement, before the lock's own pre-route step.
# Off by default (specification, section 8.2).
RELOCATE ?=
LOCK_HOOKS := $(if $(SHELL_LOCK),$(foreach hook,pre-pack pre-place pre-route post-route,--$(hook) flow/shell_lock.py))

# With PNR_TARGETS=1, nextpnr takes each clock at the Fmax that the release
# rule needs rather than the rate derived from its source, so router2's
# timing costs and rip-up work to the judged figure; the static placer's
# placement does not change. Off by default: no L build so constrained was
# routed (specification, section 10.5).
PNR_TARGETS ?=

$(BUILD)/pnr_targets.lpf: flow/pnr_targets.py flow/report.py flow/uncertainty.py
	mkdir -p $(@D)
	python3 flow/pnr_targets.py $@

# The outputs of an earlier build in the run folder are removed first, so a
# build that nextpnr ends early leaves no earlier report, configuration or
# bitstream to be read as its own.
fullsize: $(BUILD)/$(VARIANT)/tarpon.json $(if $(PNR_TARGETS),$(BUILD)/pnr_targets.lpf)
	mkdir -p $(FULL)
	rm -rf $(FULL)/route_failing $(FULL)/relocate.txt $(FULL)/crossings.txt $(FULL)/wide_nets.txt $(FULL)/slack.txt $(FULL)/shell_record $(FULL)/shell_lock.txt $(FULL)/shell_lock.failed $(FULL)/heatmap \
	  $(FULL)/report.json $(FULL)/paths.txt $(FULL)/summary.txt $(FULL)/tarpon.config $(FULL)/tarpon.bit
	$(if $(filter route,$(SHELL_LOCK)),mkdir -p $(FULL)/heatmap)
	GLOBALS_REPORT=$(FULL)/globals.txt HARDBLOCKS_REPORT=$(FULL)/hardblocks.txt \
	PLACEMENT_PNG=$(FULL)/placement.png CONGESTION_PNG=$(FULL)/congestion.png \
	CONGESTION_REPORT=$(FULL)/congestion.txt CROSSINGS_REPORT=$(FULL)/crossings.txt \
	RELOCATE_REPORT=$(FULL)/relocate.txt WIDE_NETS_REPORT=$(FULL)/wide_nets.txt SLACK_REPORT=$(FULL)/slack.txt RESET_REGIONS_REPORT=$(FULL)/reset_regions.txt \
	SHELL_LOCK_MODE=$(SHELL_LOCK) SHELL_LOCK_DIR=$(LOCK_DIR) SHELL_LOCK_OUT=$(FULL)/shell_record SHELL_LOCK_FREE="$(SHELL_LOCK_FREE)" \
	flow/bounded_route.sh $(if $(filter route,$(SHELL_LOCK)),$(ROUTE_ITER_LIMIT),0) $(ARC_ITER_LIMIT) \
	  $(FULL)/nextpnr.log $(FULL)/route_stalled $(FULL)/route_failing $(PLACE_CPU_LIMIT) $(FULL)/place_stalled -- \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/tarpon.lpf $(if $(PNR_TARGETS),--lpf $(BUILD)/pnr_targets.lpf) \
	  --json $< --placer $(PLACER) --router $(ROUTER) $(ROUTER_OPTS) --seed $(SEED) $(PNR_OPTS) \
	  $(if $(filter route,$(SHELL_LOCK)),--router2-heatmap $(FULL)/heatmap/iter) \
	  $(if $(HARDBLOCKS),--pre-place $(HARDBLOCKS)) --pre-place flow/check_globals.py --pre-place flow/reset_regions.py \
	  $(if $(REGIONS),--pre-place $(REGIONS)) $(if $(RELOCATE),--pre-route $(RELOCATE)) $(LOCK_HOOKS) \
	  --pre-route flow/placement.py --post-route flow/wide_nets.py --post-route flow/slack_list.py --post-route flow/check_crossings.py \
	  --report $(FULL)/report.json --detailed-timing-report \
	  --textcfg $(FULL)/tarpon.config -l $(FULL)/nextpnr.log || true
	test -f $(FULL)/tarpon.config && ecppack --compress $(FULL)/tarpon.config $(FULL)/tarpon.bit || true
	$(if $(SHELL_LOCK),$(MAKE) --no-print-directory $(if $(filter write,$(SHELL_LOCK)),lock-write,lock-check) \
	  || touch $(FULL)/shell_lock.failed)
	python3 flow/report.py full $(FULL) --variant $(VARIANT) --seed $(SEED)
	test ! -f $(FULL)/shell_lock.failed

# The routed shell of one run becomes the record in LOCK_DIR, with the digest
# of the shell netlist it was built from.
lock-write:
	test -s $(FULL)/shell_record/sites.txt && test -s $(FULL)/shell_record/wires.txt
	rm -rf $(LOCK_DIR)
	mkdir -p $(LOCK_DIR)
	cp $(FULL)/shell_record/sites.txt $(FULL)/shell_record/wires.txt $(LOCK_DIR)/
	python3 flow/shell_netlist.py $(BUILD)/shell/shell.json $(BUILD)/$(VARIANT)/tarpon.json \
	  --write-record $(LOCK_DIR)/shell.digest
	echo "variant $(VARIANT), run $(RUN), seed $(SEED), build $(BUILD_ID)" > $(LOCK_DIR)/source.txt

# The shell of one run against the record: the same shell netlist digest and
# every shell cell on its recorded site. In mode lock the routing must match
# as well, and in mode route every net outside the run's list of nets left to
# the router. That list, with each net's routing against the record, goes to
# shell_left.txt in the run folder.
lock-check:
	python3 flow/shell_netlist.py $(BUILD)/shell/shell.json $(BUILD)/$(VARIANT)/tarpon.json \
	  --record $(LOCK_DIR)/shell.digest
	rm -f $(FULL)/shell_left.txt
	python3 flow/shell_lock.py $(LOCK_DIR) $(FULL)/shell_record $(FULL)/shell_left.txt > $(FULL)/shell_lock.txt; \
	  status=$$?; grep -E "^(shell|carried) " $(FULL)/shell_lock.txt; exit $$status
	$(if $(filter lock,$(SHELL_LOCK)),grep -q "^shell routing: unchanged" $(FULL)/shell_lock.txt)
	$(if $(filter route,$(SHELL_LOCK)),grep -q "^carried shell routing: unchanged" $(FULL)/shell_lock.txt)
	$(if $(filter route,$(SHELL_LOCK)),test -s $(FULL)/shell_left.txt)

# Both variants on every seed side by side, one nextpnr each, and one table.
# SEED_TAG names a batch, so a new batch never writes into the folders of one
# still running.
SEED_TAG  ?=
SEED_RUNS := $(foreach v,S L,$(foreach s,$(SEEDS),seed-$(v)-$(s)))

seeds: $(BUILD)/S/tarpon.json $(BUILD)/L/tarpon.json
	$(MAKE) -k -j$(words $(SEED_RUNS)) $(SEED_RUNS) || true
	python3 flow/report.py table $(foreach v,S L,$(foreach s,$(SEEDS),$(BUILD)/$(v)/seed$(s)$(SEED_TAG))) \
	  --committed-seed $(SEED) > $(BUILD)/seeds$(SEED_TAG).txt; status=$$?; cat $(BUILD)/seeds$(SEED_TAG).txt; exit $$status

# The same runs with one shell. The candidates LOCK_RUNS (variant-seed, in
# order of preference, the four L seeds first because the shell as placed by
# an S build leaves the L correlator too little routing room) are built side
# by side, each writing a lock record of
# its own, and flow/pick_record.py takes the record of the first that meets
# every clock, else of the first that misses only acc_clk, which the lock does
# not carry: the recording build carries its shell timing into every build,
# so it must meet every shell clock with its uncertainty (specification,
# section 2.5). The seven other runs carry that record in mode LOCKED_MODE and
# pass make lock-check. The default, mode route, carries the shell's routing
# too; a run whose router2 does not converge by ROUTE_ITER_LIMIT is built
# again with the shell placed only (LOCK_FALLBACK), and the table's shell
# column gives each run's lock state ('fallback').
LOCK_RUNS   ?= L-2 L-1 L-3 L-4 S-1 S-2
LOCKED_MODE ?= route
CANDIDATES  := $(BUILD)/lock-candidates$(SEED_TAG)

locked-seeds: $(BUILD)/S/tarpon.json $(BUILD)/L/tarpon.json
	rm -rf $(LOCK_DIR) $(CANDIDATES)
	$(MAKE) -k -j$(words $(LOCK_RUNS)) $(addprefix record-,$(LOCK_RUNS)) || true
	python3 flow/pick_record.py $(CANDIDATES) $(LOCK_RUNS) > $(BUILD)/lock-choice$(SEED_TAG).txt; \
	  echo "$$?" > $(BUILD)/lock-choice$(SEED_TAG).status; cat $(BUILD)/lock-choice$(SEED_TAG).txt
	chosen=$$(sed -n 's/^record: \([SL]-[0-9]*\).*/\1/p' $(BUILD)/lock-choice$(SEED_TAG).txt); \
	  test -n "$$chosen" && cp -r $(CANDIDATES)/$$chosen $(LOCK_DIR) && \
	  test -s $(LOCK_DIR)/shell.digest && test -s $(LOCK_DIR)/sites.txt && \
	  $(MAKE) -k -j$$(( $(words $(SEED_RUNS)) - 1 )) $$(echo $(SEED_RUNS) | tr ' ' '\n' | grep -vx "seed-$$chosen") \
	    SHELL_LOCK=$(LOCKED_MODE) || true
	python3 flow/report.py table $(foreach v,S L,$(foreach s,$(SEEDS),$(BUILD)/$(v)/seed$(s)$(SEED_TAG))) \
	  --committed-seed $(SEED) > $(BUILD)/seeds$(SEED_TAG).txt; status=$$?; cat $(BUILD)/seeds$(SEED_TAG).txt; \
	  test $$status = 0 && test "$$(cat $(BUILD)/lock-choice$(SEED_TAG).status)" = 0

# A candidate build of the lock record, with its summary beside its record.
record-%:
	$(MAKE) seed-$* SHELL_LOCK=write LOCK_DIR=$(CANDIDATES)/$* || true
	mkdir -p $(CANDIDATES)/$*
	cp $(seed_dir)/summary.txt $(CANDIDATES)/$*/summary.txt
	echo "$*" > $(CANDIDATES)/$*/run.txt

# A run in mode route that router2 did not finish (route_stalled) is built
# again in mode route with the shell nets near the tiles still overused at
# its last iteration left to the router (flow/stall_tiles.py, SHELL_LOCK_FREE),
# first within FREE_REACH tiles and then within twice that, and the attempts
# are written to route_freed.txt. Only a run that still stalls is built in
# mode LOCK_FALLBACK, and route_stalled.txt says so. A freed build that ends
# in neither a stall nor a result, as when nextpnr stops on an assertion, is
# built in mode LOCK_FALLBACK at once, and both files give its exit status. A
# first build that fails without a stall is not built again.
# The stall file is removed before each freed build, so a build that ends
# before routing cannot pass the earlier stall off as its own. The flow
# checks replace the build command (SEED_BUILD) with a stand-in.
LOCK_FALLBACK   ?= place
FREE_REACH      ?= 2
SHELL_LOCK_FREE ?=
SEED_BUILD      ?= $(MAKE) fullsize
seed_dir = $(BUILD)/$(word 1,$(subst -, ,$*))/seed$(word 2,$(subst -, ,$*))$(SEED_TAG)
seed_log = $(BUILD)/$(word 1,$(subst -, ,$*))-seed$(word 2,$(subst -, ,$*))$(SEED_TAG).make.log
seed_make = $(SEED_BUILD) VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*)) \
	  RUN=seed$(word 2,$(subst -, ,$*))$(SEED_TAG)

seed-%:
	rm -f $(seed_dir)/route_stalled $(seed_dir)/route_stalled.txt $(seed_dir)/route_freed.txt
	$(seed_make) > $(seed_log) 2>&1 && exit 0; \
	test -f $(seed_dir)/route_stalled || exit 1; \
	free=""; ended=""; \
	for reach in $(FREE_REACH) $$(( 2 * $(FREE_REACH) )); do \
	  tiles=$$(python3 flow/stall_tiles.py $(seed_dir)/heatmap $$reach) || break; \
	  free="$$free $$tiles"; \
	  { cat $(seed_dir)/route_stalled; echo "built again with SHELL_LOCK_FREE=$$free"; } >> $(seed_dir)/route_freed.txt; \
	  rm $(seed_dir)/route_stalled; \
	  $(seed_make) SHELL_LOCK_FREE="$$free" >> $(seed_log) 2>&1 && exit 0; \
	  status=$$?; \
	  test -f $(seed_dir)/route_stalled && continue; \
	  ended="freed build ended without a stall or a result (exit $$status)"; \
	  echo "$$ended" >> $(seed_dir)/route_freed.txt; \
	  break; \
	done; \
	test -n "$(LOCK_FALLBACK)" || exit 1; \
	if test -n "$$ended"; then echo "$$ended, built in mode $(LOCK_FALLBACK)" > $(seed_dir)/route_stalled.txt; \
	else mv $(seed_dir)/route_stalled $(seed_dir)/route_stalled.txt; fi; \
	$(seed_make) SHELL_LOCK=$(LOCK_FALLBACK) >> $(seed_log) 2>&1

# ---------------------------------------------------------------- growth
# Bank, sequencer and dump of variant S at 192 and 208 gates (specification,
# section 9.2). Outside CI.
growth:
	mkdir -p $(BUILD); python3 flow/growth.py > $(BUILD)/growth.txt; status=$$?; cat $(BUILD)/growth.txt; exit $$status

# ---------------------------------------------------------------- full length
# Outside CI. Runs tests/cases/full_length/$(CASE) (default integration) and
# writes build/fulllength/runs/$(VARIANT)/$(CASE)/report.txt.
CASE ?= integration

fulllength:
	$(MAKE) -C tests/fulllength run VARIANT=$(VARIANT) CASE=$(CASE)

# ---------------------------------------------------------------- out-of-context timing
# Five units placed and routed alone, a third above their clocks.
ooc:
	$(MAKE) -f flow/ooc.mk -k -j4 ooc

# ---------------------------------------------------------------- release checks
# Outside CI, each for both variants
COVERAGE_JOBS ?= 4

coverage:
	$(MAKE) -C tests/coverage -j$(COVERAGE_JOBS) JOBS=$(COVERAGE_JOBS)

fourstate:
	$(MAKE) -C tests/fourstate -j2

netlist-smoke: $(BUILD)/S/correlator.json $(BUILD)/L/correlator.json
	$(MAKE) -C tests/netlist

# ---------------------------------------------------------------- release
# Both variants on four seeds with their checks and bitstreams, the shell
# check, coverage, the netlist smoke test, the four-state run and both
# full-length runs, with one summary in build/release/summary.txt. The
# full-length runs set its length, about 7.5 hours.
release:
	$(MAKE) -f flow/release.mk

# ---------------------------------------------------------------- model checking
model:
	$(MAKE) -C model/murphi all faults

clean:
	rm -rf $(BUILD)/*
