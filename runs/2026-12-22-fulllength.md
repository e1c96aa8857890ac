# Full-Length Runs with Word-Level Link Inputs

## 1 Profile of the Serial Link Model

The full-length runs of the release run needed about 7 h 15 min of CPU per
variant (run record Full-Length Runs: Rates at 2 MS/s on All 128 Elements,
section 4). The S simulator of that run was profiled with `perf` on this
machine, after its frame files had loaded, and the simulated time of each
evaluation was read from the Verilator context with gdb over 4,000
evaluations.

| Figure                                  | Serial link model |
|-----------------------------------------|-------------------|
| Time steps per simulated second         | 3.4 x 10^9 (one every 293 ps) |
| Steps on the 488.28 ps link grid        | 60 %, every grid point a step |
| Steps off the grid (PLL outputs, RGMII, SDRAM, oscillator, reference) | 40 % |
| CPU in trigger evaluation               | 39 % |
| CPU in the NBA region                   | 12 % |
| CPU in the timing scheduler (resume, delay queue, coroutines) | about 15 % |
| Evaluations of the triggers per step    | 4.6 |

Every link clock edge and every data edge of every lane, before and after its
DELAYF, is a time step of its own, and the lane skews of the case put link
edges on all four phases of the grid. The cost of a step is mostly fixed
(trigger evaluation and scheduling), so the number of steps sets the pace.
Two processes side by side ran about 15 % slower each than one alone.

## 2 Word-Level Link Inputs

The full-length build now defines LINK_WORDS (Tarpon ISR Correlator
Specification, section 10.9). The link model no longer drives the data pins.
It computes each lane's sample at every ECLK edge from the same bit and edge
times as the serial model, with the delayed edge at the edge's own grid point
plus round(tap x 25 ps / grid), which equals the DELAYF model's rounding for
every one of the 128 taps (checked for all grid phases). The IDDRX2F word
boundary and the CLKDIVF divide follow the cell models, and the testbench
forces each word onto the IDDRX2F outputs at the SCLK falling edge. The link
pins carry the divided clock, so a link makes one time step per SCLK edge. The
PLL outputs and the RGMII receive clock are moved to the link grid, and the
link clocks to a grid of one bit (1,953.125 ps), so that clocks share steps.
Edges move by up to half a step (244 ps for the PLL outputs, 977 ps for the
link clocks), which the RGMII transmit clock check of 7.6 to 8.4 ns still
accepts. The reference and oscillator inputs keep their own times, because
the PLL model locks only to a steady reference period.

The short full-length case (variant S, 53.4 ms) was run with the release
run's serial simulator and with the word-level one, at the same time as one
or two other simulations. Both matched the model,
and the register replies and the result datagrams were the same byte for
byte. The rate figures were the same except the frame store margins (within
1 ns) and the high-water mark of the RGMII receive FIFO (5 words against 4).

| Short case, S            | Serial        | Word-level    |
|--------------------------|---------------|---------------|
| Wall time                | 914.5 s       | 562.6 s       |
| Board time per CPU second | 58.6 us      | 96.1 us       |
| Time steps per simulated second | 3.4 x 10^9 | 1.5 x 10^9 |
| Model comparison         | PASS, 0 bins differ | PASS, 0 bins differ |

The CI cases keep the serial model, which is the one that exercises the lane
alignment against real edges.

## 3 Full-Length Runs of S and L

`make fulllength VARIANT=S` and `make fulllength VARIANT=L`, side by side on
this machine, each on one thread, with the full-length case `integration`
(SECOND_SAMPLES of 2,000,000, a 10 ms pulse period, all 128 elements at 2 MS/s
on all four links, the 64-pulse code cycle, one integration of two cycles with
the cycle-end dump and the SDRAM update). Both simulators were built at
06:45 UTC, when the checkout was at commit 2f3d589, before commit 68b39b5
(07:32 UTC) changed the RTL; the reports of this run name commit 68b39b5,
because the report then took the commit of the checkout at its end.
From this record on, the simulator build writes its own commit
(source.txt beside the binary) and the report names that.

