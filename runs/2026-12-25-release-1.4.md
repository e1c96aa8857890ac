# Release 1.4: Release Run of Commit 5b713bd, Rule Not Met

Commit 5b713bd carries the repairs of revision 1.4. The arm epoch is a 48-bit
count in the register file, the beam configuration and the beam status, so a
late flag held in a stale status copy never ends a newer arm and the pulse
unit restarts after a beam_clk reset only the arm it accepted. STATUS bit 5
shows the late flag of the arm last given. The frame store has two ways a
slot: a frame is written into the way that does not hold the slot's last
stored frame, only once that way's frame is 9 frame periods old, and each
index entry carries a usable flag that is cleared as the write opens and set
with the index when the CRCs pass. A stored frame marks an equal index in
the other way unusable, and a failed frame moves the take-up slot on instead
of ending the take-up (specification, section 5.1). The beamformer passes
the wanted index to each store, and the read takes three cycles. The shell
has the digest 1eae3d1a (68,079 cells), 4,446 cells more than release 1.3,
and each variant uses 4 more block RAMs (S 159, L 153).

## 1 Release run

`make release` from a clean clone of commit 5b713bd (tree.txt empty),
started at 12:19 UTC beside a CI run on a clean clone of the same commit,
which passed in 6,308 s with 72 testbench runs
(paused by hand from 12:59 to 13:20 so that placement could go on) and, from
13:21, beside unlocked builds of the later timing changes (section 4).

| Step | Result | Wall | Notes |
|------|--------|------|-------|
| synth-S | pass | 58 s | |
| synth-L | pass | 209 s | |
| locked-seeds | fail | 6,298 s | no candidate met every shell clock (section 2); L seed 1 and S seed 2 stopped by hand in routing, the locked builds stopped by hand (below) |
| shell-check | pass | 24 s | 68,079 shell cells in S, L and a second identifier, digest 1eae3d1a equal to the specification's and to the lock record |
| fulllength-S | pass | 11,915 s | 1,294.1 ms of board time, 416 datagrams, 0 bins differ, 58 of 58 figures; SDRAM update 3.474 ms against 3.496, readout 3.783 ms |
| fulllength-S-two | pass | 12,120 s | two integrations of one cycle, 832 datagrams, 0 bins differ, 61 of 61 figures; each readout ends 5.537 ms after its last window |
| fulllength-L | pass | 11,639 s | 1,292.6 ms of board time, 384 datagrams, 0 bins differ, 64 of 64 figures; SDRAM update 3.207 ms against 3.227 |
| coverage | not finished | | 34 runs passed and none failed by 15:55 UTC, when this record was written |
| netlist-smoke | not finished | | the S netlist run was still simulating at 15:55 UTC |
| fourstate | pass | 12,499 s | no x or z on a control output of S or L from the reset point (10.408 us) to 230 us, 54,898 output changes after it in each |

The release summary (build/release/summary.txt) is written only when every
step has ended, so this record was written from the step status files and
logs. The two unfinished steps have no result for commit 5b713bd.

`flow/pick_record.py` found no candidate that meets every shell clock and
none that misses acc_clk alone, so it exited with 1 and named L seed 2 as a
stand-in. The Makefile then started the seven locked builds on that record.
They could show only clocks that the record had already missed, and beside
the simulations they would have held about 35 GB, so they were stopped by
hand at 14:11 after placement had begun. L seed 1 and S seed 2 were stopped
at 14:10, after 1,353 and more router2 iterations: L seed 1 still had 2
overused wires, and S seed 2 none but 58 failing arcs.

## 2 Candidates

Each candidate was built unlocked and wrote a record of its own (MHz as
routed, with the uncertainty of section 2.5 taken off after the slash):

| Candidate | Verdict | beam_clk | link_sclk | sys_clk | acc_clk | hold | crossings |
|-----------|---------|----------|-----------|---------|---------|------|-----------|
| L seed 2 | missed | 119.96 / 114.47 | 125.96 to 142.71 / 119.92 to 135.00 | 127.31 / 121.14 | 120.50 / 112.66 | pass | pass |
| S seed 1 | missed | 123.73 / 117.90 | 127.99 to 142.92 / 121.76 to 135.19 | 127.94 / 121.71 | 120.74 / 112.87 | pass | pass |
| L seed 1 | stopped | | | | | | |
| S seed 2 | stopped | | | | | | |

The rule needs beam_clk 126.05 MHz as routed, link_sclk 134.93 and sys_clk
131.58. The worst paths named the revision's own logic first:

    posedge $glbnet$shell.link_sclk[0]: 7.94 ns, routing 6.46 ns, 6 logic steps
      from shell.link[0].receiver.core.store.frame_index_TRELLIS_FF_Q_6
      to   shell.link[0].receiver.core.store.duplicate_TRELLIS_FF_Q        (L seed 2)
    posedge $glbnet$shell.beam_clk: 8.08 ns, routing 6.68 ns, 4 logic steps
      from shell.beam.pulse.state_TRELLIS_FF_Q_1
      to   shell.beam.pulse.event_data_TRELLIS_FF_Q_67                     (S seed 1)

