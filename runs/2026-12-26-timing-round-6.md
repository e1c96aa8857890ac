# Timing Round 6 Trials

The trials ran on the RTL of revision 1.4 with the frame store's 16-frame
life (main at commit 91e2efb and later, the same RTL as the release run of
commit eb0b2ab) and on three sets of changes made on top of it for these
trials only. None of them met the release rule, no RTL change of the round
was kept, and only the constraint option of section 2 was added to the flow,
off by default. Every build is unlocked, on the candidate seeds of
`make locked-seeds` (S and L, seeds 1 and 2), built side by side with
`make fullsize VARIANT=X SEED=n RUN=...`.

## 1 What was tried

The last builds of commit 2034874 and of the release run of commit 4b3e185
missed beam_clk at single registers far from their loads, at the frame
store's way select and at the pulse unit's take decision (run record
Release 1.4, Second Run, sections 2 to 4). The sets were:

| Set | Changes against main's RTL | Constraint | Rip-up |
|-----|----------------------------|------------|--------|
| a | none | Fmax needed | on |
| b | record packer inputs registered, readout loads and event word off their reset and take decision, register file word index and source copied per group of four leaves, each link's missing-frame base cleared by a copy in its block | Fmax needed | on |
| c | b, and the frame store's index-word decision in two stages with the wanted index registered in the store | Fmax needed | off |
| d | b, and the frame store's way select tested as the entry is read (the wanted index a cycle after the slot) | derived rates | on |

"Fmax needed" gives each clock net the reciprocal of its period less the
setup uncertainty (specification, section 2.5) in a second constraint file,
written by `flow/pnr_targets.py`; nextpnr logged that it kept these over the
derived rates (for example 126.06 MHz on beam_clk, "FAIL at 126.06 MHz").

## 2 Results

Fmax as routed, in MHz, against beam_clk 126.05, link_sclk 134.93, sys_clk
131.58 and acc_clk 94.94 needed.

| Set | Build | beam_clk | link_sclk 0 / 1 / 2 / 3 | sys_clk | acc_clk | Notes |
|-----|-------|----------|-------------------------|---------|---------|-------|
| a | S seed 1 | 125.55 | 133.23 / 138.93 / 132.82 / 140.13 | 134.16 | 116.85 | routed |
| a | S seed 2 | | | | | arc bound, 130 arcs failing at iteration 400 |
| a | L seed 1 | | | | | one wire still overused at iteration 1,038, stopped by hand |
| a | L seed 2 | | | | | strict legalisation not ended after 35 minutes, stopped by hand |
| b | S seed 1 | 122.74 | 148.90 / 139.06 / 142.35 / 154.70 | 134.63 | 113.35 | routed |
| b | S seed 2 | 120.35 | 148.28 / 139.20 / 136.93 / 155.28 | 139.28 | 112.06 | routed |
| b | L seed 1 | | | | | strict legalisation not ended after 24 minutes, stopped by hand |
| b | L seed 2 | | | | | arc bound, 67 arcs failing at iteration 402 |
| c | S seed 1 | 120.55 | 131.37 / 140.00 / 129.63 / 149.21 | 122.61 | 118.85 | routed |
| c | S seed 2 | 116.16 | 153.61 / 145.03 / 165.95 / 119.06 | 119.75 | 117.26 | routed |
| c | L seed 1 | 120.42 | 145.43 / 108.42 / 147.65 / 146.80 | 113.66 | 121.17 | routed |
| c | L seed 2 | 123.44 | 97.45 / 138.89 / 131.49 / 110.08 | 120.24 | 115.50 | routed |
| d | S seed 1 | | | | | arc bound, 212 arcs failing at iteration 402 |
| d | S seed 2 | 119.39 | 138.85 / 144.11 / 131.67 / 140.63 | 126.58 | 103.63 | routed |
| d | L seed 1 | 120.88 | 130.28 / 134.39 / 143.27 / 145.75 | 121.77 | 108.44 | routed |
| d | L seed 2 | | | | | arc bound, 31 arcs failing at iteration 400 |

