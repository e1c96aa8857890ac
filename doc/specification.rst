=======================================
Tarpon ISR Correlator: Specification
=======================================

1 Design
========

The board forms eight beams from the 128 elements of a phased-array
incoherent-scatter radar and sums, for each beam, range gate and lag, the lag
products of each received sample, signed by an alternating-code table. Samples
arrive at 2 MS/s, so one sample period is 500 ns. A range gate is 20 samples
(10 us) and the transmitter pulses every 10 ms (20,000 samples). Short-term
sums cover one code cycle in block RAM. At each cycle end they are added into
long-term sums in SDRAM, and a finished integration is sent to the host over
gigabit Ethernet. The device is one LFE5U-85F-8 in CABGA554.

Both variants are built from one SystemVerilog source. The top level
(``tarpon_top``) takes a string parameter, VARIANT, which is passed only
to the correlator region (``correlator``). The shell (``tarpon_shell``) has no
variant parameter and is one netlist for both variants (section 8.3). The
shell holds the links, PLLs, reset controller, clock monitors, time base,
beamformer, health unit, the beam-to-acc and dump crossings, the long-term
accumulator with its SDRAM controller, Ethernet, the register bridge and the
register file. The correlator region holds the sequencer, delay lines, lag
lanes, code table, short-term banks and dump engine. Variant constants come
from ``tarpon_pkg`` (variant_gates, variant_lags, variant_lanes). Variant S
has 208 gates from gate revision 1 (S_GATES 208, S_GATE_REV 1). Release 1.0
built it with 192 gates, and its figures are given in parentheses below.

=============================  ===============  ===============  ==================================
Figure                         Variant S        Variant L        Derivation
=============================  ===============  ===============  ==================================
Lags K                         16               32               from the code length in baud
Gates G                        208 (192)        96               customer's requirements
Bins per beam                  3328 (3072)      3072             G K
Bins in total                  26,624 (24,576)  24,576           8 G K
Window                         224 (208) gates  128 gates        G + K gates of 20 samples
Lag lanes                      3                6                section 5.4
Lag multipliers                9                18               3 per lane
Bins per bank                  4480 (4096)      4096             section 5.5
Block RAMs per bank            18 (16)          16               2 columns of ceil(bins / 512)
Result datagrams               416 (384)        384              bins / 64
Longest code cycle             64 pulses        64 pulses        code table depth
=============================  ===============  ===============  ==================================

The block RAM and multiplier use of each unit is given below. The counts follow
from the RTL structure and agree with the synthesis of each unit on its own.

======================================  ======  ======  ===========  ===================================
Unit                                    RAM S   RAM L   Multipliers  Contents of the block RAM
======================================  ======  ======  ===========  ===================================
Link receivers (4)                      8       8       0            a frame store of two 512 x 32 ways each
Beamformer                              28      28      72           24 weight RAMs, 4 element buffers
Delay lines, lag lanes, code table      7       13      9 / 18       6 delay RAMs of 480 or 880 words,
                                                                     code table
Short-term banks (6)                    108     96      0            18 (S) or 16 (L) per bank
Long-term accumulator and SDRAM         3       3       0            bin, row and readout buffers
Ethernet, framing, register bridge      5       5       0            request ring, reply and datagram
                                                                     buffers
Timing and health                       0       0       0            distributed RAM only
Total                                   159     153     81 / 90      of 208 and 156
======================================  ======  ======  ===========  ===================================

Variant S uses 159 block RAMs (76.4 %) and 81 multipliers (51.9 %), and
variant L uses 153 (73.6 %) and 90 (57.7 %). With 192 gates variant S used
143 block RAMs (68.8 %). Section 9 compares these counts with the
requirements.

2 Clocks
========

2.1 Clock Plan
--------------

All data paths are paced by the 500 ns sample period. beam_clk and acc_clk come
from one PLL locked to the site's 10 MHz reference, so their cycle counts per
period are whole numbers and stay in a fixed 4 to 3 ratio. The shell's sys_clk
comes from the 25 MHz board oscillator, so Ethernet, SDRAM and the register map
keep running when the reference is lost. The clocks are listed below.

==================  ==============================  =========  ==========  =========================================
Clock               Source                          Frequency  Per period  Contents
==================  ==============================  =========  ==========  =========================================
link_eclk[l]        link clock pin, ECLKSYNCB       256 MHz    128         IDDRX2F gearing of link l
link_sclk[l]        CLKDIVF (DIV 2.0) of            128 MHz    64          link receiver, frame store write port
                    link_eclk[l]
beam_clk            PLL A CLKOP                     120 MHz    60          frame store read, time base, pulse
                                                                           tracking, beamformer, health
acc_clk             PLL A CLKOS                     90 MHz     45          correlator region
sys_clk             PLL B CLKOP                     125 MHz    62.5        register file and bridge, MAC transmit,
                                                                           long-term accumulator, SDRAM controller
rgmii_rxc           PHY                             125 MHz    62.5        RGMII capture and receive crossing
osc_clk             25 MHz oscillator pin, DCCA     25 MHz     12.5        reset controller, clock monitors
==================  ==============================  =========  ==========  =========================================

2.2 PLL Settings
----------------

Both PLLs take their feedback from CLKOP, so CLKOP runs at CLKI times
CLKFB_DIV and the VCO at CLKOP times CLKOP_DIV. PLL A gives 10 MHz x 12 =
120 MHz and a VCO of 120 MHz x 6 = 720 MHz, and CLKOS divides the VCO by 8 to
90 MHz. PLL B gives 25 MHz x 5 = 125 MHz and a VCO of 125 MHz x 5 = 625 MHz,
and only its CLKOP is used. The forwarded SDRAM clock is sys_clk itself, sent
inverted by its output register (section 5.6), so it lags sys_clk by half a
period (4 ns, 180 degrees) without a clock of its own. The RGMII transmit
clock is sys_clk as well, sent by an ODDRX1F in phase with the transmit data
(section 4.3). The settings are given below.

=====  ======  ========  =========  =======  ======  ======  ======  ================
PLL    CLKI    CLKI_DIV  CLKFB_DIV  VCO      Output  DIV     CPHASE  FPHASE
=====  ======  ========  =========  =======  ======  ======  ======  ================
A      10 MHz  1         12         720 MHz  CLKOP   6       5       0
A                                            CLKOS   8       7       0
B      25 MHz  1         5          625 MHz  CLKOP   5       4       0
=====  ======  ========  =========  =======  ======  ======  ======  ================

PLL A takes the reference on A2, the dedicated input of the upper-left PLL, and
PLL B takes the oscillator on A24, the input of the upper-right PLL.

``make pins`` runs ``flow/check_clocks.py``, which derives the phase detector,
VCO and output rates of each PLL from its dividers in the RTL and the FREQUENCY
constraint on its input, and checks them against the ranges of the sysCLOCK PLL
Timing table of the ECP5 and ECP5-5G Family Data Sheet (input 8 to 400 MHz,
phase detector 10 to 400 MHz, VCO 400 to 800 MHz, outputs 3.125 to 400 MHz).
The derived rates, the FREQUENCY_PIN attributes, the rates of the constraints
and the pin plan and the tables of sections 2.1 and 2.2 must agree to
0.001 MHz, and a file or table row that cannot be read fails the check.

2.3 Global Clock Networks
-------------------------

The device has sixteen global clock networks, each driven by a DCCA buffer.
nextpnr-ecp5 0.11 gives a net only globals 0 to 7 when any of its users is
other than a flip-flop clock, a distributed-RAM write clock or an I/O register
clock; block RAM and multiplier clocks and PLL inputs count as such users.
It assigns the globals in the order of its cell list and leaves a buffer
that finds none of its globals free off the global network without a message,
so that net is routed through the general fabric. With ten buffers, beam_clk
and acc_clk (18,000 and 12,000 to 14,000 loads) were left out in this way and
no full-size run routed (run record First Full-Size Place and Route).

The design therefore has nine buffers, listed below. Eight nets reach block
RAM or multiplier clocks. osc_clk takes its own DCCA in ``clocks.sv`` while
PLL B takes the pin directly, so its global serves flip-flop clocks only and
may be one of globals 8 to 15. The forwarded SDRAM clock needs no global
(section 2.2).

==============  ===========================  ========================
Net             Users beyond flip-flops      Globals it may take
==============  ===========================  ========================
beam_clk        block RAM, multipliers       0 to 7
acc_clk         block RAM                    0 to 7
sys_clk         block RAM                    0 to 7
link_sclk[l]    block RAM (frame store)      0 to 7
rgmii_rxc       none                         0 to 15
osc_clk         none                         0 to 15
==============  ===========================  ========================

``flow/check_globals.py`` repeats the assignment after packing, in CI and
before every full-size placement, and stops the run when a buffer would be
left out. The full-size report also counts the nets routed on globals
against the buffers.

2.4 Clock Crossings
-------------------

Each crossing uses one of the five structures of ``rtl/cdc``, the clock
monitor, or a dual-clock RAM whose use is ordered by the protocol. The Gray-pointer FIFO (``async_fifo``)
resets both sides together (section 3). The handshake snapshot
(``cdc_snapshot``) delivers a coherent copy of a word every few cycles of the
slower clock and keeps the last good copy when its source is reset. The bound
column gives what the routed design must meet, or the protocol rule that makes
the crossing safe. The crossings are listed below.

====================  ===============  ==========================  ===========================  ==================================
From                  To               Structure                   What crosses                 Bound
====================  ===============  ==========================  ===========================  ==================================
link_sclk[l]          beam_clk         frame store, dual-clock     32 elements and the stored   way written at least one period
                                       block RAMs and 16-word      sample index of each frame   before it is read at n + 8
                                       index and flag tables,
                                       two ways
link_sclk[l]          beam_clk         two-flop synchronizer       locked                       2 beam_clk cycles
link_sclk[l]          sys_clk          handshake snapshot          11 link status words         data path below 2 sys_clk periods
sys_clk               link_sclk[l]     two-flop synchronizer,      link error limit             quasi-static, one mixed value for
                                       8 bits                                                   at most one cycle after a write
sys_clk               beam_clk         handshake snapshot          configuration (run_cfg_t)    data path below 2 beam_clk periods
beam_clk              sys_clk          handshake snapshot          beam status (beam_status_t)  data path below 2 sys_clk periods
beam_clk              acc_clk          Gray-pointer FIFO, 32 x 36  beam records, 12 words a     pointer skew below 8.3 ns
                                                                   period
acc_clk               sys_clk          Gray-pointer FIFO, 32 x     dump words                   pointer skew below 8 ns
                                       74, almost-full gap 8
rgmii_rxc             sys_clk          Gray-pointer FIFO, 16 x 10  received bytes               pointer skew below 8 ns
sys_clk               beam_clk         24 dual-clock weight RAMs   beam weights                 written only in the buffer not in
                                                                                                use, select taken at a boundary
beam_clk              sys_clk          distributed RAM read from   element power sums           one mixed word possible per
                                       sys_clk                                                  element and code cycle
sys_clk               acc_clk          dual-clock code table RAM   code rows                    written only while stopped
sys_clk               osc_clk          toggle synchronizers (8)    reset commands               commands 3 osc_clk cycles apart
osc_clk               each domain      reset synchronizer,         domain resets                asserted at once, released after
                                       3 stages                                                 3 cycles of the domain clock
link_sclk[l]          osc_clk          clock monitor               link clock presence          absent after 64 osc_clk cycles
                                                                                                (2.56 us) without a toggle
ref_10mhz             osc_clk          two-flop synchronizer       reference presence           absent after 16 quiet samples
                                                                                                (640 ns)
PLL A, PLL B          osc_clk          two-flop synchronizer       LOCK                         2 osc_clk cycles
pps_in, trigger_in    beam_clk         two-flop synchronizer and   PPS and trigger edges        2 or 3 cycles, phase reported
                                       edge detector
pps_in                sys_clk          two-flop synchronizer and   PPS edge                     2 or 3 cycles
                                       edge detector
osc_clk               beam_clk         two-flop synchronizer       link clock present (4 bits)  bits used independently
several               sys_clk          two-flop synchronizers      domain up, reset levels,     bits used independently
                                                                   reference lost
====================  ===============  ==========================  ===========================  ==================================

The index and flag tables of a frame store are written in link_sclk and read
without a clock in beam_clk. An index is written only while its usable flag
is clear, and a flag write changes one bit. A way's words settle at least
one sample period before the slot is read, so the read needs no handshake. The element power
RAM is read by sys_clk while beam_clk may latch the same word. The mixed word
that can result is accepted because power sums are health data only.

Every crossing of the routed design is checked against this table after each
full-size place and route (``flow/check_crossings.py``). A path that starts in
one clock domain, at an input pin without a clock, or at a PLL lock output, and
ends at a register of another domain, must belong to a structure of a row whose
From and To name its two ends. Its routed figure must stay below the bound of
its structure given below, or below the tighter figure of the Bound column. A
path figure is the clock-to-output delay of the launching register or RAM plus
the cell and routing delays to the capturing pin, without clock network delay.
The pointer skew is the spread of arrival times over the bits of one pointer,
with the clock network delay at both ends. The reset synchronizers of a FIFO
belong to its row. The routed bounds are listed below.

==============================================  =========================  ======================================
Part                                            Figure                     Bound
==============================================  =========================  ======================================
Gray-pointer FIFO, pointer bits                 skew over one pointer      one period of the faster clock
Gray-pointer FIFO, RAM to read side             path                       two read-clock periods
Gray-pointer FIFO, ready and reset bits         path to the first stage    one capturing-clock period
Handshake snapshot, held word and valid         path                       two destination periods
Handshake snapshot, request and acknowledge     path to the first stage    one capturing-clock period
Two-flop and toggle synchronizers, monitor      path to the first stage    one capturing-clock period
Reset synchronizer                              reset path to each stage   one domain-clock period
Dual-clock block and distributed RAM            none                       the protocol rule of its row
==============================================  =========================  ======================================

A pointer skew below the faster period keeps two successive pointer values
apart at the destination, so a sample sees at most one changing bit. A FIFO
word is read no earlier than two read-clock edges after its pointer leaves the
write side, and a held snapshot word is taken two destination edges after its
request reaches the first stage. The snapshot source captures its word and
toggles the request one source cycle after the synchronized acknowledge
arrives, from registered enables of at most 64 bits each, and the destination
loads each 64 bits from an enable register of their own. A synchronizer
input that settles within one period keeps the latencies of the table within
one cycle. Each routed bound is taken less the skew of both clock networks
(section 2.5), 0.60 ns for every crossing of the design.

2.5 Clock Uncertainty
---------------------

nextpnr gives every sink of a global network zero delay and knows no jitter,
so its figures hold no clock uncertainty. The verdicts of section 10.5 add it
from the figures below, kept in ``flow/uncertainty.py``. The sysCLOCK and
clock network tables of the ECP5 and ECP5-5G Family Data Sheet were sought
for the primary clock skew and the PLL output jitter, but no readable copy
gave them, so both are assumed and must be confirmed against the data sheet
before the board is released. The figures outside the device are assumed as
well.

====================================  ==============  ==================================
Figure                                Value           Source
====================================  ==============  ==================================
Primary clock skew, any two sinks     0.300 ns        assumed (data sheet not read)
PLL output period jitter, 100 MHz     0.100 ns p-p    assumed (data sheet not read)
and above
PLL output period jitter, below       0.025 UI p-p    assumed (data sheet not read)
100 MHz
Forwarded link clock jitter           0.100 ns p-p    assumed (link transmitter)
RGMII receive clock jitter            0.100 ns p-p    assumed (PHY)
Oscillator jitter                     0.050 ns p-p    assumed (25 MHz oscillator)
====================================  ==============  ==================================

Every clock of the design runs on a primary network, link_sclk[l] included,
because CLKDIVF drives a global buffer. The edge clocks link_eclk[l] clock
only the IDDRX2F cells of their own bank, whose sampling window is budgeted
in section 4.2.

A register-to-register path of one clock must fit the period less the setup
uncertainty, which is the network skew plus the jitter of the clock's source
taken whole, since one period can be short by the full peak-to-peak figure.
A hold check compares the launch and capture of one edge, so jitter drops out
and the hold uncertainty is the network skew alone. Two registers of one logic
tile take their clock from one branch wire, so a path whose every launching
register sits in the capturing register's tile takes no skew. A crossing
between two clocks meets its bound of section 2.4 less the skew of each
network, because the bits that race each other are launched and captured at
up to one skew apart on each side. The figures per clock are given below.

=============  =========  ===========  =============  ===========  ===================
Clock          Period     Jitter       Setup          Hold         Fmax needed
=============  =========  ===========  =============  ===========  ===================
beam_clk       8.333 ns   0.100 ns     0.400 ns       0.300 ns     126.05 MHz
acc_clk        11.111 ns  0.278 ns     0.578 ns       0.300 ns     94.94 MHz
sys_clk        8.000 ns   0.100 ns     0.400 ns       0.300 ns     131.58 MHz
rgmii_rxc      8.000 ns   0.100 ns     0.400 ns       0.300 ns     131.58 MHz
link_sclk[l]   7.813 ns   0.100 ns     0.400 ns       0.300 ns     134.93 MHz
osc_clk        40.000 ns  0.050 ns     0.350 ns       0.300 ns     25.22 MHz
=============  =========  ===========  =============  ===========  ===================

The Fmax needed is the reciprocal of the period less the setup uncertainty.

3 Resets
========

3.1 Domain Resets
-----------------

Each domain has an active-high reset that is asserted at once and released
through ``reset_sync`` in its own clock. The reset controller runs on osc_clk,
holds all domains for 255 osc_clk cycles after configuration, and stretches
each host command to 16 osc_clk cycles (640 ns). A reset of one domain alone
behaves as given below.

=========  ==============================  ==================================================================
Domain     Asserted by                     Effect of a reset of this domain alone
=========  ==============================  ==================================================================
link l     CONTROL bit 12 + l, or no       Alignment restarts and the link status counters clear. The link
           link_sclk seen by its clock     leaves inclusion at once, so its elements are zero and cause l is
           monitor                         raised. Its stored indices are older than the frames read next,
                                           so no stale frame is used. It rejoins at the first cycle boundary after it relocks.
beam_clk   CONTROL bit 8, PLL A unlocked   acc_clk is reset with it. The time base waits for a PPS edge,
           or the reference absent         loads the second count 8 us later, takes the configuration copy
                                           and weight select, recomputes the next pulse index from time and
                                           starts at the next cycle boundary.
acc_clk    CONTROL bit 9, or any source    The record and dump crossings reset on both sides. The correlator
           of a beam_clk reset             clears every bin (4608 cycles in S, 4096 in L, plus 12)
                                           and starts at the next first pulse (section 5.5).
sys_clk    CONTROL bit 10, carried out     The bridge, MAC, long-term accumulator, readout and SDRAM
           after its reply has left, or    controller restart. Long-term sums and a readout in progress are
           PLL B unlocked                  lost. The dump crossing resets on both sides and the correlator's
                                           dump waits. A frame on the wire is cut short and fails its FCS.
                                           The SDRAM restarts without the 200 us power-up wait once its first
                                           initialization has ended, and a reset during that wait starts the
                                           wait again.
rgmii_rxc  CONTROL bit 11, or PLL B        The receive crossing resets on both sides. A request in flight is
           unlocked                        dropped without a reply and the host repeats it.
