# Release 1.4, Fourth Run: Release Run of Commit 8e810bd, Rule Not Met

Commit 8e810bd is revision 1.4 with the frame store's way select in two
stages: the store tests both ways against the wanted index into registers
and takes the way found a cycle later, so a read gives its element four
beam_clk cycles after its address (specification, section 5.1), and the
beamformer's issue pipeline follows one stage later. Against commit eb0b2ab,
the subject of the third run, only the frame store's read side and the
beamformer's read pipeline changed in the RTL. The shell has the digest
44e37da1 (69,908 cells).

Before the run, on the working tree of that change in main's checkout, the
link receiver unit tests (12 mutants caught), the beam unit tests (13 runs)
and the top-level testbench (74 runs, 3,619 s, 0 failed, no listed misses)
passed.

## 1 Release run

`make release` from a clean clone of commit 8e810bd (tree.txt empty),
started at 05:56 UTC beside the trial builds of section 3 and, from 06:55,
the out-of-context runs of section 4. Two steps were stopped by hand for
memory, and their results come from the runs named below. The summary
(build/release/summary.txt) ends "release run: FAILED or incomplete": it
reads locked-seeds as failed, netlist-smoke as not run (its status file was
set aside with the stop) and four-state from the step run again. Its seed
table lists, for S seeds 2 to 4 and L seeds 1 and 2, figures left in the run
folders by earlier builds (section 2), and its line "bitstream S seed 2:
written" is a bitstream packed from the candidate build's configuration.

| Step | Result | Wall | Notes |
|------|--------|------|-------|
| synth-S | pass | 159 s | |
| synth-L | pass | 41 s | |
| locked-seeds | fail | 10,552 s | S seed 1 met every clock and was recorded; none of the seven locked builds finished in mode route (section 2) |
| shell-check | pass | 18 s | 69,908 shell cells in S, L and a second identifier, digest 44e37da1 equal to the specification's and to the lock record |
| fulllength-S | pass | 11,316 s | 1,294.1 ms of board time, 416 datagrams, 0 bins differ, 58 of 58 figures; SDRAM update 3.474 ms against 3.496, readout 3.783 ms |
| fulllength-S-two | pass | 11,542 s | two integrations of one cycle, 832 datagrams, 0 bins differ, 61 of 61 figures; each readout ends 5.537 ms after its last window |
| fulllength-L | pass | 11,815 s | 1,292.6 ms of board time, 384 datagrams, 0 bins differ, 64 of 64 figures; SDRAM update 3.207 ms against 3.227 |
| netlist-smoke | S pass, L stopped | 9,325 s | merged netlist of S: 416 datagrams, 0 bins differ (Verilator build 2,605 s, simulation 5,586 s). The step's build of L was stopped by hand at 08:37 for memory; L passed in a separate run of `make -C tests/netlist VARIANTS=L` from the same clone, started at 06:35: 384 datagrams, 0 bins differ (Verilator build 632 s, simulation 4,478 s) |
| fourstate | pass, run again | 4,065 s | stopped by hand at 07:48, after 6,545 s of Icarus compilation, for memory (fourstate-stopped); run again with the step's command from 08:14: no x or z on a control output of S or L from the reset point (10.408 us), 54,898 output changes after it in each |
| coverage | pass | 14,551 s | 70 runs passed, each with its coverage data; 3,755 of 3,886 RTL lines, 96.63 % against 90 % |

At 07:40 the seven locked builds, the three full-length simulators, the two
Icarus compilations and the netlist smoke test's Verilator build held all 47
GB with none available, and the kernel's page reclaim took most of a core.
The four-state step was stopped then, and the netlist smoke test's build of
L at 08:37, when the locked builds of L grew again; no process was killed by
the kernel.

## 2 Candidates and locked builds

MHz as routed with the uncertainty of the specification, section 2.5, taken
off after the slash. The rule needs beam_clk 126.05 MHz as routed, link_sclk
134.93, sys_clk 131.58 and acc_clk 94.94.

