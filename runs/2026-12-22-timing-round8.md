# Timing Round 8: Full-Size Runs on Four Seeds

`make seeds` on commit 68b39b5 (RTL of timing round 8), both variants on
seeds 1 to 4 side by side, static placer and the split hard-block plan, from
a clean build folder. All eight runs route and pack; every one misses at
least one clock. Picture: runs/2026-12-22-timing-round8-L-seed1-placement.png
(L seed 1; red correlator, blue beam unit, green Ethernet, orange long-term
accumulator, purple link receivers, grey other shell logic).

## 1 Results (MHz; targets beam_clk 120, sys_clk 125, acc_clk 90, link_sclk 128, rgmii_rxc 125, osc_clk 25)

```
run            verdict           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1        FAILED             106.32        202.68         97.18        142.98        135.35        142.69        153.19        105.83        176.62
S/seed2        FAILED             109.81        176.71        104.69        149.57        157.75        139.35        132.56        123.89        188.50
S/seed3        FAILED             103.84        170.36        113.74        135.61        146.33        155.67        137.63        107.61        215.75
S/seed4        FAILED             109.12        173.64         75.74        137.17        150.08        132.84        134.39        127.75        131.72
L/seed1        FAILED             106.37        185.19        114.67        123.67        150.11        145.24        148.41         92.35        206.95
L/seed2        FAILED              99.08        180.05        104.81        125.71        140.53        137.84        141.56         98.53        183.76
L/seed3        FAILED              93.59        181.39        101.07        137.55        132.77        146.54        145.37        106.52        150.42
L/seed4        FAILED             102.91        178.38        110.24        150.60        137.89        140.96        146.76        105.90        213.45
```

Against the release run of commit 4d6691c (beam_clk 94.0 to 106.0, sys_clk
78.6 to 120.8), beam_clk rose to 75.7 to 114.7 (six of eight runs above 100)
and sys_clk to 92.4 to 127.8; sys_clk met on S seed 4 only, where beam_clk
gave 75.7. acc_clk, rgmii_rxc and osc_clk met on all eight; link_sclk met on
six (L seed 1 and 2 miss by 3.4 % and 1.8 %). Hold and the crossing check
pass on all eight (S seed 3: crossings PASS, 126 groups, 0 unlisted).

## 2 Worst paths (excerpts of each run's paths.txt)

- beam_clk, S seed 1: shell.beam.beam_rst to the first stage of a reset chain,
  9.61 ns of one net from X44 to X103 (the beam reset reaches 46 chain heads).
- beam_clk, S seed 3: timebase time copy through a shared LUT by the former's
  read sample to link 3's slot copy, 4.85 + 3.37 ns of wire.
- beam_clk, S seed 4: pulse unit trigger_held to in_window, 13.20 ns with one
  net of 9.89 ns over four columns (a detour round the congestion at X96/Y44,
  RUDY peak 191 wires per tile).
- beam_clk, L seeds 2 and 3: read_complete or a former reset copy through a
  LUT by a link's mismatch test back to stream_mask, 5.7 + 3.3 ns.
- sys_clk, four of eight runs: the result slice's spare_valid through the
  readout's valid and the framer's ready to the spare's enable, 9.3 to
  10.8 ns, across about 35 columns.

## 3 Wide nets

flow/wide_nets.py lists 335 to 392 nets of 4 ns or more per run. Beyond the
paths above, nets that recur on several seeds: the timebase reset copy (300
loads, up to 7.43 ns), sys reset copies of the Ethernet unit (310 loads) and
of the crossings (68 loads, 7.44 ns), a power RAM read address copy with 111
loads (synthesis merged the register file's read index, which has the same
input and no keep, into one of the kept copies), the beam counter base clear
(256 loads, 6.74 ns), and the 1:1 nets from each beam's adder tree to its
pass stage (about 6 ns, no logic).

## 4 Round 9, not taken into the design

A further round on the items of sections 2 and 3 (a root register per beam
reset fan-out instance, three timebase reset copies and strobe copies per
time counter, six Ethernet and six crossing sys reset copies, eight base
clear parts, 32-bit crossing parts, a kept register file read index, a result
slice whose spare loads whenever empty, two-step pulse window tests and a
mask taken a cycle after read_complete) was placed and routed on seed 1 only:
S gave beam_clk 97.13 and sys_clk 105.56 MHz, L 112.50 and 113.53, no better
than round 8. Its top-level testbench failed first_cycle_links and
rgmii_reset in both variants ("the domain did not leave reset", "no reply to
request 1"): the added reset stage moved the release that those cases' first
access is placed on. It is not part of the main line.