osc_clk    power-up only                   Holds all domains.
=========  ==============================  ==================================================================

A domain reset is charged as cause 9 when it is asserted, and a sys_clk reset
when it ends, to the integration given in the Tarpon ISR Correlator Interface
Document, section 5. A link held in reset since power-up, before its
forwarded clock first arrives, charges none. A reset
of beam_clk or acc_clk also loses the cycle in progress, which the long-term
accumulator detects (section 5.6).

Each domain reset leaves its reset synchronizer and reaches the units through
copies (``reset_fanout``): each copy is a chain of three registers, and only
the first register of each chain takes the domain reset. Each later register
takes its asynchronous reset from the one before it, so the assertion ripples
through without a clock and every copy is released three cycles after the
synchronizer, together. The domain reset net then has one load per copy, and
each hop of a chain is a path of its own that the placer can shorten. In
beam_clk the last synchronizer stage is built three times (for the shell's
copies, the beam unit's and the beamformer's) and so is the one in sys_clk
(Ethernet side, long-term accumulator side, crossings), all released on the
same edge, so that no single register drives every chain head on the die. A
snapshot crossing gives every 64 bits of its destination word their own reset
register and load enable in the same way (section 2.4), and in sys_clk each
snapshot crossing takes a reset copy of its own. The readout of the long-term
accumulator registers its copy once more, merged with the start of each
readout, for its row requests and the flags of its two row-buffer halves.
These enter and leave reset a cycle after the rest of the readout. No readout
can start in that cycle, because the queue of closed integrations is empty
after a reset.

3.2 Ports in Reset
------------------

No port accepts a transfer while the logic behind it is in reset. The rules
that enforce this are listed below.

- A reset of either side of a crossing FIFO resets both pointers. Each side
  stays flushed until it has seen the other side out of reset, so the write
  side reports full and the read side reports empty meanwhile.
- A unit behind a crossing moves no data until the crossing reports ready. The
  beam side does not wait, so a record written while the beam-to-acc crossing
  is not ready is lost whole, not in part.
- The register bridge answers RESET at once for a block whose domain is in
  reset, and NOCLOCK for a block whose domain has no clock. A domain reports
  up only after its reset is released and the crossings it owns report
  ready, so a request in the first cycle after that is served normally. The
  up level is formed in the domain's own clock from its released reset. The
  beam and link blocks are read from status snapshots, so each reports up
  only once a copy taken after that release has reached sys_clk. A domain
  reports down as soon as its reset is asserted, also when its clock has
  stopped, as beam_clk and acc_clk can while the reference is lost.
- A snapshot whose source is reset keeps its last good copy at the
  destination, and its first new copy arrives only after both sides are out
  of reset.

3.3 Configuration Registers
---------------------------

Configuration lives in sys_clk registers that only device configuration
clears. They are the fields of ``run_cfg_t`` (arm epoch, run, arm second and
offset, code length C, integration cycles N, pulse period P, trigger
tolerance, gate delay D, prescaler phase, beam shift, link error limit, weight
select and second count), the swap-pending bit, the values latched at arming,
and the board and destination addresses. A sys_clk reset therefore leaves the
weight buffer in use, the second count, D and the prescaler phase untouched,
and gate 0 stays on the same sample.

Each domain reloads its copy before it resumes. beam_clk takes the first
configuration snapshot after both sides are out of reset, takes the weight
select from it before its first beam sample, and loads the second count 8 us
after the first PPS edge. The link domain takes its error limit through its
synchronizer. The code table is a RAM in the correlator region and keeps its
contents through all resets.

3.4 PPS Across Resets
---------------------

A reset must not add a PPS edge. In beam_clk and in sys_clk the PPS
synchronizer and its edge register leave reset as if PPS were high, so a PPS
that is still high when the reset ends is not taken as an edge, and the next
rising edge is the first one seen. The beam_clk trigger detector follows the
same rule. A PPS edge that falls inside a sys_clk reset, or while PLL B
relocks, is not counted, so the host writes SECOND_COUNT again after either.
The beam_clk time base needs no such write, since it waits for the next PPS
edge after its reset and takes the second from sys_clk 8 us later.

4 Pins and Banks
================

Geared LVDS capture, edge clocks and dynamic input delays exist only in the
left and right banks, and the cable entry puts two links on each side. Both
links of a side are placed in one bank (links 0 and 1 in bank 6, links 2 and 3
in bank 3), and no other signal shares those banks. A link has five data pairs
and a forwarded clock on a PCLK pair, all 2.5 V LVDS inputs with 100 ohm
on-die differential termination (IO_TYPE=LVDS, DIFFRESISTOR=100). The device
database has no LVDS25 input type, and ecppack rejects INPUT_LVDS25.

The plan gave each link a bank of its own (banks 7, 6, 2 and 3). Each side has
two CLKDIVF, and the device database connects CLKDIVF 0 of a side to edge clock
0 of either bank of that side and CLKDIVF 1 to edge clock 1. nextpnr assigns
edge clock 0 to the first edge-clock user of every bank, so with one link per
bank both links of a side asked for CLKDIVF 0 and packing failed ("failed to
route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI"). With both links of a side in
one bank, the two links take edge clocks 0 and 1 and both dividers, and every
variant packs. Banks 6 and 3 hold 48 pins each, so the 24 link pins of a side
fit with room to spare, and banks 7 and 2 are left unused. The banks are
summarized below.

====  ============  =====  ====  ====================================================
Bank  Side          VCCIO  Pins  Contents
====  ============  =====  ====  ====================================================
6     left, lower   2.5 V  24    links 0 and 1
3     right, lower  2.5 V  24    links 2 and 3
7     left, upper   2.5 V  0     unused
2     right, upper  2.5 V  0     unused
0     top, left     2.5 V  18    10 MHz reference, RGMII, MDC, MDIO, PHY reset, PPS,
                                 trigger
1     top, right    3.3 V  40    SDRAM (39 pins) and the 25 MHz oscillator, 40 of 40
4     bottom        3.3 V  4     status LEDs
====  ============  =====  ====  ====================================================

The pin table below is written by ``flow/pinplan.py`` from the Trellis I/O
database, which also checks each pin's bank and required function. The same
table produces the pin constraints of both variants.

.. include:: pin_table.rst

4.1 Timing Data and Assumptions
-------------------------------

Each external interface has a budget below. The I/O cell figures come from the
Project Trellis timing database of the device at speed grade 8, which gives
three values for each arc. The smallest is used where it makes a budget worse
(hold) and the largest otherwise. The database has no figures for the global
and edge clock networks, and nextpnr 0.11 times a global clock net as zero
delay, so a clock insertion delay is named in the budget where it matters and
is not taken as known. The cells and arcs used are listed below.

==================================  ===================  ===============
Cell and arc                        Figure               Value (ns)
==================================  ===================  ===============
PIO IOTYPE=LVDS, PAD to PADDI       input buffer         0.437
PIO IOTYPE=LVCMOS25, PAD to PADDI   input buffer         0.826 to 0.876
PIO IOTYPE=LVCMOS25, PADDO to PAD   output buffer        1.736 to 1.766
PIO IOTYPE=LVCMOS33, PAD to PADDI   input buffer         0.921 to 0.970
PIO IOTYPE=LVCMOS33, PADDO to PAD   output buffer        1.819 to 2.193
PIO IOTYPE=LVCMOS33, PADDT to PAD   output enable        2.113 to 2.542
IOLOGIC MODE=IDDRX2F, DI to ECLK    setup, hold          0.284, 0.098
IOLOGIC MODE=IDDRX2F, ECLK          minimum pulse width  1.250
IOLOGIC MODE=IDDRX1F, DI to CLK     setup, hold          0.305, 0.197
IOLOGIC MODE=IDDRX1F, CLK           minimum pulse width  2.000
IOLOGIC MODE=ODDRX1F, CLK to IOLDO  clock to output      0.739 to 0.743
SLOGICB, CLK to Q                   clock to output      0.328 to 0.395
==================================  ===================  ===============

The ECP5 and ECP5-5G High-Speed I/O Interface technical note, section 5.13.2,
gives the setup and hold of a GDDRX2_RX.ECLK.Centered input at its top rate of
400 MHz as 0.320 ns each, from the External Switching Characteristics of the
ECP5 and ECP5-5G Family Data Sheet. That 400 MHz agrees with the 1.250 ns
minimum ECLK pulse width above.

None of the parts outside the device is chosen yet. Every figure for the PHY,
the SDRAM, the link transmitters, the cables and the board is therefore marked
assumed, together with the device figures that the data lack. The assumptions
shared by several budgets are listed below.

=========================================================  ===============
Assumption                                                 Value
=========================================================  ===============
Skew of one global clock between the I/O cells of a bank   0.10 ns
Duty cycle of the PLL outputs (half period of sys_clk)     45 to 55 % (3.6 to 4.4 ns)
Board trace mismatch within a clocked group                0.05 ns
Board flight time of an SDRAM signal, each way             0.2 to 0.4 ns
=========================================================  ===============

Where two outputs of one type are compared, the spread between the smallest
and the largest database value is taken as their skew, which overstates the
skew between two pins of one device.

4.2 Sample Links
----------------

Each lane is an LVDS input at 512 Mb/s (a unit interval of 1.953 ns), taken by
IDDRX2F on both edges of link_eclk (256 MHz), which comes from the forwarded
clock pin through ECLKSYNCB without a PLL. Static offsets between the clock
and a lane, inside the device and outside it, are removed by training. DELAYF
sweeps its 128 taps and each lane settles at the centre of its error-free
window (section 5.1). The budget therefore counts only what moves after
training and the width that the capture needs. It is given below.

==================================================  ========  ===============================================
Item                                                ps        Source
==================================================  ========  ===============================================
Unit interval                                       1953
Transmitter jitter, clock to data, peak to peak     -200      assumed
ISI and crosstalk of cable, connector and board     -250      assumed
Drift of the clock to data delay after training     -200      assumed (plus or minus 100 ps)
Eye at the IDDRX2F input                            1303
IDDRX2F setup plus hold                             -640      data sheet figure of section 4.1 (the cell
                                                              alone needs 382)
DELAYF step and centring error                      -50       one tap each side, 25 ps a tap assumed
Margin                                              613       0.31 UI
==================================================  ========  ===============================================

The eye of 1303 ps is 52 taps, above the 16 taps that training requires. The
127 steps of DELAYF span 3.18 ns (1.63 UI), so a whole eye lies within the
range whatever the static offset. link_eclk has a half period of 1.953 ns
against the 1.250 ns minimum pulse width of IDDRX2F, a margin of 0.703 ns.

Skew between the lanes of a link is taken up in whole bits by the lane delay
lines and the bit slip of word alignment. The lane delay lines let a lane lead
the latest lane by up to 14 link_sclk cycles (109.4 ns). The receivers are
assumed to keep the lanes within one word, 4 link_sclk cycles (31.25 ns), as
the Tarpon ISR Correlator Interface Document, section 2, states, which leaves
10 cycles (78.1 ns). Skew between links is taken up by the frame store
(section 7.1).

The receiver relies on two cell facts. IDDRX2F delivers the four bits taken
before a word boundary with Q0 the earliest and Q3 the latest, and DELAYF adds
one tap of delay for each MOVE pulse while DIRECTION is 0, up to tap 127, and
returns to DEL_VALUE while LOADN is low. Both are the behaviour of the cell
models in the vendor's ECP5 simulation library, and the link receiver and the
project's cell models follow them. The vendor's DELAYF model steps at the
falling edge of MOVE and the project's at the rising edge, and training waits
8 link_sclk cycles after each step, so either is covered. Two public copies
of the ECP5 and ECP5-5G High-Speed I/O Interface technical note were read
(revision 1.1 of November 2015 and revision 1.3), but only the pages on
interface timing, memory interfaces and the 7:1 alignment module, not those
with the IDDRX2F and DELAYF port descriptions and waveforms, so neither fact
is confirmed from the note. Its timing section gives the setup and hold of
section 4.1 for a centred receive interface (0.320 ns each at 400 MHz) and,
for an aligned one, a window of 0.688 ns at 400 MHz, which would take 48 ps
from the margin above if the links were treated as aligned.

The receiver ties the STOP input of ECLKSYNCB and the reset inputs of CLKDIVF
and IDDRX2F to 0, so no start-up sequence aligns the divided clock with the
edge clock. The vendor's generic DDR modules run such a sequence before word
alignment. The link training does not depend on the phase that CLKDIVF takes,
but the transfer inside IDDRX2F from link_eclk to link_sclk does, and this has
not been checked against a document or on a board. With the bit
order reversed, no lane finds the sync word and the link retrains without end
(LINK_RETRAINS counts up and LINK_STATE never shows word alignment). With the
step direction reversed, MOVE has no effect from tap 0, every lane measures
the same tap 128 times, and a lane either retrains without end or locks at
tap 0 with an unknown margin.

4.3 RGMII
---------

Both directions run at 125 MHz with data on both clock edges, and the PHY is
assumed to add the clock delay in both directions, as the internal delay
option of RGMII version 2.0 provides. TXC leaves from an ODDRX1F on sys_clk
that sends 1 in the high half and 0 in the low half, so it rises with sys_clk
and is edge-aligned with TXD and TX_CTL, which leave from ODDRX1F cells on the
same clock. The transmit budget is given below.

==================================================  ==============  ========================================
Item                                                ns              Source
==================================================  ==============  ========================================
Output path, ODDRX1F and LVCMOS25 buffer            2.475 to 2.509  database
Skew of TXC against a data pin from the cells       0.034           database spread
sys_clk skew between the I/O cells of bank 0        0.100           assumed
TXC against data trace mismatch                     0.050           assumed
Total skew at the PHY                               0.184
Skew the PHY accepts (TskewT)                       0.500           RGMII version 2.0, timing table,
                                                                    assumed for the PHY
Margin                                              0.316
==================================================  ==============  ========================================

The TXC duty cycle is that of sys_clk, assumed within the 45 to 55 % that RGMII
allows at 1000 Mb/s.

RXC arrives delayed by the PHY and clocks the IDDRX1F cells of RXD and RX_CTL
through a global network. RXD[3:0] is taken at the rising edge and RXD[7:4] at
the falling edge, and each edge has the budget below, in which Tg is the delay
of RXC from its input buffer through the global network to the IDDRX1F cells.

==================================================  =============  =============  ==================================
Item                                                Setup (ns)     Hold (ns)      Source
==================================================  =============  =============  ==================================
Data against RXC at the board pins                  1.000          1.000          TsetupR and TholdR of RGMII
                                                                                  version 2.0, assumed for the PHY
IDDRX1F requirement                                 -0.305         -0.197         database
Input buffer spread, data against RXC               -0.050         -0.050         database
Clock insertion delay Tg                            +Tg            -Tg            not in the data
Margin                                              0.645 + Tg     0.753 - Tg
==================================================  =============  =============  ==================================

The RXC input (A12) is a PCLK pin, and nextpnr promotes it to a global. In a
placement of the receive cells alone on their pins, nextpnr's pip delays for
that route are 0.25 ns from the pin to the DCCA and 0.10 ns from the DCCA to
the I/O cells of bank 0, which gives Tg = 0.35 ns and margins of 0.995 ns
(setup) and 0.403 ns (hold). The device's own insertion delay is not in the
timing data, so the receive hold budget is not settled. It is negative if RXC
takes more than 0.75 ns from its input buffer to the IDDRX1F cells. The usual
cure is a fixed DELAYG on each RXD and RX_CTL input, sized from the insertion
delay, which trades setup margin for hold margin.

4.4 SDRAM
---------

Every SDRAM output leaves bank 1 from an ODDRX1F on sys_clk with both halves
equal (LVCMOS33, fast slew), and each DQ pin is also taken by an IDDRX1F on
sys_clk. Commands, address, DQM and write data change at the rising edge of
sys_clk. The forwarded clock leaves from an ODDRX1F that sends 0 in the high
half of sys_clk and 1 in the low half, so it rises at the falling edge of
sys_clk through the same kind of output path. The SDRAM is assumed to be a -7
class 256 Mbit x16 part at CAS latency 3, with the figures of the testbench's
SDRAM model: input setup tIS 1.5 ns, input hold tIH 0.8 ns, access time tAC
5.4 ns, output hold tOH 2.7 ns and output float tHZ 5.4 ns. The budget of
commands and write data at the SDRAM is given below.

==================================================  =============  =============  ==================================
Item                                                Setup (ns)     Hold (ns)      Source
==================================================  =============  =============  ==================================
Half period of sys_clk, launch to clock rise and    3.600          3.600          assumed duty cycle
clock rise to next launch
Output path spread, ODDRX1F and LVCMOS33            -0.378         -0.378         database, 2.558 to 2.936
(clock against signal)
sys_clk skew between the I/O cells of bank 1        -0.100         -0.100         assumed
Trace mismatch, clock against signal                -0.050         -0.050         assumed
SDRAM requirement (tIS, tIH)                        -1.500         -0.800         assumed
Margin                                              1.572          2.272
==================================================  =============  =============  ==================================

The DQ output enable comes from a fabric register (drive_q), and nextpnr 0.11
does not time its path to the 16 output enables. The controller raises it one
cycle before the first WRITE of a row, and it stays on to the last beat. The
first beat therefore meets tIS if the clock to output and route of drive_q take
at most 9.97 ns (3.6 + 8 + 2.558 - 2.542 - 0.1 - 0.05 - 1.5, with the largest
output enable delay against the smallest clock output path), which leaves
9.57 ns for the route. With a route under 3.07 ns the enables are already on
at the SDRAM clock edge before the one that takes the first beat.

The part has floated DQ before the enable rises. The last READ of a read-add-write row is
issued for word 504. The controller moves the 7 remaining words of that burst,
waits TURN_WAIT (CL + 2 - 4 = 1) cycles and one more for its timer, and fetches
4 words, so the first WRITE leaves 13 cycles after the last READ. With the
READ taken at SDRAM clock edge r, the last read beat is taken at edge r + 10,
edges r + 11 and r + 12 carry no data and the first write beat is taken at
edge r + 13. A write-only row starts with a PRECHARGE and an ACTIVE, at least
15 cycles after any READ. The events of the turnaround are given below,
counted from the sys_clk rising edge at which the last READ leaves its output
register.

=================================================  =================  ======================================
Event                                              Time (ns)          Figures
=================================================  =================  ======================================
Last read beat taken at the SDRAM, edge r + 10     87.736 latest      80 + 4.4, 2.936 output path, 0.4 flight
DQ floated at the SDRAM, tHZ after edge r + 10     93.136 latest      93.536 at the FPGA pads
drive_q rises                                      96.000             12 cycles
DQ driven at the FPGA pads                         98.441 earliest    0.328 clock to output, no route, 2.113
                                                                      output enable, 98.641 at the SDRAM
First WRITE leaves its output register             104.000            13 cycles
First write beat taken at the SDRAM, edge r + 13   110.358 earliest   104 + 3.6, 2.558 output path, 0.2 flight
=================================================  =================  ======================================

The FPGA therefore drives DQ at least 4.905 ns after the part has floated it,
seen at the FPGA pads, and 5.505 ns after, seen at the SDRAM.

At the end of a row the enable falls one cycle after the last write beat
leaves. The next READ leaves 5 cycles after that fall at the earliest, because
tWR, tRP and tRCD take 2 cycles each, and the part drives DQ from edge s + 2
of a READ taken at edge s. That is no earlier than 62.558 ns after the fall,
seen at the FPGA pads (40 + 16 + 3.6 + 2.558 and 0.2 ns flight each way, tLZ
taken as 0). The enable is off at the pads 2.937 ns after the fall plus its
route, so the route may take up to 59.6 ns.

A word read at SDRAM clock edge r + 3, for a READ taken at edge r, is driven
tAC after edge r + 2 and held until tOH after edge r + 3. Counted from the
sys_clk rising edge at which the READ leaves its output register, it is valid
at the IDDRX1F inputs from 30.506 ns (latest edge at 20.4 ns, largest output
path 2.936 ns, flight 0.4 ns each way, tAC, largest input buffer 0.970 ns) to
34.179 ns (earliest edge at 27.6 ns, smallest output path 2.558 ns, flight
0.2 ns each way, tOH, smallest input buffer 0.921 ns). The samples the
IDDRX1F can take in that part of the cycle are given below, each less the
IDDRX1F setup or hold and the 0.10 ns sys_clk skew.

=======================================  =============  =============  ==============================
Sample                                   Setup (ns)     Hold (ns)      Use
=======================================  =============  =============  ==============================
Falling edge, 3.5 cycles after the READ  -3.311         6.282          CAPTURE_FALL = 1, not used
Rising edge, 4 cycles after the READ     1.089          1.882          CAPTURE_FALL = 0, as built
Falling edge, 4.5 cycles after the READ  5.489          -2.518
=======================================  =============  =============  ==============================

Read data are taken by the rising-edge sample four cycles after the READ
(CAPTURE_FALL = 0), and the controller takes the captured word CAS latency
plus 4 cycles after its command register (CAPTURE_DELAY = 4). That sample
holds for any read loop (output path, flight both ways and input buffer) from
2.0 to 5.8 ns, and the loop is 3.88 to 4.71 ns with the figures above. The
falling-edge sample half a cycle earlier lies in the valid window only when
the loop is shorter than 1.4 ns.

The cell models have no delay, so the testbench's SDRAM model adds the board
delays itself. The forwarded clock, commands, address, DQM and write data
reach the part 3.047 ns after they leave their output registers, and read data
reach the IDDRX1F inputs 1.246 ns after the part drives them. These are the
middles of their ranges from the figures above, 2.758 to 3.336 ns and 1.121 to
1.370 ns. The unit tests of the long-term accumulator also run at both ends of
the loop, 3.88 and 4.71 ns, and fail with the falling-edge sample. The
testbench runs at a 50 % duty cycle and does not check setup and hold at the
IDDRX1F, so it confirms the choice of sample but not its margins.

4.5 PPS, Trigger and Reference
------------------------------

pps_in and trigger_in are LVCMOS25 inputs in bank 0. Each is taken by a
two-flop synchronizer in fabric flip-flops, not in an I/O register, and an
edge register in beam_clk, and pps_in also in sys_clk. An edge is therefore
seen 2 or 3 cycles after it arrives. The budget is given below.

==================================================  ==============  ==================================
Item                                                Value           Source
==================================================  ==============  ==================================
Required high time of pps_in and trigger_in         16.7 ns         two beam_clk periods
PPS high time                                       1 us or more    assumed
PPS pulse width margin                              983 ns
Trigger high time                                   100 ns or more  assumed
Trigger pulse width margin                          83 ns
Deviation of one second from 120,000,000 beam_clk   up to 16.7 ns   count checked within plus or
cycles that keeps the count check passing                           minus 2 cycles
PPS deviation against the reference                 5 ns            assumed, PPS and reference from
                                                                    one disciplined source
PPS deviation margin                                11.7 ns
Distance of a trigger from a sample boundary        250 ns          PRESCALER_PHASE 30, trigger on the
                                                                    sample grid of the PPS (assumed)
Synchronizer spread, PPS and trigger                -16.7 ns        one beam_clk period each
Pad and route skew, pps_in against trigger_in       -2.0 ns         assumed, not timed by nextpnr
Trigger timing against the PPS grid                 -50 ns          assumed
Trigger placement margin                            181.3 ns
==================================================  ==============  ==================================

ref_10mhz (LVCMOS25, bank 0) enters PLL A on A2, the dedicated input of the
upper-left PLL, with no fabric route. Its phase detector runs at 10 MHz
(CLKI_DIV 1) and its VCO at 720 MHz (section 2.2). The reference is assumed to
be a 2.5 V CMOS square wave with a duty cycle of 40 to 60 %. The same pin is
sampled by osc_clk, which declares the reference absent after 16 samples
(640 ns) without a change of level. With each level lasting at least 40 ns, a
change is seen at least once in every 3 samples (120 ns), which leaves a
margin of 13 samples (520 ns). The input jitter that PLL A tolerates was not
found in the documents available, so it is not budgeted.

5 Units
=======

5.1 Link Receiver and Frame Store
---------------------------------

Each lane passes through DELAYF into IDDRX2F, which delivers 4 bits per
link_sclk cycle, so a 256-bit lane frame takes 64 cycles. Bit alignment sweeps
the 128 DELAYF taps, measures each tap over 5 frames and settles each lane at
the centre of its error-free window, which must be at least 16 taps wide. Word
alignment finds the sync word, and deskew lines up the five lanes within one
word. A lane passes on two consecutive good frames.

The frames of each link are written into a frame store of 16 slots, indexed
by the sample index modulo 16. Since 2,000,000 is a multiple of 16, the slot
is also n mod 16. Each slot has two ways of 32 elements, each with its stored
index and a usable flag. A frame is written into the way that does not hold
the slot's last stored frame. That way is marked unusable as the write
opens, before its first element, its element data are written as they arrive, and its index is written
and the way marked usable only after all five CRCs and sync words have
passed. The way then holds the slot's last stored frame. A frame that fails
therefore leaves its way with no usable frame and the slot's last stored
frame untouched. A stored frame also marks the other way unusable when it
holds the same index, so the beamformer never finds two. The other way is
written only when its frame was stored at least 9 frame periods before, so
an aligned frame has been read (section 7.1). A frame that would be written
over a younger one is not written. A way is marked unusable at the 16th
frame end of its link after its store, counting every frame checked, so no
frame stored 16 or more periods before a read can serve it, as with a store
of one way. A frame that carries an index 16 or more periods ahead is
therefore never read, and the link is missing for those periods.

A frame is written only into the expected slot, which advances by one every
frame period. After the link locks, the first good frame sets the expected
slot to the one after its own, and frames are stored from the next one on. A
good frame in another slot is refused, so LINK_MISSING grows by exactly 1 for
it, and the slot after its own becomes the take-up slot. The take-up slot
advances by one every frame period, like the expected slot. A good frame in
the take-up slot takes up the new index sequence. It is stored, and the
expected slot follows it. A good frame in the expected slot ends the take-up,
a good frame in a third slot is refused and starts a new one, and a frame
that fails its CRCs or a sync word leaves it running, so a new sequence costs
its first frame and the failed frames. At a PPS edge the receivers restart
the index at 0, which keeps the slot sequence because 2,000,000 is a
multiple of 16. At the first edge after a receiver has run from an arbitrary
index, the frame of index 0 is refused and the frame of index 1 is stored.

The beamformer reads slot n mod 16 of each link at local time n + 8 and
takes the usable way whose stored index is the index of n. A slot with no
such way is a missing frame. That link's 32 elements are zero for sample n, its cause
bit is raised for that period, and its LINK_MISSING counter advances. Link
latency, retraining and skew between links therefore do not move a sample in
time. A read gives its element four beam_clk cycles after its slot and
element: the store registers the address, then both ways' elements with
their index and flag entries, then the test of each way against the wanted
index, and last the element of the way found with the wanted index, or all
ones in the index when neither way holds it. The test and the way choice
thus each have a cycle of their own.
LINK_MISSING is counted in beam_clk, so the shell takes a base of it in
sys_clk while the link reads down, and the host count of that link restarts
from 0 when a link reset is released.

A link is lost when more than LINK_ERROR_LIMIT of its last 256 frames had a
CRC or sync error, or after 4 consecutive frames with a sync error. It then
retrains alone. Inclusion is decided in beam_clk. At each cycle boundary a link
is included if it is locked and its clock is present, and a loss of lock or
clock clears inclusion at once. While no integration is running, inclusion
follows lock directly. An excluded link's elements are zero and its
cause bit is raised every period. The record of each period carries these
bits, and the correlator charges them to a cycle only inside that cycle's
windows (section 5.5).

A stopped forwarded clock freezes the link domain, so it is detected from
osc_clk instead. The clock monitor declares link_sclk absent after 64 osc_clk
cycles (2.56 us) without a toggle of a divided copy. The link domain is then
held in reset, the link is excluded, and register requests to that link's
block are answered NOCLOCK at once.

5.2 Time Base and Pulse Index
-----------------------------

Sample time n is a 48-bit count of sample periods, the second count times
2,000,000 plus the index within the second. beam_clk keeps it with a 60-cycle
prescaler. At each PPS edge, an early one included, the index restarts and
the prescaler is loaded so that the first sample boundary comes PRESCALER_PHASE cycles after the edge.
The second number is taken from the sys_clk second count 8 us after each edge,
so sys_clk is its source. Without PPS the time base free-runs, and cause 7 is
raised. Each second's beam_clk count is checked against 120,000,000 (plus or
minus 2), and a second whose count is off raises cause 7. All sums and
comparisons of sample times use n, so nothing wraps at a second boundary. The second count must stay below 140,737,488
(2^48 / 2,000,000, about 4.46 years), so the host counts seconds from a recent
epoch of its own.

