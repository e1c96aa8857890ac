# Timing Rounds 9 to 15: Full-Size Runs with a Slack List

Seven rounds of timing changes on the RTL of timing round 8 (commit 68b39b5),
each placed and routed with `make seeds` (static placer, router2, the split
hard-block plan) from an empty build folder. From round 10 on, every run also
writes `slack.txt`, the list of every register endpoint below 0.5 ns of setup
slack from `flow/slack_list.py`, so that a round can treat every failing path
rather than the one per clock that nextpnr names.

Round 15 (commit cfd6486) meets every clock, with hold and the crossing check,
on the committed seed in both variants (S seed 1, L seed 1) and on L seed 2.
S meets on no second seed: seeds 2, 3 and 4 miss beam_clk (114.18, 102.40,
110.95 MHz) and seeds 2 and 4 also sys_clk (120.71, 122.85 MHz).

## 1 Round 15

```
round commit   run      verdict     beam      sys      acc    link0    link1    link2    link3    rgmii      osc
15    cfd6486  S/seed1  met       121.27   138.26   100.08   132.07   142.01   144.61   149.95   176.43   198.45
15    cfd6486  S/seed2  FAILED    114.18   120.71   108.15   135.67   140.21   150.49   146.89   163.24   142.35
15    cfd6486  S/seed3  FAILED    102.40   125.34    95.59   139.33   150.40   143.91   154.92   197.24   177.15
15    cfd6486  S/seed4  FAILED    110.95   122.85   102.44   154.58   148.04   152.18   157.63   175.99   162.89
15    cfd6486  L/seed1  met       123.43   128.30   115.35   140.49   141.28   157.70   128.78   171.50   112.73
15    cfd6486  L/seed2  met       121.91   131.93    97.60   146.13   132.01   141.82   153.16   179.02   186.92
15    cfd6486  L/seed3  FAILED    106.46   129.72   105.41   148.94   135.39   130.33   139.10   178.60   123.33
15    cfd6486  L/seed4  FAILED    118.74   121.70   114.55   152.88   151.79   140.59   155.96   187.16   116.66
```

Hold (`flow/check_hold.py`: nextpnr's post-route analysis present, no
violation) and the crossing check (145 groups, none unlisted, none over its
bound) passed on all eight runs, every global buffer is on a global network,
and ecppack wrote a bitstream for each. The margins of the three passing runs
are thin: the slack list gives a worst beam_clk slack of 0.087 ns on S seed 1,
0.231 ns on L seed 1 and 0.130 ns on L seed 2, and a worst link_sclk[3] slack
of 0.047 ns on L seed 1.

The clock section of `slack.txt` for S seed 1:

```
clock                                 period     worst  negative     below endpoints   untimed  crossing
shell.beam_clk                         8.333     0.087         0        19     34714       748       372
shell.link_sclk[0]                     7.812     0.240         0         3      3790        66        13
sys_clk                                8.000     0.767         0         0     24311       809      2759
acc_clk                               11.111     1.119         0         0     26274       885        23
calibration: worst same-edge path here against nextpnr's Fmax
    shell.beam_clk                       8.246 ns   121.27 MHz   nextpnr   121.27 MHz   8.246 ns   +0.0 %  agree
```

Pictures: runs/2026-12-22-timing-round15-S-seed1-placement.png and
runs/2026-12-22-timing-round15-L-seed1-placement.png (red correlator, blue
beam unit, green Ethernet, orange long-term accumulator, purple link
receivers, grey other shell logic).

## 2 The slack list

nextpnr's Python API gives no slack per port, so `flow/slack_list.py` times
the routed netlist itself after routing, with nextpnr's routed net delays, its
cell delays (flip-flop clock to output 0.395 ns, LUT 0.18 ns, the carry
figures per half of the CCU2 pair, LSR setup 0.287 ns) and the block RAM and
multiplier figures of the Trellis timing data. On a rerun of S seed 1 of round
8 its worst path of every clock agreed with nextpnr's to 0.01 ns (beam_clk
10.290 ns, sys_clk 9.449 ns, the same paths), and its calibration line agrees
with nextpnr's Fmax on every run of rounds 10 to 15. On that rerun it listed 53
failing beam_clk endpoints and 342 failing sys_clk endpoints, 241 of them the
spare word of the result slice.

## 3 Changes