| Figure                         | S                    | L                    |
|--------------------------------|----------------------|----------------------|
| Simulated board time           | 1,293.4 ms           | 1,292.6 ms           |
| Wall time                      | 13,704 s (3.81 h)    | 13,417 s (3.73 h)    |
| CPU time                       | 13,411 s             | 13,129 s             |
| Board time per CPU second      | 96.4 us              | 98.5 us              |
| Peak memory                    | 1,743 MB             | 1,741 MB             |
| Model comparison               | PASS: 384 datagrams, 1 of 1 integrations, 0 bins differ | PASS: 384 datagrams, 1 of 1 integrations, 0 bins differ |
| Rate figures                   | PASS: 56 of 56 within budget | PASS: 62 of 62 within budget |

The rate figures (excerpt of build/fulllength/runs/S/integration/report.txt;
L gives the same values except where shown):

```
figure                                  value              budget unit      result
beamformed                        2544160.000 ==      2544160.000 samples   ok   (L 2542560)
records_refused                         0.000 ==            0.000 records   ok
records_correlated                2544160.000 ==      2544160.000 records   ok   (L 2542560)
window_samples_correlated          532480.000 ==       532480.000 samples   ok   (L 327680)
window_samples_lost                     0.000 ==            0.000 samples   ok
lag_products                     62914560.000 ==     62914560.000 products  ok
record_fifo_high_water                  6.000  <           32.000 words     ok
dump_fifo_high_water                   29.000  <           32.000 words     ok
rgmii_fifo_high_water                   5.000  <           16.000 words     ok
job_queue_high_water                    1.000 <=            4.000 jobs      ok
acc_cycles_per_record                  45.000 >=           44.000 cycles    ok
readout_time                            3.492 <=           10.000 ms        ok
link0_missed                            0.000 ==            0.000 samples   ok   (each link)
link0_store_high_water                  7.000 <=           16.000 slots     ok   (links 1 to 3: 6)
link1_store_margin                   1066.895 >=          500.000 ns        ok   (lowest link; L 1068.848)
lane0_products_per_job                 44.000 <=           44.000 products  ok   (each lane, 3 in S, 6 in L)
lane0_cycles_per_job                   44.000 <=           44.000 cycles    ok
cycle0_dump_time                        1.607 <=            7.920 ms        ok   (L budget 8.720)
cycle0_update_time                      1.613 <=            3.300 ms_write  ok
cycle1_dump_time                        3.193 <=            7.920 ms        ok   (L budget 8.720)
cycle1_update_time                      3.207 <=            3.300 ms_add    ok
```

What the figures show, against the Tarpon ISR Correlator Specification,
section 7:

- No sample is dropped: every link received each of its frames over the
  2.54 million samples of the run with none missed or excluded, and every
  sample was beamformed, formed into a record and correlated, with no record
  refused and no gap in the beam job sequence.
- The lag lanes: each lane took 44 products in 44 cycles per job, and the
  accumulator had 45 cycles per record against the 44 that it needs.
- The crossing FIFOs and frame stores stayed below their depths (record FIFO
  6 of 32 words, dump FIFO 29 of 32, RGMII receive FIFO 5 of 16, frame store 7
  of 16 slots with at least 1,067 ns of margin against a budget of 500 ns).
  The dump FIFO is the closest, at 29 of 32 words.
- The cycle-end dump of each cycle took 1.6 ms, within the dead time (7.92 ms
  in S, 8.72 ms in L), and the SDRAM update of the second cycle (read, add and
  write) took 3.207 ms against its budget of 3.3 ms, a margin of 3 %.

The case has one integration of two cycles, so the readout of one integration
(3.49 ms against 10 ms) is measured once, and the runs do not show a second
integration following the first.
