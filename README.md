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
CI runs it as `make -j4 test`, which starts the top-level testbench first and
runs the unit testbench folders side by side, each folder's output shown whole
when it ends.

Outside CI:

    make model                      # Murphi models with rumur, and their planted faults
    make fullsize VARIANT=S SEED=1  # synthesis, hard-block sites, nextpnr (static placer, router2 with
                                    # timing-driven rip-up), ecppack;
                                    # summary, worst paths, crossing and hold verdicts, placement
                                    # and congestion pictures in build/S/seed1/
    make seeds                      # both variants on seeds 1 to 4 side by side, one table with the
                                    # release rule's verdict per variant (committed seed and one other)
    make locked-seeds               # the same with one shell: of the candidates L-2, S-1, L-1, S-2 the first
                                    # that meets every shell clock writes the lock record, the seven
                                    # others place and route the shell as recorded (mode route; a run whose
                                    # router2 stalls is built again in mode place) and pass make lock-check
    make ooc                        # five units placed and routed alone, a third above their clocks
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
    make fulllength VARIANT=S CASE=two_integrations  # the same board time as two integrations of one
                                    # cycle, each read out and compared (CASE=two_integrations_short: 2 pulses)
    make release                    # all of the above but ooc, model and make seeds (locked-seeds instead),
                                    # for both variants, with one summary
                                    # in build/release/summary.txt (the full-length runs set its length)

`build/` is a working folder and is never committed.

## Status

Both variants are built in full: 128 elements, 8 beams, every gate and lag,
36-bit short-term and 64-bit long-term sums. Variant S has 208 gates (gate
revision 1) from commit ec419c2. Each figure below names its run record and
commit, and the history of each item is kept in runs/. Release 1.1 is the
release run of commit c8a20c9 (runs/2026-12-23-release-1.1.md).

Since release 1.1 every timing verdict includes the clock uncertainty of the
specification, section 2.5 (assumed skew and jitter figures), and the shell
was revised once to meet it and closed with the digest 05540065 (commit
1ca2908, RTL of 9a1847d). The release run of that commit did not complete,
so release 1.2 is not made yet (runs/2026-12-24-release-1.2.md). Figures
below that come from the revised shell name commit 1ca2908 or its RTL;
the others name the release 1.1 run.

### Releases

Each release is named by its commit and its release record.

| Release | Commit | Variant S | Record | State |
|---------|--------|-----------|--------|-------|
| 1.0 | 3ec21b7 (RTL of ed7436f), seeds with the record of L seed 1 as in f267e94 | 192 gates | runs/2026-12-23-release.md | every release check passed |
| 1.1 | c8a20c9 (RTL of 951de0b), seeds with the record of L seed 1 | 208 gates | runs/2026-12-23-release-1.1.md | every release check passed (`make release` on a clean clone) |
| 1.2 | 1ca2908 (RTL of 9a1847d), revised shell, clock uncertainty in every verdict | 208 gates | runs/2026-12-24-release-1.2.md | not made: the release run ended without results in coverage, netlist smoke, four-state and the full-length runs (memory and disk exhausted beside other work), and its seeds used a record that misses two clocks with their uncertainty |

### What is met