| Round | Commit | Changes |
|-------|--------|---------|
| 9 | b2cb754 | results cross to the framer on credits (`stream_credit`, two hops each way, no decision on a far net); last reset synchronizer stage built per group (beam three, sys two); one sys reset copy per snapshot crossing; kept register file read index; per-stream rotation copies, two-step read index and per-link mask in the beamformer; held trigger time loads whenever no trigger waits |
| 10 | 6327600 | per-counter strobe copies in the time base; per-link job start copies; link alignment verdicts formed in the input register stage; two-step address compares in the frame receiver; per-leaf source and index stage in the register read; saturation events registered by their counters; beamformer readout selected by a one-hot turn per beam; the slack list |
| 11 | 68c811b | the pulse unit's reset reaches only the registers it clears; window times worked out ahead; six sys reset copies in the Ethernet unit |
| 12 | bdaa3f2 | reset copies are chains of three registers; multiply and divide units keep the reset off their datapath; per-register write strobes in the register file; three sys reset copies in the long-term accumulator |
| 13 | 3742b57 | pulse event data and boundary time without reset; restart floor lowered in a register of its own; rounding tests registered before they are combined; credit buffer written in 32-bit parts; a third sys synchronizer copy for the crossings |
| 14 | c3b4c4b | beam_clk and sys_clk reset synchronizers held in a box mid-die (`flow/reset_regions.py`); a second per-leaf hop in the register read; bridge sequence and beamformer stream fields keep the reset out of their enables |
| 15 | cfd6486 | next row, cycle, integration and expected time worked out ahead of a pulse; the crossings' sys synchronizer copy in a box of its own; the register read's first stage held mid-die |

The changes keep the behaviour that the model and the testbench see, with
three exceptions that the specification now gives: a register read answers
two cycles later (six stages, section 5.7), every domain leaves reset one
cycle later after its synchronizer (three-register chains, section 3.1; the
host model's first-cycle alignment for sys_clk moved from two to three
sys_clk periods after the root release), and the result words reach the
framer a few cycles later (section 8.2).

Runs of rounds 9 to 13 showed that nextpnr's static placer does not spread a
chain of registers evenly between its ends. A reset synchronizer copy stayed
by the reset controller at the left edge, and the first register of each
chain went next to the logic, so one hop crossed 90 to 100 columns (8.2 to
9.5 ns). Round 14 holds the synchronizers and their copies in boxes in the
middle of the die, found by tracing from the chain heads. The hook fails a
run when it finds no copy (seen on a small design without the reset chains:
"reset_regions: no synchronizer copy found for beam").

## 4 All rounds (MHz; targets beam_clk 120, sys_clk 125, acc_clk 90, link_sclk 128, rgmii_rxc 125, osc_clk 25)