The best build, set a on S seed 1 (placement in
2026-12-26-timing-round-6-S-seed1-placement.png), missed beam_clk by
0.032 ns and link_sclk 0 and 2 by 0.09 and 0.12 ns. Its slack list:

    clock                                 period     worst  negative     below endpoints
    shell.link_sclk[2]                     7.812     0.284         0         2      4752
    shell.link_sclk[0]                     7.812     0.306         0         1      4752
    shell.beam_clk                         8.333     0.368         0        11     38521
    sys_clk                                8.000     0.546         0         0     26252

    posedge $glbnet$shell.beam_clk: 7.97 ns, routing 6.49 ns, 6 logic steps
      from shell.beam.former.read_index_TRELLIS_FF_Q_53
      to   shell.link[1].receiver.core.store.rd_index_TRELLIS_FF_Q_1

The frame store's way select (the wanted index from the beamformer, the
32-bit compare and the way choice into rd_index) was the worst beam_clk path
of all three routed S builds of sets a and b. Set d moved the compare into
the table read, and its L seed 1 build then had the index address's net to
the distributed RAM of the index tables (4.16 ns) worst. The register that
set b put in front of the record packer was placed beside the beamformer, so
the net from it to the packer took 6.14 ns (L seed 1 of set d); a single
stage does not pull the placer to the middle.

## 3 Findings

- The constraint at the Fmax needed brought the one routed S build of set a
  within 0.04 ns of beam_clk, but no L build so constrained routed: two did
  not end the static placer's strict legalisation within 24 and 35 minutes,
  one kept a wire overused for more than 1,000 iterations while rip-up
  chased 300 to 600 failing arcs, and one stopped at the arc bound. The
  stall of set a on L seed 2 is not the constraint's: the release run of
  commit eb0b2ab, on the same RTL without it, stalled at the same step of
  the same seed after the same placement figures ("system potential:
  3553.235840 hpwl: 474013.625000"). The option is kept as
  `make fullsize PNR_TARGETS=1`, off by default (specification, section
  10.5).
- Without timing-driven rip-up (set c) link_sclk fell to 97 to 119 MHz on
  three builds, so rip-up stays on.
- Sets b and d, on the derived rates or the Fmax needed, gave beam_clk 119.39
  to 122.74 MHz, within the spread of the unconstrained builds of commit
  2034874 (120.69 to 124.50), so no change of the round is shown to help and
  none was kept.

## 4 Two clocks above their Fmax needed

Since the static placer gave the same placement with and without the
constraint (S seed 1: the same placement figures, "system potential:
3639.985352 hpwl: 466949.781250", and the same placement picture as the
release run's S seed 1 candidate, which routed to beam_clk 119.16 MHz), the
gain of set a on S seed 1 came from the router's target alone. Two more
builds of main's RTL on S and L seed 1 constrained only beam_clk and sys_clk,
2 % above their Fmax needed (128.57 and 134.21 MHz), and left the other
clocks at their derived rates. Both stopped at the arc bound (16 and 105
arcs failing at iteration 404). Built again with ARC_ITER_LIMIT=0, they
still had 16 and 82 arcs failing at iterations 1,312 and 1,278 and were
stopped by hand, so router2 sets no iteration limit of its own, and neither
gave a report. A third build of S seed 1 with beam_clk and sys_clk at exactly
their Fmax needed and the other clocks at their derived rates stopped at the
arc bound with 9 arcs failing at iteration 401. Only set a, with every clock
constrained, routed S seed 1 to the end.

## 5 Not checked

The builds of sets b to d were made from local branches that are not kept;
their RTL changes are described above only. Set b passed the beam, Ethernet
and shell unit testbenches, sets c and d the link unit testbenches; no
top-level case ran on them.
The hung and stalled builds were stopped by hand, so they have no report.
Each set ran on two seeds per variant, so the spread between seeds is not
known well enough to rank sets a and d.
