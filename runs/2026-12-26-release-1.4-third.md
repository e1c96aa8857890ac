# Release 1.4, Third Run: Release Run of Commit eb0b2ab, Rule Not Met

Commit eb0b2ab is revision 1.4 with a life of 16 frame periods for each
stored frame: a frame store way is marked unusable at the 16th frame end of
its link after its store, so no frame stored 16 or more periods before a
read serves it (specification, section 5.1). Its usable flags moved into
16 x 1 tables of their own. The documents also state when a destination
write takes effect and that a reset while no run is armed is charged to no
integration. The shell has the digest 7166c114 (69,566 cells). Against
commit 2034874, the subject of the fourth timing round, only the frame store
changed in the RTL, besides a comment of the beamformer.

## 1 Release run

`make release` from a clean clone of commit eb0b2ab (tree.txt empty),
started at 01:15 UTC beside a CI run on a clean clone of the same commit
(passed, 3,549 s, 74 testbench runs), the out-of-context runs of the same
RTL (section 3), unlocked trial builds (run record Timing Round 6 Trials)
and, from 02:34, a CI run on a clean clone of commit d550d4c (passed,
3,876 s).

| Step | Result | Wall | Notes |
|------|--------|------|-------|
| synth-S | pass | 168 s | |
| synth-L | pass | 43 s | |
| locked-seeds | fail | 4,115 s | no candidate met every shell clock (section 2); L seed 2 and the seven locked builds on the stand-in record were stopped by hand |
| shell-check | pass | 19 s | 69,566 shell cells in S, L and a second identifier, digest 7166c114 equal to the specification's |
| fourstate | pass | 10,063 s | no x or z on a control output of S or L from the reset point (10.408 us), 54,898 output changes after it in each |
| fulllength-S | pass | 9,583 s | 416 datagrams, 0 bins differ, 58 of 58 figures; SDRAM update 3.474 ms against 3.496, readout 3.783 ms |
| fulllength-S-two | pass | 9,638 s | two integrations of one cycle, 832 datagrams, 0 bins differ, 61 of 61 figures; each readout ends 5.537 ms after its last window |
| fulllength-L | pass | 9,760 s | 384 datagrams, 0 bins differ, 64 of 64 figures; SDRAM update 3.207 ms against 3.227 |
| coverage | pass | 13,381 s | 70 runs passed, each with its coverage data; 3,751 of 3,882 RTL lines, 96.63 % against 90 % |
| netlist-smoke | not finished | | merged netlist of S: 416 datagrams, 0 bins differ (simulation 5,768 s after a Verilator build of 3,034 s); L had not finished at the stop |

The run shared the machine with the work listed above, and the netlist smoke
test of L could not end before the session's stop, so the release summary
was not written and that step's result on this RTL is not known.

## 2 Candidates

Unlocked, MHz as routed with the uncertainty of the specification, section
2.5, taken off after the slash. The rule needs beam_clk 126.05 MHz as
routed, link_sclk 134.93, sys_clk 131.58 and acc_clk 94.94.

| Candidate | beam_clk | link_sclk | sys_clk | acc_clk | hold | crossings |
|-----------|----------|-----------|---------|---------|------|-----------|
| L seed 2 | | | | | | strict legalisation not ended after 26 minutes (beside the other work), stopped by hand |
| S seed 1 | 119.16 / 113.74 | 136.18 to 153.73 / 129.15 to 144.82 | 123.23 / 117.44 | 114.55 / 107.44 | pass | pass |
| L seed 1 | | | | | | arc bound, 83 arcs failing at iteration 401 |
| S seed 2 | | | | | | arc bound, 43 arcs failing at iteration 401 |

`flow/pick_record.py` wrote "record: S-1 (no candidate meets every shell
clock)", and the seven locked builds on that stand-in were stopped by hand in
placement, since they could only show clocks that the record had already
missed.

L seed 2 stopped after the placement figures "system potential: 3553.235840
hpwl: 474013.625000" in "Strict legalising 60085 cells...", exactly as the
set a build of the run record Timing Round 6 Trials on the same RTL and seed,
which stayed there for 35 minutes. From commit d550d4c, `flow/bounded_route.sh`
stops such a build after 600 seconds of CPU time in that step.

S seed 1's worst paths, as in every routed S build of this RTL, start in the
frame store's way select:

    posedge $glbnet$shell.beam_clk: 8.39 ns, routing 6.92 ns, 6 logic steps
      from shell.link[1].receiver.core.store.entry_0_TRELLIS_FF_Q_2
      to   shell.link[1].receiver.core.store.rd_index_TRELLIS_FF_Q_8
    posedge $glbnet$sys_clk: 8.11 ns, routing 6.53 ns, 5 logic steps
      from shell.long_term.control.ready_without_push_TRELLIS_FF_Q
      to   shell.long_term.control.slot_kept_TRELLIS_FF_Q

    clock                                 period     worst  negative     below endpoints
    sys_clk                                8.000    -0.115         2        28     26252
    shell.beam_clk                         8.333    -0.059         4        24     38521

Placement of S seed 1: 2026-12-26-release-1.4-third-S-seed1-placement.png.

## 3 Out-of-context runs

`make ooc` on the same RTL (main at commit 91e2efb), one seed each, beside
the release run. The units run a third above their clocks.

| Unit | Clock | Fmax | Target |
|------|-------|------|--------|
| corr_bank, 4096 bins | acc_clk | 166.17 MHz | 120 |
| corr_bank, 4480 bins | acc_clk | 168.80 MHz | 120 |
| long_term | sys_clk | 166.33 MHz | 167 |
| eth_unit | sys_clk | 171.67 MHz | 167 |
| eth_unit | rgmii_rxc | 235.96 MHz | 167 |
| link_core | link_sclk | 172.92 MHz | 171 |
| link_core | beam_clk | 161.08 MHz | 160 |
| beam_unit | beam_clk | not routed | 160 |

beam_unit was placed (placer estimate 119.40 MHz on beam_clk) but router2
still had 1,439 wires overused at iteration 36 after about three hours beside
the release run, and it was stopped by hand, so this RTL has no routed
beam_unit figure. `flow/ooc_report.py` did not run, since one unit lacks its
report.

## 4 Not checked

No locked build was made, so lock-check, the rule's verdict per seed and the
locked builds' hold and crossing checks did not run on this RTL. The
candidates' hold and crossing checks ran only where the build was routed
(S seed 1).