```
round commit   run      verdict     beam      sys      acc    link0    link1    link2    link3    rgmii      osc
9     b2cb754  S/seed1  FAILED    121.57   113.08    92.55   159.49   141.00   139.12   134.34   185.39   208.72
9     b2cb754  S/seed2  FAILED    112.11   106.55    95.89   152.65   140.29   147.86   133.99   191.57   136.87
9     b2cb754  L/seed1  FAILED    103.71    96.07   104.66   117.18   140.31   149.08   154.39   179.66   179.89
9     b2cb754  L/seed2  FAILED    110.60   119.16   112.28   130.17   157.75   148.02   145.92   202.88   144.55
10    6327600  S/seed1  FAILED    103.12   123.30   112.49   129.37   148.08   160.62   146.97   183.39   151.63
10    6327600  S/seed2  FAILED    112.41   120.61   101.70   152.81   143.12   163.77   143.45   175.50   146.24
10    6327600  S/seed3  FAILED    110.93   125.60    99.42   140.63   115.83   157.43   148.59   186.05   154.89
10    6327600  S/seed4  FAILED    112.99   117.22    95.35   145.45   150.24   148.96   146.95   192.27   157.16
10    6327600  L/seed1  FAILED    111.28   123.09   103.63   130.17   144.74   154.92   151.75   161.39   147.06
10    6327600  L/seed2  met       122.47   125.08    95.53   130.19   150.35   148.61   148.88   178.54   144.32
10    6327600  L/seed3  FAILED    111.74   117.58   118.05   130.98   141.54   135.85   155.76   174.06   134.16
10    6327600  L/seed4  FAILED    120.11   114.76   107.83   134.16   148.46   160.69   141.92   159.67   164.47
11    68c811b  S/seed1  met       125.22   129.52   105.37   138.31   149.23   165.04   136.48   188.18   193.39
11    68c811b  S/seed2  FAILED    101.61   116.52    92.62   143.06   138.41   149.30   144.68   188.11   181.39
11    68c811b  L/seed1  FAILED    117.07   106.94   116.36   139.86   134.99   139.14   155.09   179.05   223.91
11    68c811b  L/seed2  FAILED    123.08   121.04    96.68   151.19   154.49   133.71   150.60   176.52   136.17
12    bdaa3f2  S/seed1  FAILED    120.12   116.40    95.17   147.17   141.22   144.18   150.78   185.84   133.60
12    bdaa3f2  S/seed2  FAILED     97.61   134.95   100.40   141.16   153.05   151.31   151.31   189.61   207.99
12    bdaa3f2  S/seed3  FAILED    113.51   116.71   110.29   136.13   151.26   147.43   157.28   190.88   139.96
12    bdaa3f2  S/seed4  FAILED    108.74   120.48   107.10   131.72   143.33   137.84   158.33   196.70   138.01
12    bdaa3f2  L/seed1  FAILED    120.85   123.90   104.53   147.65   143.82   124.64   149.01   189.14   202.06
12    bdaa3f2  L/seed2  met       120.22   128.17   104.52   135.72   150.20   139.96   158.68   167.28   210.00
12    bdaa3f2  L/seed3  FAILED    114.71   122.55   106.53   129.18   158.43   142.51   144.24   180.21   110.91
12    bdaa3f2  L/seed4  FAILED    120.99   111.48    93.62   135.69   156.99   146.76   135.57   171.70   220.99
13    3742b57  S/seed1  FAILED    111.32   119.95    96.75   128.88   134.44   144.61   146.63   180.77   217.16
13    3742b57  S/seed2  FAILED    114.18   135.34    92.27   139.02   119.39   144.82   165.73   162.02   128.80
13    3742b57  S/seed3  FAILED    115.07   128.92    97.68   157.75   144.93   136.91   160.49   193.16   154.63
13    3742b57  S/seed4  FAILED    108.79   110.78    94.30   145.14   140.43   151.68   139.57   181.82   148.35
13    3742b57  L/seed1  FAILED     98.21   133.10    98.97   130.57   150.76   151.01   149.54   183.05   139.82
13    3742b57  L/seed2  FAILED    118.33   128.44   110.06   157.80   131.67   141.10   149.34   175.87   155.57
13    3742b57  L/seed3  FAILED    102.52   132.26   112.92   150.97   158.25   147.89   152.79   150.72   192.83
13    3742b57  L/seed4  FAILED    117.92   119.77   104.80   126.79   139.55   149.63   144.30   163.40   146.52
14    c3b4c4b  S/seed1  FAILED    111.59   137.82    97.86   125.91   143.00   141.06   154.34   194.21   150.92
14    c3b4c4b  S/seed2  met       123.72   129.03   106.71   152.51   143.39   150.58   151.33   174.37   248.63
14    c3b4c4b  S/seed3  FAILED    108.66   121.33   109.04   146.93   135.76   143.64   159.24   174.25   177.37
14    c3b4c4b  S/seed4  met       122.58   132.36    96.07   148.04   152.21   139.41   165.81   177.59   209.12
14    c3b4c4b  L/seed1  FAILED    117.62   113.56    97.63   144.40   144.91   121.14   142.51   197.32   185.77
14    c3b4c4b  L/seed2  FAILED    112.70   102.59   100.65   121.79   152.09   148.61   142.31   175.93   143.31
14    c3b4c4b  L/seed3  FAILED    108.12   124.01   104.04   140.98   157.90   150.20   146.99   179.92   144.05
14    c3b4c4b  L/seed4  FAILED    103.63   107.19    92.06   127.39   143.58   149.05   153.49   203.17   133.30
15    cfd6486  S/seed1  met       121.27   138.26   100.08   132.07   142.01   144.61   149.95   176.43   198.45
15    cfd6486  S/seed2  FAILED    114.18   120.71   108.15   135.67   140.21   150.49   146.89   163.24   142.35
15    cfd6486  S/seed3  FAILED    102.40   125.34    95.59   139.33   150.40   143.91   154.92   197.24   177.15
15    cfd6486  S/seed4  FAILED    110.95   122.85   102.44   154.58   148.04   152.18   157.63   175.99   162.89
15    cfd6486  L/seed1  met       123.43   128.30   115.35   140.49   141.28   157.70   128.78   171.50   112.73
15    cfd6486  L/seed2  met       121.91   131.93    97.60   146.13   132.01   141.82   153.16   179.02   186.92
15    cfd6486  L/seed3  FAILED    106.46   129.72   105.41   148.94   135.39   130.33   139.10   178.60   123.33
15    cfd6486  L/seed4  FAILED    118.74   121.70   114.55   152.88   151.79   140.59   155.96   187.16   116.66
```

