# ============================================================================
# Makefile
# Flow checks: global buffers on small designs, the seed table rule and the
# router iteration bound of mode route
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/flow
CASES := $(ROOT)/tests/cases/globals
CHECK := $(ROOT)/flow/check_globals.py
PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8

.PHONY: test seed-table lock-choice bounded-route clock-uncertainty stall-tiles seed-recipe relocate docs

test:
	@mkdir -p $(BUILD)
	yosys -q -p "read_verilog -sv $(CASES)/fits.v; synth_ecp5 -top globals_fits -json $(BUILD)/fits.json"
	yosys -q -p "read_verilog -sv $(CASES)/over.v; synth_ecp5 -top globals_over -json $(BUILD)/over.json"
	GLOBALS_REPORT=$(BUILD)/fits.txt GLOBALS_STOP=1 $(PNR) --json $(BUILD)/fits.json \
	  --pre-place $(CHECK) > $(BUILD)/fits.log 2>&1 || { tail -n 20 $(BUILD)/fits.log; exit 1; }
	grep -q "^9 buffers, 0 without a global" $(BUILD)/fits.txt
	grep -q "clock inputs only" $(BUILD)/fits.txt
	@rm -f $(BUILD)/over.txt
	@if GLOBALS_REPORT=$(BUILD)/over.txt GLOBALS_STOP=1 $(PNR) --json $(BUILD)/over.json \
	  --pre-place $(CHECK) > $(BUILD)/over.log 2>&1; then \
	  echo "check_globals passed a design with ten block RAM clocks"; exit 1; fi
	grep -q "^10 buffers, 2 without a global" $(BUILD)/over.txt
	$(MAKE) --no-print-directory seed-table
	$(MAKE) --no-print-directory lock-choice
	$(MAKE) --no-print-directory bounded-route
	$(MAKE) --no-print-directory clock-uncertainty
	$(MAKE) --no-print-directory stall-tiles
	$(MAKE) --no-print-directory relocate
	$(MAKE) --no-print-directory seed-recipe
	$(MAKE) --no-print-directory docs
	@echo "flow checks passed"

# ---------------------------------------------------------------- lock record choice
# Candidate folders from tests/cases/lock_choice, each given a lock record
# unless it holds no_record. Set acc_only takes S-1, whose only miss is
# acc_clk, over L-2 (beam_clk missed) and L-1 (met, no record); set met takes
# L-1 over S-1; in set none every candidate misses a shell clock or hold, so
# the first is named and the choice fails; set unrecorded has no record.
CHOICE := $(BUILD)/lock_choice
PICK   := python3 $(ROOT)/flow/pick_record.py

lock-choice:
	rm -rf $(CHOICE) && mkdir -p $(CHOICE) && cp -r $(ROOT)/tests/cases/lock_choice/. $(CHOICE)/
	for run in $(CHOICE)/*/*/; do \
	  test -f $$run/no_record || for name in shell.digest sites.txt wires.txt; do echo x > $$run/$$name; done; \
	done
	$(PICK) $(CHOICE)/acc_only L-2 S-1 L-1 > $(CHOICE)/acc_only.txt
	grep -qx "record: S-1" $(CHOICE)/acc_only.txt
	grep -q "^L-1 *no record" $(CHOICE)/acc_only.txt
	$(PICK) $(CHOICE)/met S-1 L-1 > $(CHOICE)/met.txt
	grep -qx "record: L-1" $(CHOICE)/met.txt
	status=0; $(PICK) $(CHOICE)/none L-2 S-1 > $(CHOICE)/none.txt || status=$$?; test $$status = 1
	grep -q "^record: L-2 (no candidate" $(CHOICE)/none.txt
	status=0; $(PICK) $(CHOICE)/unrecorded L-1 > $(CHOICE)/unrecorded.txt || status=$$?; test $$status = 2
	@echo "lock record choice: 4 sets as expected"

# ---------------------------------------------------------------- seed table
# Run folders are made from the rows of runs.txt, one set each. Set good meets
# the release rule in both variants; set first misses on the committed seed and
# set other meets only on a seed whose shell moved.
SEED_RUNS := $(BUILD)/seed_table
TABLE     := python3 $(ROOT)/flow/report.py table

