# Release 1.1: Release Run of Commit c8a20c9

Commit c8a20c9 carries variant S at 208 gates (gate revision 1) and the RTL of
commit 951de0b (registered sequencer window compares); the commits between
them change documents, the seed table and the default of `make locked-seeds`
(mode place), and merge two simulation-only blocks of the sequencer.
Targets: beam_clk 120, sys_clk 125, acc_clk 90, link_sclk 128, rgmii_rxc 125,
osc_clk 25 MHz. A verdict "met" means every clock met with hold
(`flow/check_hold.py`), the crossing check, every global buffer on a global
network and a bitstream. The run was made from a clean clone of commit
c8a20c9 on a newly installed machine, side by side with the out-of-context
builds of section 6 and the mode-route work of section 7.

## 1 Release run

`make release` from a clean clone of commit c8a20c9 (tree.txt empty),
started at 21:50 UTC:

| Step | Result | Wall | Notes |
|------|--------|------|-------|
| synth-S | pass | 155 s | |
| synth-L | pass | 47 s | |
| locked-seeds | pass | 1,497 s | L seed 1 writes the record; the release rule is met in both variants (section 2) |
| shell-check | pass | 18 s | digest of release 1.0 (section 3) |
| fourstate | pass | 3,811 s | no x or z on a control output of S or L from the reset point (10.408 us) to 230 us |
| coverage | pass | 5,614 s | 40 of 40 runs match the model; 3,393 of 3,537 RTL lines, 95.93 % (section 4) |
| netlist-smoke | pass | 7,197 s | smoke case on the merged netlist of S (416 datagrams) and L (384), 0 bins differ (section 5) |
| fulllength-S | pass | 9,788 s | 1,294.1 ms of board time, 416 datagrams, 0 bins differ, 56 of 56 rate figures (section 5) |
| fulllength-L | pass | 9,654 s | 1,292.6 ms of board time, 384 datagrams, 0 bins differ, 62 of 62 rate figures (section 5) |

The summary (build/release/summary.txt) ends "release run: every step
passed", with a bitstream written for each of the eight builds.

## 2 Locked seeds with the record of L seed 1

The seeds step wrote the record from L on seed 1 unlocked and placed it into
the seven other builds (mode place: every shell cell bound to its recorded
site, the shell routed afresh). S on seeds 1 and 4 gives the figures that
the same netlists gave on commit a64f948 (runs/2026-12-23-s208.md, section
4.4: acc_clk 113.22 and 97.98, sys_clk 125.57 and 124.39 MHz); L on seeds 3
and 4, which had no result there, meet:

```
run            verdict     shell           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1        met         locked           113.22        190.84        123.93        149.84        135.37        147.06        154.44        125.57        152.37
S/seed2        met         locked           111.88        183.49        125.13        135.50        135.37        152.02        152.42        133.74        157.73
S/seed3        met         locked           117.30        183.79        120.03        135.21        133.16        151.77        130.70        125.50        147.91
S/seed4        FAILED      locked            97.98        189.90        127.06        147.89        135.87        145.62        153.09        124.39        154.58
L/seed1        met         recorded         100.55        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed2        met         locked           111.05        188.32        129.27        149.25        133.94        151.47        156.52        127.23        137.72
L/seed3        met         locked           104.76        184.33        128.07        158.18        136.41        136.57        138.79        135.35        147.49
L/seed4        met         locked           105.08        191.86        124.73        131.54        133.30        158.68        151.93        129.33        149.32

rule S: committed seed 1 met, other seeds met: 2, 3  met
rule L: committed seed 1 met, other seeds met: 2, 3, 4  met
```

Hold passed and the crossing check found 145 groups, none unlisted and none
over its bound, on all eight builds; every global buffer is on a global
network and every build wrote a bitstream. Each locked build kept all 68,406
shell cells on their recorded sites and routed 40,284 to 40,499 of the 89,347
shell nets differently from the record:

```
shell cells 68406, recorded 68406, moved 0, other data input 0, not recorded 0, missing 0, constant on M instead of DI 0
shell nets 89347, recorded 89347, routed differently 40465, not recorded 0, missing 0
shell placement: unchanged
```

S seed 4 misses sys_clk by 0.039 ns on a shell path routed afresh: a reset
copy of the long-term accumulator at (27,12) drives its readout at (77,5)
over 3.88 ns of wire (3 endpoints below zero):