Round 11 was run on seeds 1 and 2 only, and round 9 likewise. Hold and the
crossing check passed on all 48 runs (144 crossing groups in rounds 9 to 12,
145 from round 13). acc_clk, rgmii_rxc and osc_clk met on every run. Runs
that met every clock: L seed 2 of rounds 10, 12 and 15, S seed 1 of rounds 11
and 15, S seeds 2 and 4 of round 14, and L seed 1 of round 15.

## 5 What limits the runs that fail

The slack lists of round 15 name these groups:

- S seeds 2, 3, 4 and L seed 4, beam_clk: the frame store read address
  copies of the links (`job_start_link`, `read_copy.slot_copy`), which need
  the time base's sample start and count in the cycle of the job start
  (-0.09 to -1.43 ns). The worst path, S seed 3, shows why:

  ```
  shell.beam_clk  slack -1.433 ns  shell.beam.former.job_start_link_TRELLIS_FF_Q_2.M
        0.395   0.395  (86,43)   shell.beam.timebase.phase_count_TRELLIS_FF_Q_4.Q  clock to out
        ...
        2.770   5.180  (20,45)   shell.beam.timebase.time_valid_LUT4_B.D  net ..._D[1]
        0.180   5.360  (20,45)   shell.beam.timebase.time_valid_LUT4_B.F  logic
        4.406   9.766  (115,47)  shell.beam.former.job_start_link_TRELLIS_FF_Q_2.M  net ..._Z
  ```

  The four copies have the same input function, so synthesis built one LUT
  for all of them; the placer put it by link 0 at the left edge, and its
  output crosses back to the copy of link 2 at the right. A decision LUT per
  copy, kept apart, is the next change to try.
- S seed 3, beam_clk: a lane product from a multiplier of beam 2 (-0.62 ns,
  one 7.07 ns net).
- S seed 4, beam_clk: the pulse unit's expected time (-0.42 ns).
- L seed 3, beam_clk: the time base and pulse reset copies, whose last chain
  register sits 70 to 85 columns from its loads (-0.60 to -1.06 ns).
- sys_clk: the bridge's header word select (S seed 2, -0.28 ns) and the
  long-term readout's reset copy (S seed 4, -0.14 ns).

In every round the worst paths change from seed to seed, and the failing
paths are single long nets or detours of 4 to 9 ns, not logic depth.

## 6 Testbench

`make tb` (40 cases, S and L) passed 40 of 40 on the RTL of rounds 9
(b2cb754), 10 (6327600), 12 (bdaa3f2), 14 (c3b4c4b) and 15 (cfd6486), each
with every case matching the model in every header field and bin. Rounds 11
and 13 were not simulated at the top level. `make unit-test` passed on rounds
9, 10, 12, 14 and 15, and on round 15 `make pack`, `make shell-check` (59,284
shell cells, S, L and a second build identifier the same) and `make faults`
(5 of 5 caught) passed as well. The credit stream's own unit test fails on
its planted fault (`make -C tests/unit/stream test-fault`: "word 11 presented
with none outstanding").

## 7 Not done

- Rounds 9 and 11 were placed on seeds 1 and 2 only.
- The out-of-context runs of `make ooc`, the full-length runs and the
  netlist smoke, four-state and coverage runs were not repeated on these
  rounds; the last full-length runs are of the RTL of commit 2f3d589.
- The wide-net reports of these runs were read only where the slack list
  pointed to them.
- The frame store read address path of section 5 is not changed: neither a
  decision LUT per link copy nor a sample start carried to the far links a
  cycle ahead was tried.
