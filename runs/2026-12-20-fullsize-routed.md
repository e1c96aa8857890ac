# Full-Size Place and Route: Global Clocks and Hard-Block Sites

## 1 Causes

Two faults kept the first full-size runs from routing.

nextpnr-ecp5 0.11 gives a global buffer whose net reaches a block RAM,
multiplier or PLL input only globals 0 to 7, and it skips a buffer that finds
none of them free without a message. The design had ten buffers. The log of
the earlier S run lists ten promoted nets but routes eight, so beam_clk
(18,023 loads) and acc_clk (12,280) went through the general fabric:

```
Info:     promoting clock net shell.beam_clk to global network
Info:     promoting clock net acc_clk to global network
...
Info: Routing globals...
Info:     routing clock net $glbnet$shell.sdram_clk_shift using global 0
...
Info:     routing clock net $glbnet$sys_clk using global 7
Info: Running router2...
```

Commit 0104aba removed the SDRAM clock phase (the forwarded clock is sys_clk
inverted in its ODDRX1F) and gave osc_clk its own DCCA with PLL B on the pin,
so nine buffers remain and osc_clk reaches flip-flop clocks only.
flow/check_globals.py repeats nextpnr's assignment after packing and stops a
run that would drop a buffer, and report.py counts the routed globals.

With the clocks on globals, router2 still stalled at about 23,000 overused
wires. The RUDY estimate that flow/placement.py now writes showed the cause:
the placer had put about 50 of the beamformer's multipliers on the right
halves of rows 34 and 58 and filled block RAM row 22 with bank RAMs (peak 360
wires per tile on row 58). flow/hardblocks.py now gives every multiplier and
block RAM a site before placement (specification, section 8.2). The clusters
plan keeps a beam's nine multipliers and a bank's RAMs together and spaces
the clusters over each row. The spread plan, tried first, spaced every block
evenly, which cut the estimate but left banks over 70 columns and lane adders
60 tiles from their multipliers.

## 2 Runs

All runs are variant S or L of the LFE5U-85F-8 in CABGA554, seed 1 unless
given, router2. The runs before the hard-block sites used the netlist of
commit e16c8f8; the later ones that of 1ef436b (R16 fix, build identifier
e16c8f8). The table gives router2's overuse.

| Run | Variant | Placer | Hard blocks | RUDY peak / p99 | Router2 overused wires |
|--------|---|--------|----------|-----------|---------------------------------------------|
| glb1   | S | static | none     | 360 / 233 | 23,177 at iteration 7, 26,681 at 10; stopped |
| glb1   | L | static | none     | -         | 22,485 at 7, 22,933 at 8; stopped |
| hb1    | S | static | spread   | 268 / 180 | 7,429 at 12, 7,750 at 13; stopped |
| hb1    | L | static | spread   | -         | 9,325 at 10; stopped |
| hb2    | S | static, seed 2 | spread | - | 7,428 at 9; stopped |
| hbalt  | S | static, --router2-alt-weights | spread | 268 / 180 | 12,409 at 9; stopped |
| hbheap | S | HeAP   | spread   | 209 / 149 | 279 at 30, then rising to 2,302 at 72; stopped |
| hbheap | L | HeAP   | spread   | 204 / 151 | 5 at 156, 26 to 38 from 200 to 260; stopped |
| cl1    | S | static | clusters | 317 / 197 | 16,734 at 4; stopped |
| cl1    | L | static | clusters | 307 / 192 | 16,184 at 4; stopped |
| cl1h   | S | HeAP   | clusters | 221 / 147 | 0 at iteration 65: routed |

The HeAP placer spreads the logic further than the static placer (its estimate
peaks near 210 against 270 to 320), and only HeAP with clustered hard blocks
routed. make fullsize now uses HeAP and the clusters plan. The S run cl1h took
about 30 minutes: HeAP 316 s, annealing 342 s, routing about 6 minutes.

## 3 First Routed Result (S, cl1h)

| Resource | Used | Device | Share |
|--------------|--------|--------|--------|
| TRELLIS_COMB | 37,495 | 83,640 | 44.8 % |
| TRELLIS_FF   | 42,886 | 83,640 | 51.3 % |
| TRELLIS_RAMW | 460    | 10,455 | 4.4 %  |
| DP16KD       | 143    | 208    | 68.8 % |
| MULT18X18D   | 81     | 156    | 51.9 % |
| TRELLIS_IO   | 86     | 365    | 23.6 % |

