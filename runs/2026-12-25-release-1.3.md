# Release 1.3: Release Run of Commit edf51a5

Commit edf51a5 carries the repairs of this revision: a dropped late arm ends
the sys_clk run flag and is never taken up by a beam_clk reset, the result
header fields travel with their integration (the weight buffer from the beam
record through the dump header, INT_CYCLES, C and D latched at the opening
header), the frame store refuses a good frame with another index without
moving its expected slot, LINK_MISSING restarts at a reset of its link, a link
or beam status block reports up only with a copy taken after its reset, the
long-term accumulator sets cause 8 as rule 12 of the specification's section
5.6 asks, the SDRAM DQ output enables rise one clock before the first write
beat, and the request ring's full test works on the distance from the read
pointer. The correlator has a registered record stage and per-lane job copies
for acc_clk (runs/2026-12-25-acc-timing.md). The shell was closed again with
the digest 3ab65fce (63,633 shell cells), stated in the specification,
section 8.3. Every verdict includes the clock uncertainty of section 2.5
(assumed figures): beam_clk needs 126.05 MHz as routed, sys_clk and rgmii_rxc
131.58, link_sclk 134.93, acc_clk 94.94.

`make locked-seeds` now builds four candidate recording builds side by side
and records the first that meets every clock (flow/pick_record.py).

## 1 Release run

`make release` from a clean clone of commit edf51a5 (tree.txt empty),
started at 03:18 UTC beside a run of the top-level testbench on the same RTL,
and from 04:39 beside a CI run on a clean clone. The summary
(build/release/summary.txt) ends "release run: every step passed", with a
bitstream written for each of the eight builds.

| Step | Result | Wall | Notes |
|------|--------|------|-------|
| synth-S | pass | 187 s | |
| synth-L | pass | 45 s | |
| locked-seeds | pass | 8,881 s | L seed 2 recorded of four candidates; the release rule is met in both variants (section 2) |
| shell-check | pass | 20 s | 63,633 shell cells in S, L and a second identifier, digest 3ab65fce equal to the specification's and to the lock record |
| fourstate | pass | 5,216 s | no x or z on a control output of S or L from the reset point (10.408 us) to 230 us; run again alone (below) |
| coverage | pass | 12,325 s | 56 of 56 runs match the model; 3,635 of 3,764 RTL lines, 96.57 % against 90 % |
| netlist-smoke | pass | 12,773 s | smoke case on the merged netlist of S (416 datagrams) and L (384), 0 bins differ (section 3) |
| fulllength-S | pass | 10,276 s | 1,294.1 ms of board time, 416 datagrams, 0 bins differ, 58 of 58 figures |
| fulllength-S-two | pass | 10,256 s | the same board time as two integrations of one cycle, 832 datagrams, 0 bins differ, 61 of 61 figures; each readout ends 5.537 ms after its last window |
| fulllength-L | pass | 10,664 s | 1,292.6 ms of board time, 384 datagrams, 0 bins differ, 64 of 64 figures |

At 04:23 UTC the seven locked builds (about 5.1 GB each), the three
full-length simulators and the two Icarus compilations of the four-state
step held 43 of the 47 GB with 4 GB available, the level at which the
out-of-memory killer ended steps of the release 1.2 run. The four-state
step was therefore stopped by hand after 3,686 s of compilation (its log
and status kept as fourstate-stopped) and run again with the same command
at 04:38, once the locked builds had finished placement; that second run is
the one in the table.

## 2 Recording build and locked seeds

The four candidates were built unlocked, each writing a record of its own.
L on seed 2 met every clock and was recorded; S on seed 1 met every clock
too; L on seed 1 and S on seed 2 missed beam_clk, and L on seed 1 also
sys_clk (MHz as routed / with the uncertainty taken off):

| Candidate | Verdict | beam_clk | sys_clk | acc_clk | hold | crossings |
|-----------|---------|----------|---------|---------|------|-----------|
| L seed 2 | met, recorded | 126.34/120.26 | 139.90/132.49 | 102.19/96.49 | pass | pass (153 groups) |
| S seed 1 | met | 126.61/120.51 | 140.59/133.10 | 109.30/102.81 | pass | pass |
| L seed 1 | shell missed | 118.71/113.33 | 129.87/123.46 | 122.59/114.48 | pass | pass |
| S seed 2 | shell missed | 116.92/111.70 | 141.04/133.51 | 118.93/111.28 | pass | pass |

The recording build's beam_clk margin is small: its worst path runs from the
pulse unit's state through the pulse report terms into the row register's
reset, 7.91 ns against the 7.93 ns that 126.05 MHz allows.

The seven other builds carried the record in mode route:

| Run | Verdict | Shell | acc_clk | beam_clk | link_sclk[0] | sys_clk |
|-----|---------|-------|---------|----------|--------------|---------|
| S seed 1 | met | locked | 108.37/101.98 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |
| S seed 2 | MISSED | locked | 90.97/86.43 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |
| S seed 3 | met | locked | 100.08/94.61 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |
| S seed 4 | met | locked | 101.85/96.19 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |
| L seed 1 | met | locked | 106.79/100.58 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |
| L seed 2 | met | recorded | 102.19/96.49 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |
| L seed 3 | met | locked | 97.89/92.65 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |
| L seed 4 | met | freed | 102.31/96.60 | 126.34/120.26 | 175.99/164.42 | 139.90/132.49 |

    rule S: committed seed 1 met, other seeds met: 3, 4  met
    rule L: committed seed 1 met, other seeds met: 2, 3, 4  met

Every locked build kept all 71,914 shell cells on their recorded sites, and
six of them carried 92,898 or 92,899 of the 92,911 shell nets as recorded (12
or 13 left to the router at open LUTs and shut sinks, none of the carried nets
routed differently), so every shell clock has the recording build's figure. L on seed 4 stalled in mode route at iteration 300 with one wire
overused and was built again with the shell nets within two tiles of tile
13/55 given back (740 nets), after which it carried 92,159 nets as recorded
and met every clock.
Hold with the earliest figures passes on every build (worst between tiles
0.316 ns on beam_clk against 0.300 ns), and so do the crossings with the skew
taken off and the global buffers. The one miss is acc_clk on S seed 2 (90.97
MHz), where lane 0's beam register feeds its delay-line select across the die
(10.99 ns, 9.88 ns of routing). The placement picture is that of S seed 1
(runs/2026-12-25-release-1.3-S-seed1-placement.png).

## 3 Checks

Each repair has a case that was written from the interface document and
the specification and run on the RTL before the repair, where it failed:

| Case | Failure on the RTL before the repair |
|------|--------------------------------------|
| late_arm (S, L) | `read 00f7ff3b at 00000011, expected 00000020 under mask 00000021` (STATUS still running), `led 1 is 1, expected 0`, code table write answered 6 (REFUSED), TRIG_MISSING 2 after the beam_clk reset |
| header_weights | `weight_buffer is 0, expected 1` from the datagram sent after integration 1 opened (139 faults in S, 77 in L) |
| header_dropped | `weight_buffer is 0, expected 1` (300 faults in S, 239 in L) |
| header_rearm | `cycles_planned is 3, expected 1`, and code_length and gate_delay likewise, from datagram 26 on |
| link_wrong_index | LINK_MISSING 2 where 1 is expected, integration 0 with cause 4 |
| link_reset_missing | LINK_MISSING 340 periods 8 us after the reset of link 1 |
| first_cycle_links | no link block read in the first sys_clk cycle after the link reports up, and LINK_MISSING from before the reset in the reads just after it |
| first_header_gap | causes 0x0200 where 0x0300 is expected |
| newer_close_s, newer_close_l | causes 0x0600 where 0x0700 is expected |
| SDRAM model, DQ enable | `SDRAM WRITE with DQ not driven by the controller at the clock edge before it`, in every top-level case and long-term scenario |
| Ethernet unit, +part=ring | held requests answered to the wrong source or replaced at 1014 and 1021 to 1024 words held (44 of 161,144 checks) |

After the merge the top-level testbench passed all 60 runs of its 29 cases
(`tests/top/run_cases.sh`, no listed misses), the model's 91 unit tests
passed, and CI on a clean clone of commit 054a8ee (documents only after
edf51a5) with an empty HOME passed in 3,902 s beside this release run:
lint, pins, model, every unit testbench folder with its planted faults,
the top-level testbench, pack, shell-check and the five planted top-level
faults.

The netlist smoke step ran S and then L in one folder at the lower
priority; its S simulation took 5,887 s of wall time for 2,846 s of CPU.
So that L would end within the session, the L part was also run alone in a
folder of its own (`make -C tests/netlist BUILD=build/netlist-L VARIANTS=L`,
same clone, with a copy of the step's shell netlist) from 05:55: 384
datagrams, 0 bins differ, in 3,476 s. The step itself then also passed in L (2,359 s of simulation).

## 4 What was not run or not met

- The DQ output enable net is still not timed by nextpnr. With the enables
  raised a clock early its route has 9.57 ns (specification, section 4.4),
  and the SDRAM model checks the early enable in RTL simulation only.
- beam_clk of the recording build is 126.34 MHz against the 126.05 needed,
  and two of four candidates missed it; the pulse unit's row reset is the
  path to pipeline at the next shell revision.
- acc_clk misses on S seed 2 (90.97 MHz).
- The out-of-context runs were not made on this shell.
- The readout of the two-integration run ends 2.223 ms before the second
  integration's first window, so it shows a readout beside arriving samples
  but not beside a window being summed.
- CI took 3,902 s beside this run, against the aim of twenty minutes.
- The skew and jitter figures of the clock uncertainty are assumed
  (specification, section 2.5).