| Candidate | beam_clk | link_sclk | sys_clk | acc_clk | hold | crossings |
|-----------|----------|-----------|---------|---------|------|-----------|
| L seed 2 | | | | | | arc bound, 22 arcs failing at iteration 403 |
| S seed 1 | 130.58 / 124.10 | 137.14 to 154.42 / 130.01 to 145.44 | 135.56 / 128.59 | 105.60 / 99.53 | pass | pass |
| L seed 1 | 121.26 / 115.65 | 128.42 to 149.41 / 122.15 to 140.98 | 130.14 / 123.70 | 91.52 / 86.92 | pass | pass |
| S seed 2 | 120.26 / 114.74 | 129.52 to 145.77 / 123.14 to 137.74 | 126.21 / 120.14 | 102.64 / 96.89 | pass | pass |

`flow/pick_record.py` wrote "record: S-1". S seed 1 is the first build of
revision 1.4 to meet every clock with its uncertainty; its worst paths
(slack at the margin of 0.50 ns: link_sclk 2 0.521 ns, sys_clk 0.623,
beam_clk 0.675, acc_clk 1.641):

    posedge $glbnet$shell.beam_clk: 7.66 ns, routing 6.62 ns, 2 logic steps
      from shell.beam.resets.chain[7].hop[2].stage_TRELLIS_FF_Q
      to   shell.beam.record.header_TRELLIS_FF_Q_81
    posedge $glbnet$sys_clk: 7.38 ns, routing 6.44 ns, 3 logic steps
      from shell.eth.registers.leaf_TRELLIS_FF_Q_364
      to   shell.eth.registers.read_data_TRELLIS_FF_Q_25
    posedge $glbnet$acc_clk: 9.47 ns, routing 8.35 ns, 4 logic steps
      from correlator.sequencer.window_active_TRELLIS_FF_Q
      to   correlator.sequencer.gate_group_TRELLIS_FF_Q_2

The frame store's way select, the worst beam_clk path of every routed S
build of commit eb0b2ab, is not among the worst paths of any routed build of
this commit. The worst beam_clk paths of L seed 1 and S seed 2 are the last
hop of the beamformer readout's reset copy (chain 12) into readout_sample,
5.12 and 5.37 ns for one net across 66 and 92 columns. The worst acc_clk path
of S seed 1, L seed 1 and the trial builds of section 4 starts at the
sequencer's window flag (2.58 to 3.84 ns for its first net).

Placement of S seed 1: 2026-12-26-release-1.4-fourth-S-seed1-placement.png.

The seven other builds carried the record in mode route:

- S seeds 2 to 4: router2 stopped at iteration 300 or 301 with 1 or 2 wires
  overused, and each was built again with the shell nets near those tiles
  left to the router (474 to 996 nets). In all three nextpnr then stopped at
  router2's iteration 60 to 70 on an assertion, "w2n_entry == nullptr"
  (ecp5/arch.h, line 807: a wire bound to a net twice). The recipe builds
  the place-mode fallback only after a stall, so none was built, and the
  three count as failed. Their folders kept the candidate builds' report,
  configuration and bitstream, which their summaries listed; from commit
  31dcd5c `make fullsize` removes those files before nextpnr starts.
- L seeds 1 to 4: the overused wires fell to about 3,700 to 6,000 by
  iteration 11 to 20 and then grew, to 10,462 to 12,358 at iterations 20 to
  31 after about 100 minutes of routing, each iteration taking about five
  minutes. At that rate the stall bound of 300 iterations lay more than a day
  away, so they were stopped by hand at 08:55.

`make locked-seeds` then wrote the seed table (S seed 1 met, every other run
FAILED or without a summary) and "rule S: committed seed 1 met, other seeds
met: none MISSED; rule L: committed seed 1 MISSED".

The builds of the flow's fallback, mode place with the same record, were
then started by hand in the same clone (`make fullsize SHELL_LOCK=place`,
run folders seedN-place): L seeds 1 to 4 at 08:56 and S seeds 2 to 4 at
09:18. The shell's placement was unchanged in each S build (lock-check:
"shell placement: unchanged", 79,341 shell cells on their recorded sites).