```
sys_clk: 4 groups
   count    worst  logic     nets  longest  from      to         group | worst start | longest net
       3   -0.039      3    6.817    3.877  (27,12)   (77,5)     shell.long_term.readout.half_state | shell.sys_side_resets.chain[4].hop[2].stage_TRELLIS_FF_Q | shell.sys_rst_lta[2]
```

Pictures: runs/2026-12-23-release-1.1-S-seed1-placement.png (S at 208 gates
on seed 1 with the shell of the record), colours as in `flow/placement.py`
(red correlator, blue beam, green Ethernet, orange long-term, purple links,
grey other shell). The record's own build (L seed 1) is the build of
runs/2026-12-23-s208.md, section 4.4, to the hundredth of a MHz.

## 3 Shell check

`make shell-check` passed. The 60,186 shell cells of S at 208 gates, L and a
merge of S under a second build identifier match the shell netlist, and the
closed shell's digest is that of release 1.0:

```
shell cells 60186, digest cce4782204f98248b1ebbb077d7178ce00e9e1a0dd8917fb5e7c0c6b64727944
/var/cache/tarpon-rel13/build/S/tarpon.json: 60186 shell cells, same
/var/cache/tarpon-rel13/build/L/tarpon.json: 60186 shell cells, same
/var/cache/tarpon-rel13/build/shell/other_id.json: 60186 shell cells, same
closed shell cce4782204f98248b1ebbb077d7178ce00e9e1a0dd8917fb5e7c0c6b64727944: same
```

## 4 Coverage and four-state run

`make coverage` ran the 20 cases in S at 208 gates and in L with line
coverage, six at a time. All 40 runs matched the model, and the merged data
reach 3,393 of 3,537 RTL lines, 95.93 % against the bar of 90 %. The files
with more than five lines missed:

```
rtl/link/link_align.sv                256      237      19    92.6 %       209
rtl/beam/beam_pulse.sv                223      208      15    93.3 %       318
rtl/corr/corr_sequencer.sv            172      164       8    95.3 %       229
rtl/lta/lta_control.sv                209      193      16    92.3 %       260
rtl/eth/register_file.sv              279      221      58    79.2 %       324
Total                                3537     3393     144    95.9 %      7675
PASS: 3393 of 3537 RTL lines covered, 95.93 % against a bar of 90.0 %
```

`make fourstate` ran both merged netlists in Icarus for 230 us. In each,
every control output is 0 or 1 from the reset point at 10.408 us to the end
("PASS: no x or z on any control output after the reset point").

## 5 Netlist smoke test and full-length runs

`make netlist-smoke` built the merged netlist of each variant with the
testbench (1,107 s of Verilator for S, 1,023 s for L) and ran the smoke case
on it (2,530 s for S, 2,369 s for L). Both matched the model:

```
PASS: 416 datagrams, 1 of 1 integrations, 0 bins differ, 0 faults
PASS: 384 datagrams, 1 of 1 integrations, 0 bins differ, 0 faults
netlist smoke test passed in S L
```

The full-length runs simulated the case integration (all 128 elements at
2 MS/s on four links, the 64-pulse code cycle, one integration of two cycles
with the cycle-end dump and the SDRAM update) with word-level link inputs,
side by side with the other steps:

| Figure                    | S (208 gates)      | L                  |
|---------------------------|--------------------|--------------------|
| Simulated board time      | 1,294.1 ms         | 1,292.6 ms         |
| Wall time                 | 9,712 s (2.70 h)   | 9,567 s (2.66 h)   |
| Model comparison          | 416 datagrams, 0 bins differ | 384 datagrams, 0 bins differ |
| Rate figures              | 56 of 56           | 62 of 62           |
| Readout time (line)       | 3.783 ms (10 ms)   | 3.492 ms (10 ms)   |
| Update of cycle 1 (line)  | 3.474 ms (3.496 ms) | 3.207 ms (3.227 ms) |
| Cycle end after the last window sample (dead time) | 3.476 ms (7.76 ms) | 3.209 ms (8.72 ms) |
| Least link store margin   | 1,075.2 ns (500)   | 1,077.1 ns (500)   |

The update of S at 208 gates ends 3.476 ms after the last window sample,
4.28 ms inside the dead time of 7.76 ms (specification, section 7.4); the
update line of 3.496 ms is 416 rows of 8,403.2 ns. The update, cycle-end and
readout figures of S are those of the full-length runs of commits 381ed7d and
c4e7607 (runs/2026-12-23-s208.md, section 6), whose RTL differs in the
sequencer's registered compares only.

