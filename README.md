# Tarpon ISR Lag-Profile Correlator

The correlator forms eight beams from the 128 panel receiver elements of an
incoherent-scatter radar and accumulates, for every beam, range gate and lag,
the lag products of each sample signed by an alternating-code table. It is one
SystemVerilog source for one LFE5U-85F-8 in CABGA554, built in two variants by
the top-level parameter `VARIANT`:

| Variant | Lags | Gates | Bins per beam | Lag lanes |
|---------|------|-------|---------------|-----------|
| S       | 16   | 208   | 3328          | 3         |
| L       | 32   | 96    | 3072          | 6         |

The board takes four source-synchronous LVDS links (20 data pairs at 512 Mb/s,
four forwarded clocks), the site 10 MHz reference, a 25 MHz oscillator, 1 PPS
and the transmitter trigger. Host registers and results travel over gigabit
Ethernet (RGMII, UDP), and a 16-bit SDR SDRAM holds the long-term sums.

## Documents

| Document | Contents |
|----------|----------|
| doc/specification.rst | clocks, resets, pins and banks, units and schedules, word widths, budgets, faults, floorplan, verification plan |
| doc/interface.rst | ports, link frame format (assumed), register map, UDP register protocol, result datagrams, outcomes where requests meet |
| doc/design_review.rst | review table: failing case, severity, fix, covering test or run |
| doc/pin_table.rst | every port with pin, bank, VCCIO and I/O standard (written by flow/pinplan.py) |
| tests/cases/README.rst | test case format and the model's rules |
| runs/ | records of the model-checking and full-size runs |

## Layout

| Folder | Contents |
|--------|----------|
| rtl/ | design source; rtl/files.f lists it in compile order |
| sim/ecp5/ | simulation models of the ECP5 cells that Yosys leaves as black boxes |
| model/ | bit-exact Python model (NumPy) and its unit tests; model/murphi/ the two Murphi models |
| tests/unit/ | unit testbenches |
| tests/top/, tests/models/ | top-level testbench and its link, PHY/host, SDRAM and timing models |
| tests/cases/ | test case definitions, expanded by the model into build/cases/ |
| tests/coverage/ | line coverage of the RTL over every case, and its checker |
| tests/fourstate/ | four-state run of the merged netlist in Icarus |
| tests/netlist/ | smoke case on the merged netlist: top-level wrapper, TRELLIS_IO model and lint waivers |
| flow/, constraints/ | synthesis and place-and-route scripts, pin plan, floorplan regions |

## Build and Test

The tools are Verilator 5.046, Yosys 0.69 with its built-in read_slang
front end, nextpnr-ecp5 0.11 with ecppack and the ECP5 database of Project
Trellis 1.4, Python 3.11 with NumPy, rumur 2025.02.02 for the Murphi models and
Icarus Verilog 13 for four-state simulation. `.ci/run` checks for the tools that
CI uses and installs what is missing.

The test command, run by CI:

    make test

It checks the pin plan against the Trellis database and the PLL settings
against the clock plan, lints the design with
Verilator for both variants, runs the model's unit tests, the unit testbenches
(among them the flow checks on small designs: globals, hold, crossings, shell
netlist, shell lock and the seed table rule), the top-level testbench on every
case in both variants against the model (cases that lose, stop or reset a link
with the serial link model, the others with word-level link inputs, and smoke
with both, whose replies and results must agree; tests/top/link_models.txt), synthesizes both variants (shell once, correlator
per variant), packs them for the device and compares the shell cells of both
variants and of a second build identifier with the shell netlist.