| Build | beam_clk | link_sclk | sys_clk | acc_clk | hold | crossings |
|-------|----------|-----------|---------|---------|------|-----------|
| S seed 2, place | 123.33 / 117.53 | 134.81 to 151.98 / 127.91 to 143.27 | 128.57 / 122.28 | 110.12 / 103.53 | pass | pass |
| S seed 3, place | 122.84 / 117.09 | 131.13 to 141.64 / 124.59 to 134.05 | 135.14 / 128.21 | 105.95 / 99.84 | pass | pass |
| S seed 4, place | 124.33 / 118.44 | 139.12 to 153.68 / 131.79 to 144.78 | 133.14 / 126.41 | 111.86 / 105.07 | pass | pass |

S seed 4 missed beam_clk alone. The worst beam_clk paths of S seeds 2 and 4
run from the pulse unit's window test (not_before) into its event word
(8.11 and 8.04 ns, 4 and 5 logic steps), that of S seed 3 from the record
FIFO's write pointer into its storage (8.14 ns). In L the shell placed as
recorded left the correlator no room either: the overused wires fell to
1,027 to 4,665 by iteration 14 to 21 and then grew, to 13,925 to 15,455 at
iterations 26 to 44, and the four builds were stopped by hand at 09:31.
`flow/report.py table` over S seed 1 and these builds: "rule S: committed
seed 1 met, other seeds met: none MISSED; rule L: committed seed 1 NOT RUN,
other seeds met: none MISSED".

## 3 Trial builds beside the run

On the working tree of commit 8e810bd (build identifier f2336e5c), S and L
seed 1 with every clock constrained at its Fmax needed (`make fullsize
PNR_TARGETS=1`), unlocked:

| Build | beam_clk | link_sclk | sys_clk | acc_clk | Notes |
|-------|----------|-----------|---------|---------|-------|
| S seed 1 | 127.15 / 121.00 | 137.57 to 149.45 / 130.39 to 141.02 | 131.16 / 124.62 | 99.44 / 94.04 | sys_clk short by 0.025 ns; hold and crossings pass |
| L seed 1 | | | | | arc bound, 151 arcs failing at iteration 403 |

The constrained S seed 1 had the same placement figures as the release run's
unconstrained S seed 1 candidate (TRELLIS_COMB 44,700) and routed worse on
beam_clk and sys_clk (127.15 and 131.16 against 130.58 and 135.56 MHz), so
on this RTL the constraint did not help. Its worst sys_clk path is the
register file's read merge from a leaf 44 columns away (3.54 ns for the
first net). Unconstrained builds of S and L on seeds 1 and 2 of the same tree
were stopped when the release run started, since its candidates are the
same builds.

On the RTL of commit da2378d (the sequencer's registered window end and
advance, correlator only), two unlocked L builds gave no figure: on seed 1
the static placer stayed in its strict legalisation (stopped by
`flow/bounded_route.sh` after 602 s of CPU time), and seed 2 stopped at the
arc bound with 132 arcs failing at iteration 400.

## 4 Out-of-context runs

`make ooc` on main's checkout of commit 8e810bd, one seed each, from 06:55
beside the release run; all six units routed within 10 minutes.

| Unit | Clock | Fmax | Target |
|------|-------|------|--------|
| corr_bank, 4096 bins | acc_clk | 166.17 MHz | 120 |
| corr_bank, 4480 bins | acc_clk | 168.80 MHz | 120 |
| long_term | sys_clk | 166.33 MHz | 167 |
| eth_unit | sys_clk | 171.67 MHz | 167 |
| eth_unit | rgmii_rxc | 235.96 MHz | 167 |
| link_core | link_sclk | 181.82 MHz | 171 |
| link_core | beam_clk | 173.10 MHz | 160 |
| beam_unit | beam_clk | 137.91 MHz | 160 |
| beam_unit | sys_clk | 235.96 MHz | 167 |

beam_unit misses its target at the product of one lane's cross multiplier
into its register, 6.67 ns for one net from X69 to X104 with no logic.
long_term misses by 0.4 % at the header compare (5 logic levels), as in the
third run.

## 5 Not checked

No locked build finished, so lock-check of a locked build, the rule's
verdict on a second seed and the locked builds' hold and crossing checks did
not run in mode route on this RTL. The cause of the assertion in mode route
with freed nets is not known. The release summary was not written, because
two steps were stopped by hand and run again outside `make release`.
