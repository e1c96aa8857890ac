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
    make fullsize VARIANT=S SEED=1 PNR_TARGETS=1  # the same with every clock constrained at its
                                    # Fmax needed (specification, section 10.5); not used by default
    make seeds                      # both variants on seeds 1 to 4 side by side, one table with the
                                    # release rule's verdict per variant (committed seed and one other)
    make locked-seeds               # the same with one shell: of the candidates L-2, L-1, L-3, L-4, S-1, S-2 the first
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
commit, and the history of each item is kept in runs/.

The RTL on main is revision 1.4. It adds to release 1.3 a 48-bit arm
epoch, so a late flag belongs to exactly one arm, and a frame store of two
ways a slot with way ages, usable flags, a take-up that a failed frame does
not end and a life of 16 frame periods for each stored frame (specification,
section 5.1), and rounds of timing changes at the paths that the layouts
named. The last round (commit 759f7d2) clears only the beamformer readout's
active flag on its reset, reads the pulse unit's window test and idle flags
from registers, and takes the register read's index to each leaf in three
hops; it follows commit da2378d, the correlator sequencer's registered window
end. Release 1.4 is not made, and no layout of main's RTL meets the release
rule. The release run of commit 8e810bd (runs/2026-12-26-release-1.4-fourth.md)
found one recording build, S seed 1, but no locked build finished in mode
route and the builds in mode place missed. The unlocked trial builds of
commits da2378d and 759f7d2 (runs/2026-12-26-timing-round-7.md) missed on
every L seed: L seeds 1 and 3 of commit 759f7d2 stop in the placer's strict
legalisation, L seeds 2 and 4 missed or stopped at the arc bound, and one S
build (S seed 1 of commit da2378d with relocation) met every clock.

Release 1.3 (commit edf51a5) is the last release that meets the release
rule, on an RTL without the repairs of revision 1.4. Figures below name their
commit or run; those that name release 1.3 come from commit edf51a5. Commit
3e95621 makes the seed recipe build a run in mode place when a build with
shell nets given back ends without a stall or a result (the nextpnr
assertion of the fourth release run), and commit 34e9fcb adds
`flow/relocate.py`, which moves pass-on flip-flops after placement when
`RELOCATE=flow/relocate.py` is given (specification, section 8.2; off by
default, commit 1401efe), and makes the four L seeds the first recording
candidates of `make locked-seeds`. CI on a clean clone of commit 1401efe
passed (3,476 s). The commits after 1401efe change the run records and
this file.

### Releases

Each release is named by its commit and its release record.

| Release | Commit | Variant S | Record | State |
|---------|--------|-----------|--------|-------|
| 1.0 | 3ec21b7 (RTL of ed7436f), seeds with the record of L seed 1 as in f267e94 | 192 gates | runs/2026-12-23-release.md | every release check passed |
| 1.1 | c8a20c9 (RTL of 951de0b), seeds with the record of L seed 1 | 208 gates | runs/2026-12-23-release-1.1.md | every release check passed (`make release` on a clean clone) |
| 1.2 | 1ca2908 (RTL of 9a1847d), revised shell, clock uncertainty in every verdict | 208 gates | runs/2026-12-24-release-1.2.md | not made: the release run ended without results in coverage, netlist smoke, four-state and the full-length runs (memory and disk exhausted beside other work), and its seeds used a record that misses two clocks with their uncertainty |
| 1.3 | edf51a5, repairs of the late arm, header fields, frame store, link status, rule 12, DQ enable and request ring; correlator acc_clk stages; record chosen among four candidates | 208 gates | runs/2026-12-25-release-1.3.md | every release check passed (`make release` on a clean clone); the release rule met in S on seeds 1, 3 and 4 and in L on seeds 1 to 4 |
| 1.4 | 5b713bd, 48-bit arm epoch, two-way frame store with usable flags and way ages, take-up through a failed frame | 208 gates | runs/2026-12-25-release-1.4.md | not made: none of the four candidate recording builds met every shell clock (L seed 2 and S seed 1 missed beam_clk, link_sclk and sys_clk; L seed 1 and S seed 2 stopped in routing), so no locked build exists; the full-length runs passed on it, and coverage, netlist smoke and four-state did not finish before the record was written |
| 1.4, second run | 4b3e185, revision 1.4 with three rounds of timing changes | 208 gates | runs/2026-12-25-release-1.4-second.md | not made: all four candidates were routed and all missed beam_clk (119.50 to 121.58 MHz), so no locked build exists; every other step passed on it: shell check, coverage (96.72 %), netlist smoke, four-state and the three full-length runs (0 bins differ) |
| 1.4, third run | eb0b2ab, revision 1.4 with the 16-frame life of a stored frame | 208 gates | runs/2026-12-26-release-1.4-third.md | not made: S seed 1 missed beam_clk (119.16 MHz) and sys_clk, L seed 1 and S seed 2 stopped at the arc bound and L seed 2 in the placer's strict legalisation, so no locked build exists; shell check, four-state, coverage (96.63 %) and the three full-length runs passed (0 bins differ), the netlist smoke test passed in S, and that of L did not finish before the stop |
| 1.4, fourth run | 8e810bd, revision 1.4 with the frame store's way select in two stages | 208 gates | runs/2026-12-26-release-1.4-fourth.md | not made: S seed 1 met every clock and was recorded, but no locked build finished in mode route (S seeds 2 to 4 stopped on a nextpnr assertion after a stall, L seeds 1 to 4 diverged and were stopped); in mode place, built by hand, S seeds 2 to 4 missed beam_clk and L did not converge; shell check, four-state (run again after a stop for memory), coverage, the three full-length runs (0 bins differ) and the netlist smoke test (S in the run, L in a separate run) passed |