Outside CI:

    make model                      # Murphi models with rumur, and their planted faults
    make fullsize VARIANT=S SEED=1  # synthesis, hard-block sites, nextpnr (static placer, router2 with
                                    # timing-driven rip-up), ecppack;
                                    # summary, worst paths, crossing and hold verdicts, placement
                                    # and congestion pictures in build/S/seed1/
    make seeds                      # both variants on seeds 1 to 4 side by side, one table with the
                                    # release rule's verdict per variant (committed seed and one other)
    make locked-seeds               # the same with one shell: L seed 1 writes the lock record, the seven
                                    # others carry its placement and routing (mode route) and pass make lock-check
    make ooc                        # four units placed and routed alone, a third above their clocks
    make fullsize SHELL_LOCK=write  # routed shell of this run becomes the lock record in build/lock
    make fullsize SHELL_LOCK=route  # shell placed and routed as recorded but for the listed nets
                                    # left to the router, then make lock-check
    make fullsize SHELL_LOCK=place  # shell placed as recorded, routed afresh, then make lock-check
    make lock-check VARIANT=S RUN=seed1  # shell digest, every shell cell on its recorded site and, in mode
                                    # route, every carried net as recorded (specification, section 8.3)
    make growth                     # bank, sequencer and dump of S at 192 and 208 gates (section 9.2)
    make netlist-smoke              # smoke case on the synthesized netlist of S and L (specification, section 10.6)
    make fourstate                  # Icarus run of both netlists, no x or z on an output after reset (section 10.7)
    make coverage                   # line coverage of the RTL over every case in both variants (section 10.8)
    make fulllength VARIANT=S       # full-length run with rate figures, word-level link inputs (section 10.9)
    make release                    # all of the above but ooc, model and make seeds (locked-seeds instead),
                                    # for both variants, with one summary
                                    # in build/release/summary.txt (the full-length runs set its length)

`build/` is a working folder and is never committed.

## Status

The figures below come from the runs recorded in runs/ and the commits they
name. Both variants are built in full: 128 elements, 8 beams, every gate and
lag, 36-bit short-term and 64-bit long-term sums. The full-size timing figures
are those of timing round 19 (RTL of commit ed7436f), as built again by the
release run of commit 3ec21b7 and its locked seeds with the record of L seed 1
(runs/2026-12-23-release.md), with rounds 16 and 17 beside them in
runs/2026-12-23-timing-rounds-16-19.md and rounds 9 to 15 in
runs/2026-12-22-timing-rounds-9-15.md, with the static placer, router2 with
timing-driven rip-up and the split hard-block plan that are the default.
Commits after 3ec21b7 change no RTL.
The release run of commit 4d6691c (RTL of commit adcf44b,
runs/2026-12-21-release.md) gives the figures of the checks that were not
repeated since; earlier batches are in runs/2026-12-21-floorplan.md (st and
g) and runs/2026-12-21-fullsize-seeds.md.

What is met:

| Item | Evidence |
|------|----------|
| Interface, specification and review table | doc/ |
| Bit-exact model with unit tests (closed-form echo, every word-width bound, full-scale negative vector, second-count limit) | `make model-test` |
| Murphi models of the cycle-end handover and the bank pipeline, each catching its planted faults | `make model`, runs/model-checking.md |
| Every RTL unit at full size, each with a self-checking unit testbench | `make unit-test` |
| Top-level testbench against the model, bit by bit, both variants | `make tb`; twenty cases (smoke, link_burst, domain_reset, pps_cross, trigger_faults, weights_swap, beam_reset_pps, link_rejoin, and for every domain reset and fault: link_clock_stop, sys_reset_config, sys_reset_during_pps, weights_beam_reset, dump_cut_off, first_cycle_links, first_cycle_domains, rgmii_reset, reference_loss, gate_zero_alignment, health, host_faults) each in S and L, compared in every header field and bin (specification, section 10.3): 40 of 40 runs match the model on commit adcf44b, with no listed miss. Each of the twelve new cases was seen to fail in S on a design it should reject (run record Top-Level Cases: Resets, Faults and Host Errors, section 4), seven of them on one fault planted in the RTL of commit 358fee7. weights_beam_reset shows its fault only in a STATUS read. first_cycle_domains passed on a fault in either guard of its acc_clk access, so the testbench now checks both guards and the trigger detector's reset where they act (Testbench Case Definitions, section 1.5), and each check failed on its own planted fault (same run record, section 4, run g1). With these checks `make tb` passed 40 of 40 in a clean clone of commit b2b693e (2,662 s wall at 14 parallel runs). On the RTL of timing rounds 9, 10, 12, 14 and 15 (commit cfd6486) `make tb` passed 40 of 40 again (runs/2026-12-22-timing-rounds-9-15.md, section 6). On the RTL of round 17 (commit 9092ec8) `make tb` passed 40 of 40, and on round 19 the testbench of CI on a clean clone of commit ed7436f passed 40 of 40 (runs/2026-12-23-timing-rounds-16-19.md, section 6), and again on commit f267e94 (RTL of round 19, runs/2026-12-23-release.md). All thirteen planted faults of that section also fail in L on commit 9ca839b, each with its own simulator build, while the clean RTL passes first_cycle_domains in L (same run record, section 4, run f3). |
| Pulse unit compare checks | the window, arm and restart checks of the two-stage time compares (specification, section 5.2) each stopped the beam unit testbench on their own fault: window with TRIGGER_TEST skipped and arm with ARM_HOLD removed (runs/2026-12-23-timing-rounds-16-19.md, section 5), restart with RESTART_HOLD removed in case reset_early (runs/2026-12-23-release.md, section 5) |
| Clock rates | `make pins` runs `flow/check_clocks.py`: the PLL outputs derived from the RTL's dividers, the FREQUENCY_PIN attributes, the constraints, the pin plan and the clock plan and PLL tables of specification sections 2.1 and 2.2 agree; each of the twelve altered copies of tests/unit/clocks fails it (runs/2026-12-23-release.md, section 5) |
| Lint (Verilator -Wall and a slang elaboration) of both variants | `make lint` |
| Synthesis of both variants (one shell netlist, correlator per variant), packed, with every global buffer on a global network and every multiplier and block RAM on a planned site | `make pack`: S uses 143 of 208 DP16KD and 81 of 156 multipliers, L 149 and 90 |
| One shell netlist for both variants and any build identifier (R7, R18) | `make shell-check`: the 60,186 shell cells of S, L and S under a second build identifier match the shell netlist and the closed shell's recorded digest (release run of commit ed7436f, runs/2026-12-23-timing-rounds-16-19.md, section 7; also CI on that commit) |
| Shell placement locked to a record and checked (R7, R14) | `make locked-seeds` on clean clones of commit 3ec21b7 (runs/2026-12-23-release.md, sections 2 and 3): with the record of L seed 1 (the default from commit f267e94) and with that of S seed 1, the seven other builds of S and L keep all 68,406 shell cells on their recorded sites with the recorded shell netlist digest; also in round 19 and round 17 (68,008 cells) and on the closing run of round 15 (67,477 cells, section 1). Earlier: commit 358fee7, where the check failed on an unlocked build (62,843 cells moved) (runs/2026-12-21-shell-lock.md, sections 5 and 6). A moved shell fails the seed table (checked on a copy of a run with its placement line changed). `make -C tests/unit/lock test` in CI. |
| Full-size place and route of both variants on four seeds, with a bitstream each | `make locked-seeds` and `make seeds`; round 19: all 15 runs route and pack (rounds 16 and 17: all 27 counted; rounds 9 to 15: all 48) |
| Every clock met with hold and crossings on the committed seed and a second seed, both variants, with one shell placement | `make locked-seeds LOCK_RUN=L-1` on a clean clone of commit 3ec21b7 (RTL of round 19, runs/2026-12-23-release.md, section 3): L seed 1 writes the record (beam_clk 123.00, sys_clk 127.26 MHz), and with its shell placement S meets every clock on seeds 1, 2 and 3 and L on seeds 1, 2 and 4; S seed 4 and L seed 3 miss (below). With the record of S seed 1 instead, L misses on seed 1 (same record, section 2). Each variant placed on its own meets on seeds 1, 2 and 4 (runs/2026-12-23-timing-rounds-16-19.md, section 5). |
| acc_clk, rgmii_rxc and osc_clk at full size | round 19: acc_clk 93.41 to 118.57 MHz against 90, rgmii_rxc 170.44 to 207.21 against 125, osc_clk 116.92 to 203.46 against 25, on all 15 runs |
| Hold | every routed run of rounds 9 to 15 (48 runs), the 61 runs of the round-15 lock trials and rounds 16, 17 and 19, the 16 runs of the release run of commit 3ec21b7 and its second seeds step, the release run of commit 4d6691c and st and g passes `flow/check_hold.py` (nextpnr's post-route hold analysis present, no violation); specification, section 10.5, gives what the analysis leaves out |
| Clock crossings in the routed design | every routed run of rounds 9 to 19 (145 crossing groups from round 13) but one, of the 16 runs of the release run of commit 3ec21b7 and its second seeds step, of the release run of commit 4d6691c (98) and of st and g (103): none unlisted, none over its bound of specification section 2.4 (`flow/check_crossings.py`). The one: round 17, L seed 2 with the recorded shell (record FIFO handshake 9.30 ns against 8.33 ns, below) |
| Slack of every endpoint | each full-size run writes `slack.txt` (`flow/slack_list.py`), every register endpoint below 0.5 ns of slack, grouped; its worst path of every clock agreed with nextpnr's to 0.01 ns on a rerun of round 8 and its calibration line agrees on every run of rounds 10 to 15 |
| Floorplan | the hard-block plan 'split' keeps the shell's multipliers and block RAMs above row Y46 and the correlator's below it (specification, section 8.2); with the static placer the logic follows them without regions (runs/2026-12-21-floorplan-placement.png) |
| I/O timing budgets | specification, sections 4.1 to 4.5, on assumed external figures; all positive after the SDRAM read capture moved to the rising-edge sample (commit b2a983b) |
| Planted faults in CI | `make faults` (part of `make test`): the 5 rows of tests/faults/faults.txt (3 design, 1 constraints, 1 flow) are each caught by their check |
| Four-state run of both netlists (Icarus) | `make fourstate`, runs/2026-12-21-four-state.md and the release runs of commits 4d6691c and 3ec21b7 (runs/2026-12-23-release.md, section 6, same output table): no control output of S or L is x or z from the reset point (10.4 us) to the end of the run (230 us). MDIO needs no tie-off. The 23 SDRAM output pads are written with T tied to 0 for the simulator's pad model (specification, section 10.7). |
| Netlist smoke test | `make netlist-smoke` in the release runs of commits 3ec21b7 and 8639ad7 (RTL of round 19, runs/2026-12-23-release.md, section 7): S and L match the model in every bin (384 datagrams each). Earlier, runs/2026-12-21-netlist-smoke.md: on the source of commit 43dde5e with the release checks and the MDIO pad, the smoke case on the merged netlist of S and of L matches the model in every bin (384 datagrams each) with no failed testbench check. The shell is synthesized with the testbench's SECOND_SAMPLES of 24,000 for it (specification, section 10.6). From adcf44b the first-cycle probes of the testbench kept the netlist from building. With them tied off for the netlist (commit 5b7dd3d), S and L pass again on 5b7dd3d (runs/2026-12-21-release.md, section 3). |
| Netlist smoke test, planted fault | runs/2026-12-21-netlist-smoke.md, section 3: on commit 358fee7 a copy of the S netlist with one LUT of the lane 0 product inverted (INIT 16'hf03c to 16'h0fc3) fails the model comparison with 7,437 bins that differ, and the unchanged netlist of the same build passes |
| Line coverage | `make coverage` in the release run of commit 3ec21b7 (RTL of round 19): all 40 runs of the 20 cases in S and L match the model, and 3,378 of 3,522 RTL lines are reached, 95.91 % against the bar of 90 % (runs/2026-12-23-release.md, section 6); 95.6 % in the release run of commit 4d6691c (runs/2026-12-21-line-coverage.md) |
| Release run from a clean checkout | `make release` on a clean clone of commit 3ec21b7 (RTL of round 19, runs/2026-12-23-release.md, section 1): synthesis, shell check, coverage, netlist smoke test, four-state run and both full-length runs pass; its seeds step, with the record of S seed 1 that was then the default, misses L on seed 1. With the record of L seed 1 (the default from commit f267e94) the seeds meet in both variants on seed 1 and two others (section 3), and the release steps but the full-length runs passed again on a clean clone of commit 8639ad7 (section 8). No tag was set; the release run of commit 4d6691c carries the tag v1.0 (runs/2026-12-21-release.md). |
| Full-length rate runs | `make fulllength` in the release run of commit 3ec21b7 (RTL of round 19, runs/2026-12-23-release.md, section 7): S and L each simulated 1.29 s of board time with word-level link inputs in 2.4 and 2.5 h, matched the model in every bin (384 datagrams) and passed every rate figure (56 in S, 62 in L); earlier on the RTL of commit 2f3d589 (runs/2026-12-22-fulllength.md) |
| Design review R15 to R19 fixed | doc/design_review.rst; cases beam_reset_pps (R16) and link_rejoin (R17), eth unit and model tests (R19) |

What is open (known issues):

| Issue | State |
|-------|-------|
| Seeds that miss with one shell placement | With the record of L seed 1 (runs/2026-12-23-release.md, section 3), S seed 4 misses beam_clk by 0.118 ns (118.33 MHz, the pulse unit's start decision) and L seed 3 sys_clk by 0.052 ns (124.19 MHz, the long-term accumulator's cause register), and beam_clk has little margin on every build (120.55 to 123.93 MHz; in S seed 4 one beam reset copy reaches the time base over 7.7 ns of wire). With the record of S seed 1, L seed 1 misses sys_clk by 0.120 ns (123.15 MHz, Ethernet framer buffer write) and link_sclk[3] by 0.002 ns, L seed 4 link_sclk[3] by 0.091 ns (126.53 MHz) and S seed 2 sys_clk by 0.115 ns (123.23 MHz). Unlocked, S seed 3 and L seed 3 miss by less than 0.2 ns. Each miss is one path inside the shell, a different one in each build, placed as in the record and routed afresh. Attempts: rounds 9 to 19 (runs/2026-12-22-timing-rounds-9-15.md, runs/2026-12-23-timing-rounds-16-19.md); round 17 met L seeds 3 and 4 locked and missed four builds on one long-term control path that round 19 mends; shell placement alone without timing-driven rip-up lost 1 to 15 MHz of beam_clk (runs/2026-12-23-timing-rounds-16-19.md, section 1) |
| link_sclk closure | round 19: met on 13 of 15 runs; L seed 4 locked (126.53 MHz) and L seed 3 unlocked (124.92 MHz) miss on the link receiver control logic |
| Shell routing carried locked into every build (R7, R14) | Placement is locked and checked (above). Routing is not locked: with the shell's recorded wires bound, router2 of nextpnr 0.11 stops before its first iteration, because its reservation of the last free way into each sink, made for the bound shell nets, shuts off sinks of other nets (L seed 1 on commit 358fee7 stopped at a correlator RAM write enable; specification, section 8.3). Mode guide (shell wires bound at STRENGTH_STRONG) now routes S but its rerouted shell nets are slower (beam_clk 82.31 and 94.77 MHz, runs/2026-12-23-timing-rounds-16-19.md, section 1). Every build therefore routes the shell afresh (about 40,000 of 85,000 shell nets differ from the record), and the shell's misses above come from that; router2's timing-driven rip-up recovers most of it. |
| Crossing bound with timing-driven rip-up | router2 does not time crossing paths, so a build can meet every clock and still fail a crossing bound: round 17, L seed 2 with the recorded shell, record FIFO handshake acc_clk to beam_clk 9.30 ns against 8.33 ns (runs/2026-12-23-timing-rounds-16-19.md, section 4); none on the 15 runs of round 19 |
| router2's own timing verdict | router2 printed no failing arc at the end of runs that then missed a clock by up to 0.2 ns; only `flow/report.py` judges a run (specification, section 10.5) |
| Floorplan regions | HeAP's legaliser cannot meet region strips (it searches around each cell's spread position), and two coarse regions did not route in either variant; flow/regions.py is kept and not used (runs/2026-12-21-floorplan.md, sections 1 and 3). Small boxes for the reset synchronizers and the register read's first stage (flow/reset_regions.py, specification section 8.2) legalise with the static placer and are used from round 14 |
| Out-of-context timing | `make ooc` on commit ed7436f (static placer, router2 without timing-driven rip-up; run on this machine, not recorded in runs/): the two bank sizes meet (169.9 and 166.3 MHz against 120) and eth_unit rgmii_rxc (185.4 against 167); beam_unit beam_clk 107.0 and sys_clk 145.3 (against 160 and 167), long_term sys_clk 147.0 and eth_unit sys_clk 126.0 (against 167) miss the targets a third above their clocks, on multiplier-to-product, cycle-count and register-count paths. On commit bc50f70 the same runs gave beam_unit 110.1, long_term 164.8 and eth_unit sys_clk 154.9 MHz (specification, section 10.5) |
| I/O timing | no simulation checks setup and hold at the SDRAM IDDRX1F; the RGMII receive hold margin is 0.75 ns less the RXC clock insertion delay, which the timing data do not give |
| Global clock skew | nextpnr gives every sink of a global network zero delay, so hold and crossing figures leave global skew out |
| Full-length rate runs, what remains | the case has one integration, so a second integration following the first is not shown; the SDRAM update of the second cycle uses 3.207 of its 3.3 ms (runs/2026-12-23-release.md, section 7) |
| CI time | the twenty-minute aim is not met: CI on a clean clone of commit f267e94 took 46 minutes on the shared machine (the top-level testbench 2,761 s at eight parallel runs, beside the release run); on commit ed7436f it took 46 minutes and on commit 68b39b5 2,507 s. In that run each top-level case took 300 to 690 s at eight parallel runs, most of it in the serial link model (runs/2026-12-22-fulllength.md, section 1) |
| Planted-fault coverage | `make pins` compares the generated constraints with flow/pinplan.py by default (it used to pass with its --check flag dropped), and the clock rate check compares the PLL settings with the clock plan; the link receivers' CLKDIVF divide in the RTL is not read by it (the link_sclk rate is checked within the specification only) |
| Testbench history | trigger_faults failed once, in both variants, on the units of an earlier commit: integration 0 carried a link 2 cause bit (0x64 against 0x60) while every bin matched. The R17 rule (link causes only inside windows) removes that charge, and link_rejoin covers it. rgmii_reset and reference_loss failed in S and L on the RTL of commit 43dde5e (no cause 9 for an rgmii_rxc reset; beam and acc up read 1 while their clocks were stopped), and both are fixed in rtl/top/tarpon_shell.sv (runs/2026-12-21-top-level-cases.md, sections 2 and 3). |
| Cell facts | the IDDRX2F bit order (Q0 earliest) and the DELAYF step direction (DIRECTION 0 adds delay) agree with the vendor's ECP5 simulation library but are not confirmed from the technical note; specification, section 4.2, gives what goes wrong if either is reversed |
| Link receiver size | about 1,900 LUTs each against the requirement's estimate of 900 (an estimate, not a target) |
| Bitstreams | written by ecppack, never loaded on a board |
