# Timing Round 7: Relocation of Pass-On Flip-Flops

The trials ran on revision 1.4 at commit da2378d (the correlator
sequencer's registered window end, not laid out before) and on the RTL of
this round, with the flow step `flow/relocate.py`, which moves pass-on
flip-flops after placement (specification, section 8.2). Every build is
unlocked, made side by side with `make fullsize VARIANT=X SEED=n RUN=...`.
None met the release rule, and no release run was made. MHz are as routed;
a figure marked * misses its clock with the uncertainty of the
specification, section 2.5 (beam_clk 126.05 MHz needed, link_sclk 134.93,
sys_clk 131.58, acc_clk 94.94). Hold and crossings passed on every routed
build listed.

## 1 Commit da2378d without relocation

| Build | beam_clk | link_sclk 0 / 1 / 2 / 3 | sys_clk | acc_clk | Notes |
|-------|----------|-------------------------|---------|---------|-------|
| L seed 1 | | | | | placer stopped in strict legalisation (604 s of CPU time) |
| L seed 2 | | | | | arc bound, 118 arcs failing at iteration 401 |
| L seed 3 | 131.34 | 142.33 / 153.94 / 131.16* / 146.46 | 125.58* | 101.37 | |
| L seed 4 | | | | | arc bound, 431 arcs failing at iteration 401 |
| S seed 1 | 119.99* | 144.45 / 154.46 / 151.88 / 145.60 | 131.39* | 106.52 | |
| S seed 2 | 124.29* | 141.38 / 155.04 / 138.27 / 138.50 | 130.07* | 111.43 | |

The same correlator change that left the shell alone moved S seed 1 from
130.58 to 119.99 MHz on beam_clk (release run of commit 8e810bd). Its worst
beam_clk path is the beam_clk synchronizer copy into the head of a
beamformer reset chain, 7.65 ns for one net from (54,38) to (118,64). Most
paths below the margin of the slack lists are single nets of 5 to 7.6 ns
from a flip-flop that only passes a value on: the last hop of a reset copy
(beamformer readout, link control and frame store), the register read's
index into its per-leaf copy, the beamformer's word valid flag.

## 2 Relocation

The placers weigh a net by its bounding box, so a flip-flop whose driver
and loads lie far apart may sit anywhere between them, and a reset copy's
hop often sits beside its loads with the whole distance on its input net.
`flow/relocate.py` runs before routing and moves such a flip-flop to a free
site near the point that halves its reach. Three versions were run on the
netlists of section 1:

- v1 moved every flip-flop, and a flip-flop with the LUT on its DI, by the
  same rule: 2,820 to 2,928 moves.
- v2 moves only pass-on flip-flops (data on M from a flip-flop, block RAM or
  multiplier, loads on LSR, CE or M, or a reset copy's hop) and leaves out
  input nets of more than four loads: 1,518 to 1,741 moves.
- v3, the version kept, also counts a shared input net when its driver
  stays (a synchronizer, a flip-flop held in a region box), so the heads of
  the reset chains and the register read's index copies come towards their
  source. It was run on the RTL of section 3 only.

| Build | Version | beam_clk | link_sclk 0 / 1 / 2 / 3 | sys_clk | acc_clk |
|-------|---------|----------|-------------------------|---------|---------|
| L seed 3 | v1 | 134.64 | 152.14 / 151.15 / 127.86* / 144.22 | 126.39* | 98.90 |
| S seed 2 | v1 | 121.58* | 139.47 / 148.61 / 136.04 / 133.08* | 123.41* | 110.52 |
| L seed 3 | v2 | 121.71* | 149.86 / 131.67* / 138.31 / 151.58 | 125.71* | 113.02 |
| S seed 1 | v2 | 134.46 | 135.89 / 153.14 / 162.71 / 135.35 | 135.01 | 109.51 |
| S seed 2 | v2 | 123.93* | 145.18 / 139.33 / 138.70 / 135.26 | 131.86 | 122.85 |
| L seed 2 | v2 | | | | arc bound, 62 arcs failing at iteration 400 |

S seed 1 with v2 met every clock with its uncertainty (placement:
2026-12-26-timing-round-7-S-seed1-placement.png). v1 moved flip-flops
that feed logic (the long-term control's slot state, for one) and made the
sys_clk paths through them longer, so v2 and v3 move only flip-flops with
no logic on either side. In L seed 3 v2 the beam_clk worst path is the
pulse unit's reset copy (7.53 ns to the arm epoch), whose loads span some
55 tiles, which no site of the hop shortens.

## 3 RTL of this round

Four changes on top of commit da2378d, each at a path of the builds above
or of the out-of-context runs of section 5:

- The beamformer readout's reset clears only the active flag. The readout
  loads (sample, mask, masks, beam count), the beam turns and the valid
  stages take no reset, so the readout reset copy no longer reaches some 180
  enables across the readout. A simulation check requires the readout
  pipeline to be empty when its reset ends; with the word valid flag set by
  the reset it stopped the beam unit testbench (case reset).
- The pulse unit reads its window test in TRIGGER_TEST, after a new state
  TRIGGER_WAIT, into a register, so the take in TRIGGER_ACT loads the event
  word under two registers rather than the compare's output through four
  LUTs (out of context, 132.7 MHz on that path). A check compares the
  registered test with the one-stage test in TRIGGER_ACT; it stopped case
  interference with the register loaded from either bound alone, and the
  window check stopped cases pulses and interference with TRIGGER_WAIT
  skipped.
- The pulse unit's IDLE state reads its valid flags from a register
  (out of context, 123.3 and 146.9 MHz on the two seeds limited by the path
  from the time base's valid flag into the arm flags' enables).
- The register read takes its source block and index to each leaf in three
  hops rather than two, one more cycle of read latency, which the bridge
  follows by its valid flag.

A second fabric register for each lane product (a product crossed 35
columns in 6.67 ns out of context) added 2,592 flip-flops beside the
multiplier rows. With it every build of both variants (L seeds 1 to 4, S
seeds 1 and 2) stopped in the placer's strict legalisation; with only that
change taken back, L seed 2 legalised, and with any one of the other three
taken back it still stopped. It was taken back.

The beam unit tests (13 runs, 21 mutants caught, 14 planted faults caught),
the Ethernet unit tests and lint passed on this RTL. The shell has 70,021
cells and the digest 2a094974.

Builds of this RTL (commit 759f7d2). Relocation: none (-), v2 as in section
2 but run on this netlist (v2), v2 with flip-flops that reach LUTs moved as
well, their LUT distances weighted 1.5 (v2 w), and v3.

| Build | Relocation | beam_clk | link_sclk 0 / 1 / 2 / 3 | sys_clk | acc_clk | Notes |
|-------|------------|----------|-------------------------|---------|---------|-------|
| S seed 1 | - | 123.67* | 146.24 / 125.38* / 134.79* / 131.93* | 126.39* | 89.00* | |
| S seed 1 | v2 | 127.52 | 146.41 / 129.45* / 141.88 / 141.52 | 126.69* | 115.85 | |
| S seed 1 | v2 w | 121.79* | 136.24 / 128.04* / 137.32 / 130.11* | 133.83 | 123.95 | 2,892 moves |
| S seed 1 | v3 | 120.00* | 138.95 / 128.67* / 147.65 / 131.06* | 129.32* | 112.45 | |
| S seed 2 | - | 134.81 | 149.19 / 126.29* / 152.23 / 130.26* | 126.60* | 118.09 | |
| S seed 2 | v2 | 136.04 | 132.59* / 146.46 / 145.88 / 131.23* | 129.33* | 119.75 | |
| S seed 2 | v3 | 125.52* | 141.24 / 127.52* / 154.73 / 133.83* | 131.01* | 114.86 | |
| L seed 4 | v3 | 129.65 | 142.86 / 128.47* / 137.78 / 136.57 | 127.16* | 93.17* | |
| L seed 2 | v2, v2 w, v3 | | | | | arc bound: 203, 21 and 46 arcs failing at iteration 400 |
| L seeds 1 and 3 | -, v2, v2 w | | | | | strict legalisation, stopped after 600 s of CPU time (section 4) |

S seed 1 of row v2 and the others marked v2 ran a version that still
ignored every shared input net; the v3 builds differ from them in that only.
Relocation runs after placement, so each pair of rows of one seed shares
its placement. In every such pair relocation raised the worst link_sclk (by
1.2 to 4.9 MHz) and sys_clk (by 0.3 to 7.4 MHz), and it moved acc_clk by
-3.2 to +35 MHz and beam_clk by -9.3 to +3.9 MHz. No pair met every clock
either way, and on this evidence it stays off by default. The worst paths
left are the link frame store's flag logic from a framer word (6 to 7 LUT
levels, link_sclk 1), the register file's command and read merge and the
long-term control (sys_clk, 4 to 5 LUT levels or 3.6 to 4.7 ns nets), a
link reset copy from (84,31) to loads at x 9 to 26 (7.1 ns, L seed 4),
and the pulse unit's event word from trigger_hit (4 levels, 6.85 ns).

## 4 Placer stall

On commit da2378d L seed 1 stopped in the static placer's strict
legalisation, as in the trial of the fourth release run; on the RTL of
section 3 L seeds 1 and 3 did, with or without relocation (it runs after
placement). L seed 1 of that RTL was built again three ways, without
routing checks, and each was stopped by hand:

| Build of L seed 1 | Result |
|-------------------|--------|
| without the region boxes of `flow/reset_regions.py` | in strict legalisation after 8 minutes |
| with every box doubled (beam_clk copies x 40 to 88, y 20 to 50, and so on) | in strict legalisation after 8 minutes |
| HeAP placer (`PLACER=heap`) | "ERROR: Unable to find legal placement for cell 'shell.beam_resets.rst_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts" |

L seed 3 with HeAP stopped in the same way on 'shell.sys_far_resets.rst',
the sys_clk copy held in the box for the snapshot crossings. HeAP did not
legalise cells held in regions (run record Floorplan Runs), so these two
builds name the boxes' cells but do not show why the static placer stops.
Its legaliser retries a cell without a limit when it finds no legal site
and does not name it, and with the boxes left out it still did not end, so
the boxes alone are not the cause; the cell it cannot place is not known.

## 5 Out of context

`make -f flow/ooc.mk ooc` on the RTL of commit 759f7d2, seed 1, without
relocation (and, in a second set, with it):

| Unit | Clock | Target | Without | With relocation |
|------|-------|--------|---------|-----------------|
| beam_unit | beam_clk | 160 | not routed | not routed |
| long_term | sys_clk | 167 | 166.3* | 171.3 |
| eth_unit | sys_clk / rgmii_rxc | 167 / 167 | 181.3 / 263.6 | 165.6* / 274.5 |
| link_core | link_sclk / beam_clk | 171 / 160 | 181.8 / 173.1 | 181.8 / 173.1 |
| corr_bank 4096 | acc_clk | 120 | 166.2 | 150.4 |
| corr_bank 4480 | acc_clk | 120 | 168.8 | 157.4 |

(* misses the target.) Routing of beam_unit had not converged after 90
minutes in either set: some 5,300 wires were overused at router2 iteration
15 without relocation and 4,750 at iteration 20 with it, and both were
stopped. Earlier beam_unit runs of this session, all with relocation, on
trees that carried the second lane product register:

| Tree | Seed | beam_clk | Worst path |
|------|------|----------|------------|
| readout, lane register, window test | 1 | 146.93 | time base valid flag into the pulse unit's arm flags (4 LUT levels) |
| readout, lane register, window test | 2 | 123.32 | the same path, 2.47 ns for one net |
| and the idle test from registers | 1 | 127.37 | a lane's weight register into its pre-adder, 6.54 ns for one net |
| and the idle test from registers | 2 | 155.40 | the pulse unit's event valid flag into the record queue's write enable |

With the lane register and without the window test, seed 1 reached 132.7
MHz, limited by the window test into the event word. These runs left
relocation without effect: an out-of-context placement binds every cell at
STRENGTH_LOCKED, which the script then took for a locked shell (mended in
commit 1401efe). So beam_unit has no figure on main's RTL, and release 1.3's
figure of 140.4 MHz is not shown to be met again.

## 6 Open

- No L build of this round met every clock, so no L candidate could record
  a shell; the rule stays missed in both variants.
- L seeds 1 and 3 of this RTL stop in placement, and the cell that the
  static placer cannot place is not known.
- The pulse unit's reset copy and the link reset copies reach loads spread
  over 50 to 60 tiles, which relocation does not shorten.
- beam_unit out of context has no figure on this RTL (routing not
  converged), and a lane's product register far from its multiplier stays
  unmended: the register stage that mended it stopped every full-size build
  in placement.
- Not run: `make locked-seeds`, the release checks and CI's testbench on a
  clean clone of commit 759f7d2 before this record (CI on commit 1401efe is
  recorded in the README).