| Item | Figure | Evidence |
|------|--------|----------|
| Interface, specification, review table | review of the 208-gate change: R20 to R22 found and fixed; review of the shell timing revision: no fault in the RTL, R23 (document merge) fixed | doc/ |
| Clock uncertainty in the verdicts | setup (skew 0.300 ns plus jitter), hold (0.300 ns between tiles, from the earliest database and pip figures) and crossing bounds less 0.60 ns, each rule seen to fail on stand-in figures or a small design | `flow/report.py`, `flow/check_hold.py`, `flow/check_crossings.py`; specification, sections 2.5 and 10.5 |
| Revised shell closed | 63,137 shell cells, digest 05540065 stated in the specification and compared by `make shell-check` in S, L and a second identifier | `make shell-check`, runs/2026-12-24-release-1.2.md, section 1 |
| Shell timing with uncertainty, recording build | L seed 2 of commit 1ca2908 meets every clock with its uncertainty, with hold and crossings: beam_clk 128.57 MHz (122.28 with it), sys_clk 139.35 (131.99), link_sclk 144.86 to 160.28 (136.93 to 150.62); it is the lock record's build from commit 116a1ee | `make fullsize VARIANT=L SEED=2`, runs/2026-12-24-release-1.2.md, section 2 |
| Revised shell carried into every build | record of L seed 2: S seeds 1 to 4, L seeds 1 and 3 locked in mode route, every shell clock with its uncertainty at the recording build's figure, hold and crossings passing in all seven; the release rule met in S (seeds 1 and 2) | `make seed-L-2 SHELL_LOCK=write`, seven builds in mode route, runs/2026-12-24-release-1.2.md, section 3 |
| Bit-exact model | 80 unit tests pass, among them the width bounds and datagram 415 at 208 gates | `make model-test`, commit f1b6a4a |
| Murphi models | each catches its planted faults | `make model`, runs/model-checking.md |
| Unit testbenches | every RTL unit, with the bank at 4480 bins, windows of 224 gates and 416 datagrams each seen to fail on a planted fault | `make unit-test`, runs/2026-12-23-s208.md, section 2 |
| Top-level testbench, both variants, bit by bit | 20 cases in S at 208 gates and in L, and smoke in both link forms, 44 runs, each equal to the model in every bin and header field (CI on clean clones of commits 8efbc44, 2582386 and 0db00a5; runs/2026-12-23-s208.md, section 7) | `make tb`, runs/2026-12-23-s208.md, sections 3 and 7 |
| Serial and word-level link inputs agree | smoke in S and L gives the same replies, results and link events byte for byte in both forms | `make tb` (tests/top/link_models.txt, specification, section 10.9) |
| Compare checks seen to fail | pulse unit window, arm and restart checks (runs/2026-12-23-release.md, section 5), sequencer window compare (runs/2026-12-23-s208.md, section 2), and the revision checks on faults planted in the changed logic of the revised shell: link training 12 of 12 (one more listed as equivalent), Ethernet unit and Gray-pointer FIFO 17 of 17, beamformer pipeline 21 of 21 (four reset-strobe faults equivalent), long-term control and readout 24 of 24 (three equivalent), each caught by its named check (specification, section 10.1) | `make -C tests/unit/link test`, `eth`, `beam`, `lta` |
| Clock rates | PLL dividers agree with the clock plan, constraints and pin plan, twelve altered copies fail | `make pins`, runs/2026-12-23-release.md, section 5 |
| Lint | Verilator -Wall and slang, both variants; every reStructuredText document parses with docutils without a message | `make lint` |
| Synthesis and packing | S 155 of 208 DP16KD and 81 of 156 multipliers, L 149 and 90 | `make pack`, runs/2026-12-23-s208.md, section 8 |
| Release 1.1: shell placement carried | all 68,406 shell cells on their recorded sites in the seven locked builds of release 1.1 (mode place); 40,284 to 40,499 of the 89,347 shell nets routed afresh | `make locked-seeds`, `make lock-check`, runs/2026-12-23-release-1.1.md, section 2 |
| Release 1.1: every clock with hold and crossings on the committed seed and one other, one shell | release 1.1 with the record of L seed 1 (mode place): S meets on seeds 1, 2 and 3, L on seeds 1 to 4, hold and crossings passing on all eight; S seed 4 misses sys_clk (124.39 MHz) | `make locked-seeds`, runs/2026-12-23-release-1.1.md, section 2 |
| Release 1.1 RTL: shell routing carried, all eight locked builds meeting | commit 16a8d05 (RTL of release 1.1) with the same record: all eight builds meet every clock with hold and crossings; S on seeds 1 to 4 and L on seed 2 carry the shell's routing (each shell clock at the recording build's figure, 89,310 to 89,335 of the 89,347 shell nets as recorded, 12 to 37 left to router2), L on seeds 3 and 4 stalled in mode route and were built again with the shell placed only (below) | `make locked-seeds LOCKED_MODE=route`, runs/2026-12-23-release-1.1.md, section 7 |
| Bank and sequencer growth from 192 to 208 gates | bank LUT4 1.6 %, flip-flops 6.0 %, sequencer 1.8 % and 0 %, dump 0.3 % and 0 % (RAMs 12.5 %, below) | `make growth`, specification, section 9.2 |
| SDRAM update against the dead time | 416 rows updated in 3.474 ms against the line of 3.496 ms, ending 3.476 ms after the last window sample, 4.28 ms inside the dead time of 7.76 ms | `make fulllength`, runs/2026-12-23-release-1.1.md, section 5 |
| Full-length rate runs | S at 208 gates: 1,294.1 ms of board time, 416 datagrams equal to the model in every bin, 56 of 56 rate figures, readout of 416 datagrams in 3.783 ms; L: 1,292.6 ms, 384 datagrams, 0 bins differ, 62 of 62 | `make fulllength`, runs/2026-12-23-release-1.1.md, section 5 |
| Line coverage | 3,393 of 3,537 RTL lines, 95.93 % against 90 %, with all 40 runs of the 20 cases in S at 208 gates and L equal to the model | `make coverage`, runs/2026-12-23-release-1.1.md, section 4 |
| Netlist smoke test | S at 208 gates: 416 datagrams, L: 384, equal to the model in every bin on the merged netlists | `make netlist-smoke`, runs/2026-12-23-release-1.1.md, section 5 |
| Four-state run | no x or z on a control output of S at 208 gates or of L from the reset point (10.408 us) to 230 us | `make fourstate`, runs/2026-12-23-release-1.1.md, section 4 |
| Out-of-context bank at 4480 bins | 164.7 MHz against the third above acc_clk (120 MHz); 170.3 at 4096 bins | `make ooc` on the tree of commit c8a20c9, runs/2026-12-23-release-1.1.md, section 6 |
| Out-of-context shell units after the revision | eth_unit 168.0 to 187.7 MHz on sys_clk and 253.5 to 319.9 on rgmii_rxc (seeds 1 to 4), link_core 182.7 to 198.7 against 171 (seeds 1 to 3), long_term 174.3 and 175.0 on seeds 1 and 2 against 167 | runs/2026-12-24-release-1.2.md, section 4 |
| Planted faults in CI | 5 of 5 caught | `make faults` |
| I/O timing budgets | all positive on assumed external figures | specification, sections 4.1 to 4.5 |