## 6 Out-of-context timing on the 208-gate RTL

`make ooc` on the tree of commit c8a20c9 (before the release run's seeds,
alone on the machine for its first minutes) placed and routed the units
alone, a third above their clocks (specification, section 10.5):

```
unit       clock      target   Fmax    result    COMB      FF     EBR    MULT  hold
beam       beam_clk      160    107.0  MISSED   15221   19531      28      72     0
beam       sys_clk       167    145.3  MISSED   15221   19531      28      72     0
bank4096   clk           120    170.3  met        324    1240      16       0     0
bank4480   clk           120    164.7  met        329    1315      18       0     0
lta        sys_clk       167    147.0  MISSED    1410    1510       3       0     0
eth        rgmii_rxc     167    185.4  met       5992    4341       5       0     0
eth        sys_clk       167    126.0  MISSED    5992    4341       5       0     0
```

The bank at 4480 bins, the unit that the 208-gate change grows, meets the
third above acc_clk at 164.7 MHz (170.3 at 4096 bins). The shell units give
the figures of commit ed7436f (their RTL has not changed) and still miss the
third: the beamformer's product path (7.35 ns of routing over 29 carry
levels) and weight write data, the long-term control and the Ethernet
register file. They meet their clocks in every full-size build of section 2.

## 7 Mode route at full size

Mode route binds the recorded wires of the shell nets and leaves to router2
only the branches into open LUTs and the shell wires around sinks that
router2's reservation would shut (specification, section 8.3). On commit
a64f948 it stopped in S: router2 found no way for the packer's constant 0
net into the M input of a shell slice at X61/Y9, which the earlier shut-sink
search had not flagged.

The cause was found on the placed design of S seed 1 of commit c8a20c9,
written by nextpnr after placement (`--no-route --write`) and loaded again
with `--no-pack --no-place` for each trial, with the release run's record.
The replay script of the lock unit test (tests/unit/lock/reservations.py,
378 s) found that sink shut: the one free wire into M2 (V00T0000) was
reserved by router2 for the constant 1 net, whose own sink nearby had only
that way left, and six shell nets held the others. The earlier search knew
only bound wires, not router2's reservations. Commit 0db00a5 moves the
replay into flow/reservation.py and makes mode route use it: after binding,
it replays the reservation, searches the sinks with at most two ways in,
gives back the shell wires on the edge of each shut sink's search and beside
the chain of single ways of a net whose reservation closes it, and repeats.
The edge clock nets, which the packer routes at a strength above
STRENGTH_PLACER, count as their own nets' routing.