### What is met

| Item | Figure | Evidence |
|------|--------|----------|
| Interface, specification, review table | the register map, protocol, causes and resets settled so that the board can be verified from the interface document (block sizes, clamped ranges, ACCESS on read-only blocks, the request ring's 1024 words, cause charging, STATUS bit 0, INTEGRATION and BAD_CAUSES timing, LEDs); earlier reviews R20 to R23 fixed | doc/ |
| Clock uncertainty in the verdicts | setup (skew 0.300 ns plus jitter), hold (0.300 ns between tiles, from the earliest database and pip figures) and crossing bounds less 0.60 ns, each rule seen to fail on stand-in figures or a small design | `flow/report.py`, `flow/check_hold.py`, `flow/check_crossings.py`; specification, sections 2.5 and 10.5 |
| Shell digest | main's shell: 70,021 cells, digest 2a094974 stated in the specification and compared by `make shell-check` in S, L and a second identifier; no build has recorded it. The shell of commit 8e810bd (69,908 cells, digest 44e37da1) was recorded from S seed 1 in its release run, but no locked build met the rule with it. Release 1.3's closed shell: 63,633 cells, digest 3ab65fce | `make shell-check` (CI), commit 759f7d2; the release run of commit 8e810bd; release 1.3 |
| Release rule on release 1.3 | on RTL edf51a5, without the repairs of revision 1.4: of the candidates L seed 2, S seed 1, L seed 1 and S seed 2, L seed 2 and S seed 1 met every clock with its uncertainty and L seed 2 was recorded; the rule met in S on seeds 1, 3 and 4 and in L on seeds 1 to 4, hold and crossings on all eight | `make locked-seeds`, runs/2026-12-25-release-1.3.md, section 2 |
| Bit-exact model | 126 unit tests pass, among them the width bounds, datagram 415 at 208 gates, rule 12, the dropped first cycle, the per-integration header fields, the stop action, the two-way frame store (take-up, way ages, usable flags, equal-index clear, the 16-frame life of a stored frame) and the charge of a reset while no run is armed; the way age, equal-index, frame life and unarmed-reset tests each seen to fail with their rule taken out of the model | `make model-test` |
| Murphi models | each catches its planted faults | `make model`, runs/model-checking.md |
| Unit testbenches | every RTL unit, with the bank at 4480 bins, windows of 224 gates and 416 datagrams each seen to fail on a planted fault; the request ring held at 1014 to 1024 words (fails on the equality full test), rule 12 in all long-term scenarios; the frame store alone (tb_link_store: take-ups 3, 8 and 9 frame ends after a store, a failed frame during a take-up, the equal-index clear, and a stored frame found 15 frame ends after its store and not at 16, also across failed and refused frames and over stretches of 30 to 60 frames 17 to 23 periods ahead), seen to fail without the way ages, without the clear and without the 16-end life | `make unit-test`, CI on a clean clone of commit eb0b2ab; the link receiver and beam unit tests, whose benches follow the read latency of four cycles, again on the tree of commit 8e810bd; the beam unit tests (13 runs, 21 mutants, 14 planted faults) and the Ethernet unit tests on the tree of commit 759f7d2 |
| Top-level testbench, both variants, bit by bit | 36 cases in S at 208 gates and in L (two of them in one variant each), smoke in both link forms, 74 runs, each equal to the model in every bin and header field, no listed misses; the cases arms_in_reset, restart_new_arm, link_take_up, link_take_up_crc and link_moved_failed each failed on the RTL before its repair (runs/2026-12-25-release-1.4.md, section 3), and link_moved_ahead, link_moved_failed and link_take_up_near on the frame store without the 16-frame life (LINK_MISSING grew by 17 + r rather than L + 1 or L + 2, element power and bins took moved frames) | CI on clean clones of commits a3fcb8d (main's RTL, 74 passed) and bac5e26 (RTL of 8e810bd, 74 passed), eb0b2ab (74 passed, 3,549 s) and d550d4c; `make tb` on the trees of commits 759f7d2 (main's RTL, 74 passed, 4,780 s), 8e810bd (74 passed, 3,619 s) and da2378d (74 passed, 6,297 s), not clean clones |
| Serial and word-level link inputs agree | smoke in S and L gives the same replies, results and link events byte for byte in both forms | `make tb` (tests/top/link_models.txt, specification, section 10.9) |
| Compare checks seen to fail | pulse unit window, arm and restart checks (runs/2026-12-23-release.md, section 5), sequencer window compare (runs/2026-12-23-s208.md, section 2), and the revision checks on faults planted in the changed logic of the shell: link training 12 of 12, Ethernet unit and Gray-pointer FIFO 17 of 17 (20 mutant runs), beamformer pipeline 21 of 21, long-term control and readout 24 of 24, each caught by its named check (specification, section 10.1); the pulse unit's act flags check, seen to fail with the late flag left unset (runs/2026-12-25-release-1.4.md, section 4); the pulse unit's event word check, the beamformer's weight switch check and its saturation flag check, each seen to fail on a planted fault (runs/2026-12-25-release-1.4-second.md, sections 1 and 3; commit messages of 4b3e185 and 2034874); the beamformer readout's empty-pipeline check at the end of its reset, the pulse unit's registered window test check and its window check with TRIGGER_WAIT skipped, each seen to fail on a planted fault (runs/2026-12-26-timing-round-7.md, section 3) | `make -C tests/unit/link test`, `eth`, `beam`, `lta` |
| Clock rates | PLL dividers agree with the clock plan, constraints and pin plan, twelve altered copies fail | `make pins` |
| Lint | Verilator -Wall and slang, both variants; every reStructuredText document parses with docutils without a message | `make lint` |
| Synthesis and packing | S 159 of 208 DP16KD and 81 of 156 multipliers, L 153 and 90; S 44,709 of 83,640 TRELLIS_COMB cells and 57,513 flip-flops placed, L 45,694 and 58,970 (commit 759f7d2, S seed 1 and L seed 4 trial builds) | `make pack`; runs/2026-12-26-timing-round-7.md |
| Bank and sequencer growth from 192 to 208 gates | bank LUT4 1.6 %, flip-flops 6.0 %, sequencer 1.8 % and 0 %, dump 0.3 % and 0 % (RAMs 12.5 %, below) | `make growth`, specification, section 9.2 |
| SDRAM update against the dead time | S: 416 rows updated in 3.474 ms against the line of 3.496 ms, 4.28 ms inside the dead time of 7.76 ms; L: 3.207 ms against 3.227 | `make fulllength`, commits 5b713bd, 4b3e185, eb0b2ab and 8e810bd (runs/2026-12-25-release-1.4.md, runs/2026-12-25-release-1.4-second.md, runs/2026-12-26-release-1.4-third.md and runs/2026-12-26-release-1.4-fourth.md, section 1 of each), the same as release 1.3 |
| Full-length rate runs | S at 208 gates: 1,294.1 ms of board time, 416 datagrams equal to the model in every bin, 58 of 58 rate figures, readout in 3.783 ms; S as two integrations: 832 datagrams, 61 of 61; L: 1,292.6 ms, 384 datagrams, 0 bins differ, 64 of 64 | `make fulllength`, commits 5b713bd, 4b3e185, eb0b2ab and 8e810bd (runs/2026-12-25-release-1.4.md, runs/2026-12-25-release-1.4-second.md, runs/2026-12-26-release-1.4-third.md and runs/2026-12-26-release-1.4-fourth.md, section 1 of each), the same figures as release 1.3 |
| Line coverage | 3,755 of 3,886 RTL lines, 96.63 % against 90 %, with all 70 runs in S at 208 gates and L equal to the model | `make coverage`, commit 8e810bd (runs/2026-12-26-release-1.4-fourth.md, section 1) |
| Netlist smoke test | S at 208 gates: 416 datagrams, L: 384, equal to the model in every bin on the merged netlists | `make netlist-smoke`, commit 8e810bd (S in its release run, L in a separate run of `make -C tests/netlist VARIANTS=L` from the same clone; runs/2026-12-26-release-1.4-fourth.md, section 1), commit 4b3e185 (runs/2026-12-25-release-1.4-second.md, section 1) and release 1.3 |
| Four-state run | no x or z on a control output of S at 208 gates or of L from the reset point (10.408 us) to 230 us | `make fourstate`, commits 5b713bd, 4b3e185, eb0b2ab and 8e810bd (runs/2026-12-25-release-1.4.md, runs/2026-12-25-release-1.4-second.md, runs/2026-12-26-release-1.4-third.md and runs/2026-12-26-release-1.4-fourth.md, section 1 of each; on 8e810bd run again after a stop for memory) and release 1.3 |
| Planted faults in CI | 5 of 5 caught | `make faults` |
| I/O timing budgets | all positive on assumed external figures; the SDRAM DQ output enables rise one clock before the first write beat, so their net has 9.57 ns for its route (section 4.4) | specification, sections 4.1 to 4.5 |

### What is open (known issues)

| Issue | State |
|-------|-------|
| Release rule on revision 1.4 | not met. Release run of commit 8e810bd (runs/2026-12-26-release-1.4-fourth.md): S seed 1 met every clock with its uncertainty (beam_clk 130.58 MHz, link_sclk 137.14 to 154.42, sys_clk 135.56, acc_clk 105.60) and was recorded; L seed 1 missed beam_clk (121.26), link_sclk 2 (128.42), sys_clk (130.14) and acc_clk (91.52), S seed 2 missed beam_clk, link_sclk 2 and sys_clk, and L seed 2 stopped at the arc bound. In mode route S seeds 2 to 4 stalled and, built again with the nets near the stall given back, stopped on a nextpnr assertion; the four L builds diverged (10,462 to 12,358 wires overused) and were stopped by hand; in mode place S seeds 2 to 4 missed beam_clk (122.84 to 124.33 MHz) and L diverged again. Main's RTL (commit 759f7d2) is not laid out under the rule. Its unlocked trial builds (runs/2026-12-26-timing-round-7.md, section 3) missed: S seeds 1 and 2 with and without relocation missed sys_clk (126.39 to 131.01 MHz) and link_sclk 1 or 3, L seed 4 missed link_sclk 1, sys_clk and acc_clk, L seed 2 stopped at the arc bound and L seeds 1 and 3 in placement. On commit da2378d one S build with relocation met every clock (S seed 1: beam_clk 134.46, link_sclk 135.35 to 162.71, sys_clk 135.01, acc_clk 109.51) and no L build did. What limits it: no L build of revision 1.4 has met every clock unlocked, so no L candidate records a shell, and an S record leaves the L correlator, with six lag lanes, too little routing room; the placer stall (below) on L seeds 1 and 3; beam_clk, sys_clk and link_sclk each vary by 10 to 15 MHz between seeds and builds of one RTL, with worst paths that are single nets of 5 to 7.6 ns from reset copies whose loads span 50 to 60 tiles (the pulse unit's and the link control's), the register read's index copies and the beamformer's word valid flag, or four to seven LUT levels in the long-term control and the link frame store. Earlier: the release runs of commits 5b713bd, 4b3e185 and eb0b2ab found no recording build, and seven timing rounds moved the worst beam_clk path from one place to another (runs/2026-12-25-release-1.4.md, runs/2026-12-25-release-1.4-second.md, runs/2026-12-26-release-1.4-third.md, runs/2026-12-26-timing-round-6.md, runs/2026-12-26-timing-round-7.md). With every clock constrained at its Fmax needed (`make fullsize PNR_TARGETS=1`), S seed 1 of commit eb0b2ab routed to beam_clk 125.55 MHz against 119.16 unconstrained, but that of commit 8e810bd to 127.15 against 130.58, and no L build so constrained routed |
| Bank RAM growth | the banks grow from 16 to 18 block RAMs (12.5 %) against the requirement's tenth, because 26,624 bins in six banks need more than 8 x 512 in one; recorded as a departure (specification, section 9.2) |
| Rule 19 | the long-term accumulator charges a beam_clk or acc_clk reset when the synchronized reset reaches sys_clk, a few cycles before the dump crossing's read side is flushed, rather than when the crossing drops ready; recorded as a departure (specification, section 5.6) |
| CI time | CI on clean clones with an empty HOME passed in 3,476 s on commit 1401efe (main's RTL and flow, 74 testbench runs) beside two out-of-context runs, in 3,507 s on commit a3fcb8d (RTL with the sequencer change) and in 3,536 s on commit bac5e26 (RTL of 8e810bd), side by side beside two unlocked builds, in 3,549 s on commit eb0b2ab beside its release run and the out-of-context runs, in 3,876 s on commit d550d4c beside the release run and two unlocked builds, in 2,248 s on commit 68c0442 (documents after 2034874), in 3,306 s on commit 2034874 beside the release run's simulations and four unlocked builds, in 3,754 s on commit 5a68acf and in 6,308 s on commit 5b713bd (21 minutes of it paused by hand), both beside the release run, and in 3,902 s on commit 054a8ee, against the aim of twenty minutes; 1,697 s on commit 469f3fd on a quieter machine. The 60 testbench runs measured in runs/2026-12-24-ci-time.md needed over 20,000 s of CPU time, about half of it Verilator re-evaluating clock and reset triggers; the 74 runs of main's revision were not measured |
| Out-of-context timing | `make -f flow/ooc.mk ooc` on the RTL of commit 759f7d2 (main's RTL), one seed each, without relocation: long_term 166.3 MHz against 167 (missed, the control's header compare), eth_unit 181.3 on sys_clk against 167 and 263.6 on rgmii_rxc, link_core 181.8 on link_sclk against 171 and 173.1 on beam_clk against 160, the banks 166.2 and 168.8 against 120; beam_unit's routing had not converged after 90 minutes (some 5,300 wires overused at router2 iteration 15, and 4,750 at iteration 20 with relocation), so it has no figure on this RTL. On intermediate trees with a second lane product register, which was taken back, beam_unit reached 146.9, 127.4 and 155.4 MHz on seeds 1, 1 and 2 (runs/2026-12-26-timing-round-7.md, section 5). On commit 8e810bd beam_unit reached 137.91 against 160, below the 140.4 of release 1.3. beam_unit and long_term miss their targets of a third above their clocks. The full-size builds, not these, decide the release rule |
| Crossing bound with timing-driven rip-up | router2 does not time crossing paths, so a build can meet every clock and still fail a crossing bound (round 17, L seed 2, runs/2026-12-23-timing-rounds-16-19.md, section 4); none since |
| Registers far from their loads | the placer leaves some single registers 60 to 90 columns from their loads or their driver: the heads and last hops of reset copies (rtl/cdc/reset_fanout.sv: beamformer, pulse unit, link control and frame store resets), the register read's index copies, the beam base clear copy and the beamformer's word valid flag, so one net takes 4.4 to 7.6 ns. `flow/relocate.py` (RELOCATE=flow/relocate.py, off by default) moves 1,500 to 2,900 such pass-on flip-flops per build to halve their reach; on paired builds it raised some clocks and lowered others (runs/2026-12-26-timing-round-7.md, sections 2 and 3), and a reset copy whose loads span 50 to 60 tiles stays long. It does not move a flip-flop with logic behind it, such as a lane's product register (out of context, one crossed 35 columns in 6.67 ns) |
| Arc bound leaves no report | a build stopped by ARC_ITER_LIMIT has no timing report, so its failing arcs are not known; its summary lists the placer's estimates, which are not results |
| Mode route after a stall | in the release run of commit 8e810bd the three S builds made again in mode route with the shell nets near their stalled tiles given back (474 to 996 nets) stopped on a nextpnr assertion, "w2n_entry == nullptr" (ecp5/arch.h, line 807), at router2's iteration 60 to 70; the cause is not known. From commit 3e95621 the seed recipe builds such a run in mode place at once and writes the make status to route_stalled.txt (flow check with a stand-in build, seen to fail with the recipe before); no release run has used it yet (specification, section 8.3) |
| Placer stall | the static placer's strict legalisation does not end on some builds: L seed 2 of commit eb0b2ab, L seed 1 of a timing round 6 set, L seed 1 of commit da2378d (twice) and L seeds 1 and 3 of commit 759f7d2 (main's RTL), and with a second fabric register for each lane product every build of both variants (that change was taken back). L seed 1 of commit 759f7d2 stayed in the legalisation for eight minutes, when it was stopped, with the region boxes of `flow/reset_regions.py` left out and with them doubled, so the boxes alone are not the cause; built with the HeAP placer, L seeds 1 and 3 stopped on a synchronizer copy held in its box (HeAP did not legalise the boxes). The cell that the static placer cannot place is not reported. `flow/bounded_route.sh` stops such a build after 600 s of CPU time in that step (PLACE_CPU_LIMIT) and the build counts as missed, so L seed 1, the committed seed, can only meet the rule as a locked build (runs/2026-12-26-timing-round-7.md, section 4) |
| router2's own verdict | router2 ends without a failing arc on runs that then miss by up to 0.2 ns; only `flow/report.py` judges a run (specification, section 10.5) |
| Floorplan regions | HeAP cannot legalise region strips, and flow/regions.py is kept unused (runs/2026-12-21-floorplan.md) |
| I/O timing | no simulation checks setup and hold at the SDRAM IDDRX1F; the RGMII receive hold margin leaves out the RXC insertion delay. The DQ output enable net is still not timed by nextpnr; its budget is 9.57 ns of route. The SDRAM model checks the enables a clock ahead of each WRITE in RTL simulation only, not on the netlist |
| Clock uncertainty figures | the primary clock skew (0.300 ns) and the PLL jitter (0.100 ns, 0.025 UI below 100 MHz) are assumed, because no readable copy of the data sheet's tables gave them; the board's clock jitters are assumed too (specification, section 2.5). Hold between registers of one tile takes no skew, by the tile's shared clock branch, not by a figure |
| Frame identity by index | a frame that passes its CRCs is taken for the sample that its index names if it was stored fewer than 16 frame periods before that sample's read, so a link whose index runs ahead by up to about 8 periods plus its latency in periods is used with its samples shifted, as with a store of one way; a frame that carries an index 16 or more periods ahead is never used (specification, section 5.1) |
| Equal-index clear at the ports | no top-level case shows a stored frame clearing the other way's frame of the same index, because moved frames 16 or more periods ahead now expire first; the model's unit test (offset 5) and tb_link_store show it |
| Frame store order in the model | the model refuses a case in which a frame is written in periods m + 2 to m + 7 into a slot whose read for sample m at m + 8 its write can change, because it does not predict the order of that write and read; the cases keep clear of such timings, so none shows that order |
| Two-integration run | the readout of the first integration ends 2.223 ms before the second integration's first window, so the run shows a readout beside arriving samples but not beside a window being summed (release 1.3) |
| Header case timing | header_weights shows a wrong weight buffer only while the readout of integration 0 still runs when integration 1's first header arrives (about 1,000 samples of margin in L) |
| Planted-fault coverage | the link receivers' CLKDIVF divide is not read by the clock rate check |
| Cell facts | IDDRX2F bit order and DELAYF step direction agree with the vendor's simulation library; the copies of the high-speed I/O technical note that were read lack the pages that would confirm them. ECLKSYNCB STOP and the CLKDIVF and IDDRX2F resets are tied off, so no start-up sequence aligns the divided clock, which has not been checked (specification, section 4.2) |
| Link receiver size | link_core alone packs to 2,637 LUT4s and 1,632 flip-flops with two block RAMs (commit 5b713bd, `make -C tests/unit/link timing`), against the estimate of 900 LUTs and about 1,900 before the frame store had two ways, way ages and index copies |
| LINK_TAP during centring | shows the sweep count rather than each lane's tap for up to about 512 link_sclk cycles before lock, where the interface document names the DELAYF tap |
| Bitstreams | written by ecppack, never loaded on a board |