### What is open (known issues)

| Issue | State |
|-------|-------|
| Bank RAM growth | the banks grow from 16 to 18 block RAMs (12.5 %) against the requirement's tenth, because 26,624 bins in six banks need more than 8 x 512 in one; recorded as a departure (specification, section 9.2) |
| Shell routing carried | on the revised shell with the record of L seed 2 (commit 1ca2908), all six locked builds made converged in mode route and carried 92,271 to 92,289 of the 92,303 shell nets as recorded, every shell clock at the recording build's figure; L seed 4 was not built (runs/2026-12-24-release-1.2.md, section 3). A build that stalls is now built again with the shell nets near the stalled tiles given back, twice, before mode place; no build has needed it yet |
| CI time | CI on a clean clone of commit 116a1ee with an empty HOME passed in 2,152 s (36 min) beside six place-and-route runs, against the aim of twenty minutes; earlier 1,697 s on commit 469f3fd on a quieter machine. The 42 testbench runs need about 19,000 to 20,000 s of CPU time, over 21 minutes on 15 cores, and about half of a run is Verilator re-evaluating clock and reset triggers at each time step; the revision tests with planted faults add several minutes of unit testbench builds (runs/2026-12-24-ci-time.md) |
| Out-of-context timing | after the shell revision beam_unit reaches 140.4 MHz on beam_clk against 160 (107.0 before; one lane's weight pre-add placed far from its multiplier and the saturation of the rounded beam sum limit it, and three of six runs did not route), and long_term misses on one seed of three (166.2 MHz against 167); eth_unit and link_core meet (runs/2026-12-24-release-1.2.md, section 4). The other shell units meet their clocks at full size |
| Crossing bound with timing-driven rip-up | router2 does not time crossing paths, so a build can meet every clock and still fail a crossing bound (round 17, L seed 2, runs/2026-12-23-timing-rounds-16-19.md, section 4); none since |
| router2's own verdict | router2 ends without a failing arc on runs that then miss by up to 0.2 ns; only `flow/report.py` judges a run (specification, section 10.5) |
| Floorplan regions | HeAP cannot legalise region strips, and flow/regions.py is kept unused (runs/2026-12-21-floorplan.md) |
| I/O timing | no simulation checks setup and hold at the SDRAM IDDRX1F; the RGMII receive hold margin leaves out the RXC insertion delay |
| Clock uncertainty figures | the primary clock skew (0.300 ns) and the PLL jitter (0.100 ns, 0.025 UI below 100 MHz) are assumed, because no readable copy of the data sheet's tables gave them; the board's clock jitters are assumed too (specification, section 2.5). Hold between registers of one tile takes no skew, by the tile's shared clock branch, not by a figure |
| Full-length runs | not run on the revised shell: the three runs of the release run of commit 1ca2908 ended without results when the disk filled. The two-integration run has passed only in its 2-pulse form (832 datagrams equal to the model, 61 of 61 figures); its first readout ends 2.22 ms before the second integration's first window, so it shows a readout beside arriving samples but not beside a window being summed (runs/2026-12-24-two-integrations.md) |
| Planted-fault coverage | the link receivers' CLKDIVF divide is not read by the clock rate check |
| Cell facts | IDDRX2F bit order and DELAYF step direction agree with the vendor's simulation library; the copies of the high-speed I/O technical note that were read lack the pages that would confirm them. ECLKSYNCB STOP and the CLKDIVF and IDDRX2F resets are tied off, so no start-up sequence aligns the divided clock, which has not been checked (specification, section 4.2) |
| Link receiver size | about 1,900 LUTs each against the estimate of 900 |
| Release 1.2 | not made: the release run of commit 1ca2908 lost its coverage, netlist smoke, four-state and full-length steps when memory and then the disk ran out beside other work. With the record of L seed 2 the shell meets every clock with its uncertainty in every build, but acc_clk (the correlator) misses its 94.94 MHz on S seeds 3 and 4 and on L seed 1, the committed seed, so the release rule is met in S and missed in L (runs/2026-12-24-release-1.2.md, section 3) |
| Recording build's margin | of four unlocked builds of the revised shell only L seed 2 meets every clock with its uncertainty; the pulse unit's row reset and link 0's training control paths are the ones to pipeline if the shell is revised again |
| LINK_TAP during centring | shows the sweep count rather than each lane's tap for up to about 512 link_sclk cycles before lock, where the interface document names the DELAYF tap |
| Bitstreams | written by ecppack, never loaded on a board |

