# ============================================================================
# Makefile
# Shell placement and routing lock on a small shell
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/lock
CASES := $(ROOT)/tests/cases/lock
LOCK  := $(ROOT)/flow/shell_lock.py
PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(CASES)/lock.lpf
CELLS := read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; blackbox =A:whitebox
HOOKS := --pre-pack $(LOCK) --pre-place $(LOCK) --pre-route $(LOCK) --post-route $(LOCK)
RUNS  := $(BUILD)/runs

.PHONY: test strength

# ---------------------------------------------------------------- netlists
# The shell is synthesized once and merged with a core of 12 and of 28 bits,
# as the shell is merged with either variant. The core keeps its wide LUTs,
# which use the slice's M input, for the crowding step.
$(BUILD)/shell.json: $(CASES)/lock_shell.sv
	@mkdir -p $(BUILD)
	yosys -q -p "read_slang $< --top lock_shell; synth_ecp5 -nowidelut -top lock_shell; \
	  select lock_shell; write_json -selected $@"

$(BUILD)/top_%.json: $(BUILD)/shell.json $(CASES)/lock_core.sv $(CASES)/lock_top.v
	yosys -q -p "read_slang $(CASES)/lock_core.sv --top lock_core -G WIDTH=$*; \
	  synth_ecp5 -top lock_core; select lock_core; write_json -selected $(BUILD)/core_$*.json"
	yosys -q -p "$(CELLS); read_json $(BUILD)/shell.json; read_json $(BUILD)/core_$*.json; \
	  read_verilog $(CASES)/lock_top.v; hierarchy -top lock_top; flatten; opt_clean; write_json $@"

# record from the 12-bit core on seed 1
$(BUILD)/record/sites.txt: $(BUILD)/top_12.json $(LOCK)
	rm -rf $(BUILD)/record
	SHELL_LOCK_MODE=write SHELL_LOCK_OUT=$(BUILD)/record $(PNR) --json $< --seed 1 \
	  --post-route $(LOCK) > $(BUILD)/record.log 2>&1 || { tail -n 20 $(BUILD)/record.log; exit 1; }
	grep -q "^shell\..* DI$$" $@
	grep -q "^shell\..* M$$" $@
	grep -q "^@.*>FCO " $(BUILD)/record/wires.txt

# ---------------------------------------------------------------- checks
# One build with shell_lock.py in a mode, against a record, its routed shell
# written to runs/NAME and compared with that record in runs/NAME.txt.
# Arguments: mode, record, name, nextpnr options.
build = SHELL_LOCK_MODE=$(1) SHELL_LOCK_DIR=$(2) SHELL_LOCK_OUT=$(RUNS)/$(3) $(PNR) $(4) \
	  > $(RUNS)/$(3).log 2>&1 || { tail -n 20 $(RUNS)/$(3).log; exit 1; }; \
	python3 $(LOCK) $(2) $(RUNS)/$(3) > $(RUNS)/$(3).txt || true

test: $(BUILD)/record/sites.txt $(BUILD)/top_28.json
	rm -rf $(RUNS)
	mkdir -p $(RUNS)

# locked builds on other seeds, with either core, either router and both
# placers of the flow; the 28-bit core on seed 3 has LUTs with one free input
# wire (make strength)
	for run in lock-12-2-router1-static lock-28-3-router2-static lock-12-2-router1-heap; do \
	  set -- $$(echo $$run | tr - ' '); \
	  $(call build,$$1,$(BUILD)/record,$$run,--json $(BUILD)/top_$$2.json --seed $$3 --router $$4 --placer $$5 $(HOOKS)); \
	  grep -q "^shell placement: unchanged" $(RUNS)/$$run.txt || exit 1; \
	  grep -q "^shell routing: unchanged" $(RUNS)/$$run.txt || exit 1; \
	done

# guided routing may move shell nets, the placement stays
	$(call build,guide,$(BUILD)/record,guide,--json $(BUILD)/top_28.json --seed 4 --router router1 $(HOOKS))
	grep -q "^shell placement: unchanged" $(RUNS)/guide.txt
	grep "^shell routing: " $(RUNS)/guide.txt

