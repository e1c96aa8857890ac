# Release 1.4, Second Run: Release Run of Commit 4b3e185, Rule Not Met

Commit 4b3e185 is revision 1.4 with a third round of timing changes at the
paths that the unlocked S seed 1 build of commit 5a68acf named (run record
Release 1.4: Release Run of Commit 5b713bd, section 4). The pulse unit puts
its event word together a cycle ahead, in the test state, from values that
have held since SETTLE or since the trigger's arrival, and a taken pulse
loads it whole; a simulation check compares the word with the live values at
every take, and stopped seven runs of the beam unit testbench (pulses,
missing, interference, swap, include, reset, reset_early) when the word was
built from the held trigger time plus one. The beamformer's rounding decision tests each group of eight
dropped bits into a register before the groups are combined. The frame
store writes its index tables from a registered write port, a cycle later.
The correlator sequencer's counters leave the reset off their enables.
`flow/bounded_route.sh` also stops a build whose router2 has no overused
wire but still has failing arcs at iteration 400 (ARC_ITER_LIMIT) and
writes `route_failing` (specification, section 8.3). The shell has the
digest 47204ab9 (68,844 cells).

## 1 Release run

`make release` from a clean clone of commit 4b3e185 (tree.txt empty),
started at 17:26 UTC beside the top-level testbench of the same commit in
the working copy (72 runs, all passed, 5,687 s, paused from 17:49 to 18:39
so that placement could go on), and from 19:00 beside the unlocked builds of
sections 3 and 4 and, from 19:25, a CI run on a clean clone of commit
2034874.

| Step | Result | Wall | Notes |
|------|--------|------|-------|
| synth-S | pass | 151 s | |
| synth-L | pass | 41 s | |
| locked-seeds | fail | 4,148 s | no candidate met every shell clock (section 2); the seven locked builds on the stand-in record were stopped by hand at 18:38, in placement |
| shell-check | pass | 15 s | 68,844 shell cells in S, L and a second identifier, digest 47204ab9 equal to the specification's and to the lock record |
| fourstate | pass | 6,786 s | no x or z on a control output of S or L from the reset point (10.408 us) to 230 us, 54,898 output changes after it in each |
| fulllength-S | pass | 10,328 s | 1,294.1 ms of board time, 416 datagrams, 0 bins differ, 58 of 58 figures; SDRAM update 3.474 ms against 3.496, readout 3.783 ms |
| fulllength-S-two | pass | 10,201 s | two integrations of one cycle, 832 datagrams, 0 bins differ, 61 of 61 figures; each readout ends 5.537 ms after its last window |
| fulllength-L | pass | 10,337 s | 1,292.6 ms of board time, 384 datagrams, 0 bins differ, 64 of 64 figures; SDRAM update 3.207 ms against 3.227 |
| coverage | pass | 12,542 s | 68 runs passed, each with its coverage data; 3,719 of 3,845 RTL lines, 96.72 % against 90 % |
| netlist-smoke | pass | 12,225 s | merged netlists: S 416 datagrams, L 384, 0 bins differ |

The release summary (build/release/summary.txt) lists every step as above,
with locked-seeds the only failure.

`flow/pick_record.py` found no candidate that meets every shell clock and
none that misses acc_clk alone, so it named L seed 2 as a stand-in and the
Makefile started the seven locked builds on it. They could show only clocks
that the record had already missed, so they were stopped.

## 2 Candidates

All four candidates were routed to the end, unlocked (MHz as routed, with
the uncertainty of the specification, section 2.5, taken off after the
slash). The rule needs beam_clk 126.05 MHz as routed, link_sclk 134.93,
sys_clk 131.58 and acc_clk 94.94.

| Candidate | beam_clk | link_sclk | sys_clk | acc_clk | hold | crossings |
|-----------|----------|-----------|---------|---------|------|-----------|
| L seed 2 | 119.79 / 114.31 | 134.55 to 147.82 / 127.68 to 139.57 | 132.10 / 125.47 | 113.61 / 106.61 | pass | pass |
| S seed 1 | 121.58 / 115.94 | 138.29 to 152.11 / 131.04 to 143.39 | 132.24 / 125.60 | 103.08 / 97.29 | pass | pass |
| L seed 1 | 119.50 / 114.05 | 128.14 to 146.35 / 121.89 to 138.26 | 125.66 / 119.65 | 106.15 / 100.02 | pass | pass |
| S seed 2 | 121.23 / 115.62 | 130.94 to 154.18 / 124.42 to 145.22 | 138.26 / 131.01 | 94.15 / 89.29 | pass | pass |

All four miss beam_clk; S seed 1 misses only beam_clk. The paths of the
third round left the worst-path lists. The worst beam_clk paths were:

    posedge $glbnet$shell.beam_clk: 8.23 ns, routing 5.95 ns, 35 logic steps
      from shell.beam.former.read_sample_TRELLIS_FF_Q_17
      to   shell.beam.former.pending_TRELLIS_FF_Q                      (S seed 1)
    posedge $glbnet$shell.beam_clk: 8.37 ns, routing 5.91 ns, 30 logic steps
      from shell.beam.former.rounded_re_TRELLIS_FF_Q_12
      to   shell.beam.former.word_TRELLIS_FF_Q                         (L seed 1)
    posedge $glbnet$shell.beam_clk: 8.25 ns, routing 6.91 ns, 7 logic steps
      from shell.beam.former.beams[0].carry_re_TRELLIS_FF_Q_34
      to   shell.beam.former.beams[0].total_re_TRELLIS_FF_Q_39         (S seed 2)