The frame store compared the other way's index, read from a distributed RAM
addressed by the slot, with the frame's index in one cycle. The pulse unit
decoded its state into the enable and reset of the 130-bit event word. The
other worst paths were a reset hop in the beamformer and long-term readout
nets across the die (sys_clk), in logic that this revision did not change,
which the larger link blocks pushed apart.

## 3 Cases that failed before the repairs

Each case was written from the interface document and the specification
before the RTL was changed and failed on the RTL of release 1.3:

| Case | Failing lines on the old RTL (S and L alike) |
|------|----------------------------------------------|
| arms_in_reset | `read 00f4ff24 at 00000011, expected 00000001 under mask 00000021` after the 16th arm; TRIG_MISSING `read 00000000 at 00000045, expected 00000001`; `led 1 is 0, expected 1` |
| restart_new_arm | `read 00f7ff1d at 00000011, expected 00010020 under mask 00010021`; `led 1 is 1, expected 0`; `read 00000001 at 00000045, expected 00000000` |
| link_take_up | LINK_MISSING `read 00000008 at 00000085, expected 00000006`; element power `read 00002985 at 00000100, expected 000029c9`, all 32 elements of links 0, 1 and 2 |
| link_take_up_crc | `read 00000056 at 00000085, expected 00000054` (L + 3 per event), power off on every link |
| link_moved_failed | on the two-way store before the usable flags: `read 0000002b at 00000085, expected 0000002d`, `read 0000002e at 00000095, expected 00000030`, power sums differing on 32 elements |

link_take_up_near passes on the two-way store and checks a moved sequence that
meets its own frames in one slot (the equal index cleared). tb_link_store
fails when the way ages are removed (`frame 64 stored`, `index 4156 missing,
frame 60 expected`) or the equal-index clear is removed (`index 4292 element
0 is 2e2c2eca, frame 196 gives 7b067ba4`); these runs used scratch copies of
the RTL that are not kept.

## 4 Timing changes after the run

Two rounds of changes followed, each at a path that the reports named:

- Round 1 (commit f0180ec): the duplicate compare reads the other way's index
  into a register first; the pulse unit takes a pulse under two flags set as
  its act states are entered, with a simulation check that they agree with
  the state, seen to fail (`act flags disagree with the state`) with the late
  flag left unset.
- Round 2: the index tables are written a cycle after the frame's end from
  registered copies of the slot, way and index; each way's entry is
  registered with the samples and the matching way taken in the next stage
  (the read still takes three cycles); the register file's late-drop compare
  is masked by a registered copy of the arm instead of the arm command.

Unlocked builds on the same seeds (MHz as routed / with the uncertainty):

| Build | beam_clk | link_sclk | sys_clk | acc_clk | Verdict |
|-------|----------|-----------|---------|---------|---------|
| L seed 2, round 1 | 121.45 / 115.82 | 136.05 to 145.56 / 129.03 to 137.55 | 129.95 / 123.53 | 113.83 / 106.81 | missed |
| S seed 1, round 1 | 118.18 / 112.85 | 126.50 to 153.40 / 120.41 to 144.53 | 127.73 / 121.52 | 114.90 / 107.75 | missed |
| S seed 1, round 2 | 124.18 / 118.30 | 134.41 to 144.97 / 127.55 to 137.02 | 144.13 / 136.27 | 95.23 / 90.26 | missed |
| L seed 2, round 2 | | | | | stopped: router2 still had 3 arcs failing their nominal constraint after 1,289 iterations, so no report was written |

Both rounds pass hold and crossings on every build that finished. In
round 2, S seed 1 meets sys_clk and link_sclk 1 to 3 with the uncertainty;
beam_clk is limited by a beamformer tail compare whose operands were placed
19 rows apart (8.05 ns, 6.94 ns of routing) and link_sclk 0 by the frame
store's index table write address from the duplicate flag (7.44 ns, 6.50 ns
of routing). acc_clk keeps 0.3 MHz over the 94.94 MHz it needs.

In round 1 the duplicate compare and the pulse unit's event word left the
worst-path lists. beam_clk was then limited by the frame store's way test
(the index address through the distributed RAM into the 33-bit compare,
6 logic steps, 8.23 ns in L seed 2), sys_clk by the register file's drop mask
(`command` to `dropped` across the die) and by Ethernet bridge nets, and
link_sclk by the index table's write enable from the link control and by a
reset hop and the lane framers' sync test, which this revision did not change.

## 5 Out-of-context timing

`make ooc` ran on the RTL of this revision for beam_unit, long_term, eth_unit
and the banks, one seed each, before the frame store's final change (those
units do not contain it): beam_unit 109.1 MHz on beam_clk against 160 (pulse
unit state into the event word's reset, 7.76 ns of routing), sys_clk 244.8;
long_term 166.3 MHz against 167; eth_unit 149.4 MHz on sys_clk against 167
(frame receiver header checks), rgmii_rxc 260.5; banks 166.2 and 168.8 against
120. link_core on commit 5b713bd: link_sclk 188.64 MHz against 170, beam_clk
192.68 against 160 (`make -C tests/unit/link timing`).

## 6 Not done

The release rule is not met on any commit of this revision. No locked build
was made, so no lock check, no seed table and no bitstream of a locked build
exist for it. The round 2 changes were checked by the link and Ethernet unit
tests and by the top-level cases named in the README, not by a release run.