seed-table:
	rm -rf $(SEED_RUNS)
	grep -v '^#' $(ROOT)/tests/cases/seed_table/runs.txt | while read set variant seed verdict shell mhz; do \
	  run=$(SEED_RUNS)/$$set/$$variant/seed$$seed; mkdir -p $$run/shell_record; \
	  printf 'variant %s seed %s: %s\nbeam_clk %s MHz  target  120.00  x\n' \
	    $$variant $$seed $$verdict $$mhz > $$run/summary.txt; \
	  case $$shell in \
	    locked)   echo "shell placement: unchanged" > $$run/shell_lock.txt ;; \
	    MOVED)    echo "shell placement: 12 cells moved" > $$run/shell_lock.txt ;; \
	    recorded) echo site > $$run/shell_record/sites.txt ;; \
	  esac; \
	done
	$(TABLE) $$(ls -d $(SEED_RUNS)/good/*/seed*) --committed-seed 1 > $(SEED_RUNS)/good.txt
	grep -q "^rule S: committed seed 1 met, other seeds met: 2  met" $(SEED_RUNS)/good.txt
	grep -q "^rule L: committed seed 1 met, other seeds met: 4  met" $(SEED_RUNS)/good.txt
	if $(TABLE) $$(ls -d $(SEED_RUNS)/good/*/seed*) > /dev/null; then \
	  echo "seed table passed a set with a missed run and no rule"; exit 1; fi
	for set in first other; do \
	  if $(TABLE) $$(ls -d $(SEED_RUNS)/$$set/*/seed*) --committed-seed 1 > $(SEED_RUNS)/$$set.txt; then \
	    echo "seed table passed set $$set"; exit 1; fi; \
	done
	grep -q "^rule S: committed seed 1 MISSED" $(SEED_RUNS)/first.txt
	grep -q "^rule S: committed seed 1 met, other seeds met: none  MISSED" $(SEED_RUNS)/other.txt
	@echo "seed table rule checks passed"

# ---------------------------------------------------------------- router bound
# flow/bounded_route.sh on a stand-in for nextpnr that writes router2's
# iteration lines: one that keeps a wire overused past the limit is stopped
# (terminated, exit 143) and leaves the stall file; one that converges past
# the limit and one without a limit run to their end. One that keeps arcs
# failing with no wire overused past the arc limit is stopped and leaves the
# failing file; one whose arcs pass runs to its end. One that spends its
# CPU time in strict legalisation past the placer limit is stopped and
# leaves the placer file (a stand-in that is not stopped ends by itself
# after 40 s, and the check fails); one that spends its CPU time after the
# legalisation is not stopped.
BOUND := $(BUILD)/bounded
ITERS  = for i in $$(seq 1 $(1)); do echo "Info:     iter=$$i wires=1000 overused=$(2) overuse=$(2) tmgfail=$(or $(3),0) archfail=NA"; done

bounded-route:
	rm -rf $(BOUND)
	mkdir -p $(BOUND)
	status=0; $(ROOT)/flow/bounded_route.sh 300 0 $(BOUND)/stall.log $(BOUND)/stall.stalled $(BOUND)/stall.failing -- \
	  bash -c '{ $(call ITERS,310,1); } > $(BOUND)/stall.log; exec sleep 60' || status=$$?; \
	  test $$status -eq 143
	grep -q "^router2 stopped at iteration 310 with 1 wires overused (limit 300)" $(BOUND)/stall.stalled
	test ! -f $(BOUND)/stall.failing
	$(ROOT)/flow/bounded_route.sh 300 0 $(BOUND)/done.log $(BOUND)/done.stalled $(BOUND)/done.failing -- \
	  bash -c '{ $(call ITERS,320,0); } > $(BOUND)/done.log; sleep 6'
	test ! -f $(BOUND)/done.stalled
	$(ROOT)/flow/bounded_route.sh 0 0 $(BOUND)/free.log $(BOUND)/free.stalled $(BOUND)/free.failing -- \
	  bash -c '{ $(call ITERS,400,1); } > $(BOUND)/free.log; sleep 6'
	test ! -f $(BOUND)/free.stalled
	status=0; $(ROOT)/flow/bounded_route.sh 0 400 $(BOUND)/arcs.log $(BOUND)/arcs.stalled $(BOUND)/arcs.failing -- \
	  bash -c '{ $(call ITERS,410,0,3); } > $(BOUND)/arcs.log; exec sleep 60' || status=$$?; \
	  test $$status -eq 143
	grep -q "^router2 stopped at iteration 410 with 3 arcs failing and no wire overused (limit 400)" $(BOUND)/arcs.failing
	test ! -f $(BOUND)/arcs.stalled
	$(ROOT)/flow/bounded_route.sh 0 400 $(BOUND)/met.log $(BOUND)/met.stalled $(BOUND)/met.failing -- \
	  bash -c '{ $(call ITERS,420,0,0); } > $(BOUND)/met.log; sleep 6'
	test ! -f $(BOUND)/met.failing
	status=0; $(ROOT)/flow/bounded_route.sh 0 0 $(BOUND)/legal.log $(BOUND)/legal.stalled $(BOUND)/legal.failing \
	  3 $(BOUND)/legal.placed -- \
	  bash -c 'echo "Info: Strict legalising 100 cells..." > $(BOUND)/legal.log; \
	    end=$$((SECONDS + 40)); while [ $$SECONDS -lt $$end ]; do :; done' || status=$$?; \
	  test $$status -eq 143
	grep -q "^placer stopped in strict legalisation after [0-9]* s of CPU time (limit 3)" $(BOUND)/legal.placed
	$(ROOT)/flow/bounded_route.sh 0 0 $(BOUND)/moved.log $(BOUND)/moved.stalled $(BOUND)/moved.failing \
	  3 $(BOUND)/moved.placed -- \
	  bash -c 'echo "Info: Strict legalising 100 cells..." > $(BOUND)/moved.log; sleep 7; \
	    echo "Info: HPWL after legalise: 1" >> $(BOUND)/moved.log; \
	    end=$$((SECONDS + 8)); while [ $$SECONDS -lt $$end ]; do :; done'
	test ! -f $(BOUND)/moved.placed
	@echo "router bound checks passed"

# ---------------------------------------------------------------- clock uncertainty
# One stand-in nextpnr Fmax line per row of tests/cases/uncertainty/clocks.txt:
# a clock with margin meets, one that meets its target only without the setup
# uncertainty misses, and so does a clock with no uncertainty known.
UNCERTAINTY := $(BUILD)/uncertainty

clock-uncertainty:
	rm -rf $(UNCERTAINTY) && mkdir -p $(UNCERTAINTY)
	grep -v '^#' $(ROOT)/tests/cases/uncertainty/clocks.txt | while read name verdict clock mhz; do \
	  echo "Info: Max frequency for clock '$$clock': $$mhz MHz (PASS at 100.00 MHz)" > $(UNCERTAINTY)/$$name.log; \
	  if python3 $(ROOT)/flow/report.py clocks $(UNCERTAINTY)/$$name.log > $(UNCERTAINTY)/$$name.txt; then \
	    result=met; else result=MISSED; fi; \
	  cat $(UNCERTAINTY)/$$name.txt; \
	  [ $$result = $$verdict ] || { echo "clock line $$name: $$result, expected $$verdict"; exit 1; }; \
	done
	@if python3 $(ROOT)/flow/report.py clocks /dev/null > $(UNCERTAINTY)/empty.txt; then \
	  echo "report.py passed a log without Fmax lines"; exit 1; fi
	@echo "clock uncertainty checks passed"

# ---------------------------------------------------------------- stalled tiles
# Stand-in router2 congestion files: the tile overused at the last iteration
# is named, an earlier iteration's is not, and a last iteration without
# overuse or a folder without files fails.
STALL := $(BUILD)/stall
GRID   = python3 -c "import sys; rows = [[0] * 95 for _ in range(128)]; \
	  [rows[int(x)].__setitem__(int(y), 1) for x, y in (p.split('/') for p in sys.argv[2:])]; \
	  open(sys.argv[1], 'w').write(''.join(','.join(map(str, r)) + ',\\n' for r in rows))"

stall-tiles:
	rm -rf $(STALL) && mkdir -p $(STALL)/stuck $(STALL)/clear $(STALL)/empty
	$(GRID) $(STALL)/stuck/iter_congestion_by_coordinate_9.csv 10/20
	$(GRID) $(STALL)/stuck/iter_congestion_by_coordinate_301.csv 104/55
	test "$$(python3 $(ROOT)/flow/stall_tiles.py $(STALL)/stuck 2)" = "104/55/2"
	$(GRID) $(STALL)/clear/iter_congestion_by_coordinate_40.csv
	@if python3 $(ROOT)/flow/stall_tiles.py $(STALL)/clear 2; then \
	  echo "stall_tiles named a tile where none was overused"; exit 1; fi
	@if python3 $(ROOT)/flow/stall_tiles.py $(STALL)/empty 2; then \
	  echo "stall_tiles passed a folder without congestion files"; exit 1; fi
	@echo "stalled tile checks passed"

# ---------------------------------------------------------------- seed recipe
# The seed-% recipe of the top Makefile on each row of
# tests/cases/seed_recipe/cases.txt, with a stand-in build that ends each
# attempt as the row gives. The recipe's result, its number of builds and the
# table's shell column must match the row, and only a run shown as fallback
# may have a build with SHELL_LOCK=place, as its last. A freed build that
# crashes must be named with its exit status in route_stalled.txt.
RECIPE      := $(BUILD)/seed_recipe
RECIPE_CASE := $(ROOT)/tests/cases/seed_recipe

seed-recipe:
	rm -rf $(RECIPE) && mkdir -p $(RECIPE)
	grep -v '^#' $(RECIPE_CASE)/cases.txt | while read name expected builds shell outcomes; do \
	  run=$(RECIPE)/$$name/S/seed1; mkdir -p $$run; \
	  if $(MAKE) --no-print-directory -C $(ROOT) seed-S-1 BUILD=$(RECIPE)/$$name SEED_TAG= \
	    SEED_BUILD="$(RECIPE_CASE)/build.sh $$run $$outcomes" < /dev/null > $(RECIPE)/$$name.log 2>&1; then \
	    result=met; else result=FAILED; fi; \
	  state=$$(python3 $(ROOT)/flow/report.py table $$run | awk 'NR == 2 { split(substr($$0, 28), field, " "); print field[1] }'); \
	  found="$$result $$(wc -l < $$run/calls.txt) $$state"; \
	  echo "$$name: $$found"; \
	  [ "$$found" = "$$expected $$builds $$shell" ] || { echo "expected $$expected $$builds $$shell"; cat $(RECIPE)/$$name.log; exit 1; }; \
	  if [ $$shell = fallback ]; then tail -n 1 $$run/calls.txt | grep -q "SHELL_LOCK=place"; \
	  else ! grep -q "SHELL_LOCK=place" $$run/calls.txt; fi || { echo "$$name: wrong fallback build"; exit 1; }; \
	  case $$outcomes in *crash*) \
	    grep -q "exit 134" $$run/route_stalled.txt || { echo "$$name: crash not recorded"; exit 1; } ;; \
	  esac; \
	done
	@echo "seed recipe checks passed"

# ---------------------------------------------------------------- relocation
# A small design whose reset copy is moved to a far corner after placement
# (tests/cases/relocate/scatter.py). With flow/relocate.py the copy must come
# back within 12 tiles of its driver and loads (reach.py after routing); the
# same build without it must fail that bound.
RELOCATION := $(BUILD)/relocate
FAR        := $(ROOT)/tests/cases/relocate

relocate:
	rm -rf $(RELOCATION) && mkdir -p $(RELOCATION)
	yosys -q -p "read_verilog -sv $(FAR)/far.v; synth_ecp5 -top relocate_far -json $(RELOCATION)/far.json"
	RELOCATE_REPORT=$(RELOCATION)/moves.txt $(PNR) --json $(RELOCATION)/far.json --pre-route $(FAR)/scatter.py \
	  --pre-route $(ROOT)/flow/relocate.py --post-route $(FAR)/reach.py > $(RELOCATION)/with.log 2>&1 \
	  || { tail -n 20 $(RELOCATION)/with.log; exit 1; }
	grep -q "^pass 1 *1[0-9][0-9] -> *[0-9] .* rst_copy" $(RELOCATION)/moves.txt
	grep "^reach:" $(RELOCATION)/with.log
	@if $(PNR) --json $(RELOCATION)/far.json --pre-route $(FAR)/scatter.py --post-route $(FAR)/reach.py \
	  > $(RELOCATION)/without.log 2>&1; then echo "reach bound passed without relocation"; exit 1; fi
	grep -q "^reach: .* reach 1[0-9][0-9] tiles" $(RELOCATION)/without.log
	@echo "relocation check passed"

# ---------------------------------------------------------------- documents
# A document with a table whose rules disagree must fail the parse check.
docs:
	@mkdir -p $(BUILD)
	@if python3 $(ROOT)/flow/check_docs.py $(ROOT)/tests/cases/docs/malformed.rst > $(BUILD)/docs.txt; then \
	  cat $(BUILD)/docs.txt; echo "check_docs passed a malformed table"; exit 1; fi
	grep -q "Malformed table" $(BUILD)/docs.txt
	@echo "document check passed"