The first is the weight switch test, a 48-bit compare of the read sample
with the pending boundary time into the pending flag; the second is the
saturation compare of the rounded sum into the set and reset of the output
word, which sits some 40 columns away (L seed 2 the same, 8.35 ns); the third
is a beam sum crossing from the adder tree to the total, 72 columns in one of
its two registered hops. link_sclk was limited by a reset copy's last hop
placed far from its loads (L seed 1: 7.12 ns of one net into the frame store,
link 2; S seed 2: 6.95 ns into the link control, link 1; L seed 2: 6.75 ns),
sys_clk in L seed 1 by the system reset copy into the frame receiver's
descriptor address (6.49 ns), and acc_clk in S seed 2 by one net of the
sequencer's job queue (9.93 ns of routing over 19 columns).

The placement picture is that of S seed 1
(runs/2026-12-25-release-1.4-second-S-seed1-placement.png).

## 3 Fourth round (commit 2034874)

- The beamformer decides saturation beside the rounding add, from the shifted
  value and the round-up bit, so the clip reads two flags from registers. A
  simulation check compares the flags with the compare of the rounded value;
  it stopped the beam unit testbench (rounding, shift 0) with the round-up
  term of the upper limit inverted.
- The weight switch test is registered: each cycle compares the read sample
  with the pending time and with the boundary time that a boundary in that
  cycle loads, and the next cycle takes the one that the pending time then
  holds. The read sample changes at a job start, at least 32 cycles before
  the job's read_complete reads the test. A simulation check compares the
  test read with the one-stage compare; it stopped the beam unit testbench
  (missing, interference, include) with the pending compare inverted.
- The frame store's staged words, word number, address, data and frame index
  take no reset, which keeps its reset copy to its control registers.

Beam, link and Ethernet unit tests and `make lint` pass, and CI on a clean
clone of commit 2034874 with an empty HOME passed in 3,306 s with 72
testbench runs. Shell digest bc98adcd (68,908 cells). Unlocked builds on the four candidate seeds:

| Build | beam_clk | link_sclk | sys_clk | acc_clk | hold | Verdict |
|-------|----------|-----------|---------|---------|------|---------|
| L seed 2 | 124.50 / 118.59 | 130.12 to 154.37 / 123.68 to 145.39 | 134.79 / 127.89 | 120.66 / 112.80 | pass | missed |
| S seed 2 | 120.69 / 115.13 | 131.11 to 148.46 / 124.58 to 140.14 | 127.75 / 121.54 | 109.70 / 103.16 | pass | missed |
| S seed 1 | | | | | | stopped by the arc bound at iteration 403, 6 arcs failing |
| L seed 1 | | | | | | stopped by the arc bound at iteration 403, 11 arcs failing |
| S seed 4 | 122.62 / 116.89 | 132.63 to 155.81 / 125.95 to 146.67 | 125.34 / 119.36 | 117.77 / 110.27 | pass | missed |
| L seed 3 | 122.56 / 116.83 | 131.48 to 155.59 / 124.91 to 146.47 | 127.83 / 121.61 | 115.90 / 108.63 | pass | missed |
| S seed 3 | | | | | | stopped by the arc bound at iteration 403, 11 arcs failing |
| L seed 4 | | | | | | stopped by the arc bound at iteration 401, 8 arcs failing |

The stopped builds have no timing report; their summaries list the
placer's estimates, which are not results. The changed paths left the
lists. L seed 2 was then limited on beam_clk by the readout reset copy's
last hop into the readout sample register (8.03 ns, 4.42 ns in one net from
column 34 to 109) and on link_sclk 1 by the link control's retrain logic;
S seed 2 on beam_clk by the pulse unit's window test through the take
decision into the 130-bit event word (8.29 ns, 5 logic steps) and by the
same reset hop. Seeds 3 and 4, built after them, were limited by single
nets of 4.4 to 7.3 ns from registers that the placer left 80 or more
columns from their loads: the beam base clear copy in sys_clk (7.30 ns, S
seed 4), the beamformer's word valid flag into the record unit and the
readout reset hop (S seed 4), the pulse unit's reset hop into its arm time
copy (L seed 3), and the register file's read index (both). Crossings
passed on every build that was routed to the end.

## 4 A fifth round, not kept

The readout's sample, mask, shift and rounding masks were taken off the
readout reset, the pulse unit loaded its event word in every act state
(the take decision driving only the valid flag and counts), and the frame
receiver's ring address, data and descriptor address were taken off the
system reset. Beam and Ethernet unit tests passed. Unlocked builds of that
RTL (shell 68,913 cells) on the four candidate seeds were all stopped by the
arc bound at iterations 400 to 403 with 6 (S seed 1), 8 (S seed 2), 18
(L seed 1) and 13 (L seed 2) arcs failing their nominal constraint, where the
fourth round had two builds routed to the end, so the round was not
committed. The stopped builds leave no report, so which arcs failed is not
known.

## 5 Not done

The release rule is not met on any commit of revision 1.4. No locked build
was made. The fourth round was measured on unlocked builds only, not by a
release run; its full-length, coverage, netlist smoke and four-state runs
were not made.