# the same build without the lock moves the shell, and the comparison fails
	$(call build,check,$(BUILD)/record,free,--json $(BUILD)/top_12.json --seed 2 --post-route $(LOCK))
	grep -q "^shell placement: CHANGED" $(RUNS)/free.txt
	grep -q "^moved shell\." $(RUNS)/free.txt
	if python3 $(LOCK) $(BUILD)/record $(RUNS)/free > /dev/null; then \
	  echo "shell_lock.py passed a shell that moved"; exit 1; fi

# record with the twins' pairing reversed: the packing follows it when
# steered, and the run stops when it is not
	python3 swap_twins.py $(BUILD)/top_12.json $(BUILD)/record $(RUNS)/swapped
	$(call build,place,$(RUNS)/swapped,placed,--json $(BUILD)/top_12.json --seed 2 $(HOOKS))
	grep -q "^shell placement: unchanged" $(RUNS)/placed.txt
	@if SHELL_LOCK_MODE=place SHELL_LOCK_DIR=$(RUNS)/swapped SHELL_LOCK_OUT=$(RUNS)/unsteered \
	  $(PNR) --json $(BUILD)/top_12.json --seed 2 --pre-place $(LOCK) --post-route $(LOCK) \
	  > $(RUNS)/unsteered.log 2>&1; then \
	  echo "shell_lock.py applied a record that the packing does not match"; exit 1; fi
	grep -q "the packing differs from the record" $(RUNS)/unsteered.log

# a wide LUT put beside a flip-flop joined to M is moved away before routing
	$(call build,lock,$(BUILD)/record,crowded,--json $(BUILD)/top_12.json --seed 4 --pre-pack $(LOCK) \
	  --pre-place $(LOCK) --pre-route crowd_m.py --pre-route $(LOCK) --post-route $(LOCK))
	grep -q "^crowd_m: .* placed beside shell\." $(RUNS)/crowded.log
	grep -q "^shell_lock: [1-9][0-9]* LUT groups moved off" $(RUNS)/crowded.log
	grep -q "^shell routing: unchanged" $(RUNS)/crowded.txt

# mode route leaves the shell nets into LUTs that also take a core net or a
# constant to the router, and every other shell net keeps its recorded wires
	$(call build,route,$(BUILD)/record,route,--json $(BUILD)/top_28.json --seed 4 --router router2 --placer static $(HOOKS))
	python3 $(LOCK) $(BUILD)/record $(RUNS)/route $(RUNS)/route_left.txt > $(RUNS)/route.txt
	grep -q "^shell placement: unchanged" $(RUNS)/route.txt
	grep -q "^carried shell routing: unchanged" $(RUNS)/route.txt
	grep -q "^shell.guard.0. open rerouted" $(RUNS)/route_left.txt
	grep -q "^shell_lock: .* [1-9][0-9]* open LUTs, .* 0 shell nets not in the record" $(RUNS)/route.log

# a carried net with one more wire than recorded fails the comparison
	rm -rf $(RUNS)/route_moved
	cp -r $(RUNS)/route $(RUNS)/route_moved
	net=$$(awk 'NR == FNR { left[$$1] = 1; next } !/^#/ && !($$1 in left) { print $$1; exit }' \
	  $(RUNS)/route/left.txt $(RUNS)/route/wires.txt); \
	  echo "$$net X1/Y1/H00L0000 -" >> $(RUNS)/route_moved/wires.txt
	python3 $(LOCK) $(BUILD)/record $(RUNS)/route_moved > $(RUNS)/route_moved.txt
	grep -q "^carried shell routing: CHANGED" $(RUNS)/route_moved.txt

# shell cells taken off their sites after placement, as the static placer's
# legaliser may do, are put back and the cells on those sites are moved
	$(call build,place,$(BUILD)/record,displaced,--json $(BUILD)/top_28.json --seed 5 --placer static --pre-pack $(LOCK) \
	  --pre-place $(LOCK) --pre-route displace.py --pre-route $(LOCK) --post-route $(LOCK))
	grep -q "^displace: [1-9][0-9]* shell cells moved" $(RUNS)/displaced.log
	grep -q "^shell_lock: [1-9][0-9]* cells put back on their recorded sites, [1-9][0-9]* cells moved" \
	  $(RUNS)/displaced.log
	grep -q "^shell placement: unchanged" $(RUNS)/displaced.txt
	@echo "shell lock checks passed"