A trigger is timestamped with n, its beam_clk cycles since the PPS and the
prescaler count (its phase). The synchronizers of PPS and trigger each take 2
or 3 cycles, so the default phase of 30 puts a trigger that is timed from the
reference in mid-period, where a one-cycle difference cannot move it into
another sample.

An arm gives T0 = ARM_SECOND x 2,000,000 + ARM_OFFSET, the expected time of
pulse 0 of code cycle 0. The arm is dropped and STATUS bit 5 set unless T0
minus the tolerance is at least 2000 samples (1 ms) ahead of n. Pulse p is
then expected at E(p) = T0 + p P. The pulse index always comes from time,
never from the previous trigger. When n passes E(p) plus the tolerance with no
accepted trigger, pulse p is declared missing (cause 5) and the index moves
on. A trigger within the tolerance of E(p) is pulse p, and its window starts
at W = T + D. Any other trigger is extra. It raises cause 6, starts no gates
and leaves the index unchanged, so extra triggers never shift the code table.

The architecture counted each index from the previous trigger plus the rounded
number of periods between them. That rule lets the expected time follow the
triggers. With P = 20,000 and a tolerance of 4, a transmitter whose triggers
each come 3 samples late is accepted each time, and gate 0 drifts by 3
samples a pulse. Counted from T0, the second such trigger is 6 samples from
E(p) and is rejected.

Pulse p has row j = p mod C, cycle c = p div C and integration c div N, and
integrations run back to back until the host stops them. A stop (CONTROL bit
1) ends pulse tracking and sends one record with its abort bit set, and the
correlator then clears its banks without a dump. A dropped arm clears the
sys_clk run flag (STATUS bit 0) as a stop does, once the status copy shows the
drop with the epoch of the arm last given, so a code table write and a new arm
are accepted afterwards. The arm epoch is a 48-bit count advanced by each
accepted arm. Each arm is a register command of at least 84 bytes on the
wire (672 ns at 1 Gb/s), so the count returns to a value only after 6 years
of nothing but arms. A late flag therefore belongs
to exactly one arm, also in a status copy held while the beam domain is in
reset, and STATUS bit 5 shows it only for the arm last given. A cycle boundary is a pulse
with j = 0, accepted or missing. Gate g covers
samples W + 20 g to W + 20 g + 19, so gate 0 lies D samples after the trigger
after every reset, retrain and variant load. After a beam_clk reset the next
index is the first p with E(p) + tol at least n + 8, and cycles start only at
the next boundary. This restart is made only for the arm that the pulse unit
last accepted, whose epoch it keeps through the reset. A run flag set for any
other arm is tested as a new arm, so a dropped arm is never taken up.

The pulse unit's trigger window test, arm test and restart test each compare
48-bit times in two register stages (``beam_compare``: the low halves' borrow,
then the upper halves), so a result gives the order of the operands of two
cycles before. Each is read only in a state that its operands have held still
for two cycles before: the window test in TRIGGER_TEST, at least two cycles
after the held trigger and the window times last changed (WATCH and
TRIGGER_WAIT lie between), and the arm and restart tests after a hold state
of their own, which makes arming and a restart one cycle longer. The window
test is registered in TRIGGER_TEST, so the take in TRIGGER_ACT loads the
event word under two registers, and a trigger is taken four cycles after it
is held rather than three. In simulation a check stops the run when a result
read differs from the one-stage test on the operands of that cycle, and
another when the registered window test differs in TRIGGER_ACT. With the
hold state of the arm sequence removed, the beam unit testbench stopped on
the arm check, and with TRIGGER_WAIT skipped, on the window check in cases
pulses and interference. With the registered test taken as either bound
instead of both, case interference stopped on the registered test's check. With the
restart's hold state removed it stopped on the restart check in case
reset_early, where a beam_clk reset after arming ends before the next PPS and
the restart finds pulse 0 about 1000 samples ahead. Only the first restart
after power-up shows this fault. restart_floor has no reset, so in
RESTART_FLOOR restart_low still comes from its initial zero and lies after
the arm time. At a later restart, as long as time only moves forward, the
previous floor lies before any arm time that is still ahead. The restarts of
case reset find the arm time passed.

5.3 Beamformer
--------------

A job starts at each sample tick and reads sample n - 8 of all four links, one
element of each link a cycle, into a ping-pong element buffer of four banks.
Three element streams read the buffer, so 128 elements take
ceil(128 / 3) = 43 of the 60 cycles. Stream s reads bank (t + s) mod 4 in
stream cycle t, so two streams do not meet on one bank. A job starts only if
its tick is at least 48 cycles after the previous one.

The beamformer takes the tick, the time valid flag, the sample time, the
index and the link inclusion through one register stage, so a job starts two
beam_clk cycles after its tick and loads the values of the cycle after the
tick, as it did without the stage. The frame stores sit on both sides of the
die, so each link's read address has its own registers of the tick, the flag
and the low four time bits and its own count since the last job, next to its
store. In simulation a check stops the run when a copy's job start differs
from the beamformer's; it was seen to stop the beam unit testbench on a copy
held from starting. After the beam sums are formed, each pair of beams is
chosen into a register of its own before the pick for rounding, and the
rounding decision tests each group of eight dropped bits into a register
before the groups are combined. Whether the rounded value saturates is
decided beside the rounding add from the shifted value and the round-up bit.

Each stream feeds one complex multiply-accumulate lane per beam, which gives
8 x 3 = 24 lanes. A lane forms the complex product with three MULT18X18D, so
the beamformer uses 72 multipliers. Each element register drives eight lanes,
so the broadcast is registered in a tree of one root, two branches and four
twigs per stream. The three lanes of a beam are summed into a 40-bit beam sum,
the sum over elements e of w(b, e) x(e) with no conjugate of the weight, which
is shifted by BEAM_SHIFT, rounded and saturated to a 16-bit complex beam
sample (section 6).

A lane registers its element and weight, the pre-added operands, the
multiplier inputs and outputs in the cell, the three products again in the
fabric, and the two 33-bit parts, so a product leaves the lane six cycles
after its element and weight enter it. The products are registered in the
fabric because the route out of a multiplier and a 33-bit carry chain do not
fit one cycle together at the out-of-context target. The three lane products
of a stream cycle reach their beam's accumulator 16 cycles after the stream
cycle, and the accumulator's control is delayed to match. Gate 0 does not
depend on this latency, because the record packer takes a window start by
the sample time of the beam words.

Weights are 16-bit complex and double-buffered. Each of the 24 lanes reads one
weight per cycle, so each lane has its own 128 x 32 weight RAM, addressed by
buffer and stream cycle and written from sys_clk. The sys_clk write port
carries weight_addr = {buffer, beam, element} and weight_data = {I, Q}. The
host writes only the buffer not in use and then requests a swap, which flips
the select and sets the pending bit. Writes are refused while a swap is
pending. A weight write passes a register for each pair of beams (b and
b + 4, whose RAMs are placed side by side) and then one of its own beam, and
reaches the RAM five sys_clk cycles after the write port. The buffer select
is held in sys_clk, and beam_clk takes it at each cycle boundary and on
leaving reset, before its first beam sample. The swap
takes effect at the trigger sample of the next pulse 0, and sys_clk clears the
pending bit when the buffer reported in use equals the select. A swap that is
pending across a beam_clk reset completes when beam_clk leaves reset, even
while the correlator is stopped, so the pending bit clears and weight writes
are accepted again from then.

Each sample period the beamformer sends a record of twelve 36-bit words to the
correlator. The words are listed below.

