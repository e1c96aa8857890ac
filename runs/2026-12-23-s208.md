# Variant S at 208 Gates: Change, Review, Tests and Closure

Variant S grows from 192 to 208 gates (gate revision 1) in commit ec419c2,
which sets S_GATES and S_GATE_REV in the RTL package and the model. Every
size follows from them: 3328 bins per beam, 26,624 in all, windows of 224
gates, banks of 4480 bins in 18 block RAMs, 155 block RAMs in S, 416 result
datagrams. L is unchanged. Two RTL changes followed from the runs below, both
in the correlator region: the bank's ninth RAM (commit 0f9d095) and the
sequencer's registered window compares (commit 951de0b). The shell RTL did not
change, and every synthesis of this record gave the closed shell digest of
release 1.0 (cce47822...).

Targets: beam_clk 120, sys_clk 125, acc_clk 90, link_sclk 128, rgmii_rxc 125,
osc_clk 25 MHz. A verdict "met" means every clock met with hold
(`flow/check_hold.py`), the crossing check, every global buffer on a global
network and a bitstream. The machine was shared by up to 35 runnable jobs on
15 cores while these runs were made, so wall times are long.

## 1 Review of the change

The change was reviewed against the requirements and the specification sections
that it touches, with the cases of bank fill and RAM rows, the SDRAM update
against the dead time, the result line time, widths at 26,624 bins, datagram
415, gate 0 after a variant load, the identifier and the growth limit. Three
findings were shown and fixed (review table R20 to R22):

| Id | Finding | Fix |
|----|---------|-----|
| R20 | the ninth RAM of a bank column opened a merge group of its own, so the bank grew from 1240 to 1386 flip-flops (11.8 %) | ninth RAM read a cycle later and ORed from its output register, 1315 flip-flops (6.0 %), commit 0f9d095 |
| R21 | the model refused case timings with the update and readout times of 384 rows (3.3, 3.5 ms) in S too, where they take about 3.47 and 3.78 ms | times from the datagram count (3.5 and 3.79 ms for 416), nine cases retimed, model test TimingEstimates |
| R22 | 192-gate figures left in the text | text corrected |

Found sound, among others: all 155 block RAMs on their planned rows (Y22,
Y46, Y70, Y82 hold 36, 43, 38 and 38), every width at 26,624 bins and 416
datagrams (bank address 4479 in 13 bits, 16-bit bin counts, 9-bit row
counters, datagram index 415 in its 10-bit field), first_bin 26,560 of
datagram 415, the update of 425,984 transfers at about 3.47 ms against the
dead time of 7.76 ms, 416 datagrams in 3.79 ms on the wire, and gate 0 set in
the shell's pulse unit, the same for both variants.

## 2 Unit and model tests at 208 gates

Each new test was seen to fail on a fault planted in a scratch copy and to
pass on the clean RTL:

| Test | Planted fault | Failure seen |
|------|---------------|--------------|
| correlator bank at 4480 bins | RAM count rounded down | "FAIL bin 4096 is 000000000 000000000", 384 failures |
| correlator case window (S, L) | window one gate short, one gate long | dump word 0 causes differ (0x208f against 0x2085 for the long one) |
| correlator case basic | dump gate wrap at G - 2 | dump word 3314 differs |
| long-term full_s (416 rows) | readout of cfg_datagrams - 1 rows; buffer from row 1 | time-out with 0 results; "SDRAM read of unwritten word in bank 0 row 0" |
| Ethernet S run (416 datagrams) | datagram index cut to 8 bits; first_bin cut to 14 bits | "datagram 415 ...: datagram index"; "first_bin 10176" |
| model test_protocol | datagram count minus one; first_bin plus one | "415 != 416"; "26561 != 26560" |
| model test_bounds | SHORT_TERM_BITS 35 | 4 failures |
| model TimingEstimates | update estimate 6,900 samples for 416 datagrams | "6900 not greater than or equal to 6948.5" |
| sequencer compare check | registered last-gate compare delayed 12 cycles | "window compare used one cycle after gate 223 position 0 changed" |

`make unit-test` passed on the branch of these tests (6 min 32 s), and the
correlator unit tests passed again on 0f9d095 and 951de0b. `make model-test`
runs 80 tests and passes from commit f1b6a4a.

## 3 Top-level cases

`make tb` on the case definitions for 208 gates (branch of commit c020741, RTL
of ec419c2) passed all 40 runs, every bin and header field equal to the model
(S with 416 datagrams an integration), in 4,072 s at six parallel runs with a
load of about 20. Nine cases were retimed for the longer S dumps and readouts
(Testbench Case Definitions, section 4). The cases were run again by CI on the
final RTL (section 7).

## 4 Full-size builds

### 4.1 Shell placement of the release record, before the bank fix