# ---------------------------------------------------------------- binding strength
# Outside CI. The locked build of the 28-bit core on seed 3 with either router,
# its shell nets bound as shell_lock.py binds them (STRENGTH_PLACER) and
# rebound at STRENGTH_LOCKED. reservations.py replays router2's reservation
# of single ways and lists the sinks that it leaves without a way in.
STRENGTH := $(BUILD)/strength

strength: $(BUILD)/record/sites.txt $(BUILD)/top_28.json
	rm -rf $(STRENGTH)
	mkdir -p $(STRENGTH)
	for run in placer-router1 placer-router2 locked-router1 locked-router2; do \
	  set -- $$(echo $$run | tr - ' '); \
	  SHELL_LOCK_MODE=lock SHELL_LOCK_DIR=$(BUILD)/record SHELL_LOCK_OUT=$(STRENGTH)/$$run \
	    $(PNR) --json $(BUILD)/top_28.json --seed 3 --router $$2 --pre-pack $(LOCK) --pre-place $(LOCK) \
	    --pre-route $(LOCK) $$(test $$1 = locked && echo --pre-route relock.py) \
	    --pre-route reservations.py --post-route $(LOCK) > $(STRENGTH)/$$run.log 2>&1; \
	  status=$$?; python3 $(LOCK) $(BUILD)/record $(STRENGTH)/$$run > $(STRENGTH)/$$run.txt 2>&1; \
	  echo "$$1 $$2 exit $$status $$(grep -h '^shell routing' $(STRENGTH)/$$run.txt 2>/dev/null)" \
	    "$$(grep -h '^reservations: [0-9]' $(STRENGTH)/$$run.log)" \
	    "$$(grep -h '^ERROR' $(STRENGTH)/$$run.log)" >> $(STRENGTH)/table.txt; \
	done
	cat $(STRENGTH)/table.txt
	grep -q "^placer router1 exit 0 shell routing: unchanged" $(STRENGTH)/table.txt
	grep -q "^placer router2 exit 0 shell routing: unchanged" $(STRENGTH)/table.txt
	grep -q "^locked router1 exit 0 shell routing: unchanged" $(STRENGTH)/table.txt
	grep -q "^placer router2 .*, 0 sinks of other nets shut off" $(STRENGTH)/table.txt
	grep -q "^locked router2 exit [1-9].*, [1-9][0-9]* sinks of other nets shut off.*Failed to route arc" $(STRENGTH)/table.txt
	net=$$(sed -n "s/^ERROR: Failed to route arc .* of net '\([^']*\)'.*/\1/p" $(STRENGTH)/locked-router2.log); \
	  grep -qF "reservations: $$net has no way into " $(STRENGTH)/locked-router2.log

# mode route under the same rebinding at STRENGTH_LOCKED: the open LUTs keep
# their input wires free, so no sink is shut and router2 keeps the carried nets
	SHELL_LOCK_MODE=route SHELL_LOCK_DIR=$(BUILD)/record SHELL_LOCK_OUT=$(STRENGTH)/route-locked-router2 \
	  $(PNR) --json $(BUILD)/top_28.json --seed 3 --router router2 --pre-pack $(LOCK) --pre-place $(LOCK) \
	  --pre-route $(LOCK) --pre-route relock.py --pre-route reservations.py --post-route $(LOCK) \
	  > $(STRENGTH)/route-locked-router2.log 2>&1
	grep -q "^reservations: .*, 0 sinks of other nets shut off" $(STRENGTH)/route-locked-router2.log
	python3 $(LOCK) $(BUILD)/record $(STRENGTH)/route-locked-router2 > $(STRENGTH)/route-locked-router2.txt
	grep -q "^carried shell routing: unchanged" $(STRENGTH)/route-locked-router2.txt
	@echo "binding strength checks passed"