| Clock | Target MHz | After placement | Routed |
|----------------|-------|-------|-------|
| beam_clk       | 120   | 102.0 | 112.7 |
| acc_clk        | 90    | 67.6  | 85.7  |
| sys_clk        | 125   | 74.7  | 83.5  |
| link_sclk[0:3] | 128   | -     | 114.4, 139.7, 117.3, 116.1 |
| rgmii_rxc      | 125   | -     | 197.8 |
| osc_clk        | 25    | 153.6 | 185.8 |

The worst path of each clock, from report.json:

```
beam_clk  shell.beam.beam_rst -> shell.link[0].receiver.core.store.rd_index    8.87 ns, routing 8.19 ns
acc_clk   correlator.sequencer.job -> lane[2] start logic -> lane[0].unit      11.67 ns, routing 5.20 + 4.75 ns
sys_clk   shell.long_term.readout.results_sent -> LED stretch compare          11.98 ns, routing 4.53 + 3.05 ns
link_sclk[3] framer crc_good -> control state -> retrains counter enable       8.61 ns, routing 6.96 ns
```

Each was fixed in commit 0d3d746: copies of beam_rst from reset_fanout for
every consumer, one job register per lag lane, a registered results count
before the compare, and status counters that take registered events.

No bitstream was written: ecppack rejected INPUT_LVDS25 on the link pins. The
device database has no LVDS25 input type, so the pin plan now gives the link
pins IO_TYPE=LVDS in their 2.5 V banks (same commit).

The L run with the same flow (L cl1h) also routed, at iteration 52: beam_clk
95.6, acc_clk 83.5, sys_clk 88.2, link_sclk 134.7, 121.4, 127.4 and 106.3 MHz.
Its worst paths were the same kinds: beam_rst to a frame store (9.78 ns of
routing), a link reset to a far framer (8.72 ns), the sequencer's window logic
to its job queue, and the sys_clk read of the element power RAMs (8.18 ns).

## 4 Second Runs (t2, both variants)

Runs t2 used the sources of commit 0d3d746 (build identifier 27b833d, stamped
before that commit), HeAP, clustered hard blocks, router2, seed 1. Both routed
(S at iteration 60, L at 70) and both wrote a bitstream (1,387,063 and
1,429,208 bytes). A run took about 30 minutes (HeAP 420 s and 391 s,
annealing 459 s and 533 s).

| Clock | Target MHz | S cl1h | S t2 | L cl1h | L t2 |
|----------------|-----|-------|-------|-------|-------|
| beam_clk       | 120 | 112.7 | 104.5 | 95.6  | 104.7 |
| acc_clk        | 90  | 85.7  | 77.1  | 83.5  | 88.0  |
| sys_clk        | 125 | 83.5  | 91.5  | 88.2  | 79.0  |
| link_sclk[0]   | 128 | 114.4 | 136.6 | 134.7 | 126.8 |
| link_sclk[1]   | 128 | 139.7 | 127.1 | 121.4 | 135.3 |
| link_sclk[2]   | 128 | 117.3 | 128.7 | 127.4 | 115.3 |
| link_sclk[3]   | 128 | 116.1 | 144.3 | 106.3 | 132.5 |
| rgmii_rxc      | 125 | 197.8 | 184.7 | 183.1 | 158.5 |
| osc_clk        | 25  | 185.8 | 159.2 | 181.3 | 183.7 |

The fixed paths left the top of the lists and others came up:

```
S beam_clk  former.accumulate -> beams[3].total_im                  9.57 ns, routing 9.18 ns
S sys_clk   sys_rst copy -> eth.bridge                              10.93 ns, routing 7.06 + 2.72 ns
S acc_clk   sequencer pop -> job copy of a lane                     12.98 ns, routing 3.70 + 6.47 ns
L beam_clk  beam.health reset copy -> link_missing counter           9.56 ns, routing 8.87 ns
L sys_clk   beam.health.read_address -> power RAM of bank 2         12.66 ns, routing 9.98 ns
L acc_clk   sequencer pop -> job copy of a lane                     11.37 ns, routing 6.07 ns
```

The accumulate controls had been merged into one register by synthesis (a
replicated assignment), and a reset copy of one stage still spans the die
from its source. Commit 670d9ca keeps the last two control stages apart per
beam, makes each reset copy a chain of two registers, gives sys_rst and the
link cores their own copies, gives each element power bank its own read
address and output register, and moves each correlator lane beside the RAM row
of its banks (hard-block plan 'groups'). The job copies moved the sequencer's
fan-out from the job register to its enable (pop); a registered stage between
the queue and the lane copies is the next step there.

## 5 Third Runs (t3, both variants)

