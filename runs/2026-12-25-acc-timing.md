# Correlator acc_clk Margin

With the clock uncertainty of the specification, section 2.5 (0.578 ns),
acc_clk needs 94.94 MHz as nextpnr reports it. In the locked builds of
release 1.2 (commit 1ca2908) it reached 91.48 to 105.57 MHz and missed on S
seeds 3 and 4 and on L seed 1, the committed seed
(runs/2026-12-24-release-1.2.md, section 3). Two rounds of RTL changes in
rtl/corr give acc_clk 109.13 to 120.80 MHz as routed, 102.66 to 112.92 MHz
with the uncertainty, on the three builds of the final RTL. The shell netlist
is unchanged (63,137 cells, digest 05540065, equal to the specification's by
`make shell-check`).

## 1 Cause

The worst path of L seed 1 ran from the region boundary's record valid flag
to a sequencer gate register, 10.77 ns with 9.00 ns of routing over six
logic steps. Every record word was decoded from the boundary register and
went straight into the window position, the cycle state and the job push,
whose registers the placer spreads over 50 to 60 columns because their
outputs feed the delay lines and the lanes. Earlier run records show the
same family: record word to the window logic and the job queue, and a
sequencer compare into the gate group's reset.

Once that was pipelined (round 1), the worst path of S seed 1 was a lane's
job start. The start copy of lane 0 sat at column 79 beside the sample
registers, and its schedule registers, which drive the delay line address,
at column 14:

```
acc_clk  slack 0.816 ns  correlator.lane[0].unit.current_TRELLIS_FF_Q_5.CE  [register]
      0.395   0.395  (79,86)   correlator.lane[0].unit.job_start_TRELLIS_FF_Q.Q  clock to out
      7.063   7.458  (45,87)   correlator.lane[0].unit.current_TRELLIS_FF_Q_1_CE_LUT4_D.C  net correlator.job_start[0]
      0.180   7.638  (45,87)   correlator.lane[0].unit.current_TRELLIS_FF_Q_1_CE_LUT4_D.F  logic
      2.657  10.295  (14,83)   correlator.lane[0].unit.current_TRELLIS_FF_Q_5.CE  net ..._CE_LUT4_D_Z
```

The netlist also showed that the per-lane job copies of `correlator.sv`
had been merged by synthesis into one 322-bit register that fed every lane:
the copies were an unpacked array, and keep did not hold them apart. The
start copies, a packed vector, had survived.

## 2 Changes

Round 1 (commit 562bd84):

- The sequencer registers the record word once more with its kind decoded
  (pulse stop, window open, window step, numbers, time words, beam and last
  beam), so the window, cycle and delay-line decisions start from these
  flip-flops. The whole sequencer runs one cycle behind the record.
- The code table row and the dump's busy flag are registered in the
  sequencer. The row is used at the beam 7 word, 11 words after the pulse
  word. The busy flag is read only at a settled record, which comes at least
  12 cycles after the record that closed the previous cycle, by when the
  registered flag is set.
- The busy flags of the drain check (queue, lanes, banks) are registered at
  their units, and each also covers the work arriving there, so `drained`
  is never early and at most a cycle late.

Round 2 (commit c98eb13):

- The job copies are a packed vector, one register per lane again.
- Each lane takes a second start copy (`job_load`) for its sample and code
  registers, so the schedule start and the sample start are placed apart.

The correlator's ports carry the same words. A cycle closes, drops or starts
one acc_clk cycle later against the record stream, whose timing the
beam-to-acc crossing already leaves free. The sequencer grew from 1,237 to
1,315 flip-flops (`make growth`, specification, section 9.2 updated), and
the whole design from 53,515 to 54,176 flip-flops in S and from 54,790 to
55,633 in L between the rounds, by the separate job copies.

## 3 Results

All builds were unlocked (`make fullsize VARIANT=<V> SEED=<N>
PNR_OPTS="--threads 1"`, two at a time). Before are the locked builds of
release 1.2. Figures are acc_clk in MHz as routed and with the uncertainty
(met at 90.00), and the worst acc_clk slack in ns.

