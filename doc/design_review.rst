========================================
Tarpon ISR Correlator: Design Review
========================================

1 Findings
==========

The architecture was reviewed against the customer's requirements before the
design work began. Each finding was shown with a failing case worked through
the design step by step, and the Tarpon ISR Correlator Specification carries
each fix. R1 to R9 come from that review, R10 to R14 from a second reading of
the design, and R15 to R19 were found while the specification was written.
R20 to R22 come from the review of the 208-gate change of variant S, and R23
onwards from the review of the shell timing revision. A finding is serious
where results could be wrong under a clean header or where closure could
reopen, and minor otherwise. The last column names a test or run
only where it exists, and a test still to be written is marked planned.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The receivers zero their sample index at each PPS. A second holds 100
       pulses, which is not a multiple of a 32- or 64-pulse code cycle, so
       pulse 100 is taken as pulse 0 and signed with the wrong code row. A
       window that starts at index 1,996,400 loses its gates past the second,
       and the read of sample n - 8 wraps after the PPS.
     - serious
     - Sample time is a 48-bit count, the second times 2,000,000 plus the
       index, and all sums and comparisons of time use it.
     - testbench case pps_cross (S and L), model test
       test_windows_cross_seconds
   * - R2
     - A lost pulse-0 trigger, or one that coincides with the arming PPS, turns
       pulse 1 into pulse 0. Every later pulse is on period, so the code table
       is shifted by one row under clean headers.
     - serious
     - Pulse 0 is expected at ARM_SECOND x 2,000,000 + ARM_OFFSET and pulse p
       at that time plus p P. A trigger outside its tolerance marks the
       integration bad.
     - testbench case trigger_faults, model tests test_missing_pulse_zero and
       test_index_from_time
   * - R3
     - A trigger timed from the reference lands on a sample boundary. The PPS
       and trigger synchronizers each take 2 or 3 cycles, so the trigger falls
       in sample i - 1 or i, and gate 0 moves by 500 ns between resets and
       relocks.
     - serious
     - Triggers are timestamped in beam_clk cycles from the PPS with their
       phase reported, and PRESCALER_PHASE (30 after configuration) puts them
       in mid-period.
     - testbench cases trigger_faults and gate_zero_alignment, model test
       test_pps_edge_is_mid_period_at_phase_27
   * - R4
     - The weight select lived in beam_clk. A reference loss reset it to
       buffer 0 while buffer 1 was live and buffer 0 half rewritten, so the
       beamformer resumed on mixed weights and the host went on writing the
       live buffer.
     - serious
     - The select is held in sys_clk and taken by beam_clk at each cycle
       boundary and on leaving reset. A swap pending across the reset
       completes when beam_clk leaves reset and is reported.
     - testbench case weights_beam_reset, beam unit testbench cases swap and
       reset
   * - R5
     - An acc_clk reset alone in mid-dump zeroes the write pointer of the
       acc-to-sys FIFO while its read pointer stays at 16. sys_clk reads 16
       stale words and adds them twice, and each later dump is offset under a
       clean header.
     - serious
     - A reset of either side resets both sides of each crossing FIFO. Dumps
       begin with headers holding integration and cycle numbers, and a cut-off
       dump or a domain reset marks the integration bad.
     - testbench cases domain_reset, dump_cut_off and first_cycle_domains,
       correlator unit case reset, Murphi planted fault
       handover_uncoupled_reset
   * - R6
     - After the 208-gate change a residue-0 bank holds 4480 bins and needs 18
       RAMs, 108 in all, while rows 70 and 82 hold only 104 sites before the
       lower links' frame stores. The banks also grow by 12.5 % in RAMs against
       the requirement's tenth.
     - serious
     - Two banks on each of rows 46, 70 and 82 from the first release, the
       delay lines on row 46, and the pipeline depth set by the path from row
       58 to row 82. The 12.5 % RAM growth is recorded beside the 8.3 % growth
       in bins.
     - correlator unit test bank (4480 bins), full-size builds of S at 208
       gates (155 block RAMs, rows Y22 to Y82 holding 36, 43, 38 and 38)
   * - R7
     - The shell was placed afresh for each variant, and its netlist changed
       with the variant (bin count, datagram count, identifier). The 208-gate
       rebuild then moves the shell and reopens its closure.
     - serious
     - The shell is synthesized alone into one netlist for both variants, and
       variant values enter it as registered inputs from the correlator. Its
       closed layout is carried into later builds.
     - shell netlist comparison of S and L (make shell-check), full-size
       builds of L on seeds 1 and 2 and S on seeds 2 and 3 with the shell
       placement locked to a record of S on seed 1 and checked by make
       lock-check (run record Shell Lock at Full Size, section 5). The record
       is of a shell that has not met beam_clk or sys_clk.
   * - R8
     - Element samples are not saturated, so (-32768 - j32768) times
       (-32768 - j32768) gives a product part of 2^31, which wraps a 32-bit
       product register.
     - minor
     - The beamformer product path is 33 bits wide, and the bound is stated as
       at most 2^31.
     - model test test_r8_full_scale_negative, beam unit vectors
   * - R9
     - synth_ecp5 maps multipliers to MULT18X18D, which the installed Yosys
       library has only as a black box, so the netlist smoke test cannot
       elaborate.
     - minor
     - The project writes its own MULT18X18D simulation model with its other
       cell models.
     - cell unit test mult, netlist smoke test
   * - R10
     - The forwarded clock of link 1 stops in mid-cycle. The link domain
       freezes with locked high, so nothing in it can declare the loss, and the
       beamformer keeps the link included while its frame store stops filling.
       A link that loses single frames below the error limit stays locked, and
       the architecture gave no action for a stored time that does not match.
     - serious
     - Each stored-time mismatch at the beamformer is a missing frame, with
       the link's elements zeroed and the integration marked bad. The clock
       monitor detects a stopped link_sclk from osc_clk, holds the link domain
       in reset and declares the link lost. Requests to that link's block are
       answered NOCLOCK at once.
     - testbench cases link_burst and link_clock_stop (it fails in S with a
       clock monitor that never declares the clock absent)
   * - R11
     - With a tolerance of 4, each trigger comes one period plus 3 samples
       after the previous one. Counted from the previous trigger, each is
       accepted and gate 0 drifts by 3 samples a pulse. An extra trigger 0.6 P
       after pulse p rounds to p + 1 and opens a window signed with row p + 1,
       and the real pulse p + 1 gets the same index.
     - serious
     - The pulse index comes from the time since the armed pulse-0 time, never
       from the previous trigger. A trigger outside its window marks the
       integration bad, starts no gates and updates no index.
     - testbench case trigger_faults, model tests test_interference and
       test_tolerance_edges, beam unit case interference
   * - R12
     - A sys_clk reset alone clears the registers of that domain. With the
       weight select, second count, D and prescaler phase among them, the next
       boundary takes buffer 0 while buffer 1 is live, sample time restarts at
       second 0, and gate 0 moves to the default delay and phase.
     - serious
     - These and all other configuration values live in registers that only
       device configuration clears. Each domain reloads its copy before it
       resumes, and gate 0 stays on the same sample.
     - testbench cases weights_swap and sys_reset_config (it fails in S on
       the GATE_DELAY read-back when a sys_clk reset clears that register),
       model test test_swap_survives_sys_reset
   * - R13
     - An integration is sent as 384 UDP datagrams. When one is lost or two
       arrive swapped, a host that places bins in arrival order moves 64 bins
       to the place of others under a clean header.
     - serious
     - Each datagram carries its index and the number of its first bin, so a
       host places bins by number and detects a lost or reordered datagram.
     - testbench case host_faults, model tests test_lost_and_reordered and
       test_compare_finds_lost_and_reordered_datagrams
   * - R14
     - With only the placement carried over, the 208-gate rebuild routes the
       shell again beside the grown correlator region. A shell path that met
       timing at closure, such as a link capture or the SDRAM pins, can then
       fail, and shell closure reopens.
     - serious
     - The shell's placement is carried into each build from a lock record,
       and in mode route of flow/shell_lock.py its routing too, all but the
       shell nets into LUTs that also take an outside net or a constant and
       the wires around sinks that the bound shell would shut. make
       lock-check lists those nets and fails when any other shell net or cell
       differs from the record. Mode route is the default of make
       locked-seeds. A router run that still has an overused wire at
       iteration 300 is stopped and the build is made again with the shell
       placed only, which leaves that build's shell routing open
       (specification, section 8.3).
     - shell lock unit tests (make -C tests/unit/lock test and strength),
       router bound check (make -C tests/unit/flow bounded-route), make
       locked-seeds in mode route (specification, section 8.3)
   * - R15
     - A sys_clk reset ends while pps_in is still high, 40 us into a 100 us
       PPS pulse. The PPS synchronizer and edge register restart at 0, so the
       high level is taken as a new edge and SECOND_COUNT advances twice. A
       simulation of the shell gave a second count of 2 after one PPS. After
       the next PPS the beam time base loads that second, n jumps 2,000,000
       ahead, 100 pulses are declared missing and the index moves on by 100.
       Code rows then shift by 100 mod C (4 for C = 32, 36 for C = 64) in all
       later integrations, under clean headers.
     - serious
     - The sys_clk PPS synchronizer and edge register leave reset high, as if
       PPS were high, so a PPS level that is still high when the reset ends is
       not taken as an edge.
     - testbench case sys_reset_during_pps (with the synchronizer reset to 0
       it fails in S: SECOND_COUNT 3 against 2, two pulses declared missing)
   * - R16
     - A beam_clk reset ends while pps_in is still high. The edge register
       leaves reset at 0, so the time base takes the level as a PPS edge,
       restarts the index at the end of the reset and resumes 8 us later with n
       behind the true time. A simulation of the shell counted two beam_clk PPS
       edges for one real edge. Each frame then mismatches and all elements are
       zero until the next PPS, which raises cause 7. The data are marked bad,
       but up to a second of cycles is lost.
     - minor
     - The PPS synchronizer and edge register leave reset as if PPS were high,
       in beam_clk and in sys_clk, so the time base waits for the next real
       edge; the beam_clk trigger detector follows the same rule. Fixed in the
       RTL.
     - testbench case beam_reset_pps (it fails on the RTL before the fix:
       24,574 bins of 2 integrations differ in S)
   * - R17
     - C = 1 and N = 1. Link 2 is lost in integration 0 and relocks during
       integration 1, and is included again at the trigger of integration 1.
       That integration has link 2 in each sample of its window, yet it is sent
       bad with cause bit 2, because the periods before the boundary raise the
       exclusion cause and causes between cycles are charged to the next cycle.
       The model gave causes 0004 for both integrations in this case. The same
       charge marks the first cycle when a link is not yet included between
       the arm and the first boundary.
     - minor
     - A link cause counts only for sample periods inside a receive window of
       the integration's own pulses (Tarpon ISR Correlator Interface Document,
       section 5). The sequencer takes link bits only from records in a window
       that its cycle owns, and the model follows the same rule. Fixed in the
       RTL.
     - testbench case link_rejoin (it fails on the RTL before the fix with
       causes 000C and 0007 against 0004 and 0000, in S and L, while every
       bin matches), model tests test_link_causes, correlator unit case basic
   * - R18
     - The shell synthesis takes the commit as BUILD_ID, which becomes
       constant logic behind the ID_BUILD register. Two builds of the same
       design from different commits, such as the 208-gate change, give
       different shell netlists, so the locked shell of R7 and R14 cannot be
       checked unchanged.
     - serious
     - The build identifier enters the shell as constant inputs from the top
       level, set when the two netlists are merged, so the shell netlist no
       longer depends on the commit.
     - shell netlist comparison across two build identifiers (make
       shell-check), and the digest of the lock record compared with the
       shell netlist by make lock-check
   * - R19
     - The host sets SECOND_COUNT to Unix time, 1,829,000,000. The 48-bit
       sample time wraps when second x 2,000,000 passes 13 x 2^48, during
       second 1,829,587,348. After the wrap n is far below E(p), so no pulse is
       declared missing, each trigger is extra, and the integration in progress
       does not close until the host arms again.
     - minor
     - SECOND_COUNT and ARM_SECOND stay below 140,737,488 (2^48 / 2,000,000),
       counted from a recent epoch chosen by the host. The register bridge
       refuses a write at or above the limit with status REFUSED and leaves
       the register unchanged. A count that reaches the limit at a PPS
       restarts at 0 and stops the correlator. The rule is stated in the
       Tarpon ISR Correlator Interface Document, section 3.2.
     - eth unit testbench case second limit, model tests
       test_second_count_limit, test_writes_at_the_limit_refused and
       test_cases_keep_below_the_limit
   * - R20
     - At 4480 bins each column of a bank holds nine RAMs. The ninth opened a
       third merge group, whose 72-bit register only delayed one RAM's output,
       so the bank grew from 1240 to 1386 flip-flops (11.8 %) against the
       requirement's tenth, although only its own output register follows
       from the RAM count.
     - minor
     - The ninth RAM is read one cycle later and its output register joins
       the last OR in front of the adder. The bank has 1315 flip-flops at 4480
       bins (6.0 %), and its 16-RAM form in L is unchanged.
     - make growth, correlator unit test bank (4480 and 4096 bins, hazard
       check), correlator unit cases in S
   * - R21
     - The model refused case timings near a cycle-end update or a readout
       with the times of 384 rows (3.3 and 3.5 ms) in both variants. In S the
       add update of 416 rows takes about 3.47 ms and the readout about
       3.78 ms, so a sys_clk reset 7,450 samples after a readout began was
       accepted as outside the readout, with the integration expected, while
       the RTL's readout was still running and the integration was lost.
       Case pps_cross in S left about 156 samples after the real update
       against the 400 that the model requires.
     - minor
     - The model takes both times from the datagram count (3.5 and 3.79 ms
       for 416 datagrams), and the cases that fell inside the new margins
       were moved (Testbench Case Definitions, section 4).
     - model test TimingEstimates (fails with an update estimate of 6,900
       samples for 416 datagrams), make tb on every case in S and L
   * - R22
     - Figures of 192 gates were left where the change applies: the README's
       variant table and block RAM count, a bank's sixteen RAMs in the
       floorplan, the clear pass of the planned case acc_reset_between_pulses,
       and readout rows said to fit between update jobs although the SDRAM
       controller holds a readout until the whole update is done.
     - minor
     - Text corrected in the specification and the README.
     - none (text)
   * - R23
     - The merge of the Ethernet and link out-of-context records left section
       10.5 of the specification out of order. The link receiver's table of
       seeds and the paragraph on its cell counts stand above the Ethernet
       paragraph and above the link paragraph that introduces them, a leftover
       merge line of equals signs follows them, and the table's header rule
       stands alone below that introduction. Docutils 0.19 renders the table
       as running text, reports a malformed table at the lone rule and takes
       the title of section 10.6 into it, so the rendered specification has no
       section 10.6.
     - minor
     - The table and the paragraph on cell counts were moved below the
       introduction of the link receiver, and the merge line and the lone
       rule removed. ``make lint`` now parses every document with docutils
       and fails on any warning or error.
     - make lint (flow/check_docs.py), seen to fail on a malformed table in
       make -C tests/unit/flow docs