S at 208 gates on RTL ec419c2 with the shell placed from the record of L seed
1 of release 1.0 (mode place):

```
run            verdict     shell           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1        met         locked            96.83        169.98        128.45        155.21        143.43        149.79        149.34        129.13        174.49
S/seed2        FAILED      locked            90.68        164.61        119.45        150.88        152.65        157.18        154.25        124.78        176.71
S/seed4        FAILED      locked            99.43        175.56        119.12        148.72        151.93        158.03        158.96        128.62        136.99
```

Seed 3 was still in router2's timing-driven rip-up at iteration 1,458 (15
failing arcs, no overuse) when the bank fix replaced its netlist, and was
stopped. Both misses are shell paths routed afresh: the time base's beam
reset copy, placed at (30,33) and driving (89,48) over a 4.26 ns net, and the
pulse unit's restart decision.

### 4.2 After the bank fix (commit 0f9d095), mode place

```
run            verdict     shell           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1        met         locked            94.24        160.54        121.76        154.87        136.80        153.40        162.42        129.52        119.23
S/seed2        met         locked            90.62        174.64        132.63        151.45        135.34        140.79        160.00        128.27        151.26
S/seed3        met         locked            91.22        175.56        125.23        147.06        146.46        149.79        162.39        131.41        183.52
S/seed4        FAILED      locked            90.20        168.63        122.20        153.63        135.28        137.46        161.84        123.87        127.71
```

S seed 4 misses sys_clk on the Ethernet framer's buffer write (8.07 ns, 6.60
ns of routing). acc_clk is near its target on every seed, on one sequencer
path (section 4.4). L with the same record gave the figures of release 1.0 on
seeds 2 to 4 (L seed 3 missing sys_clk at 124.19 MHz) and met on seed 1.

### 4.3 Release run of commit c4e7607, mode place

The seeds step of the release run (section 6) wrote a new record from L seed 1
and placed it in the seven others:

```
run            verdict     shell           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1        FAILED      locked            88.43        188.61        131.11        131.18        137.36        150.63        158.25        127.57        100.76
S/seed2        met         locked            90.20        200.92        126.73        151.72        131.53        158.88        165.48        131.20        119.10
S/seed3        met         locked            93.68        192.20        123.72        144.99        142.05        149.05        149.72        127.32        145.86
S/seed4        met         locked            97.82        199.52        122.91        144.13        139.74        159.08        163.56        129.32        105.23
L/seed1        met         recorded         105.16        193.46        131.06        148.96        136.63        157.11        145.22        125.06        150.35
L/seed2        met         locked           102.74        205.04        133.19        143.45        132.17        154.04        139.53        127.91        152.04
L/seed3        met         locked            96.68        194.36        125.05        140.31        145.52        142.33        146.97        130.46        155.23
L/seed4        met         locked            95.96        195.73        122.44        144.47        139.68        156.94        155.30        127.86        138.64

rule S: committed seed 1 MISSED, other seeds met: 2, 3, 4  MISSED
rule L: committed seed 1 met, other seeds met: 2, 3, 4  met
```

Hold and the crossing check (145 groups) passed on all eight. S seed 1 misses
acc_clk by 0.197 ns inside the correlator:

```
acc_clk  slack -0.197 ns  correlator.sequencer.gate_group_TRELLIS_FF_Q_2.LSR
      0.395   0.395  (16,84)   correlator.sequencer.gate_TRELLIS_FF_Q.Q  clock to out
      2.880   4.715  (65,77)   correlator.sequencer.window_active_LUT4_B.C  net ...window_last_LUT4_A_D[2]
      2.804   8.333  (18,86)   ...window_active_LUT4_B_Z_LUT4_D_Z_LUT4_D.D
      1.830  11.021  (55,87)   correlator.sequencer.gate_group_TRELLIS_FF_Q_2.LSR
```

The last-gate and last-position compares fed the window logic through two LUT
levels and two nets of 2.8 ns. Gate and position change only at a pulse word,
and the compares are read next at the beam 7 word or the next pulse word, 8
or more cycles later, so commit 951de0b registers them, with a simulation
check that the registered compares agree with the live ones where they are
used (section 2).

### 4.4 Locked seeds on commit a64f948, mode route

`make locked-seeds LOCKED_MODE=route` on a clean clone of commit a64f948 (the
sequencer change and mode route of section 5) wrote the record from L seed 1
unlocked (build identifier a64f948f) and carried it in mode route. L seed 2
met with 12 shell nets left to the router (10 at open LUTs, 2 holding shut
sinks) and every shell clock at the recording build's figure. In S on seeds
1 to 3 router2 stopped at once:

```
shell_lock: 89347 nets bound to 597795 recorded pips, 18 open LUTs, 89335 nets carried whole, 12 nets left in part or whole to the router, 25 wires given back for shut sinks, 0 shell nets not in the record
ERROR: Failed to route arc 3102.0 of net '$PACKER_GND_NET', from X7/Y17/F0_SLICE to X61/Y9/M2_SLICE.
```

The arc of the packer's constant net into the M input of a shell slice had no
way in, and the shut-sink search had not freed it. L on seeds 3 and 4 kept one
overused wire past iteration 380 and 410 and were stopped, as was S seed 4.
The four S builds were then made again with the same record in mode place
(tag p):

```
run            verdict     shell           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1p       met         locked           113.22        190.84        123.93        149.84        135.37        147.06        154.44        125.57        152.37
S/seed2p       met         locked           111.88        183.49        125.13        135.50        135.37        152.02        152.42        133.74        157.73
S/seed3p       met         locked           117.30        183.79        120.03        135.21        133.16        151.77        130.70        125.50        147.91
S/seed4p       FAILED      locked            97.98        189.90        127.06        147.89        135.87        145.62        153.09        124.39        154.58
L/seed1        met         recorded         100.55        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed2        met         locked            99.80        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
```

Hold and the crossing check (145 groups) pass on all six, and every shell
cell kept its recorded site. With the registered compares acc_clk in S rose
from 88.43 to 97.82 MHz (section 4.3) to 97.98 to 117.30 MHz. S seed 4 misses
sys_clk by 0.04 ns on a shell path routed afresh, a sys_clk reset copy placed
at (27,12) that drives the readout at (77,5) over a 3.88 ns net. So on commit
a64f948, with one record, S meets on its committed seed 1 and on seeds 2 and
3, and L on seed 1 and on seed 2 (L seeds 3 and 4 have no result in either
mode). The seed table judged these runs by hand here, because the tag p
keeps its rule from matching the committed seed's folder name. The picture
runs/2026-12-23-s208-S-seed1-placement.png shows S seed 1 with the recorded
shell (red correlator, blue beamformer, green Ethernet, orange long-term,
purple links, grey other shell).

## 5 Shell routing carried

Mode route of `flow/shell_lock.py` (specification, section 8.3) binds the
recorded wires of every shell net but the branches into shell LUTs that also
take an outside net or a constant, frees the shell wires around sinks that the
binding would shut, and leaves those nets to router2. On the RTL of ec419c2,
nine builds in mode route with the record of release 1.0 and with a full
record (89,347 nets, carry-chain nets of the packer included) kept all 68,406
shell cells on their sites and every carried shell net as recorded, with hold
and crossings passing:

| Build | Record | Nets left (open / shut) | Rerouted | router2 iterations | beam_clk | acc_clk | Verdict |
|-------|--------|-------------------------|----------|--------------------|----------|---------|---------|
| L seed 1 | release | 11 (10 / 1) | 5 | 114 | 123.00 | 102.51 | met |
| L seed 2 | release | 272 (270 / 2) | 138 | 41 | 123.00 | 106.43 | met |
| L seed 3 | release | 270 (270 / 0) | 144 | 117 | 123.00 | 103.63 | met |
| S seed 1 | release | 274 (270 / 4) | 151 | 36 | 123.00 | 94.92 | met |
| S seed 2 | release | 274 (270 / 4) | 137 | 67 | 123.00 | 89.45 | missed |
| S seed 3 | release | 274 (270 / 4) | 146 | 37 | 123.00 | 92.58 | met |
| L seed 2 | full | 11 (10 / 1) | 7 | 54 | 123.00 | 98.67 | met |
| S seed 1 | full | 14 (10 / 4) | 10 | 46 | 123.00 | 91.42 | met |
| S seed 2 | full | 13 (10 / 3) | 9 | 34 | 123.00 | 89.73 | missed |

With the full record every shell clock has the figures of the build that wrote
it (sys_clk 127.26, link_sclk[0] 150.67, link_sclk[2] 150.78, rgmii_rxc 193.09
MHz). The two misses are the sequencer's acc_clk path of section 4.3. These
builds were made before the sequencer change, and the L seed 1 build with an
earlier open-LUT rule.

## 6 Release run of commit c4e7607

A full-length run of S at 208 gates (`make fulllength VARIANT=S`,
SECOND_SAMPLES 2,000,000, word-level link inputs) on a clean clone of commit
381ed7d (RTL of ec419c2, before both RTL changes) simulated 1,294.1 ms of
board time in 3.40 h and matched the model in every bin of its 416 datagrams.
All 56 rate figures pass, among them:

```
figure                          value       budget  unit
readout_time                    3.783  <=   10.000  ms
cycle0_update_time              1.747  <=    3.496  ms_write
cycle1_dump_time                3.460  <=    7.760  ms
cycle1_cycle_end_time           3.476  <=    7.760  ms
cycle1_update_time              3.474  <=    3.496  ms_add
dump_fifo_high_water           29.000  <    32.000  words
lag_products             68157440.000  == 68157440.000 products
```

The update of 416 rows ends 3.476 ms after the last window sample, 4.28 ms
inside the dead time of 7.76 ms, and takes 3.474 ms against the line of
3.496 ms that the specification's row job gives (section 7.4). The 416
datagrams leave in 3.783 ms.

`make release` from a clean clone of commit c4e7607 (RTL of 0f9d095, before
the sequencer change), started at 16:51 UTC:

| Step | Result | Wall | Notes |
|------|--------|------|-------|
| synth-S | pass | 139 s | |
| synth-L | pass | 34 s | |
| locked-seeds | FAIL | 1,366 s | L seed 1 writes the record; S misses on its committed seed 1 (acc_clk 88.43 MHz), L meets on all four (section 4.3) |
| shell-check | pass | 19 s | 60,186 shell cells of S, L and a second identifier match the shell netlist and the digest of release 1.0 |
| fourstate | pass | 5,707 s | no x or z on a control output of S or L from the reset point (10.408 us) to 230 us |
| coverage | pass | 8,176 s | 40 of 40 runs match the model; 3,388 of 3,532 RTL lines, 95.92 % |
| netlist-smoke | pass | 10,166 s | S: 416 datagrams, L: 384 datagrams, 0 bins differ in either |
| fulllength-S | pass | 12,303 s (simulator) | 1,294.1 ms of board time, 416 datagrams, 0 bins differ, 56 of 56 rate figures; update 3.474 ms, cycle end 3.476 ms, readout 3.783 ms, as on 381ed7d |
| fulllength-L | not finished | | still running at 20:17 UTC; its result is not in this record |

## 7 CI

.ci/run with an empty HOME and TB_JOBS=8 on a clean clone of commit 8efbc44
passed in 5,024 s (84 min). The top-level testbench, which runs beside the
other steps under make -j4, took 5,023 s for its 44 runs, with both smoke comparisons of serial and word-level link inputs
passing. The machine carried the release run, the locked seeds and a second
testbench run beside it, with a load average of 21 to 34 on 15 cores. The
testbench alone at TB_JOBS=8 took 2,531 s with word-level inputs in 13 cases,
against 3,422 s with the serial model in every case, on the branch that made
the change (load averages 25.6 and 19.3). The twenty-minute aim is not met.
CI on a clean clone of commit 2582386 (the locked-seeds default of mode place) passed in 2,958 s (49 min), with the full-length runs of the release run beside it (load about 11 to 16), all 44 testbench runs equal to the model.

## 8 Utilization

The packed designs of commit a64f948 (nextpnr utilization of S seed 1p and L
seed 1) and the synthesized cells beside the requirement's estimates:

| Figure | S (208 gates) | L | Requirement's estimate |
|--------|---------------|---|------------------------|
| TRELLIS_COMB (LUT4 positions used) | 38,999 | 39,994 | 44,800 LUTs |
| LUT4 (synthesis) | 19,189 | 19,460 | |
| CCU2C (synthesis) | 6,846 | 7,146 | |
| TRELLIS_DPR16X4 distributed RAM | 485 | 485 | |
| TRELLIS_FF | 50,670 | 51,942 | |
| DP16KD | 155 (74.5 %) | 149 (71.6 %) | 148 (71 %) |
| MULT18X18D | 81 (51.9 %) | 90 (57.7 %) | 90 (58 %) |

The estimates are the requirement's, not targets. `make growth` gives the bank
at 4480 bins 2.1 % more LUT4 and 6.0 % more flip-flops than at 4096 bins, the
sequencer 1.8 % and 0 %, and the dump 0.3 % and 0 %, each under the tenth; the
bank's RAMs grow by 12.5 %, the departure of specification section 9.2.

## 9 Not done

- No release run was made on the final RTL. The release run of commit
  c4e7607 predates the sequencer change, and its seeds missed S on seed 1.
- Mode route did not carry the shell in S on commit a64f948 (section 4.4),
  and L seeds 3 and 4 of that run have no result in either mode. The
  shut-sink search does not yet free the constant net's way into X61/Y9.
- S seed 4 misses sys_clk on commit a64f948 (124.39 MHz) on a shell reset copy
  routed afresh.
- The full-length runs of S at 208 gates ran on the RTL of ec419c2 and of
  0f9d095, before the sequencer change; none ran on the final RTL, and the
  full-length run of L in the release run had not finished.
- `make ooc` was not repeated on the 208-gate RTL.
- The top-level cases did not run on the link grid with jitter, so every lane
  settles on one tap and the eye search is not exercised by them.