=====  ============================  ==============================================
Word   Kind                          Contents
=====  ============================  ==============================================
0      pulse (4'h8)                  window start, missing, row, first and last
                                     pulse, first and last cycle, abort, weight
                                     buffer, causes
1      numbers (4'h9)                integration and cycle within it
2      time high (4'hA)              trigger sample time, bits 47:32
3      time low (4'hB)               trigger sample time, bits 31:0
4-11   beam 0 to 7                   {0, beam, I[15:0], Q[15:0]}
=====  ============================  ==============================================

Pulse, numbers and time fields are zero unless the record starts a window or
reports a missing pulse. The window start is set in the record of sample
W = T + D, and a missing pulse in the record being formed when it is declared.
The causes are those seen in that period. The weight buffer is set only in a
first pulse, to the select that the beamformer takes at that boundary. The
pulse word is the package record ``rec_pulse_t`` (36 bits, with a 2-bit
reserved field), written by the beamformer and read by the sequencer.

5.4 Delay Lines and Lag Lanes
-----------------------------

The lag product of beam b at lag k for the newest window sample m is x_b(m -
20 k) times the conjugate of x_b(m), added into bin (b, g, k), where g is the
gate of sample m - 20 k and 0 <= g < G. A window is G + K gates long. Each
beam's delay line is a chain of 20-sample segments held in six RAMs, one for
each gate residue (h mod 3) and beam half (b div 4). A RAM holds ceil(K / 3)
segments of 20 samples of 4 beams, 6 x 80 = 480 words in S and 11 x 80 = 880
words in L, and has one writer and one reader per cycle.

A lane serves the lags whose older gate falls in its banks. For newest gate
h, a bank of residue r receives the lags k with k mod 3 = (h - r) mod 3. With
K = 32 the residue classes hold 11, 11 and 10 lags, so a lane of L serving one bank does
at most 11 x 4 = 44 products a period. With K = 16 they hold 6, 5 and 5 lags.
A lane of S serves the half-0 bank of residue l and the half-1 bank of residue
l + 1, so it does at most 4 x (6 + 5) = 44 products. Each lane takes a job of
44 cycles against a record every 45 acc_clk cycles, and a queue of four jobs
absorbs the arrival jitter.

The sequencer moves a window's gate and position, and sets or clears its
window flag, only at a pulse word, and the next pulse word or beam 7 word
that reads them comes at least 8 cycles later. The compares of the gate and
position with their last values are therefore registered, and so are the
window's end at its current sample and its advance, drawn from the flag and
those compares and settled from the third cycle after a pulse word, so the
flag's nets to the delay lines and the job queue stay off the counters. In
simulation a check stops the run where a registered value differs from its
source at a pulse word or beam 7 word.

For x(m - 20 k) = a + jb and x(m) = c + jd the product is re = a c + b d and
im = b c - a d. Each lane forms it with three MULT18X18D, rounds each part half
to even after dropping 7 bits, and negates it when bit k of code row j is 1. The
code table holds 64 rows of 32 sign bits and is written from sys_clk only
while the correlator is stopped.

5.5 Bank Mapping and Short-Term Banks
-------------------------------------

Bin (b, g, k) is placed in one of six banks by the rules below.

- bank = 2 (g mod 3) + (b div 4)
- address = ((g div 3) 4 + (b mod 4)) K + k

Residue 0 holds ceil(G / 3) gates, so a bank holds 70 x 4 x 16 = 4480 bins in
S and 32 x 4 x 32 = 4096 in L (64 x 4 x 16 = 4096 in S with 192 gates). Each
bin has two 36-bit parts in two columns of 512 x 36 RAMs, 9 per column in S
and 8 in L. An unselected RAM reads as zero through its output reset,
so a column is merged with an OR. Each RAM output is registered beside its
RAM and merged in groups of four. The ninth RAM of an S column is read one
cycle later and joins the last OR from its output register, so it needs no
group of its own. A bank does one read-modify-write per cycle
and has no bypass. The RAM write of a bin comes three cycles after its RAM read
(two after the later read of a ninth RAM),
and the next update of that bin comes one period (45 cycles) later.

At the end of a cycle each bin is read and cleared in canonical order
(b G + g) K + k. The dump is preceded by header A (integration, cycle, causes,
first and last cycle, dropped flag, bin count) and header B (start time and
weight buffer of the cycle), and its last bin is marked. The dump waits while dump_ready is low.

The sequencer gathers the causes of header A from every record since the
previous cycle closed, or since an acc_clk reset or a stop. The link bits (0 to
3) are the exception. They are taken only from records inside a window that the
cycle owns, from its window start record to the last sample of its G + K gates.
A link that is excluded or misses frames only between windows, between cycles
or before the first boundary after an arm leaves the cycle clean.

The rules below govern the correlator, the beam-to-acc crossing and the dump.
They were settled while the cycle-end handover and the bank pipeline were
model-checked, and the models check them (section 10.2).

1. The beam side never waits. A record written while the beam-to-acc crossing
   is not ready is lost.
2. Records arrive in order and are never repeated. Outside its wait state the
   correlator takes only the next expected record, and any other record is an
   error.
3. After an acc_clk reset the correlator clears every bin and takes no first
   pulse until the clear pass has ended. It then begins at the next record with
   first_pulse set. A cycle whose first pulse comes during the pass is skipped
   and sends no header.
4. A cycle whose first pulse arrives while a dump is running or queued is
   dropped whole, even if the dump ends during that cycle. Its dropped header
   is sent after the dump that caused the drop. If a second cycle is dropped
   before that header has left, the newer header replaces it.
5. Dump headers leave the correlator in increasing cycle order.
6. Words sent while the dump crossing is held in reset are lost, and the dump
   goes on after the reset.
7. The latency from a dump read to its FIFO write, plus 2, must not exceed the
   almost-full gap of the dump FIFO, because dump_ready is a register of
   wr_almost_full.
8. A bin is served at the same schedule slot in every sample period, so its
   updates are one period apart. The bank write must complete within the
   period minus one cycle after the read (40 stages against 45 cycles). A read
   in the cycle of a write to the same bin is a hazard.
9. The dump starts after the last sample of the window of G + K gates, so the
   pipeline has drained before the first bin is read.
10. An acc_clk reset cancels all operations in the pipeline. The bank keeps
    its contents until the clear pass.

dump_ready is registered once in the shell and once in the correlator, and
dump_valid once in each, so up to 4 words follow a fall of
wr_almost_full. Rule 7 then needs a gap of at least 6, and the dump FIFO has a
gap of 8 in a depth of 32.

The correlator RTL departs from rules 3 and 4 at this revision. A cycle whose
first pulse comes during the clear pass is sent as a dropped cycle with its
headers, and a second dropped cycle queues its own header behind the first
instead of replacing it. Both give the long-term accumulator a dropped header
where the rules give a gap in cycle numbers, and either marks the integration
bad, but this behaviour is not the one the models checked.

5.6 Long-Term Accumulator and SDRAM
-----------------------------------

The SDRAM is assumed to be a 256 Mbit x16 part (4 banks, 8192 rows, 512
columns, CAS latency 3 at 125 MHz, 8192 refreshes in 64 ms). It holds two
integration buffers, buffer b in SDRAM bank b. A bin is 8 words, the in-phase
part then the quadrature part, each as four 16-bit words with the least
significant first. A 512-word row holds 64 bins in canonical order, so a
buffer is 416 rows in S and 384 in L. Each update job opens one row,
moves its 512 words in bursts of 8 and closes it again. A refresh is owed
every 7.5 us and paid between jobs. Refresh comes first, then the cycle-end
update, then the readout. Read data are captured by IDDRX1F on sys_clk, using
the rising-edge sample four cycles after the READ leaves its output register
(section 4.4). The forwarded clock leaves through an ODDRX1F on
sys_clk that sends 0 in the high half of each cycle and 1 in the low half, so
it rises at the falling edge of sys_clk, half a period after the command and
address registers launch.

The rules below govern the long-term accumulator and the readout.

11. Words before the first header after a sys_clk reset are dropped.
12. An integration is marked bad by a cause in any of its headers, and by the
    events below, each with the cause it sets.

    - a dropped header (8)
    - a gap in its cycle numbers, including a first header with a cycle other
      than 0 (8)
    - an update cut off by the next header (10)
    - a close forced by a header of a newer integration, which includes a
      header that cuts off the update of its last cycle (8)
    - an update skipped for a busy buffer (8)
    - a charged reset (9)

13. The first update taken for an integration writes its buffer, and later
    ones add. The first-cycle flag of the header does not choose between write
    and add.
14. An integration closes after the last bin of its last cycle's update, after
    a dropped header of its last cycle, or when a header of a newer integration
    arrives. Only then is its buffer handed to the readout.
15. A header that cuts off an update ends that update. A pending close is
    carried out before the header is taken.
16. A cycle-end update whose buffer is being read, or waits to be read, is
    skipped and its cycle counts as dropped (cause 8).
17. A close whose buffer is being read, or waits to be read, waits, and
    sys_clk takes no word from the dump FIFO meanwhile. The correlator then
    drops cycles if the stall lasts into the next cycle.
18. The readout takes the oldest full buffer. A sys_clk reset stops a readout,
    loses it and frees both buffers.
19. A beam_clk or acc_clk reset is charged when the dump crossing drops ready,
    to the open integration or, if none is open, to the next one opened, while
    a run is armed. A sys_clk reset that ends while a run is armed charges the
    first integration opened after it. A reset while no run is armed is
    charged to none.
20. After a beam_clk reset the time base resumes at a cycle boundary after the
    last one it produced, and cycles in between are never produced.

A close is decided from registers a cycle before it is carried out, and a half
of the readout buffer is marked full a cycle after its last word is written.
Each adds one cycle, against a dead time and a readout time of milliseconds
(sections 7.4 and 7.5).

An integration closed with no cycle written is sent as zeros with a cycle count
of 0. The header that opens an integration latches its weight buffer from
header B and the armed INT_CYCLES, C and D from the register file. These pass
with the closed buffer to the readout, so every datagram of the integration
carries them whatever the host writes or arms during the readout. The causes
of an integration are the OR of its headers' causes and of the sys_clk events
charged to it, which are domain resets and reference loss.

The long-term accumulator RTL departs from rule 19 at this revision. It charges
a beam_clk or acc_clk reset when the synchronized reset reaches sys_clk, a few
cycles before the dump crossing's read side is flushed, rather than when the
crossing drops ready.

5.7 Ethernet and Register Bridge
--------------------------------

The MAC runs at 1000 Mb/s over RGMII through IDDRX1F and ODDRX1F cells. TXC
leaves edge-aligned with the data from sys_clk, and the PHY is assumed to add
the clock delays. Received bytes cross to sys_clk through a 16-entry FIFO, and
frames with a good FCS and IPv4 header are kept in a 1024-word request ring.
The bridge serves requests in arrival order, one word a cycle, and all
registers are served from sys_clk copies, so no request waits on another
domain. A read passes six register stages (source block, two hops out to the
status words, word select, selected word, merge), so each word arrives six
cycles after its address and the words of a request follow one a cycle.
Replies and result datagrams share the transmitter, and a reply waits at
most for the datagram on the wire.

Each result datagram carries the integration header, its own index from 0, the
datagram count and the number of its first bin, followed by 64 bins. A host
therefore places bins by number, and a lost or reordered datagram is detected.
The register map, protocol and formats are given in the Tarpon ISR Correlator
Interface Document, sections 3 to 5.

The PHY is strapped, so no management frame is sent. MDC is held low, and MDIO
leaves through a bidirectional pad (BB) whose driver is never enabled, so the
pin rests at the pull-up of its constraint.

5.8 Timing and Health
---------------------

The timing block keeps the last PPS and trigger timestamps, the PPS period in
beam_clk cycles, and the counts of triggers, missing pulses, extra triggers and
missing seconds. The health unit keeps, for each element, the sum over a code
cycle of (I >>> 8)^2 + (Q >>> 8)^2, saturated at 2^32 - 1 and latched at each
cycle boundary. It also keeps per-beam saturation counts and per-link missing
frame counts. The link blocks add CRC, sync, retrain and frame counters and the
DELAYF taps.

6 Word Widths and Rounding
==========================

Word widths are proven free of overflow at full scale over the longest code
cycle (C = 64 pulses) and the longest integration (N = 65,535 cycles). The
bounds are given below.

=====================  ======  ========================================  =============================
Quantity               Width   Largest magnitude                         Derivation
=====================  ======  ========================================  =============================
Element part           16      2^15                                      -32768 is not saturated
Beam product part      33      2^31                                      (-32768)(-32768) x 2
Beam sum part          40      2^38 = 274,877,906,944                    128 products of 2^31
Beam sample part       16      32,767                                    saturated to +-32,767
Lag product part       32      2,147,352,578 < 2^31                      2 x 32,767^2
Rounded lag part       27      16,776,192 <= 2^24                        (2,147,352,578 + 64) >> 7
Short-term part        36      21,473,525,760 < 2^35                     1280 terms of 16,776,192
Long-term part         64      1,407,267,510,681,600 < 2^51              65,535 cycles of the above
=====================  ======  ========================================  =============================

A short-term bin sums 20 samples per pulse over at most 64 pulses, 1280 terms.
A beam sum of 2^38 needs 40 bits, since a 39-bit signed word reaches only
2^38 - 1. Element samples are not saturated, so a beamformer product part
reaches 2^31 when both parts of element and weight are -32768. The three
multipliers form it in 33-bit arithmetic, whose intermediate wraps still give
the exact result.

The bit-exact model defines the rounding. It is listed below.

- Round half to even. A value is shifted right arithmetically, and one is
  added when the dropped bits exceed one half, or equal one half with an odd
  result.
- The beam sum is shifted by BEAM_SHIFT (0 to 24), rounded, and saturated to
  plus or minus 32,767 in each part. A saturation of either part counts once
  for that beam and raises cause 12, which does not make the integration bad.
- A lag product part drops 7 bits with the same rounding, and is then negated
  when its code sign is 1. Half to even is symmetric, so negation after
  rounding gives the same result as before it.
- Short-term and long-term sums are exact. The first update of an
  integration sign-extends the 36-bit parts to 64 bits.

7 Throughput and Budgets
========================

7.1 Frame Store Depth
---------------------

A frame for sample n is complete no earlier than n + 1 and is read at n + 8,
so a link may be up to 7 periods (3.5 us) late, latency and skew between links
included. A frame is therefore read within 7 frame periods of being stored.
Its way is written again only when it is 9 frame periods old, so 2 periods of
margin remain. In normal operation that happens when the frame for n + 32
comes. A stored frame stays usable for 16 frame periods, which covers the read
of a frame stored up to 7 periods before it with 8 periods to spare. Lane skew
within a link is taken up by DELAYF and word alignment, up to one word (4
link_sclk cycles).

7.2 Beamformer and Lag Lanes
----------------------------

The beamformer streams for 43 of its 60 cycles and reads the frame stores for
32 of them, into the other half of the element buffer. Each lag lane does at
most 44 products in 45 acc_clk cycles (section 5.4).

7.3 Beam Records
----------------

The beamformer writes one record of 12 words per sample period, which is 12
words in 60 beam_clk cycles, or 24 Mwords/s. The acc_clk side reads at up to
90 Mwords/s without backpressure, so the crossing is 27 % loaded. A record is
written in 12 consecutive beam_clk cycles (100 ns), during which 9 words are
read, so with the pointer latency the FIFO holds at most about 10 of its 32
words.

7.4 Cycle End
-------------

The dump of a cycle must end before the first window of the next cycle opens,
or that cycle is dropped. The dead time between the last sample of a window
and the next pulse's window is 10 ms minus (G + K) x 10 us. The figures below
compare it with the SDRAM update.

==============  ========  ==========  ============  ===============  ==============
Variant         G + K     Dead time   Words moved   Update time      Margin
==============  ========  ==========  ============  ===============  ==============
S               224       7.76 ms     425,984       3.50 ms          4.26 ms
L               128       8.72 ms     393,216       3.23 ms          5.49 ms
S, 192 gates    208       7.92 ms     393,216       3.23 ms          4.69 ms
==============  ========  ==========  ============  ===============  ==============

An update reads and writes each word of the buffer, 26,624 bins x 8 words x 2
= 425,984 transfers in S (393,216 in L). A row job takes about 1040 cycles
(512 read beats, 512 write beats and the row overheads), so 416 rows take
416 x 1040 x 8 ns = 3.46 ms (3.19 ms for 384 rows), and refresh adds about
1 %. The update times in the table include it, and the full-length runs
check each update against them (section 10.9). The dump is paced by the SDRAM and ends with the update. The first
update of an integration only writes and takes half as long.

7.5 Result Line Time
--------------------

A result datagram carries a 48-byte header and 64 bins of 16 bytes, 1072
bytes. With 8 bytes of UDP header, 20 of IPv4, 18 of Ethernet header and FCS,
and 20 of preamble and gap, it takes 1138 bytes, 9.10 us, on the wire. An
integration of 416 datagrams takes 3.79 ms (3.50 ms for 384 in L),
which is below the shortest integration of 10 ms. Readout rows are read jobs of
about 520 cycles. An update takes precedence, and its next row is requested
before its current one ends, so a readout row waits until the whole update is
done.

7.6 Register Requests
---------------------

A request carries at most 256 words. A write of 256 words is 12 + 1024 = 1036
bytes of UDP payload, a 1064-byte IPv4 packet, which is within the 1500-byte
MTU. The request ring keeps 4 descriptor words for each request and its frame
from the UDP payload to the FCS, padding included, in whole words. A request
with n data words therefore takes 8 + n words, and at least 10, 264 for the
largest, so three of them fit in its 1024 words. A frame that does not fit is
dropped without a reply, so a host keeps at most three such writes
outstanding. A read reply of 256 words fits the 512-word reply buffer.

8 Faults, Floorplan and Shell
=============================

8.1 Fault Handling
------------------

Faults are handled as given below. The cause bits are listed in the Tarpon ISR
Correlator Interface Document, section 5.

=========================  ==================================  ==================================================
Fault                      Detection                           Action
=========================  ==================================  ==================================================
Missing or corrupt frame   stored index differs from index(n)  elements of that link zero for the period, cause l
Link loss                  errors above the limit in 256       link retrains alone, excluded at once, rejoins at
                           frames, or sync loss                the next boundary after relock, cause l
Link clock stopped         clock monitor in osc_clk            link domain held in reset, link excluded, its
                                                               register block answers NOCLOCK, causes l and 9
Reference loss             PLL A unlocked or no 10 MHz edges   beam_clk and acc_clk held in reset, cause 4,
                                                               resume at a boundary after relock and PPS
Missing trigger            n passes E(p) plus the tolerance    pulse p declared missing, cause 5
Extra or early trigger     outside the tolerance of E(p)       no gates, no index change, cause 6
PPS off                    beam_clk count against 120,000,000  index restarts at the edge, cause 7
PPS missing                count passes 120,000,002            time base free-runs, cause 7
Cycle-end update late      first pulse while a dump runs       that cycle dropped, dropped header, cause 8
Buffer busy                update finds its buffer in readout  update skipped, cause 8
Domain reset               reset controller                    cause 9, cycle in progress lost (section 3)
Dump cut off               next header before the last bin     cause 10
=========================  ==================================  ==================================================

A cause is charged to the cycle in progress, or between cycles to the next one.
Link causes are the exception and count only inside the windows of the cycle's
own pulses (section 5.5). A link that rejoins at a boundary therefore leaves
the cycle that starts there clean, although its records before the boundary
carry the cause. The Tarpon ISR Correlator Design Review records this as R17.

8.2 Floorplan
-------------

The device database gives multiplier rows at 10, 34 and 58 and block RAM rows
at 22, 46, 70 and 82, each of 52 sites. The design uses 81 (S) or 90 (L) of
the 156 multipliers and 159 (S) or 153 (L) of the 208 block RAMs, and the
routing around a hard-block row is the scarce resource: every multiplier has
about 75 signal pins and every bank RAM about 110. Without a floorplan the
placer put about 50 of the beamformer's multipliers on the right halves of
rows 34 and 58 and filled row 22 with bank RAMs. The wire-density estimate of
``flow/placement.py`` (RUDY) for that placement peaked at 360 wires per tile on
row 58, with a 99th percentile of 233, and router2 could not bring the
overused wires below about 23,000 (run record Full-Size Place and Route:
Global Clocks and Hard-Block Sites, sections 1 and 2).

``flow/hardblocks.py`` therefore gives every multiplier and block RAM a site
before placement, and these sites are the floorplan. Each unit's blocks sit on
consecutive sites (a beam's nine multipliers, a bank's 18 or 16 RAMs), and the
blocks of a row are spaced evenly over its width, so every row keeps free
sites between the clusters. CI runs the script after packing both variants,
so a RAM that no rule covers or a row that overflows fails the build. The
default plan ('split') keeps the shell's blocks above RAM row Y46 and the
correlator's from Y46 down, as given below.

============  ================================================================
Row           Blocks, left to right
============  ================================================================
MULT Y10      beams 4, 5, 6 and 7
EBR Y22       weights of beams 0 and 4, of beams 1 and 5, Ethernet buffers,
              beamformer readout banks, weights of beams 2 and 6, long-term
              RAMs, weights of beams 3 and 7
MULT Y34      beams 0, 1, 2 and 3
EBR Y46       frame stores of links 0 and 1 (left end), correlator group 0
              (delay lines, banks, code table) spread over x 11 to 115, frame
              stores of links 2 and 3 (right end)
MULT Y58      the lanes of correlator groups 0, 1 and 2
EBR Y70       correlator group 1, spread over x 11 to 115
EBR Y82       correlator group 2, spread over x 11 to 115
============  ================================================================

A correlator group is a lane with the two banks it feeds in S (lane g, banks
2g and 2((g + 1) mod 3) + 1) or lanes 2g and 2g + 1 with banks 2g and
2g + 1 in L, with the banks' delay lines. In S each bank takes 18 RAMs and a
group 38, which the 45 sites from x 11 to 115 of Y46, Y70 and Y82 hold with 6,
7 and 7 to spare. The RAM rows Y22, Y46, Y70 and Y82 then hold 36, 43, 38 and
38 blocks in S (``make pack``) or 36, 41, 36 and 36 in L, and the multiplier
rows 36, 36 and 9 (S) or 18 (L). With this plan
and nextpnr's static placer the shell's logic settles above Y46, next to its
multipliers and RAMs, and the correlator's below it, although no logic cell
has a region (run record Floorplan Runs: Regions, the Split Plan and the
Static Placer, section 4, with a placement picture). In batch st of that
record all eight runs of both variants routed and met acc_clk.

Three earlier plans remain selectable by HARDBLOCKS_PLAN. 'groups' puts beams
and correlator groups side by side on the same rows (beam 2, group 0 and
beam 3 on Y34 and Y46, and so on), which routed seven of eight HeAP runs and
met acc_clk on all seven (run record Full-Size Runs on Four Seeds, section 5).
'spread' spaces every block evenly over its row and 'clusters' keeps the
units together without the correlator groups.

Regions for the logic cells were tried twice and are not used. HeAP's strict
legaliser searches around the position that spreading gave each cell, clamped
to the cell's region, and spreading leaves cells outside their regions, so a
strip per link and boxes for the Ethernet and long-term units stopped the
placer after 10,000 tries on one cell, and without the limit its first
iteration did not end. Two coarse regions (shell units above y 50, correlator
below y 43) legalised, but router2 did not converge in either variant
(Floorplan Runs, sections 1 and 3). ``flow/regions.py`` holds the coarse
regions and checks that every fixed hard block lies in its unit's region
(``make fullsize REGIONS=flow/regions.py``).

A few flip-flops are held in boxes of their own by ``flow/reset_regions.py``,
given below, because nextpnr's static placer does not spread a chain of
registers evenly between its ends. Without the boxes a reset synchronizer
copy stayed beside the reset controller at the left edge while the heads of
its chains went beside their logic, and one hop crossed 90 to 100 columns.
The script finds each synchronizer by tracing back from the chain heads of
its domain, and a run fails when it finds none.

=============================================  ==============  ========
Flip-flops                                     Box (x, y)      Domain
=============================================  ==============  ========
beam_clk synchronizer and its three copies     52-76, 28-42    beam_clk
sys_clk synchronizer and its first two copies  52-76, 12-26    sys_clk
sys_clk copy for the snapshot crossings        52-76, 30-44    sys_clk
register read source block and index           48-68, 16-30    sys_clk
=============================================  ==============  ========

After placement, ``flow/relocate.py`` moves pass-on flip-flops: a
flip-flop whose data comes on M from a flip-flop, block RAM or multiplier
(or which has no data and takes its set from a flip-flop, as a reset copy's
hop does) and whose output reaches only flip-flop LSR, CE and M pins or hard
block inputs, all in its own domain, so no logic lies on either side. The
placers weigh a net by its bounding box, so such a flip-flop can sit
anywhere inside the boxes of its nets and is often left at one end. One with
a reach of 24 tiles or more, the largest Manhattan distance to a driver of
its inputs or a load of its output, is moved to the free site nearest the
point that halves its reach, when that shortens it by six tiles and a fifth.
The farthest go first, in four passes, so a chain of hops settles. The hops
of a reset copy may also reach LUTs, where a reset joins an enable. An
input net with more than four loads counts only when its driver is not
itself a pass-on flip-flop. Synchronizer stages, the registers of the clock
crossings, cells in the boxes above and cells of a locked shell stay where
they are. ``make fullsize`` and ``make ooc`` run it unless the make
variable RELOCATE is set empty, and each run lists its moves in
``relocate.txt``. With RELOCATE_LOGIC set to a weight, a flip-flop whose
output also reaches LUTs is moved as well, with each distance to a LUT taken
times that weight, since a LUT path has logic after the net.

All signals between the shell and the correlator region are registered on
both sides. The one exception is acc_rst, which also stops the correlator's
dump output directly, so that no dump word leaves after the reset is
asserted.

The result words cross some 35 columns from the long-term accumulator to the
framer on credits (``stream_credit``). The readout sends a bin only against
a credit, the bin passes two registers without an enable into a buffer of
two bins beside the framer, and every bin that the framer takes returns a
credit through two registers, so no decision at either end waits on a net
from the other. The round trip is six cycles and the readout sends at most
one bin in nine cycles, so two credits never hold it back.

8.3 Shell
---------

The shell is synthesized alone by ``flow/synth_shell.tcl`` into one netlist for
both variants, and ``flow/merge.tcl`` joins it with the correlator netlist of a
variant. Values that differ by variant (gates, lags, bins, datagrams per
integration, variant letter and gate revision) enter the shell as registered
inputs from the correlator region. The build identifier enters as constant
inputs from the top level, set when the two netlists are merged, so the shell
netlist does not depend on the commit (R18 of the Tarpon ISR Correlator Design
Review). ``make shell-check`` compares the shell cells of both merged variants
and of a merge under a second build identifier with the shell netlist
(section 10.5).

The shell was revised for the clock uncertainty of section 2.5 (beam lanes,
weight writes and time copies, long-term control and readout, the Ethernet
unit, the link training control and the Gray-pointer FIFO's full test), and
again for release 1.3 (the late arm, the result header fields carried with
their integration, the frame store's index take-up, the link status after a
link reset, the causes of rule 12, the SDRAM DQ output enables and the
request ring's full test), and for release 1.4 (the 48-bit arm epoch, the
frame store's two ways, and the timing of the pulse unit's event word, the
beamformer's rounding, saturation and weight switch tests, the frame store's
index table writes and the frame store's reset, the 16-frame life of a
stored frame, the frame store's way select in two stages, the beamformer
readout's reset on its active flag alone, the pulse unit's window test
registered before the take and its idle test from registered flags, and a
third hop for the register read's source block and index).
The closed shell of release 1.4 has the digest
``2a094974051de6dfcdffc444feffcb956a15c04494f0e1180dc3855426fd6623``
(70,021 shell cells), and ``make shell-check`` fails unless the shell
netlist has it. The recording build carries its shell timing into every
locked build, so it must meet every clock with the uncertainty of section
2.5, and ``make locked-seeds`` takes the record from the first of six
candidate builds that does (section 10.5). The L seeds come first, because in
the release run of commit 8e810bd no L build routed with the shell as placed
by an S build (run record Release 1.4, Fourth Run, section 2).

The shell is to be closed once, and its placement and routing carried into
each later build, locked, and checked unchanged, with every shell clock still
reported in each build. ``flow/shell_lock.py`` does this as a nextpnr script
that is given at all four hooks (``--pre-pack``, ``--pre-place``,
``--pre-route`` and ``--post-route``) and tells the step from the state of the
design. A shell cell is a cell whose name begins with ``shell.`` after the
merge. A shell net runs between shell cells and the cells that the packer
ties to them, and global clock nets are left to the global
router. A net that the packer made is named in packing order, so it is
recorded under the key of its driver and the driver's port. The record holds the site of
every shell cell and of every cell that the packer ties to one, the data input
(DI or M) of every shell flip-flop, the wires and pips of every shell net, and
the digest of the shell netlist that ``flow/shell_netlist.py`` prints.

``make fullsize SHELL_LOCK=<mode>`` selects one of the modes below, with the
record in LOCK_DIR (``build/lock`` unless given). Without SHELL_LOCK the build
does not lock and needs no record. In every mode the routed shell is written
to ``shell_record`` in the run folder after routing, and the modes differ as
follows.

======  ==================================================================  ===========================
Mode    Before routing                                                      After nextpnr
======  ==================================================================  ===========================
write   nothing                                                             the run's shell becomes the
                                                                            record in LOCK_DIR
                                                                            (``make lock-write``)
lock    steers the packing to the recorded pairs, binds every recorded      ``make lock-check``, which
        cell to its site before placement, puts back any shell cell that    must also find the routing
        the placer moved, moves any wide-function LUT off a shell           unchanged
        flip-flop that takes M, binds every shell net to its recorded pips
route   as lock, but leaves to the router the branches of shell nets into   ``make lock-check``, which
        open LUTs and the shell wires around shut sinks (below)             must find every shell net
                                                                            outside the run's list
                                                                            routed as recorded
place   as lock, without binding the nets                                   ``make lock-check``
guide   as lock, with the nets bound at STRENGTH_STRONG, which the router   ``make lock-check``
        may rip up
check   nothing                                                             ``make lock-check``
======  ==================================================================  ===========================

``make lock-check VARIANT=<v> RUN=<run>`` compares one routed run with the
record. It fails unless the shell netlist of the variant has the recorded
digest and every recorded shell cell is on its recorded site with its recorded
data input. The one exception is a flip-flop recorded with a packer constant
on DI, which may take that constant on M, because the packing of another
variant can pair the constant's LUT with a different flip-flop. The check
counts the shell nets that are routed differently. In mode route it also
counts the nets that the run left to the router, writes them to
``shell_left.txt`` in the run folder with each one's reason and its routing
against the record, and fails when any other shell net is routed differently.
A failing check fails the
full-size build after its summary is written. A shell cell missing from the
record, a recorded cell missing from the design, or a packed group that
differs from the record stops the run before placement.

The packer ties cells into groups that the placers move as one. A group is a
flip-flop with the LUT on its DI, the cells of a carry chain, the LUTs of a
wide function or the parts of a distributed RAM. HeAP places every member of
a group again once it places the first, whatever the strength of the member's
binding, and the static placer fixes a group only when its first cell is
bound, so the script binds whole groups. Which of two flip-flops fed by one
LUT takes the LUT's DI path depends on the order in which the packer visits
the cells, and that order changes with the correlator. A flip-flop recorded on
M is therefore cut from its DI net before packing and joined to M after it.

The static placer keeps every bound cell where it is, but its strict
legaliser rips up a cell without a group, whatever its binding strength, when
it finds no free site near the cell that it is placing. Before routing, the
script binds every shell cell that has left its site to that site again, and
moves the cells that took those sites, with their groups, to the nearest free
sites. The annealing placer lowers every complete group to STRENGTH_STRONG and
then moves it, so the script stops a run with ``--placer sa``.

The shell nets are bound at STRENGTH_PLACER. Before its first iteration,
router2 of nextpnr 0.11 reserves for a net each wire that is the one way left
out of its source or into one of its sinks. It visits the nets in a fixed
order and repeats until nothing changes. In that search a wire bound above
STRENGTH_PLACER is no way for any net, the net that owns it included, a wire
bound at STRENGTH_PLACER is a way for its own net only, and a bound pip is no
way even for its own net. The router may permute LUT inputs, so every input
pin of a LUT is reached from any of the four input wires of that LUT. On a
shell LUT whose other three inputs are bound at STRENGTH_LOCKED, the one free
input wire is reserved by whichever net the search visits first, a shell net
or the net of the fourth input. When the shell net comes first, the fourth net
has no way in, and router2 stops with "Failed to route arc" before its first
iteration ends. Such LUTs occur wherever a shell LUT takes a correlator net, a
shell net that the correlator also uses, or a constant. At STRENGTH_PLACER a
shell net still has its own wire as a way in, unless every unbound way into
that wire is bound to other nets as well. router1 reserves no wires, and on
the small shell below it keeps the shell's routing at either strength.

Mode route avoids that case. An open LUT is a shell LUT, not part of a
distributed RAM, that takes a net other than a shell net on one of its inputs
A to D. The script binds at STRENGTH_PLACER only the recorded wires that lead
to sinks outside open LUTs, so the four input wires of every open LUT stay
free, and router2 routes the branches into it from the bound part of each
net. A sink of an unbound net can still be shut by bound shell wires, as
the write enable of a distributed RAM is when a shell net holds the LSR wire
of its tile, or by router2's own reservation for another net. After binding,
the script replays router2's reservation (``flow/reservation.py``: the same
visiting order, the same seven-wire look-ahead, wires bound at
STRENGTH_PLACER reserved for their nets, wires bound above it, such as the
edge clock nets that the packer routes, usable by no other net). It then
searches uphill from every sink of a net that is not bound there and has at
most two ways in, through free pips and through wires that are free or
reserved for that net, and calls the sink shut when the search ends within
200 wires without reaching the net's source or its bound routing. The shell
wires on the edge of that search are unbound with the branches below them.
A wall reserved for an unbound net stands because that net has one way left
into one of its own sinks, so the shell wires beside that net's chain of
single ways are unbound as well, and so are those beside a wire that two
nets would reserve. The replay and search are repeated, at most eight times.
The run stops when a shut sink is held by no shell wire. The nets left to the
router, with the sink or wire and the reason, go to ``left.txt`` in
``shell_record`` before routing, together with the shell nets that the
record lacks.

The small shell of ``tests/cases/lock`` has LUTs of this kind, with the fourth
input from a correlator register (feedback) or from a shell register that the
correlator also reads (stored). ``make -C tests/unit/lock test`` runs in CI,
and ``make -C tests/unit/lock strength`` repeats the locked build of the
28-bit core with the shell nets bound both ways. The results of the CI test,
run on a tree based on commit 358fee7 with the script of this section, are
given below.

=================================  =======  ======  ===============  ==========================================
Build                              Router   Placer  Binding          Result
=================================  =======  ======  ===============  ==========================================
write, 12-bit core, seed 1         router1  HeAP    none             106 shell cells, 13 tied cells and 130
                                                                     shell nets recorded
lock, 12-bit core, seed 2          router1  static  STRENGTH_PLACER  placement and routing unchanged
lock, 28-bit core, seed 3          router2  static  STRENGTH_PLACER  placement and routing unchanged
lock, 12-bit core, seed 2          router1  HeAP    STRENGTH_PLACER  placement and routing unchanged
guide, 28-bit core, seed 4         router1  HeAP    STRENGTH_STRONG  placement unchanged, 2 of 130 nets
                                                                     rerouted
check, 12-bit core, seed 2         router1  HeAP    none             92 of 106 shell cells moved, check fails
place, twin pairs swapped          router1  HeAP    none             placement unchanged
place, swapped, not steered        none     HeAP    none             stopped, packing differs from the record
lock, wide LUT put beside an M     router1  HeAP    STRENGTH_PLACER  LUT group moved, placement and routing
flip-flop                                                            unchanged
place, shell LUTs swapped with     router1  static  none             2 cells put back, placement unchanged
core LUTs before routing
=================================  =======  ======  ===============  ==========================================

The case of mode route came later, with the packer's nets in the record, which
then holds 145 nets. Run on commit 031b764 with router2 on the 28-bit core and
seed 4, it kept every shell cell on its site and 133 of the 145 shell nets as
recorded, and left the 12 nets into open LUTs to the router, which routed 11
of them differently. The test then adds one wire to a carried net in a copy
of the run's record, and the comparison fails on it. ``make -C tests/unit/lock
strength`` also builds the 28-bit core on seed 3 in mode route with the bound
wires raised to STRENGTH_LOCKED. There the replay finds no shut sink and
router2 keeps all 133 carried nets, where mode lock under the same binding
shuts 4 sinks and router2 stops.

In modes lock and guide with nextpnr 0.11 the placement holds at full size
and the routing does not.
On the netlists of commit 43dde5e with HeAP, a record of L on seed 2 held all
63,573 shell cells of S on seed 2 on their sites, and router2 stopped before
its first iteration with the shell nets bound at either strength. Before
routing, a replay of the reservation found 61 sinks of other nets shut off at
STRENGTH_LOCKED and 26 at STRENGTH_PLACER, among them the carry input of a
shell carry chain fed by the constant 0 net, at which router2 stopped. Guided
routing diverged, and router1 made no progress after its first thousand arcs.

On the netlists of commit 358fee7 with the default flow (static placer,
hard-block plan 'split', router2), a record was written from S on seed 1 and
carried into L on seeds 1 and 2 and into S on seeds 2 and 3, and a record of
L on seed 1 into S on seed 1, all in mode place, so the shell is placed as
recorded and routed afresh. One build of L tried mode lock. The results are
given below (run record Shell Lock at Full Size, sections 5 and 6).

===============  ========  ================================================================
Build            Record    Result
===============  ========  ================================================================
L seed 1, place  S seed 1  65,065 of 65,065 shell cells on their recorded sites, 2 of them
                           taking a constant on M
S seed 2, place  S seed 1  65,065 of 65,065 shell cells on their recorded sites
L seed 2, place  S seed 1  65,065 of 65,065, 2 of them taking a constant on M
S seed 3, place  S seed 1  65,065 of 65,065
S seed 1, place  L seed 1  65,065 of 65,065
L seed 1, lock   S seed 1  router2 stopped before its first iteration at the write enable
                           of a correlator distributed RAM (X83/Y54)
L seed 1, check  S seed 1  62,843 of 65,065 shell cells moved, check fails
===============  ========  ================================================================

Every build in mode place routed about 38,700 to 39,000 of the 82,272 shell
nets differently from the record. With the placement of S on seed 1, the
shell's sys_clk ranged from 82.96 to 126.69 MHz and its beam_clk from 88.86 to
108.96 MHz over the five builds, on worst paths inside the shell that are
mostly routing. The placement alone therefore does not carry the shell's
timing, which is the case of R14 of the Tarpon ISR Correlator Design Review.

That record is of a shell that had not met beam_clk or sys_clk. It showed
that the placement can be carried, and it was not the closed shell that the
requirements ask for.

Records of closed shells followed (run record Timing Rounds 16 to 19: One
Shell Placement, Timing-Driven Rip-Up, sections 1 and 5). S on seed 1 of
timing round 15 met every clock; built again in mode write from the same
netlists it gave the same bitstream byte for byte, so the closing build is
deterministic for its netlists and seed. Carried in mode place into the seven
other builds of that round without timing-driven rip-up, every shell cell kept
its site, and beam_clk fell to 106.46 to 119.12 MHz on shell paths routed
afresh; in mode guide router2 now routed S, but slower still (82.31 and 94.77
MHz). With timing-driven rip-up (section 10.5), ``make locked-seeds`` on the
RTL of timing round 19 wrote the record from S on seed 1, which met every
clock, and placed it into the seven other builds: every one kept all 68,406
shell cells on their recorded sites, S met every clock on seeds 3 and 4 and L
on seeds 2 and 3, and S seed 2, L seed 1 and L seed 4 missed sys_clk or
link_sclk[3] by 0.002 to 0.120 ns on single shell paths. About 40,000 of the
85,000 shell nets are routed differently from the record in each build, so
the shell's timing is carried only as far as the router finds routes as good.

On the same RTL the record of L on seed 1, which had also met every clock
built alone, was carried into the seven other builds (run record Release Run
of Commit 3ec21b7, section 3). S met every clock on seeds 1, 2 and 3 and L on
seeds 1, 2 and 4. S seed 4 missed beam_clk by 0.118 ns (118.33 MHz) on the
pulse unit's start decision and L seed 3 missed sys_clk by 0.052 ns
(124.19 MHz) on the long-term accumulator's cause register. Because both
variants then meet on their committed seed, L on seed 1 writes the record from
that run on.

Mode route carries the routing as well. It was run at full size on the RTL of
commit ec419c2 (S at 208 gates, with the same shell digest) with two records.
The first is the record of L on seed 1 from the release run of commit 3ec21b7,
which holds 85,658 shell nets and lacks the 3,689 nets of the packer's carry
chain cells. The second was written by ``make lock-write`` from the build of L
on seed 1 in mode route with the first record, and holds all 89,347 shell
nets. In every build all 68,406 shell cells kept their recorded sites, router2
started and converged, hold and the crossing check passed, and ``make
lock-check`` found every carried net routed as recorded. The results are given
below, with the nets left to the router and the iterations of router2.

==========  =======  =====  ==============  ==========  ========  =======  ============  ============  =======  =======
Build       Record   Open   Nets left       Rerouted    router2   beam     link_sclk[1]  link_sclk[3]  acc_clk  Verdict
                     LUTs   (open / shut)               iter.     clk
==========  =======  =====  ==============  ==========  ========  =======  ============  ============  =======  =======
L seed 1    release  18     11 (10 / 1)     5           114       123.00   140.49        155.13        102.51   met
L seed 2    release  177    272 (270 / 2)   138         41        123.00   139.92        155.13        106.43   met
L seed 3    release  177    270 (270 / 0)   144         117       123.00   139.92        155.13        103.63   met
S seed 1    release  177    274 (270 / 4)   151         36        123.00   139.92        155.13        94.92    met
S seed 2    release  177    274 (270 / 4)   137         67        123.00   139.92        151.19        89.45    missed
S seed 3    release  177    274 (270 / 4)   146         37        123.00   139.92        155.13        92.58    met
L seed 2    full     18     11 (10 / 1)     7           54        123.00   140.49        155.13        98.67    met
S seed 1    full     18     14 (10 / 4)     10          46        123.00   140.49        155.13        91.42    met
S seed 2    full     18     13 (10 / 3)     9           34        123.00   140.49        155.13        89.73    missed
==========  =======  =====  ==============  ==========  ========  =======  ============  ============  =======  =======

In every build sys_clk was 127.26 MHz, link_sclk[0] 150.67 (150.72 in L seed
3), link_sclk[2] 150.78, rgmii_rxc 193.09 and osc_clk 116.92 MHz, the figures
of the build that wrote the release record. With the release record the
packer's nets were routed afresh, and the worst paths of link_sclk[1] and of
link_sclk[3] in S seed 2 pass through one of them. With the full record every
shell clock has the figures of that build. Mode place had given L on seed 2
beam_clk 122.12 and sys_clk 131.29 MHz and L on seed 3 a sys_clk of
124.19 MHz, which missed. The build of L on seed 1 used an earlier open-LUT
rule, which counted the packer's nets that the record lacks as bound, so only
18 LUTs were open. The two misses of S on seed 2 are the correlator's acc_clk
path from the sequencer position to the gate residue (11.15 and 11.18 ns,
about 9.4 ns of routing), outside the shell.

Mode write records the packer's nets. ``make locked-seeds LOCKED_MODE=route``
was run on commit a64f948 (RTL with the registered sequencer compares), where
L on seed 1 wrote the record unlocked. L on seed 2 carried it with 12 shell
nets left to the router and met every clock, each shell clock at the figure
of the recording build (beam_clk 124.42, sys_clk 127.05 MHz). In S on seeds 1
to 3 router2 stopped at once: an arc of the packer's constant net into the M
input of a shell slice at X61/Y9 had no way in. The one free wire into it had
been reserved by router2 for the constant 1 net, which the earlier search,
knowing bound wires only, did not see; the search now replays the
reservation (above). With it, ``make locked-seeds LOCKED_MODE=route`` on
commit 0db00a5 (RTL of the release run of commit c8a20c9) met every clock in
S on seeds 1 to 4 and in L on seeds 1 and 2, each shell clock at the figure of
the recording build, with 89,310 to 89,335 of the 89,347 shell nets carried
as recorded and 12 to 37 left to the router (run record Release 1.1: Release
Run of Commit c8a20c9, section 7). L on seeds 3 and 4 kept one overused wire
for more than 1,100 iterations, at a tile of eight correlator flip-flops on M inputs (X104/Y55) among bound
shell wires, and was stopped by hand; router2 sets no iteration limit. A flow
of one unit per net finds eight disjoint ways into that tile within four
pips, so the cause is not a plain shortage of ways in, and it is not known.

Because nextpnr 0.11 sets router2 no iteration limit, ``flow/bounded_route.sh``
runs nextpnr in mode route and stops it once an iteration at or past
ROUTE_ITER_LIMIT (300; the builds that converged took 38 to 45) still has an
overused wire, and writes ``route_stalled``; the iteration count decides, not
the time. ``make locked-seeds`` builds such a run again in mode LOCK_FALLBACK
(place) and its table shows the run as ``fallback``. On commit 16a8d05 (RTL of
c8a20c9), ``make locked-seeds LOCKED_MODE=route`` met every clock with hold
and crossings in all eight builds: S on seeds 1 to 4 and L on seed 2 with the
shell's routing carried as above, L on seeds 3 and 4 stopped at iterations
302 and 303 and built again with the shell placed as recorded (run record
Release 1.1: Release Run of Commit c8a20c9, section 7). Mode route is now
the default of LOCKED_MODE; the release run of commit c8a20c9 used mode
place.

With timing-driven rip-up, router2 also goes on without end while an arc
fails its constraint. In every mode, ``flow/bounded_route.sh`` stops a build
whose router2 has no overused wire but still has failing arcs at an
iteration at or past ARC_ITER_LIMIT (400) and writes ``route_failing``; the
build has no timing report and misses its clocks, since its arcs fail the
clock targets before the uncertainty of section 2.5 is taken off. Candidate
builds of the lock record stopped this way are counted as missed.

The static placer's strict legalisation ends within seconds on most builds,
but on L seed 2 of revision 1.4 with the 16-frame life it did not end in 35
minutes. In every mode, ``flow/bounded_route.sh`` therefore stops a build that
spends PLACE_CPU_LIMIT (600) seconds of its own CPU time in the legalisation,
with that step still the last line of its log, and writes
``place_stalled``. CPU time decides, not wall time, so the machine's load
does not. Such a build has no report and is counted as missed.

A stalled build is not taken to mode place at once. Mode route runs router2
with its congestion files (``--router2-heatmap``), and ``flow/stall_tiles.py``
names the tiles still overused at the last iteration. The build is made again
in mode route with every shell net whose recorded wires pass within FREE_REACH
(2) tiles of them left to the router (SHELL_LOCK_FREE), and if it stalls
again, with the tiles of both stalls and twice the reach. ``make lock-check``
lists the nets given back with the reason ``near``, and the run's summary
gives its shell timing. Only a build that stalls a third time is made in
mode LOCK_FALLBACK. The attempts are written to ``route_freed.txt``, and the
table shows a run that a freed build finished as ``freed``. A freed build
that ends in neither a stall nor a result, as when nextpnr stops on an
assertion, is not freed further. The run is then made in mode LOCK_FALLBACK
at once, and ``route_stalled.txt`` gives the exit status of that build's make
command, so the table shows the run as ``fallback``. A first build that fails
without a stall, for example by missing its clocks, is not made again and is
counted as missed. In the release run of commit 8e810bd, nextpnr stopped on
"w2n_entry == nullptr" (ecp5/arch.h, line 807) at router2's iteration 60 to
70 in all three S builds made again with 474 to 996 nets given back, and the
cause is not known (run record Release 1.4, Fourth Run, section 2). Those
three runs were counted as missed without a build in mode place, which the
rule above now prevents.

9 Departures From the Requirements' Figures
===========================================

9.1 Block RAM Total
-------------------

The customer's requirements estimate 148 block RAMs (71 %), from 18 for the
beamformer, 18 for the delay lines and lag multipliers, 96 for the banks, 4 for
the link receivers, 4 for the long-term accumulator, 6 for Ethernet and 2 for
timing and health. That figure is kept as the external one. The design's count
follows from its memories, each built from DP16KD blocks of 16 kbit
(512 x 36, 1024 x 18 or 2048 x 9). It is given below.

===================  =========================================================  ====  ====  ===========
Unit                 Memories                                                   S     L     Requirement
===================  =========================================================  ====  ====  ===========
Link receivers       one frame store of 16 slots of two ways of 32 elements     8     8     4
                     (two blocks of 512 x 32) each
Beamformer           24 weight RAMs of 128 x 32, 4 element buffer banks of      28    28    18
                     64 x 32
Delay lines and      6 delay RAMs of 480 x 32 (S, one block each) or 880 x 32   7     13    18
code table           (L, two blocks each), code table of 64 x 32
Short-term banks     6 banks of 2 columns of 9 (S) or 8 (L) blocks of 512 x 36  108   96    96
Long-term            bin store of 256 x 36, row store of 512 x 16, readout      3     3     4
accumulator          buffer of 1024 x 16
Ethernet             request ring of 1024 x 32 (2 blocks), reply buffer of      5     5     6
                     512 x 32, datagram buffer of 1024 x 32 (2 blocks)
Timing and health    distributed RAM only                                       0     0     2
Total                                                                           159   153   148
===================  =========================================================  ====  ====  ===========

The totals agree with the DP16KD count that ``make pack`` reports for each
variant (159 and 153). The beamformer needs more than the estimate because
each of its 24 lanes reads one 32-bit weight per cycle, a block RAM port gives
one such word per cycle, and the second port of each weight RAM is the sys_clk
write port. The delay lines need fewer, because six RAMs of one reader and one
writer each hold all eight beams. The frame stores need twice the estimate,
because each keeps a slot's last stored frame in one way while the next is
written into the other (section 5.1). Variant L therefore uses 153 (73.6 %),
5 above the requirement's figure. Variant S used 143 (68.8 %) with 192 gates
and one-way frame stores, and with 208 gates each bank needs 18 blocks
(section 9.2), 12 more in all, so it uses 159 (76.4 %).

9.2 Bank Growth of the Change
-----------------------------

The requirements ask that the accumulator banks grow by less than a tenth when
S goes from 192 to 208 gates. The bins grow by 3328 / 3072 - 1 = 8.3 % per beam
and 4480 / 4096 - 1 = 9.4 % in the largest bank, which meets it. The RAMs grow
from 16 to 18 per bank, 12.5 %, which does not. 26,624 bins in six banks leave
at least 4438 in one bank, above 8 x 512 = 4096, so a column needs 9 RAMs
whatever the split. The requirement's tenth is kept, and the 12.5 % growth in
RAMs is recorded as a departure that follows from the RAM size.

The cells of the bank, sequencer and dump of variant S at 192 and 208 gates
are given below, each synthesized on its own by ``make growth``
(``flow/growth.py``, which fails when LUTs or flip-flops grow by a tenth or
more).

==========  ===========  =====  =====  =======
Unit        Cells        192    208    Growth
==========  ===========  =====  =====  =======
Bank        LUT4         243    247    1.6 %
Bank        CCU2C        36     36     0.0 %
Bank        TRELLIS_FF   1241   1316   6.0 %
Bank        DP16KD       16     18     12.5 %
Sequencer   LUT4         165    168    1.8 %
Sequencer   TRELLIS_FF   1315   1315   0.0 %
Dump        LUT4         614    616    0.3 %
Dump        TRELLIS_FF   436    436    0.0 %
==========  ===========  =====  =====  =======

The sequencer and dump count gates and windows in fields that were already
wide enough, so they do not grow. The bank's flip-flops grow with its RAMs,
because each RAM output is registered beside its RAM (72 flip-flops a RAM).
A ninth RAM in a column would open a third 72-bit merge group of its own, so
the bank reads that RAM one cycle later and ORs its output register straight
into the merged value, which keeps the growth at 6.0 % (section 5.5).

10 Verification
===============

10.1 Model and Testbench
------------------------

A bit-exact Python model (``model/tarpon_model``) forms beams, lag products,
short-term and long-term sums and the decoded lag profiles. It expands each
case of ``tests/cases`` into link frames, PPS, triggers and a host script, and
it compares the captured result datagrams with its sums bit by bit. Its
unit tests (``make model-test``, 120 tests) cover the rounding, the width bounds,
the link frame, the frame store, the protocol and the fault rules.

The top-level testbench drives the four links bit by bit with lane skew and
drifting clocks in the cases that lose, stop or reset a link, and with
word-level link inputs in the others (section 10.9), and models the PHY, the
SDRAM, PPS and the trigger. The
project's simulation models of the ECP5 cells are kept in ``sim/ecp5``, with
MULT18X18D among them for the netlist test. Each unit also has a testbench
under ``tests/unit``. Simulation checks in the correlator stop a run when a bin
is read before its last write has landed, when a product meets a dump
operation on its bank, or when a job or dump work queue overflows.

The link receiver has three unit testbenches. ``tb_link_rx`` drives ``link_rx``
bit by bit through the cell models. ``tb_link_store`` drives ``link_store`` at
its word interface and reads every element back, with take-ups that write a
slot again 3, 8 and 9 frame ends after its last store (section 5.1).
``tb_link_train`` drives ``link_core``
with nibbles from its own model of the input delays, in which LOADN returns a
lane to tap 0, each rising edge of MOVE adds a tap, and a lane delivers random
bits while its tap is outside its error-free window. The lanes end their
frames within 4 link_sclk cycles of each other, and the loss window is filled
with ones before the reset is released, as a link reset can leave it. Its
checks are given below, and each must be exercised at least once.

============  ======================================================================
Check         Condition
============  ======================================================================
sweep_taps    a sweep makes 127 MOVE pulses, every lane together and DIRECTION 0,
              so that all 128 taps are measured
tap_dwell     a tap at which a lane is outside its window lasts 329 link_sclk cycles
              from the MOVE or the LOADN release before it (the MOVE cycle, 8
              settling cycles and 5 frames)
centre        at lock every lane is within half a tap of the centre of its widest
              window, and LINK_TAP shows the tap of its input delay
first_lock    lock within 48,000 cycles with LINK_STATE 1111 and no retrain beyond
              those that the scenario causes
word_aligned  LINK_STATE shows word alignment first in a cycle in which every lane
              is aligned, also when a lane that has passed loses a frame ending one
              cycle before the frame that passes the last lane, and then the sync
              word after it
clean_hold    300 clean frames after each lock keep it, and LINK_CRC_ERR and
              LINK_SYNC_ERR do not move
error_loss    8 bad frames (LINK_ERROR_LIMIT) keep the lock, and 9 drop it with
              LINK_CRC_ERR and LINK_RETRAINS counting them
sync_loss     4 consecutive frames without sync on one lane drop the lock, and
              LINK_SYNC_ERR counts 4
============  ======================================================================

``make -C tests/unit/link test`` then plants each fault of
``tests/cases/link_mutants.txt`` alone in a copy of ``rtl/``, rebuilds
``tb_link_train`` and requires it to fail with the check named for that fault.
The faults sit in the registered decisions of the alignment control and are
listed below.

=====  ================================================================  ============
Row    Fault                                                             Caught by
=====  ================================================================  ============
M1     settling mark a cycle early (7 settling cycles)                   tap_dwell
M2     measuring mark a cycle late (321 measuring cycles)                tap_dwell
M3     LOAD mark a cycle early, so one word of the loss window is kept   clean_hold
M4     all-passed register without lane 4                                centre
M5     all-passed register formed from the current passes, a cycle late  word_aligned
M6     all-aligned register without lane 0                               word_aligned
M7     all-aligned register without the mask of hunting lanes            word_aligned
M8     sweep end a tap early (126 MOVE pulses)                           sweep_taps
M9     centring end a step late (one MOVE too many)                      centre
M10    centring move while the count is at or below the target           centre
M11    centring move while the count is above the target                 first_lock
M12    window count not held at zero outside LOCKED                      clean_hold
M13    judged not held at zero outside LOCKED                            equivalent
=====  ================================================================  ============

M13 is not run, because judged is also written from count_new at the edge
that leaves LOCKED. The hold of the sync miss count outside LOCKED is not
covered. It matters only when the first frame counted after a relock that
followed a sync loss has a sync error, and the testbench does not place one
there.

The Ethernet unit testbench has a second part (``+part=revision``) aimed at
the logic that the unit keeps a cycle ahead for timing, and a FIFO testbench
fills the Gray-pointer FIFO to full from every pointer position, at 16 and 32
entries, with the read side stopped. It must take exactly the depth and return
every word in order. The Ethernet part checks each configuration range at its
ends, writes of ARM_SECOND and SECOND_COUNT at and just below the limit, the
status of requests that fail a check ahead of the limit test, and the second
count over PPS edges after a write and into the limit, both by a write and by
counting. It sends request records of 1 to 40 words past the end of the ring,
UDP lengths one past, equal to and inside the IPv4 payload, and compares every
header byte and bin of each result datagram. The interface gives no rule for a
configuration write outside its range, so such a value is only required to
read back within the range. A UDP length past the end of its IPv4 packet is
expected to drop the frame without a reply, because the datagram is not whole.

Each of these checks is seen to fail on a fault planted in a copy of the RTL.
``make -C tests/unit/eth mutants``, which the unit's test target runs, builds
the benches once on the RTL as it stands and once for each fault of
``tests/cases/eth_mutants.txt``. The clean builds must pass, and each planted
build must fail with the check named for its fault. The faults are listed
below.

=====================  ==================  ==========================================
Fault                  File                Check that fails
=====================  ==================  ==========================================
second_next_stale      register_file.sv    first PPS after a SECOND_COUNT write
second_last_late       register_file.sv    count into the limit restarts at 0
data_last_off          register_file.sv    written last second restarts at 0
phase_range            register_file.sv    PRESCALER_PHASE 60 within 0 to 59
shift_range            register_file.sv    BEAM_SHIFT 25 within 0 to 24
offset_range           register_file.sv    ARM_OFFSET 2,000,000 within the second
length_zero_bits       register_file.sv    CODE_LENGTH 64 kept
limit_compare          register_bridge.sv  ARM_SECOND at the limit refused
block_span             register_bridge.sv  power block into the hole is UNMAPPED
noclock_status         register_bridge.sv  timing without clock is NOCLOCK
fetch_stop_bits        register_bridge.sv  write of one word answered
udp_span               frame_receive.sv    UDP length one past the IPv4 packet
record_words_start     frame_receive.sv    read after a write of one word
header_group_select    result_framer.sv    header bytes of datagram 0
bin_address_start      result_framer.sv    bins of datagram 0
fifo_top_bit           async_fifo.sv       fill to full at 16 entries
fifo_second_bit        async_fifo.sv       fill to full at 32 entries
=====================  ==================  ==========================================

The pipelined parts of the beamformer have checks of their own in
``tests/unit/beam``. ``tb_beam_lane`` feeds one lane a new element and weight
every cycle, with full-scale parts mixed in. ``tb_beam_weights`` runs both
ports of the weight RAMs on one clock, writes every word back to back and then
single words to both beams of each pair. ``tb_beam_unit`` has cases for the
rest: window (shift 13), rounding (shifts 0 and 24, on vectors whose beam sums
lie on and beside the ties of shift 24 and are odd and even within full scale
at shift 0) and time_reset (beam_clk resets asserted in the cycle that sets a
sample step, the PPS realign and the load of the second). The checks are
given below.

=================  ======================================================================
Check              Condition
=================  ======================================================================
lane_product       each lane product is the exact complex product of the element and
                   weight that entered the lane six cycles before
weight_beam        every lane reads, at every address, the weight last written for its
                   own beam, buffer and element
weight_latency     a write taken at the port is written into the RAM by the fifth
                   register of its path, so a lane reading that word shows it exactly
                   7 edges after the write is taken
accumulate_window  every beam word equals the rounded sum over the 128 elements of its
                   own sample
rounding           every beam word of the rounding vectors is rounded half to even and
                   saturated as the bit-exact model gives
time_copies        the three time copies agree in every cycle, also in and after each
                   reset, and time is valid again after the resets
=================  ======================================================================

``make -C tests/unit/beam test`` plants each fault of
``tests/cases/beam_mutants.txt`` alone in a copy of ``rtl/``, rebuilds the
testbench of the named check and requires it to fail with that check. The
faults are listed below.

=====  ================================================================  =================
Row    Fault                                                             Caught by
=====  ================================================================  =================
M1     product register skipped for b (c + d) in the real part           lane_product
M2     product register skipped for a (d - c) in the imaginary part      lane_product
M3     product register skipped for c (a + b) in both parts              lane_product
M4     product register doubled for c (a + b)                            lane_product
M5     product register doubled for a (d - c)                            lane_product
M6     product register doubled for b (c + d)                            lane_product
M7     accumulate control delay 14                                       accumulate_window
M8     accumulate control delay 16                                       accumulate_window
M9     half mask at bit s instead of s - 1                               rounding (0, 24)
M10    half mask at bit s - 2                                            rounding (24)
M11    low mask up to bit s - 1, taking in the half bit                  rounding (24)
M12    low mask up to bit s - 3, leaving out bit s - 2                   rounding (24)
M13    odd mask at bit s - 1                                             rounding (24)
M14    odd mask at bit s + 1                                             rounding (24)
M15    write of beam b taken by beam b + 4 and the reverse               weight_beam
M16    pairs formed from beam bits 2:1 instead of 1:0                    weight_beam
M17    pair half taken from beam bit 0 instead of bit 2                  weight_beam
M18    pair register doubled, so a write lands a cycle late              weight_latency
M19    pair register skipped, so a write lands a cycle early             weight_latency
M20    former's time copy without its load strobe                        time_copies
M21    pulse unit's time copy without its step strobe                    time_copies
M22    step strobe of the time copies not cleared by the copy's reset    equivalent
M23    wrap strobe not cleared by the copy's reset                       equivalent
M24    realign strobe not cleared by the copy's reset                    equivalent
M25    load strobe not cleared by the copy's reset                       equivalent
=====  ================================================================  =================

The shifts in parentheses are those at which the rounding run failed. At
shift 0 every mask is empty except the odd mask, so only M9 shows there. M22
to M25 are not run. Case time_reset sets each of these strobes inside a reset
when the fault is planted, but the copy's own reset clears the count ahead of
every strobe, and the copies are released on the same edge as the time base,
whose prescaler, PPS edge and load flag are then at zero. A fault in the
strobe reset therefore shows only if the copies and the time base were
released on different edges, which section 3.1 rules out.

The long-term accumulator's testbench (``tb_long_term``) drives
``long_term`` through its dump port with the SDRAM model on its pins, and
compares every result bin and header with sums that it forms itself (check
sums). Its checks of the registered close, the dump state, the row slots and
the readout halves are given below. Scenarios that plan their closes list the
integrations before the dumps, and each close is compared with the next one
planned.

==================  ==================================================================
Check               Condition
==================  ==================================================================
close_fields        each close carries the integration, cycle count, causes and buffer
                    flag that rules 12, 13, 14 and 16 of section 5.6 give, in the
                    planned order and exactly once
close_after_update  no row job of the integration is queued or running at its close
close_order         the integration register still shows the closing integration, so
                    no header of the next one was taken before the close
close_wait          no close enters a readout queue that holds two closed integrations
state_onehot        the dump state has exactly one bit set in every cycle out of reset
slot_free           no bin is written into a slot whose row job has started
row_order           the update jobs of a dump take its rows in order from row 0, with
                    none left out
readout_stall       with no update job queued and no result word held by the framer, a
                    readout sends a bin within 3000 cycles
reset_readout       after a sys_clk reset during a readout no word of it is sent, and
                    the next two integrations both take a buffer with the framer stalled
zero_bins           an integration closed with no cycle written is sent as zeros
==================  ==================================================================

``make -C tests/unit/lta test`` then plants each fault of
``tests/cases/lta_mutants.txt`` alone in a copy of ``rtl/``, rebuilds the
testbench and runs the scenarios closes, held, queue, readout_reset, basic,
skip and cutoff in turn, each to its first error. One of them must fail with
the check named for that fault, and all of them must pass on the unmutated
RTL. The faults are listed below.

=====  ================================================================  ==================
Row    Fault                                                             Caught by
=====  ================================================================  ==================
M1     close decided without waiting for the pending cycle count         equivalent
M2     close decided again while the state is still CLOSE                close_fields
M3     close decided with row jobs queued                                close_after_update
M4     close decided with the readout queue full                         close_wait
M5     buffer flags of the close swapped                                 close_fields
M6     open integration loaded at every START                            close_fields
M7     HEADER_A left set on the way to HEADER_B                          state_onehot
M8     CLOSE left set by the close                                       state_onehot
M9     both held words compared through the integration of entry 0       close_fields
M10    bin-count compare against cfg_bins - 1                            close_fields
M11    slot ready at the start of the slot's row job, not at its end     slot_free
M12    slot-ready choice taken as if no row was ever pushed              slot_free
M13    cut term not cleared by the header that it pushed for             row_order
M14    cut term never armed                                              sums
M15    landing of the last row word always marks half 0 full             readout_stall
M16    row request marks the other half busy                             readout_stall
M17    stream starts on any full half                                    equivalent
M18    full flag of a half never cleared                                 sums
M19    reset copy of the halves taken while a readout is active          readout_stall
M20    reset copy of the halves without sys_clk reset                    equivalent
M21    fill half not returned to half 0 by the reset copy                sums
M22    assembly register not cleared for an integration without buffer   zero_bins
M23    stream waits for the other half to be full                        readout_stall
M24    end-of-row event a bin early                                      sums
M25    result register not cleared by sys_clk reset                      reset_readout
M26    header flag of a held word taken from the low kind bit            close_fields
M27    bin flag of the head read from the entry to be written            timeout
=====  ================================================================  ==================

M27 leaves the last bin of a dump waiting in the input stage, so every run
stops at its time-out (check timeout).

M1 is not run, because the close is carried out a cycle after its decision,
by when the cycle count has stepped. M17 is not run, because rows land in the
order in which they are streamed. M20 is not run, because no readout can start
before the next pop, which takes the reset copy of the halves again.

A case is defined in a small file, ``tests/cases/<case>/case.txt``. The model
expands it for each variant into ``build/cases/<variant>/<case>/``, which is
never committed, and the testbench reads only that folder. The expansion holds
the run parameters (``params.txt``), one file of frames per link with each
frame's 48-bit sample time and its 80 words, scripted link events (clock stop,
clock start, CRC bursts), the trigger and PPS edges, and the host script. The
host script writes, reads and checks registers, waits, collects result
datagrams and ends the run. A run leaves the captured result payloads, every
register reply and a log, and the model compares the results with its sums.
The testbench board uses BOARD_IP 192.168.1.50 and a host at 192.168.1.10,
MAC 02:00:00:00:00:01 and UDP port 50010.

The top-level cases are listed below. Each runs in both variants, and every
bin and header field of every integration must match the model.

====================  ==================================================================
Case                  Stimulus and what it checks
====================  ==================================================================
smoke                 one clean integration with echoes, and a strong echo that
                      saturates beams
pps_cross             windows and code cycles across PPS edges, sample time past 2^32
trigger_faults        missing pulse 0, triggers on the PPS edge, extra and early
                      triggers
weights_swap          weight swap pending across a sys_clk reset, refused writes, a
                      second swap request
domain_reset          acc_clk and beam_clk resets inside windows
beam_reset_pps        beam_clk reset that ends while PPS is high
link_burst            link loss, retrain and rejoin at a boundary, and a short error
                      burst below the limit
link_rejoin           link loss in integration 0 with rejoin at the first boundary of
                      integration 1, a loss between the arm and pulse 0, and short
                      bursts between windows
link_clock_stop       forwarded clock of link 1 stopped between windows and restarted.
                      The link block answers NOCLOCK while it is stopped, the stop is
                      charged as a reset (cause 9) and a loss (cause 1), and the link
                      rejoins at the first boundary after relock
sys_reset_config      sys_clk reset between windows with D, prescaler phase, second
                      count and buffer select away from their reset values. Every
                      configuration register reads back unchanged and gate 0 stays on
                      its sample
sys_reset_during_pps  sys_clk reset that ends inside the high level of a PPS pulse.
                      SECOND_COUNT advances once for that PPS, and no pulse is declared
                      missing after the beam loads it
weights_beam_reset    beam_clk reset between the block writes of the idle weight
                      buffer. The beam resumes on the live buffer, the later writes
                      still go to the idle one, and a swap then puts all of them in use
dump_cut_off          acc_clk reset inside the cycle-end update of a cycle that is not
                      the last of its integration. The integration carries causes 9 and
                      10, and each bin holds its sum with or without the cut cycle, with
                      those that hold it before the row where the update stopped
first_cycle_links     each link reset alone between windows while the others carry
                      frames, with frame data at the first link_sclk edge after the
                      release, retrain and rejoin at the next pulse
first_cycle_domains   sys_clk, acc_clk and beam_clk resets, each met by an access in the
                      first cycle of that clock after the release (register read, beam
                      record, trigger pulse). The reset rules of the trigger detector,
                      the record writer and the sequencer are checked where they act
rgmii_reset           rgmii_rxc reset alone inside a window, with a register read whose
                      first nibble is sampled at the first rxc edge after the release.
                      The read is served, and the reset is charged as cause 9
reference_loss        10 MHz reference lost for 3.4 ms. STATUS shows PLL A unlocked,
                      the timing and health blocks answer NOCLOCK, the identifier and
                      link blocks answer as usual, and the beam resumes after relock and
                      a PPS with causes 4 and 9
gate_zero_alignment   triggers timed from the reference within 35 ns of a sample
                      boundary, with a beam_clk reset, a link retrain and a reference
                      loss between them. An echo that starts at gate 0 shows any shift
                      of gate 0 by a sample
health                element power sums, beam saturation counts, trigger, missing and
                      extra counts and link error counters, read and checked against
                      the model after a counter clear
host_faults           malformed, refused and misdirected requests answered with their
                      status or dropped, REQUEST_ERRORS, and one lost and one swapped
                      result datagram that the comparison places by number
====================  ==================================================================

``tarpon_top`` and ``tarpon_shell`` take a simulation-only parameter,
SECOND_SAMPLES, which builds leave at 2,000,000 and the testbench sets to
24,000 (a 12 ms second, a multiple of 16). Windows, code cycles and
integrations then cross several PPS edges in a short run. The beam_clk count
checked per second becomes 60 x SECOND_SAMPLES, and all other sizes stay
full.

10.2 Model Checking
-------------------

Two Murphi models, in ``model/murphi``, are run with Rumur by ``make model``,
outside CI. The handover model follows the messages of the cycle-end handover
from the time base through the beam-to-acc crossing, the sequencer and one
bank, the dump crossing and the long-term accumulator with its two buffers, to
the readout. The pipeline model steps one lane and one bank through its
read-modify-write pipeline one acc_clk cycle at a time. They check ownership,
data, order and progress, and twelve planted faults must each be caught. The
rules of sections 5.5 and 5.6 come from these runs.

The models leave out the following, so these parts rest on the testbench and
the unit tests alone.

- Headers A and B are one word, and a buffer bin stands for one SDRAM row, so
  refresh and SDRAM arbitration are not modelled.
- Stop, arming, missing and extra triggers, the PPS and the weight swap are not
  modelled.
- All causes are one bad bit, so the models check that an affected integration
  is bad but not which cause it carries. Cause 9 is checked only where data
  was lost.
- A link rejoins at any boundary after it relocks, without the four-cycle
  margin of the Tarpon ISR Correlator Interface Document, section 6.
- The time base skips at most one cycle boundary after a reset, so a whole
  integration is never skipped. Resets of the link and rgmii_rxc domains are
  not modelled.
- The beam side waits when the record FIFO is full, which stands for a
  correlator that always keeps pace.
- After the faults, both models assume nominal timing, with the correlator
  drained before each first pulse and a free buffer for the last integration.
- The pipeline model has one beam, one bank holding every gate and one pulse
  per cycle. The S lane that serves two banks and the rotation of lags at a
  gate boundary are not modelled.
- The models were not run above their smallest colliding sizes (2 pulses per
  cycle, 2 cycles per integration, 2 bins, crossing FIFOs of 2 words).

10.3 Test Plan
--------------

The test or run for each review finding is given below. The Tarpon ISR
Correlator Design Review holds the failing cases. A name marked planned is a
test that does not exist yet.

=====  =====================================================================================
Id     Test or run
=====  =====================================================================================
R1     testbench case pps_cross (S and L), model test test_windows_cross_seconds
R2     testbench case trigger_faults, model tests test_missing_pulse_zero and
       test_index_from_time
R3     testbench cases trigger_faults and gate_zero_alignment (beam_clk reset, retrain and
       relock with triggers near a boundary, the same triggers in S and L), model test
       test_pps_edge_is_mid_period_at_phase_27
R4     testbench case weights_beam_reset, beam unit testbench cases swap and reset
R5     testbench cases domain_reset, dump_cut_off and first_cycle_domains, correlator unit
       case reset, Murphi planted fault handover_uncoupled_reset
R6     correlator unit test bank (4480 bins), planned: full-size run of the change with
       18-RAM banks
R7     shell netlist comparison of S and L (make shell-check), full-size builds with the
       shell placement locked to a record and checked (make lock-check, section 8.3)
R8     model test test_r8_full_scale_negative, beam unit vectors
R9     cell unit test mult, netlist smoke test (section 10.6)
R10    testbench cases link_burst and link_clock_stop
R11    testbench case trigger_faults, model tests test_interference and
       test_tolerance_edges, beam unit case interference
R12    testbench cases weights_swap and sys_reset_config, model test
       test_swap_survives_sys_reset
R13    testbench case host_faults, model tests test_lost_and_reordered and
       test_compare_finds_lost_and_reordered_datagrams
R14    shell lock unit tests (make -C tests/unit/lock test and strength), full-size builds
       in modes place and route (section 8.3)
R15    testbench case sys_reset_during_pps
R16    testbench case beam_reset_pps
R17    testbench case link_rejoin (S and L), model tests in test_link_causes, correlator
       unit case basic
R18    shell netlist comparison across two build identifiers (make shell-check)
R19    eth unit testbench case second limit, model tests test_second_count_limit,
       test_writes_at_the_limit_refused and test_cases_keep_below_the_limit
=====  =====================================================================================

The requirements ask for each domain reset alone, in mid-traffic, followed by
an access in the first cycle after it ends. The cases that do so are given
below. The testbench finds each release where the port logic of the domain
sees it and checks that the access landed in the first cycle. The beam_clk and
acc_clk accesses are each kept out of the results by two rules, so the
testbench also checks the trigger detector's reset, the whole-record write into
the beam-to-acc crossing and the sequencer's wait for a pulse word where they
act (Testbench Case Definitions, section 1.5).

==========  ==============================  ===========================================
Domain      Reset in mid-traffic            Access in the first cycle
==========  ==============================  ===========================================
link l      first_cycle_links,              first_cycle_links (frame data at the first
            link_clock_stop                 link_sclk edge)
beam_clk    domain_reset,                   first_cycle_domains (trigger pulse)
            weights_beam_reset
acc_clk     domain_reset, dump_cut_off      first_cycle_domains (beam record)
sys_clk     weights_swap, sys_reset_config  first_cycle_domains (register read)
rgmii_rxc   rgmii_reset                     rgmii_reset (register read)
==========  ==============================  ===========================================

Each counterexample of the model checking becomes a testbench case. The
counterexample acc_reset_mid_dump (an acc_clk reset in mid-dump, after which
no stale word may be read and the integration must be bad) is covered by the
case dump_cut_off. The cases below do not exist yet.

==============================  =============================================================
Planned case                    Stimulus and expected result
==============================  =============================================================
acc_reset_between_pulses        acc_clk reset between two pulses of a cycle, released less
                                than the clear pass (4620 cycles in S, 4108 in L) before the
                                next first pulse. That cycle is
                                not summed and the one after is summed from zero bins.
close_after_last_row            integration end with the readout idle. The first datagram
                                leaves only after the last row of the last cycle is written.
acc_reset_in_last_dump          acc_clk reset during the dump of an integration's last
                                cycle. That integration is bad with cause 10, the next good.
acc_reset_in_cycle_zero         acc_clk reset in cycle 0 of N >= 2. The first update writes
                                the buffer and the result holds the later cycles only.
beam_reset_in_cycle_zero        beam_clk reset in mid-cycle of cycle 0. The integration is
                                bad with one cycle fewer than INT_CYCLES.
acc_reset_after_last_dump       acc_clk reset right after the last dump of an integration.
                                Cause 9 appears in the next integration only.
dump_reader_stall               dump FIFO reader held across a full dump. No word is lost.
readout_slow                    MAC held past the next integration end. The update that
                                would write the buffer being read is skipped with cause 8.
==============================  =============================================================

10.4 State of the Checks
------------------------

The model's 80 unit tests pass, and the Murphi runs with their planted faults
are recorded in the run record Model Checking of the Cycle-End Handover and
Bank Pipeline. The unit testbenches cover the link receiver, beamformer,
correlator, long-term accumulator, Ethernet unit, cell models and the flow
checks. The top-level cases of section 10.3 run in both variants in CI
(``make tb``) and must match the model or be listed in
``tests/top/known_misses.txt`` with the reason. The results of the shell
checks, the full-size runs and the release checks of sections 10.6 to 10.8
are kept in the run records, and no closure figure is claimed here.

10.5 Timing Checks
------------------

Every full-size run is judged by ``flow/report.py`` on the figures of nextpnr.
A run passes when every clock meets its target of section 2.1 with its setup
uncertainty of section 2.5 taken off the period, every global buffer is
routed on a global network, the hold check with its uncertainty and the
crossing check of section 2.4 with the skew taken off each bound pass, and
ecppack writes the bitstream. The summary gives each clock's Fmax as routed
and with the uncertainty, and the seed table gives both as two figures. ``make seeds`` runs both
variants on seeds 1 to 4 side by side and writes one table. ``make
locked-seeds`` runs the same eight builds with one shell. The candidate
builds L seeds 2, 1, 3 and 4 and S seeds 1 and 2 (make variable LOCK_RUNS, in
that order of preference) are built side by side, each writing a lock record
of its own, and ``flow/pick_record.py`` takes the record of the first that
meets every clock, else of the first whose only miss is acc_clk, which the
lock does not carry. When none qualifies the first record is used and the
target fails. The seven other runs then
place and route the shell as recorded (mode route, make variable LOCKED_MODE;
a run whose router2 does not converge is built again with the shell nets near
the stalled tiles given back, twice at most, and then in mode place) and pass
``make lock-check``. The table's shell column gives each run's lock state:
recorded, locked, freed when a build with shell nets given back near stalled
tiles finished, fallback when the run was built again in mode place, MOVED
when a shell cell left its recorded site, or FAILED when the lock step failed
otherwise. Below
the runs the table gives the release rule's verdict for each variant: met when
the committed seed (make variable SEED, 1) and at least one other seed meet
with the shell not moved. That verdict sets the exit status of both targets,
so a release with one missed seed of four still passes, and the missed run
stays in the table with its figures.

Every full-size run routes with router2 and its timing-driven rip-up
(``--tmg-ripup``, make variable ROUTER_OPTS). Once no wire is overused,
router2 rips up and routes again the nets of every arc that fails its setup
slack, and it stops when none fails. It has no iteration limit of its own:
two builds with failing arcs and ARC_ITER_LIMIT off went past iteration
1,300 (run record Timing Round 6 Trials). On the
netlists of the early routed runs it did not stop, because some arcs failed
whatever their route (run record Full-Size Runs on Four Seeds: Timing Rounds
5 and 6, section 2).
From timing round 16 on it ends after 32 to 101 iterations and 2.7 to 7.8
minutes of routing. router2 printed no failing arc at its last iteration in
runs whose sys_clk then missed by 0.013 to 0.073 ns, so its own test decides
nothing, and ``flow/report.py`` judges the run.

nextpnr times each clock at the rate derived from its source. With the make
variable PNR_TARGETS set, ``flow/pnr_targets.py`` writes a second constraint
file that gives each clock net the Fmax needed (section 2.5) instead, so
router2's timing costs and rip-up work to the figure by which the run is
judged. The static placer's placement does not change with it. On S seed 1
of revision 1.4 with the 16-frame life, the same placement routed to
beam_clk 125.55 MHz and sys_clk 134.16 with the option against 119.16 and
123.23 without it, while link_sclk 0 and 2 fell from 136.18 and 140.83 to
133.23 and 132.82. It is off by default, because of four L builds so
constrained none routed: two did not end the static placer's strict
legalisation, one of them on a netlist and seed whose unconstrained build
stalls at the same step, and two did not converge (a wire still overused at
iteration 1,000, arcs failing at iteration 400) (run record Timing Round 6
Trials). On the RTL with the frame store's way select in two stages, the
same S seed 1 placement routed worse with the option (beam_clk 127.15, sys_clk
131.16 MHz) than without it (130.58 and 135.56), and L seed 1 so
constrained stopped at the arc bound (run record Release 1.4, Fourth Run,
section 3).

nextpnr names one critical path per clock, so each run also writes two lists
from the routed design. ``flow/wide_nets.py`` lists every net with 4 ns or
more of routed delay, and ``flow/slack_list.py`` times every register endpoint
with nextpnr's cell delays and the routed net delays and lists those below a
slack of 0.5 ns, grouped by register, with the worst paths step by step. On
S seed 1 of timing round 8 its worst path of every clock matched nextpnr's to
0.01 ns. The wide-net list judges nothing. The slack list also times hold,
and its hold figures are judged by ``flow/check_hold.py`` as described below.

nextpnr-ecp5 0.11 analyses hold after routing. For every register input it
compares the earliest data arrival (minimum clock to output, cell and routed
delays) with the capture clock's arrival plus the input's hold time, prints
each path with a slack of zero or less as a hold violation and ends the run
with an error. A run without violations prints nothing about hold, so
``flow/check_hold.py`` passes a log only when the post-route analysis is in it
and no violation, clock-to-clock delay or clock timed twice is listed. Three
small designs show the limits of the analysis. A launch flip-flop clocked
through twelve LUTs gives a violation of -2.55 ns, which is reported. A capture
flip-flop clocked the same way fails hold by more than 3 ns, but nextpnr adds
the cell delay between the two related clocks with the wrong sign and reports
nothing, so the check fails on any clock-to-clock delay in the log. Every
flip-flop clock of the design is a global driven from a PLL output, a CLKDIVF
or a clock pin, so nextpnr relates no two of its clocks.

nextpnr times hold with the same, latest figures as setup and lists only
negative slack, so it can neither show a fast corner nor a margin. The slack
list therefore times hold on its own. It starts each path at the earliest
clock-to-output figure of the speed 8 database (0.328 ns for a slice
register), takes the earliest cell figures, and sums the earliest figure of
every pip on the routed path of each net. The same walk summed with the
latest pip figures must give nextpnr's own route delay of a sink, and a sink
where it does not is timed for hold with no route delay at all, which can
only lower its slack (24 of 214,818 sinks on L seed 1 of commit 67ced2f). The capture takes the database's latest
hold time (0.232 ns at a slice data input). For each clock the list gives the
worst slack of endpoints whose whole input cone of that clock lies in their
own tile, and of the others. ``flow/check_hold.py`` passes a run only when
the first covers zero and the second the clock's hold uncertainty (section
2.5). On a shift register of 64 stages the worst slack was 0.357 ns inside a
tile and 0.400 ns between tiles. ``make hold-test`` builds the three designs
and an unrouted run and checks each verdict, and six stand-in hold lists
(tests/cases/hold/lists.txt) show a margin met, a slack below the
uncertainty between tiles, a negative slack inside a tile, sinks timed
without route delay, an unknown clock and a list without figures, each with
its verdict.
The setup rule is checked on stand-in Fmax lines
(tests/cases/uncertainty/clocks.txt) and the crossing rule on the two-clock
design with a pointer skew bound 0.3 ns above the routed skew, which fails
once 0.6 ns of clock skew is taken off.

The shell netlist is compared by ``flow/shell_netlist.py`` with the shell cells
of both merged variants and of a merge under a second build identifier
(``make shell-check``, R18). Connection bits are named by the shell's own nets,
and the bits of the shell's inputs, which carry the variant values and the
build identifier, are compared only for presence. A full-size build with the
shell locked is compared with its lock record by ``make lock-check``, and the
lock itself is built on a small shell in CI (section 8.3).

Five units are placed and routed alone by ``make ooc``, each a third above its
clock (beam_clk 160 MHz, acc_clk 120 MHz, sys_clk and rgmii_rxc 167 MHz,
link_sclk 171 MHz), with
the synthesis settings of the whole design. Out of context, nextpnr promotes
no globals and routes no port, so clocks are ideal, and the multipliers and
block RAMs have no planned sites. Clocks are added before packing by
``flow/ooc_constraints.py``, which also places the pads that the SDRAM and
RGMII registers need. The results for the RTL of commit bc50f70 with the
static placer are given below (run record Floorplan Runs: Regions, the Split
Plan and the Static Placer, section 6).

=======================  =========  ======  =======  ======  ======  ===  ====  ======
Unit                     Clock      Target  Fmax     COMB    FF      EBR  MULT  Result
=======================  =========  ======  =======  ======  ======  ===  ====  ======
beam_unit                beam_clk   160     110.1    14632   17810   28   72    missed
beam_unit                sys_clk    167     253.1                                met
corr_bank, 4096 bins     acc_clk    120     169.9    324     1240    16   0     met
corr_bank, 4480 bins     acc_clk    120     166.3    329     1386    18   0     met
long_term                sys_clk    167     164.8    1424    1505    3    0     missed
eth_unit                 rgmii_rxc  167     191.7    6036    4086    5    0     met
eth_unit                 sys_clk    167     154.9                                missed
=======================  =========  ======  =======  ======  ======  ===  ====  ======

Routing makes up most of each missed path. In beam_unit a lane's product
crosses 48 columns to its register (6.92 ns in one net), because out of
context the multipliers have no planned sites. In long_term a control decision
reaches the synchronous reset of a bin address register, and in eth_unit a
framer count reaches the reset of its wait counter.

The Ethernet unit was revised after that run, with no change of cycle at its
ports or registers. For the RTL of commit a3c1cd1, eth_unit meets both clocks
on seeds 1 to 4, sys_clk at 168.0 to 187.7 MHz and rgmii_rxc at 253.5 to
319.9 MHz, with 5994 COMB and 4509 FF (run record Ethernet Unit Out of Context,
section 2). Its worst sys_clk path is then a block RAM output to its fabric
register, with no logic between.

The link receiver is timed from its gearing cells on (link_core), because
nextpnr places no DELAYF or edge clock cell out of context, and its sclk
stands for link_sclk. In the earlier control, the worst paths ran from the
training timer through its 12-bit compares into the enables of the state and
loss registers (13 logic levels and 4.05 ns of routing on seed 1). The
training control now decides from registers. The timer limits of each state
are compared a cycle ahead, the verdicts that every lane has passed and that
every lane is aligned are registered, and the end of the tap sweep and each
lane's centring move are formed before they are used. No decision moves by a
cycle, except that word alignment ends a cycle later when a lane regains its
alignment in the cycle in which the last lane passes. The results on three
seeds are given below for commit 1e6048c (before) and commit 2563b00 (after).

=====  ==============  ==============  ======================================
Seed   Before (MHz)    After (MHz)     Worst path after
=====  ==============  ==============  ======================================
1      166.1           182.7           loss window address to its write data
2      165.4           190.9           deskew lead subtraction to an enable
3      182.5           198.7           deskew lead subtraction to an enable
=====  ==============  ==============  ======================================

The unit takes 2078 logic cells and 1308 flip-flops before the change and
2099 and 1325 after it, with one block RAM. beam_clk meets 160 MHz on every
run (178.2 to 189.9 MHz).

10.6 Netlist Smoke Test
-----------------------

The smoke case also runs on the synthesized netlist of each variant
(``make netlist-smoke``, outside CI). The correlator netlist is the one that
``make synth`` writes for placement. The shell is synthesized again by
``flow/synth_shell.tcl`` with one change, SECOND_SAMPLES set to the
testbench's 24,000, because a netlist fixes the parameter and the smoke case
needs the short second of section 10.1. The simulated shell therefore differs
from the one that is placed and routed in the length of its second.
``flow/merge.tcl`` joins the two netlists, and Yosys writes the result as
Verilog with the top module renamed ``tarpon_netlist``.

The testbench reaches the board through its ports and is used unchanged,
except for the probes of the first-cycle checks of section 10.3, which find
each reset release by hierarchical name in the RTL. The netlist is flat and
has none of these names, so the probes stay at 0 when NETLIST_VARIANT is
defined, as in the stub build. The smoke case makes no first-cycle access. A
case that does cannot pass on the netlist, because no reset release is seen.
A wrapper named ``tarpon_top`` (``tests/netlist``) takes the testbench's
parameters, stops the run when they differ from those of the netlist, and
connects the ports. The models of the netlist's cells come from
the sources below. The Yosys library is read where Yosys installs it.

=================  ==============================================================
Source             Cells
=================  ==============================================================
Yosys library      LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
``sim/ecp5``       DP16KD, of which the library has a black box only, and
                   MULT18X18D, EHXPLLL, DCCA, CLKDIVF, ECLKSYNCB, DELAYF, IDDRX1F,
                   IDDRX2F and ODDRX1F, which it does not model
``tests/netlist``  TRELLIS_IO
=================  ==============================================================

The library's TRELLIS_IO compares its T input with 1'bz, which makes T a
tristate port that Verilator does not build ("Unsupported: tristate in
top-level IO"). The netlist run uses a model of the same ports and modes
instead. Verilator keeps the first declaration of a module, so this model and
the project's DP16KD come ahead of the library in the file list, and the
library's duplicate declarations are waived in ``tests/netlist/netlist.vlt``.

The run passes under the same rule as an RTL run. The testbench must end
without a failed check, and the model must match every result datagram bit by
bit. The netlist is simulated without delays, and every flip-flop starts at
its set or reset value, as after configuration.

10.7 Four-State Run
-------------------

``make fourstate`` (outside CI) simulates the merged netlist of each variant
in Icarus Verilog, because Icarus cannot elaborate the RTL (packed array
parameters and the variant functions of the package). The cell models are
those of the Yosys library (``common_sim.vh`` and ``ccu2c_sim.vh``, read in
place of ``cells_sim.v``, which includes two of its files twice) and of
``sim/ecp5`` for every cell that the library lacks or leaves without
behaviour.

The testbench drives the 10 MHz reference, the 25 MHz oscillator and RXC with
unrelated first edges and holds every other input low. The link clocks are
idle, so the link domains stay in reset. MDIO has the pull-up of its pin
constraint, and every DQ pin a weak pull-down, because the netlist carries no
pull mode and no SDRAM is modelled.

The reset point is the first time at which the power-on hold of the reset
controller and the synchronized resets of sys_clk, beam_clk, acc_clk and
rgmii_rxc are all low, after one of them was high. The run passes when every output of
``tarpon_top`` except sdram_dq is free of x and z from the reset point to the
end of the run, and the run ends at least 210 us after the reset point. It
lasts 230 us, so the 200 us SDRAM power-up wait ends inside it. A run that
ends early, never reaches the reset point, prints a line that the scan does
not understand or stops with a simulator error fails.

The output pads that synthesis leaves with T open are written with T tied to
0. The library model sets the pad enable from T in an ``always @(*)`` block,
which an open port never wakes, so the pad would read x in an event-driven
simulator although the device drives it. No other change is made to the
netlist. MDIO is a bidirectional pad with its driver off in the RTL
(section 5.7), which the model resolves to z, so the pull-up gives its level.

10.8 Line Coverage
------------------

``make coverage`` (outside CI) builds the top-level testbench of each variant
with Verilator line coverage, runs every case of ``tests/cases`` in both
variants, merges the data and counts the lines of every file in
``rtl/files.f`` with ``tests/coverage/lines.py``. The bar is 90 % of the
counted lines. Every run must also pass its comparison with the model.

A source line is counted when a line or branch point of the merged data names
it, as its own line or within its range of lines. Points are summed over
instances and both variants, and a counted line is covered when one of its
points was reached. Lines that no point names, such as declarations, block
ends and continuous assignments, are left out of both counts. The counts are
checked against the annotated source that ``verilator_coverage`` writes, and
the check fails when they differ, when a data line is not understood or when a
file with procedural code has no point. Verilator gives points to the lines of
a function called from a continuous assignment or with constant arguments but
never counts them, so those lines stay uncovered whatever the cases do.

10.9 Full-Length Runs
---------------------

``make fulllength VARIANT=S`` (or L, outside CI) runs the case
``tests/cases/full_length/integration`` at the full rate: SECOND_SAMPLES at
2,000,000, all 128 elements on all four links at 2 MS/s, P = 20,000 samples,
one integration of two 64-pulse code cycles and about 1.3 s of radar time. The
model compares every bin and header field, and a rate monitor bound into the
testbench writes the figures below. ``tests/fulllength/check_rates.py`` fails
the run on a figure outside its budget, on a missing figure, on a testbench
failure and on a failed comparison.

``make fulllength VARIANT=S CASE=two_integrations`` runs the same board time
as two integrations of one cycle each, so the first integration is closed and
read out while samples for the second keep arriving. Its only update writes
and takes half the update time. The host waits for both integrations, the
model must compare every datagram of both (832 in S), and the span of the
sample figures runs from the first window of the first integration to the last
window of the second. The report gives where each readout ends against the
dead time before the next window. In S the write of 1.75 ms and the readout
of 3.79 ms end about 5.54 ms after the last window sample, inside the dead time
of 7.76 ms, so a readout never overlaps a window of the next integration. The
case ``two_integrations_short`` is its form with 2-pulse cycles, which checks
the path end to end in minutes. The figures below apply to every run, and
``make -C tests/unit/rates test`` plants a missing readout, a late readout, a
gap in the samples, too few datagrams and too few integrations in stand-in run
folders, each of which the report check must fail.

==========================  ==================================================
Figure                      Budget
==========================  ==================================================
frames received per link    every sample of the span, none missed or excluded
beamformed, records         every sample of the span, no gap, none refused
lag products                every product of every window sample
frame store high water      16 slots, with at least 500 ns of margin
FIFO high water             below depth, nothing lost
lane jobs                   at most 44 products and 44 acc_clk cycles a job,
                            at least 44 acc_clk cycles a record (section 7.2)
dump and cycle end time     within the dead time, 7.76 ms in S, 8.72 ms in L (section 7.4)
SDRAM update time           3.50 ms in S, 3.23 ms in L (section 7.4)
readout time                10 ms for each integration
readout end                 one pulse period after the last window sample of
                            its integration, the shortest integration, so a
                            readout ends before the next buffer can close
samples during readout      every sample beamformed, no gap
==========================  ==================================================

The serial link model makes a time step for every clock and data edge of
every lane, and a full-length run with it needs about 7 h 15 min of CPU per
variant. The full-length build therefore defines LINK_WORDS. The link pins
then carry the divided clock only, and the link model computes each lane's
four-bit IDDRX2F word from the same bit and edge times and the DELAYF tap that
the receiver has set. The testbench forces the word onto the IDDRX2F outputs,
and CLKDIVF passes its input through. A delayed edge that lands on a sampling
edge is taken, a tap change acts on the next sample, and each word reaches the
fabric at the SCLK falling edge, so the fabric takes the same word on the same
SCLK rising edge as with the cells. The PLL outputs and the RGMII receive
clock are moved to the 488.28 ps link grid (+clock_grid_ps), and the link
clocks to a grid of one bit (+word_step_ps), so that the clocks share time
steps. The short full-length case gave the same register replies and result
datagrams, byte for byte, with both link models.

The top-level testbench (``make tb``) runs a case with the serial model only
when it loses, stops or resets a link, and every other case with the
word-level inputs but without the two clock grids, so that the clock and reset
edges stay where they are in a serial run. ``tests/top/link_models.txt`` lists
the serial cases with the reason for each. Without a link fault both forms
give the same replies and results. Both take each lane edge from the same bit
times, lane skews and wander, and put its delayed edge on the grid point that
DELAYF gives for the tap, so while the taps hold still every ECLK edge takes
the same level in both. Within a few nanoseconds of a tap change one sample
can differ, and only where the change moves a sample onto the neighbouring
bit. The frame in progress then gains or loses a bit in both forms and fails
its lane CRC in both, and the bits after it are the same. The sweep therefore
judges every tap alike, every lane locks on the same tap in the same cycle,
and the link fabric takes the same words on the same link_sclk edges for the
rest of the run. A case that loses, stops or resets a link tests the receiver
itself, and a stopped clock or a reset also restarts the divider and capture
cells that the word-level form leaves out, so such a case stays serial. The
word-level form does not exercise the IDDRX2F, CLKDIVF and ECLKSYNCB models,
the order in which the IDDRX2F outputs are connected, an edge that DELAYF
holds across a tap change, or the order of a data edge and a sampling edge on
the same time step, where it takes the data edge by rule. The serial cases
cover these, each in its first training as well as in its faults. The case
smoke runs with both forms, and ``make tb`` fails unless its register replies,
its result datagrams and the testbench's record of each link (every lock and
loss with its time, and the taps and counters at the end) are the same byte
for byte (``tests/top/same_replies.sh``).