`make locked-seeds LOCKED_MODE=route` on a clean clone of commit 0db00a5
(RTL of c8a20c9) wrote the record from L seed 1 (the same files, byte for
byte, as the release run's record, under build identifier 0db00a57) and
carried it into the seven other builds:

```
run            verdict     shell           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1        met         locked           103.14        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
S/seed2        met         locked           106.26        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
S/seed3        met         locked           110.33        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
S/seed4        met         locked           112.89        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed1        met         recorded         100.55        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed2        met         locked            99.80        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed3        no summary  -                     -             -             -             -             -             -             -             -             -
L/seed4        no summary  -                     -             -             -             -             -             -             -             -             -

rule S: committed seed 1 met, other seeds met: 2, 3, 4  met
rule L: committed seed 1 met, other seeds met: 2  met
```

In the six builds that finished, every shell clock has the figure of the
recording build to the hundredth of a MHz, hold and the crossing check pass,
and `make lock-check` finds every carried net routed as recorded. S seed 4,
which misses sys_clk in mode place (section 2), meets:

| Build | Sinks shut (first replay) | Wires given back | Nets carried | Left (open LUTs / shut sinks) | Left nets rerouted | router2 iterations |
|-------|---------------------------|------------------|--------------|-------------------------------|--------------------|--------------------|
| S seed 1 | 13 | 138 | 89,311 | 36 (10 / 26) | 20 | 38 |
| S seed 2 | 21 | 154 | 89,310 | 37 (10 / 27) | 19 | 43 |
| S seed 3 | 17 | 145 | 89,311 | 36 (10 / 26) | 24 | 39 |
| S seed 4 | 9 | 129 | 89,312 | 35 (10 / 25) | 22 | 45 |
| L seed 2 | 8 | 16 | 89,335 | 12 (10 / 2) | 8 | 41 |

The second replay found no shut sink in each build. In S, 26 of the nets
left are the shell nets around X61/Y9 M2, and the rest hold the LSR wire of
correlator distributed RAMs (X77/Y56, X80/Y53, X81/Y52).

L seeds 3 and 4 did not converge: router2 kept one overused wire from about
iteration 60 and was stopped by hand after 1,121 and 1,148 iterations (nextpnr
0.11 sets no limit). A heat map of router2 on the placed L seed 3 (trial as
above) puts the wire at X104/Y55, an H00 wire, taken in turns by correlator
nets (bank outputs, a sequencer word, lane products). Eight correlator
flip-flops there take their data on M; of the wires into M1 and M5 only
H00L0100 and H00R0000 are free, the rest are held by shell nets. A check
of each tile with sinks of two or more unbound nets, as a flow of one unit
per net through the wires up to three pips uphill, was tried on the same
placed designs. Its first form counted the nets' reserved M wires as ways in
and so did not flag X104/Y55, and it flagged three distributed-RAM tiles
instead, leaving 343 nets to the router in S. Corrected, it finds eight
disjoint ways for the eight nets into X104/Y55 within two, three and four
pips (regions of 26, 67 and 246 wires) and flags no tile in S or L, so the
overuse is not a plain shortage of ways into that tile, and the check was not
kept. Its cause is not known.

Commit 16a8d05 bounds the router run: `flow/bounded_route.sh` stops nextpnr
in mode route once an iteration at or past 300 still has an overused wire
and writes route_stalled, and `make locked-seeds` then builds that seed again
with the shell placed only (LOCK_FALLBACK, place). `make locked-seeds
LOCKED_MODE=route` on a clean clone of commit 16a8d05 (RTL of c8a20c9)
passed in 2,827 s, with every one of the eight builds meeting every clock:

```
run            verdict     shell           acc_clk     rgmii_rxc      beam_clk  link_sclk[0]  link_sclk[1]  link_sclk[2]  link_sclk[3]       sys_clk       osc_clk
S/seed1        met         locked           103.14        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
S/seed2        met         locked           106.26        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
S/seed3        met         locked           110.33        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
S/seed4        met         locked           112.89        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed1        met         recorded         100.55        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed2        met         locked            99.80        190.84        124.42        157.73        133.73        157.53        156.86        127.05        149.79
L/seed3        met         fallback         104.76        184.33        128.07        158.18        136.41        136.57        138.79        135.35        147.49
L/seed4        met         fallback         105.08        191.86        124.73        131.54        133.30        158.68        151.93        129.33        149.32

rule S: committed seed 1 met, other seeds met: 2, 3, 4  met
rule L: committed seed 1 met, other seeds met: 2, 3, 4  met
```

The six builds in mode route repeat the figures and lock-check counts of the
table above to the hundredth of a MHz and to the net. L seeds 3 and 4 were
stopped at iterations 302 and 303 ("router2 stopped at iteration 302 with 1
wires overused (limit 300)"; the wrapper reads the log every five seconds)
and built again in mode place, where they give the figures of the release
run's seeds (section 2), every shell cell on its recorded site and 40,302 and
40,284 shell nets routed afresh. Hold and the crossing check pass on all
eight, each wrote a bitstream. Mode route with this fallback is the default
of `make locked-seeds` from the commit after 16a8d05.

## 8 CI

`.ci/run` on a clean clone of commit 0db00a5 with an empty HOME passed in
1,588 s (26 min), beside two place-and-route trials of section 7
("testbench: 44 passed, 0 failed, 0 listed misses"). CI on a clean clone of
commit c8a20c9 had passed in 1,764 s, and CI on a clean clone of commit
469f3fd (mode route the default of `make locked-seeds`) passed in 1,697 s
with the same testbench line. All are above the aim of twenty minutes.

## 9 Not done

- Mode route does not converge in L on seeds 3 and 4 (section 7): a tile of
  eight correlator flip-flops on M inputs at X104/Y55 keeps one wire
  overused, cause not known. Those builds carry the shell's placement only.
- The release run's seeds (mode place, the default of commit c8a20c9) miss
  S seed 4 by 0.039 ns on a shell path (section 2). No full `make release`
  has run with mode route as the default.
- The shell units miss the out-of-context third above their clocks
  (section 6); they meet their clocks at full size.
- The release run's seeds were run in mode place only; mode route ran on
  commit 0db00a5, whose RTL is that of the release.
- CI takes more than twenty minutes (section 8).