| Build | Before (1ca2908) | Round 1 (562bd84) | Round 2 (c98eb13) |
|-------|------------------|-------------------|-------------------|
| S seed 1 | 105.57 / 99.50 | 97.13 / 91.97, 0.816 | 109.13 / 102.66, 1.948 |
| S seed 3 | 92.77 / 88.05 MISSED | 119.01 / 111.35, 2.708 | 120.80 / 112.92, 2.833 |
| L seed 1 | 92.89 / 88.16 MISSED | 116.21 / 108.90, 2.506 | 113.39 / 106.42, 2.292 |
| L seed 2 | 97.19 / 92.02 | 118.33 / 110.76, 2.660 | not run |

No acc_clk endpoint is below the 0.50 ns margin of `flow/slack_list.py` in
any of these builds. The worst acc_clk paths of round 2:

```
S seed 1  9.16 ns  lane[0].job_load -> lane[0].lane_sample CE, 8.77 ns in one net
S seed 3  8.28 ns  lane[1].job_load -> lane[1].lane_sample CE, 7.88 ns in one net
L seed 1  8.82 ns  delay_line[5] RAM -> lane[5].far_b2, 4.56 ns of routing
```

The sequencer's window registers now appear near 2.8 to 3.0 ns of slack
(`sequencer.base` and `base_prev` resets). In round 1 the other worst paths
were a bank RAM to its output register 30 columns away (S seed 3, 8.40 ns)
and a delay line RAM to a lane (L seed 2, 8.45 ns). Hold and the crossing
check (145 groups) passed on every build.

In S the sample registers of a lane still spread over about 50 columns from
their start copy, so that net is the next to split if acc_clk needs more.

The shell was placed and routed afresh in these builds, so their shell clocks
are not the release figures: beam_clk missed its uncertainty in six of the
seven builds (114.61 to 119.87 MHz with it), and L seed 1 of round 1 also
missed link_sclk[0] and sys_clk. A release build carries the shell of
the lock record, whose clocks all meet (runs/2026-12-24-release-1.2.md,
section 3), so `flow/report.py` marked these runs FAILED on the shell clocks
alone.

## 4 Tests

- `make lint`: passed after each round.
- `make -C tests/unit/corr test`: after each round the twelve golden cases
  passed (for example `PASS L: 98312 dump words checked, 0 dropped cycles`,
  `PASS S: 53254 dump words checked, 1 dropped cycles`), both bank tests
  passed, and the eight planted faults were rejected as expected.
- `TB_CASES="smoke gate_zero_alignment dump_cut_off" TB_VARIANTS="S L"
  tests/top/run_cases.sh` passed on both rounds, on round 1 with TB_JOBS=1
  (4,987 s) and on round 2 with TB_JOBS=2 (2,141 s). Round 2 printed:

```
PASS L gate_zero_alignment serial (649 s)
PASS S gate_zero_alignment serial (680 s)
PASS S smoke serial (483 s)
PASS L smoke serial (467 s)
PASS L dump_cut_off words (455 s)
PASS S dump_cut_off words (486 s)
PASS L smoke words (329 s)
PASS S smoke words (375 s)
PASS S smoke links (serial and words give the same replies, results and link training)
PASS L smoke links (serial and words give the same replies, results and link training)
testbench: 10 passed, 0 failed, 0 listed misses
```

- `make shell-check`: the shell cells of S, L and a second identifier equal
  the released shell (digest 05540065) after each round.
- `make growth`: every unit met.

## 5 Not run

- The locked builds of `make locked-seeds` with the record of L seed 2, and
  so the release rule itself. acc_clk is not carried by the lock, so the
  unlocked figures above stand for it, but the release needs the run.
- S seeds 2 and 4 and L seeds 3 and 4 on either round, and L seed 2 on round 2.
- The other 17 top-level cases (the reset cases among them), the rest of
  `make test` (planted faults, the other unit testbenches, packing),
  coverage, the netlist smoke test, the four-state run and the full-length
  runs, whose rate monitor reads the sequencer's record_done and lane starts.
