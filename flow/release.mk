# ============================================================================
# release.mk
# Release run: builds, seeds, checks and long runs
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD   := $(ROOT)/build
RELEASE := $(BUILD)/release
TOP     := $(MAKE) --no-print-directory -C $(ROOT)

STEPS := synth-S synth-L locked-seeds shell-check coverage netlist-smoke fourstate fulllength-S \
         fulllength-S-two fulllength-L

.PHONY: all

all:
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE)
	git -C $(ROOT) rev-parse HEAD > $(RELEASE)/commit.txt
	git -C $(ROOT) status --porcelain > $(RELEASE)/tree.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j9 $(foreach step,$(STEPS),$(RELEASE)/$(step).status) || true
	python3 $(ROOT)/flow/release.py $(RELEASE) $(STEPS)

# ---------------------------------------------------------------- steps
# Every step leaves its exit code and wall time in a status file, so a later
# step never hides an earlier failure. The full-length runs are single
# threads that set the release's length, so every other step runs at a lower
# priority (BACKGROUND) and takes only the cores they leave.
BACKGROUND := nice -n 10
step = start=$$(date +%s); $(2) > $(RELEASE)/$(1).log 2>&1; echo "$$? $$(( $$(date +%s) - start ))" > $(RELEASE)/$(1).status

# The long runs need no netlist and start at once. The two runs of S share one
# simulator, which is built first so that two make processes never build it
# together. A failed build shows in both runs, which build it again.
$(RELEASE)/fulllength-%.status:
	$(call step,fulllength-$*,$(TOP) fulllength VARIANT=$*)

$(RELEASE)/fulllength-S.status $(RELEASE)/fulllength-S-two.status: $(RELEASE)/simulator-S.done

$(RELEASE)/simulator-S.done:
	$(MAKE) --no-print-directory -C $(ROOT)/tests/fulllength build VARIANT=S > $(RELEASE)/simulator-S.log 2>&1 || true
	touch $@

$(RELEASE)/fulllength-S-two.status:
	$(call step,fulllength-S-two,$(TOP) fulllength VARIANT=S CASE=two_integrations)

# Synthesis runs before every step that reads its netlists, so no two make
# processes build the same file.
$(RELEASE)/synth-S.status:
	$(call step,synth-S,$(TOP) synth VARIANT=S)

$(RELEASE)/synth-L.status: $(RELEASE)/synth-S.status
	$(call step,synth-L,$(TOP) synth VARIANT=L)

# The four seeds of both variants with one shell: the record comes from the
# first of the Makefile's LOCK_RUNS that meets every shell clock, and the
# others carry the shell as recorded.
$(RELEASE)/locked-seeds.status: $(RELEASE)/synth-L.status
	$(call step,locked-seeds,$(BACKGROUND) $(TOP) locked-seeds)

$(RELEASE)/fourstate.status: $(RELEASE)/synth-L.status
	$(call step,fourstate,$(BACKGROUND) $(TOP) fourstate)

# The shell check compares with the lock record that the seeds step writes.
# Coverage and the netlist smoke test start after synthesis, beside the
# seeds, at the lower priority.
$(RELEASE)/shell-check.status: $(RELEASE)/locked-seeds.status
	$(call step,shell-check,$(TOP) shell-check)

$(RELEASE)/coverage.status: $(RELEASE)/synth-L.status
	$(call step,coverage,$(BACKGROUND) $(TOP) coverage COVERAGE_JOBS=6)

$(RELEASE)/netlist-smoke.status: $(RELEASE)/synth-L.status
	$(call step,netlist-smoke,$(BACKGROUND) $(TOP) netlist-smoke)