Runs t3 used the sources of commit c44af04 (the fixes of 670d9ca and the
second-count limit), built in a clean worktree, with hard-block plan 'groups'
in its first form, HeAP, router2, seed 1. Both routed. The worktree, with
these runs' reports, was removed before this record was written, so the
figures below are those printed from the reports at the time.

| Clock | Target MHz | S t2 | S t3 | L t2 | L t3 |
|----------------|-----|-------|-------|-------|-------|
| beam_clk       | 120 | 104.5 | 101.7 | 104.7 | 97.1  |
| acc_clk        | 90  | 77.1  | 87.2  | 88.0  | 91.9  |
| sys_clk        | 125 | 91.5  | 100.7 | 79.0  | 87.5  |
| link_sclk[0]   | 128 | 136.6 | 140.3 | 126.8 | 127.7 |
| link_sclk[1]   | 128 | 127.1 | 127.4 | 135.3 | 119.8 |
| link_sclk[2]   | 128 | 128.7 | 142.0 | 115.3 | 140.6 |
| link_sclk[3]   | 128 | 144.3 | 135.8 | 132.5 | 129.5 |
| rgmii_rxc      | 125 | 184.7 | 175.2 | 158.5 | 177.2 |
| osc_clk        | 25  | 159.2 | 210.0 | 183.7 | 204.4 |

acc_clk met its target for the first time (L, 91.9 MHz). The worst paths:

```
S beam_clk  former.stream_cycle -> capture enable -> accumulate_mask          9.83 ns, routing 4.57 + 3.44 ns
L beam_clk  former.read_complete -> stream_sample                            10.30 ns, routing 6.35 + 3.37 ns
S sys_clk   long_term.control.rows_done -> push -> rows_left                  9.93 ns, routing 2.88 + 3.59 ns
L sys_clk   long_term.control.consume -> held RAM -> open_cycles             11.42 ns, routing 9.59 ns in five nets
S acc_clk   sequencer.write_pointer -> window logic -> job queue RAM         11.47 ns, routing 3.52 + 4.83 ns
L acc_clk   lane[0] job_start -> lane[5] start logic                        10.88 ns, routing 5.32 + 4.99 ns
link_sclk   framer history -> sync search -> nibble position                  7.4 to 7.9 ns
```

Synthesis had merged the per-lane job_start registers of the sequencer (one
always block with a loop over identical copies), which the L path shows;
copies written in a generate block, as in reset_fanout and the beam control
copies, survive. Commits f251d59 and 3515e1d add a job register stage with a
copy per lane in generate blocks, split and retime the link word compares
and sync search, pass the stream sample and mask through a register, and
register the long-term accumulator's settings, causes and run level.

## 6 Fourth Runs (t4)

Runs t4 used the sources of commit 3515e1d in a clean worktree (hard-block
plan 'groups' with beam pairs on one row), HeAP, router2, seed 1. S routed at
iteration 57 and wrote a bitstream (1,392,250 bytes; HeAP 666 s, annealing
484 s). L did not route: router2 reached 500 overused wires at iteration 29
and rose to 1,257 at 49, and the run was stopped. L had routed with the
earlier grouping (t3), which put beams 5 to 7 on row Y10 and beams 3 and 4 on
row Y34; the pairing moved a fourth beam onto Y10 (36 multipliers in L).

| Clock | Target MHz | S t3 | S t4 |
|----------------|-----|-------|-------|
| beam_clk       | 120 | 101.7 | 88.9  |
| acc_clk        | 90  | 87.2  | 90.6 (met) |
| sys_clk        | 125 | 100.7 | 103.3 |
| link_sclk[0]   | 128 | 140.3 | 147.7 (met) |
| link_sclk[1]   | 128 | 127.4 | 139.8 (met) |
| link_sclk[2]   | 128 | 142.0 | 144.8 (met) |
| link_sclk[3]   | 128 | 135.8 | 149.7 (met) |
| rgmii_rxc      | 125 | 175.2 | 191.5 (met) |
| osc_clk        | 25  | 210.0 | 85.0 (met) |

In S every clock but beam_clk and sys_clk now meets its target. The worst
paths:

```
beam_clk  former reset copy -> job start logic -> read_included       11.26 ns, routing 7.43 + 3.26 ns
sys_clk   long_term.readout.has_buffer -> more_bins -> assembled word   9.68 ns, routing 2.52 + 3.79 ns
acc_clk   record_data -> sequencer window logic -> job queue RAM       11.04 ns, routing 9.65 ns (met)
```

One reset copy still served the whole beamformer, and the result words'
valid/ready loop still spanned the die from the long-term readout to the
framer. Commit eb57113 gives the former its own reset copies (job, read,
weight select, stream, readout, one per beam) and puts a registered
valid/ready stage (stream_slice) between the readout and the framer.

## 7 Fifth Runs (t5)

Runs t5 used the sources of commit eb57113 in a clean worktree: every fix
above, the R17 rule in the sequencer, HeAP, router2. L with seed 1 routed at
iteration 80 and wrote a bitstream (1,439,454 bytes; HeAP 905 s, annealing
271 s; estimate peak 183, 99th percentile 148). It meets every clock but
sys_clk:

| Clock | Target MHz | L t3 | L t5 | L t6 |
|----------------|-----|-------|-------|-------|
| beam_clk       | 120 | 97.1  | 123.8 (met) | 115.6 |
| acc_clk        | 90  | 91.9  | 93.1 (met)  | 90.4 (met) |
| sys_clk        | 125 | 87.5  | 96.3  | 92.0  |
| link_sclk[0]   | 128 | 127.7 | 139.1 (met) | 142.3 |
| link_sclk[1]   | 128 | 119.8 | 145.1 (met) | 149.2 |
| link_sclk[2]   | 128 | 140.6 | 147.7 (met) | 125.6 |
| link_sclk[3]   | 128 | 129.5 | 130.2 (met) | 149.8 |
| rgmii_rxc      | 125 | 177.2 | 158.8 (met) | 176.2 |
| osc_clk        | 25  | 204.4 | 206.6 (met) | 202.6 |

L t6 is the same netlist and seed with the earlier grouping for L (three beams
on row Y10, commit ac1d43e). It routed but missed beam_clk and one link
clock, so that grouping was reverted.

The worst sys_clk path of L t5 runs from the register file's write data
through the command decode to the arm time register, which the placer put by
its consumers 24 columns away (10.38 ns, 9.81 ns of it routing). The sys_clk
registers that fan out to the far units (arm time, run settings, table
writes) need their own registered copies by their consumers; that is the next
step and is not done.

S with seed 1 did not route (862 overused wires at iteration 32, 2,345 at
44; stopped). Seeds 2 and 3 of the same netlist routed (iterations 196 and
128) and wrote bitstreams (1,401,027 and 1,396,413 bytes):

| Clock | Target MHz | S t4 | S t5 seed 2 | S t5 seed 3 |
|----------------|-----|-------|-------|-------|
| beam_clk       | 120 | 88.9  | 94.3  | 92.0  |
| acc_clk        | 90  | 90.6 (met) | 88.7 | 88.3 |
| sys_clk        | 125 | 103.3 | 68.5  | 96.3  |
| link_sclk[0]   | 128 | 147.7 | 148.4 (met) | 155.4 (met) |
| link_sclk[1]   | 128 | 139.8 | 140.9 (met) | 144.7 (met) |
| link_sclk[2]   | 128 | 144.8 | 148.0 (met) | 151.1 (met) |
| link_sclk[3]   | 128 | 149.7 | 137.9 (met) | 150.3 (met) |
| rgmii_rxc      | 125 | 191.5 | 183.5 (met) | 183.2 (met) |
| osc_clk        | 25  | 85.0  | 158.2 (met) | 137.5 (met) |

The worst paths of S seed 3:

```
beam_clk  beam.timebase.now -> realign logic -> now                     10.87 ns, routing 6.43 + 1.49 ns
sys_clk   long_term.readout.has_buffer -> assembled_full -> assembled   10.39 ns, routing 8.98 ns
acc_clk   record_data -> sequencer window logic -> job queue RAM        11.32 ns, routing 9.94 ns
```

In S the time base's 48-bit count ended up away from its own realign logic,
the long-term readout's word assembly is still pulled towards the framer,
and the sequencer's record-to-queue path, which met in S t4 by 0.07 ns,
misses by 0.2 ns. The figures move by up to a third between seeds of one
netlist (sys_clk 68.5 and 96.3 MHz), so a change is judged over several
seeds. Closure needs the next round: copies of the far sys_clk registers
by their consumers, a registered decision ahead of the job queue write, the
time base's count kept with its logic, and the readout's assembly split from
its hand-off.

Not checked: hold (nextpnr 0.11 reports no hold analysis for this device), the
I/O timing of RGMII, SDRAM and the links, and the crossing paths, which the
report lists as unconstrained maximum delays. No bitstream was loaded on a
board.

The placement of the L t5 run is shown in 2026-12-20-fullsize-routed-placement.png
(red correlator, blue beam unit, green Ethernet, orange long-term accumulator,
purple link receivers, grey other shell logic).
