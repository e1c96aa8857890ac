=========================================
Tarpon ISR Correlator: Interface Document
=========================================

The correlator board is seen from outside through four LVDS sample links, one
gigabit Ethernet port over RGMII, a 16-bit SDR SDRAM, a 10 MHz reference, a
25 MHz oscillator, 1 PPS and the transmitter pulse trigger. This document gives
what can be observed at those ports and in the register map, so that the board
can be verified from it alone. Figures that derive from the design are given in
the Tarpon ISR Correlator Specification, which this document does not repeat.

All multi-byte fields on the network are big-endian. Register words are 32 bits
wide and addressed by word.

1 Ports
=======

The top-level ports are listed below. Pins and banks are given in the
specification's pin plan (section 4). Every port is shared by both variants.

==================  =====  ======  ========================================================
Port                Dir    Width   Function
==================  =====  ======  ========================================================
link_clk_p          in     4       forwarded 256 MHz clock of link l (LVDS in a 2.5 V bank, 100 ohm)
link_data_p         in     20      data lane i of link l at index 5l + i (LVDS in a 2.5 V bank, 100 ohm)
ref_10mhz           in     1       site 10 MHz reference, PLL A input
osc_25mhz           in     1       board oscillator, PLL B input and reset controller clock
pps_in              in     1       1 PPS, rising edge marks the second
trigger_in          in     1       transmitter pulse trigger, rising edge
rgmii_txc           out    1       RGMII transmit clock, 125 MHz
rgmii_tx_ctl        out    1       RGMII TX_CTL
rgmii_txd           out    4       RGMII TXD
rgmii_rxc           in     1       RGMII receive clock from the PHY, 125 MHz
rgmii_rx_ctl        in     1       RGMII RX_CTL
rgmii_rxd           in     4       RGMII RXD
phy_mdc             out    1       MDIO clock, held low (PHY strapped)
phy_mdio            inout  1       MDIO data, released
phy_reset_n         out    1       PHY reset, released 10 ms after PLL B locks
sdram_clk           out    1       forwarded SDRAM clock, 125 MHz
sdram_cke           out    1       SDRAM clock enable
sdram_cs_n          out    1       SDRAM chip select
sdram_ras_n         out    1       SDRAM RAS
sdram_cas_n         out    1       SDRAM CAS
sdram_we_n          out    1       SDRAM write enable
sdram_ba            out    2       SDRAM bank address
sdram_a             out    13      SDRAM address
sdram_dqm           out    2       SDRAM byte masks
sdram_dq            inout  16      SDRAM data
led                 out    4       0 reference locked, 1 running, 2 links up, 3 result sent
==================  =====  ======  ========================================================

LED 2 is lit while all four link domains are out of reset. LED 3 is lit for
2^24 sys_clk cycles (134 ms) each time RESULTS_SENT advances.

The PHY is assumed to add the RGMII clock delay in both directions (the
internal delay option of RGMII version 2.0). TXC therefore leaves the board
edge-aligned with TXD and TX_CTL, and RXC arrives delayed by the PHY, with the
data settled at least 1.0 ns before each RXC edge and held at least 1.0 ns
after it. The SDRAM is assumed to be a 256 Mbit x16 part with 4 banks, 8192
rows, 512 columns and CAS latency 3 at 125 MHz.

2 Link Frame Format
===================

The link frame format is assumed, since the panel receivers' interface document
is not available. Every figure in this section is an assumption of the design
and must be confirmed against the receivers before the board is built.

A link carries 32 elements (link l carries elements 32l to 32l + 31) on five
data lanes and one forwarded clock. The clock runs at 256 MHz and each lane
carries 512 Mb/s, one bit on each clock edge. Frames follow each other without
gaps, one per sample period of 500 ns, so each lane carries 256 bits (16 words
of 16 bits) per frame. Words are sent most significant bit first. The
receivers zero their sample index at the rising edge of 1 PPS, so frame i of a
second holds the samples taken i periods after it.

The words of one lane are given below.

=========  ===========================================================
Word       Contents
=========  ===========================================================
0          sync word 16'hF628
1 to 14    data words 5(w - 1) + lane, for lane 0 to 4 and word w
15         CRC-16 of words 0 to 14 of this lane
=========  ===========================================================

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (16'h1021), a preset of
16'hFFFF, no reflection and no final inversion, taken over the 240 bits of words
0 to 14 in transmission order.

The 70 data words of a frame are given below.

===============  =================================================
Data word        Contents
===============  =================================================
0                sample index bits 31 to 16
1                sample index bits 15 to 0
2                receiver status (informational, not checked)
3 + 2e           element e (0 to 31) in-phase part, two's complement
4 + 2e           element e quadrature part, two's complement
67 to 69         reserved, sent as zero
===============  =================================================

The receiver skew between lanes of one link is taken up by per-lane input
delay and word alignment, up to plus or minus one word (4 link_sclk cycles) in
total. The skew between links is taken up by the frame store, up to 7 sample
periods of lateness.

3 Register Map
==============

The register map is the same in both variants. Each block is owned by one clock
domain. A request to a block whose domain is in reset is answered with status
RESET, and a request to a block whose domain has no clock (reference lost, PLL
unlocked or link clock stopped) with status NOCLOCK (section 4). Every register
is served from sys_clk, so no request waits on another domain.

The blocks are listed below.

===============  =============  =====  =====================================================
Word address     Owner          Words  Block
===============  =============  =====  =====================================================
16'h0000         sys            16     identifier (read only)
16'h0010         sys            48     control and configuration
16'h0040         beam           64     timing (read only)
16'h0080         link l         16     link l status, at 16'h0080 + 16'h10 * l (read only)
16'h00C0         beam           64     beam health (read only)
16'h0100         beam           128    element power (read only)
16'h1000         sys            1024   beam weights (write only)
16'h2000         sys            64     code table (write only)
===============  =============  =====  =====================================================

Words of a block that are not listed below read as zero. A write to any word
of a read-only block is answered ACCESS, and a write to an unlisted word of
the control block is answered OK and ignored. Addresses outside every block
return status UNMAPPED.

3.1 Identifier Block
--------------------

The identifier block names the variant. It is the first thing a host reads.

=======  =============  ====================================================
Address  Name           Contents
=======  =============  ====================================================
16'h000  ID_MAGIC       32'h54495352 ("TISR")
16'h001  ID_VARIANT     bits 7:0 ASCII variant letter ("S" or "L"), bits
                        15:8 gate revision (0 for 192 gates, 1 for 208,
                        0 in variant L)
16'h002  ID_GATES       gates G
16'h003  ID_LAGS        lags K
16'h004  ID_BINS        bins per beam, G times K
16'h005  ID_DATAGRAMS   result datagrams per integration
16'h006  ID_BUILD       build identifier, bits 31:0 of the source commit
16'h007  ID_MAP         register map version, 1
=======  =============  ====================================================

3.2 Control and Configuration Block
-----------------------------------

Configuration registers are cleared only by configuration of the device, never
by a domain reset, so the weight buffer select, the second count, the gate
delay and the prescaler phase survive every reset. Each domain reloads its copy
of them before it resumes. The reset values below are the values after
configuration.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 16'h010
     - CONTROL
     - W
     - -
     - write 1 to act: bit 0 arm, bit 1 stop, bit 2 swap weights, bit 3 clear counters, bit 8 reset beam_clk, bit 9 reset acc_clk, bit 10 reset sys_clk, bit 11 reset rgmii_rxc, bits 15:12 reset link 3 to 0
   * - 16'h011
     - STATUS
     - R
     - -
     - bit 0 running, bit 1 swap pending, bit 2 active weight buffer, bit 3 PLL A locked, bit 4 reference present, bit 5 arm late, bits 11:8 link included, bits 15:12 link clock present, bit 16 beam up, bit 17 acc up, bit 18 rgmii up, bits 23:20 link up
   * - 16'h012
     - ARM_SECOND
     - RW
     - 0
     - second of pulse 0 of code cycle 0
   * - 16'h013
     - ARM_OFFSET
     - RW
     - 0
     - sample of pulse 0 within that second, 0 to 1,999,999
   * - 16'h014
     - CODE_LENGTH
     - RW
     - 16
     - pulses per code cycle C, 1 to 64
   * - 16'h015
     - INT_CYCLES
     - RW
     - 1
     - code cycles per integration N, 1 to 65,535
   * - 16'h016
     - PULSE_PERIOD
     - RW
     - 20,000
     - expected trigger period P in samples, 1 to 1,048,575. P must be at least D + 20(G + K) + 2 x TRIG_TOLERANCE, so that each pulse is taken or declared missing after the receive window of the pulse before has ended
   * - 16'h017
     - TRIG_TOLERANCE
     - RW
     - 4
     - trigger window, plus or minus samples, 0 to 255
   * - 16'h018
     - GATE_DELAY
     - RW
     - 0
     - D, samples from trigger to gate 0, 0 to 1,048,575
   * - 16'h019
     - PRESCALER_PHASE
     - RW
     - 30
     - beam_clk cycles from PPS to the first sample boundary, 0 to 59
   * - 16'h01A
     - BEAM_SHIFT
     - RW
     - 8
     - right shift of the beam sum, 0 to 24
   * - 16'h01B
     - LINK_ERROR_LIMIT
     - RW
     - 8
     - 0 to 255. A link is lost when more than this many of its last 256 frames had a CRC or sync error
   * - 16'h01C
     - SECOND_COUNT
     - RW
     - 0
     - second count, advanced at each PPS
   * - 16'h020
     - BOARD_MAC_HI
     - RW
     - 16'h0200
     - board MAC address bits 47:32
   * - 16'h021
     - BOARD_MAC_LO
     - RW
     - 32'h54495352
     - board MAC address bits 31:0
   * - 16'h022
     - BOARD_IP
     - RW
     - 32'hC0A80132
     - board IPv4 address (192.168.1.50)
   * - 16'h023
     - DEST_MAC_HI
     - RW
     - 16'hFFFF
     - result destination MAC bits 47:32
   * - 16'h024
     - DEST_MAC_LO
     - RW
     - 32'hFFFFFFFF
     - result destination MAC bits 31:0
   * - 16'h025
     - DEST_IP
     - RW
     - 32'hFFFFFFFF
     - result destination IPv4 address
   * - 16'h026
     - DEST_PORT
     - RW
     - 50002
     - result destination UDP port
   * - 16'h028
     - BAD_CAUSES
     - R
     - -
     - causes gathered so far for the integration in progress (table in section 5). The causes of a cycle appear once its dump header has reached the long-term accumulator
   * - 16'h029
     - INTEGRATION
     - R
     - -
     - number of the integration of the last cycle whose dump header has reached the long-term accumulator. It moves when that header arrives, not at the pulse
   * - 16'h02A
     - RESULTS_SENT
     - R
     - -
     - integrations sent
   * - 16'h02B
     - CYCLES_DROPPED
     - R
     - -
     - code cycles dropped
   * - 16'h02C
     - REQUEST_ERRORS
     - R
     - -
     - register requests answered with an error

A value written outside the range of a register is clamped to the nearest
limit of that range and answered OK. Bits 31:16 of BOARD_MAC_HI, DEST_MAC_HI
and DEST_PORT are ignored. Only ARM_SECOND and SECOND_COUNT refuse a value.
A write of DEST_MAC_HI, DEST_MAC_LO, DEST_IP or DEST_PORT takes effect from
the next datagram formed, also in the middle of an integration's readout. A
datagram is formed while the one before it is sent, so the datagram sent right
after the write's reply can still go to the old destination.

STATUS bit 0 is set by an accepted arm, before pulse 0. It is cleared by a
stop, by an arm dropped as late (bit 5), or when the second count reaches its
limit. Bit 5 is set when the arm last given has been dropped as late, and the
next arm clears it.

ARM_SECOND and SECOND_COUNT must stay below 140,737,488 (2^48 / 2,000,000),
because sample time (section 3.3) is a 48-bit count that wraps at that second.
A host therefore counts seconds from a recent epoch of its own choice rather
than from the Unix epoch. A write that would put a larger value in either
register is refused with status REFUSED, and the register keeps its value. When
the second count reaches the limit at a PPS, it restarts at 0 and the
correlator stops as if by CONTROL bit 1, because the integration in progress
could no longer be closed.

A PPS edge that falls inside a sys_clk reset, or while PLL B relocks, is not
counted, and a PPS that is still high when such a reset ends is not taken as
an edge. The host therefore writes SECOND_COUNT again after either.

3.3 Timing Block
----------------

The timing block holds the last PPS and trigger timestamps. Sample time is a
48-bit count of sample periods, the second count times 2,000,000 plus the
sample index within the second.

=======  ================  ==============================================
Address  Name              Contents
=======  ================  ==============================================
16'h040  TRIG_TIME_HI      sample time of the last trigger, bits 47:32
16'h041  TRIG_TIME_LO      sample time of the last trigger, bits 31:0
16'h042  TRIG_CYCLES       beam_clk cycles from the last PPS to the trigger
16'h043  TRIG_PHASE        prescaler count at the trigger, 0 at a sample
                           boundary and counting up to 59
16'h044  TRIG_COUNT        triggers seen
16'h045  TRIG_MISSING      expected pulses without a trigger
16'h046  TRIG_EXTRA        triggers outside their window, counted from the
                           first cycle boundary taken (accepted or missing)
                           after an arm or a beam_clk restart
16'h047  PPS_TIME_HI       sample time at the last PPS, bits 47:32
16'h048  PPS_TIME_LO       sample time at the last PPS, bits 31:0
16'h049  PPS_PERIOD        beam_clk cycles between the last two PPS edges
16'h04A  PPS_MISSING       seconds without a PPS edge
=======  ================  ==============================================

3.4 Link Status Block
---------------------

Each link has a status block of 16 words at 16'h0080 + 16'h10 * l. Its
counters are cleared by a reset of that link and by CONTROL bit 3.

=========  ===============  =============================================
Offset     Name             Contents
=========  ===============  =============================================
0          LINK_STATE       bit 0 bit-aligned, bit 1 word-aligned, bit 2
                            deskewed, bit 3 locked, bit 4 included
1          LINK_CRC_ERR     frames with a CRC error on any lane
2          LINK_SYNC_ERR    frames with a sync word error on any lane
3          LINK_RETRAINS    retrains since reset
4          LINK_FRAMES      frames written into the frame store
5          LINK_MISSING     sample periods without a valid frame, counted
                            by the beamformer
6 to 10    LINK_TAP0 to 4   DELAYF tap of lane 0 to 4
=========  ===============  =============================================

3.5 Beam Health and Element Power
---------------------------------

Words 16'h0C0 to 16'h0C7 count, for beams 0 to 7, the beam samples in which
either part saturated. Words 16'h100 to 16'h17F hold, for elements 0 to 127,
the sum over the last code cycle of (I >>> 8)^2 + (Q >>> 8)^2, saturated at
32'hFFFF_FFFF.

3.6 Weights
-----------

Weight w(b, e) of beam b and element e is written at 16'h1000 + 128b + e, with
the in-phase part in bits 31:16 and the quadrature part in bits 15:0. A write
always goes to the inactive buffer. Beam sample b is the sum over elements e
of w(b, e) x(e), where x(e) is the sample of element e and the weight is not
conjugated, shifted right by BEAM_SHIFT, rounded half to even and saturated to
plus or minus 32,767 in each part. A swap (CONTROL bit 2) takes effect at the
trigger of pulse 0 of the next code cycle, and weight writes are refused with
status REFUSED while a swap is pending. The buffer in use is reported in
STATUS and in every result header.

3.7 Code Table
--------------

Row j (0 to 63) of the code table is written at 16'h2000 + j. Bit k of a row is
the sign of lag k for pulse j of the code cycle, 1 meaning negative. Lags above
K are ignored. Writes are refused with status REFUSED while the correlator is
running.

4 Register Protocol
===================

The board answers ARP requests for BOARD_IP and register requests on UDP port
50000 of BOARD_IP. Replies go to the source address and port of the request,
and a reply to a write of BOARD_MAC_HI, BOARD_MAC_LO or BOARD_IP is sent from
the new address. Every request that is kept gets exactly one reply, and
requests are served in arrival order.
A request that is not IPv4 UDP to port 50000, or whose Ethernet FCS or IPv4
header checksum is wrong, is dropped without a reply, and so is one whose UDP
length runs past the IPv4 packet, because its datagram is not whole. The UDP
checksum is not checked, and replies carry a zero UDP checksum.

Requests are kept in a request ring of 1024 words until their replies are
formed. A request with n data words (0 for a read) takes 8 + n ring words, and
at least 10, so a write of 256 words takes 264. An ARP request for BOARD_IP
takes 10. A request that would take the words held past 1024 is dropped
without a reply, so the requests that a host has sent and not yet seen
answered must fit in 1024 ring words. Three writes of 256 words (792 words)
fit.

The request and reply layout is given below.

======  ====  ==========  ==========================================================
Offset  Size  Field       Contents
======  ====  ==========  ==========================================================
0       2     magic       16'h5443
2       1     opcode      request: 1 read, 2 write. Reply: request opcode + 8'h80
3       1     status      request: 0. Reply: status code below
4       2     sequence    chosen by the host, echoed
6       2     count       words to read or write, 1 to 256
8       4     address     first word address, incremented per word
12      4n    data        write request: count words. Read reply with status OK:
                          count words. Otherwise absent
======  ====  ==========  ==========================================================

The status codes are listed below. A request that fails any check is not
carried out at all, so a refused block write writes no word.

====  ==========  ======================================================================
Code  Name        Meaning
====  ==========  ======================================================================
0     OK          carried out
1     MALFORMED   bad magic, count of 0 or above 256, or payload length not matching
2     OPCODE      unknown opcode
3     UNMAPPED    some word lies outside every block, or the request spans two blocks
4     RESET       the owning domain is in reset
5     NOCLOCK     the owning domain has no clock
6     REFUSED     the state or a value forbids it: weight write while a swap is pending,
                  code table write or arm while running, ARM_SECOND or SECOND_COUNT at
                  or above its limit (section 3.2)
7     ACCESS      write to a read-only or read of a write-only register
====  ==========  ======================================================================

5 Result Datagrams
==================

A finished integration is sent as ID_DATAGRAMS datagrams of 64 bins each, from
UDP port 50001 to DEST_IP and DEST_PORT. Bins are sent in canonical order, bin
number (bG + g)K + k for beam b, gate g and lag k. Each bin is two 64-bit two's
complement sums, in-phase part first. The header is repeated in every datagram
of an integration, and each datagram carries the number of its first bin, so a
host places bins by number and can detect a lost or reordered datagram.
Variant S sends 416 datagrams, the last (datagram 415) with first_bin 26,560,
and variant L sends 384, the last with first_bin 24,512.

The 48-byte header is given below.

======  ====  ===============  ==============================================
Offset  Size  Field            Contents
======  ====  ===============  ==============================================
0       4     magic            32'h54524553 ("TRES")
4       1     version          1
5       1     variant          ASCII variant letter
6       2     gates            G
8       2     lags             K
10      2     datagram         index of this datagram, from 0
12      2     datagrams        datagrams in this integration
14      2     bin_count        bins in this datagram, 64
16      4     first_bin        number of the first bin in this datagram
20      4     integration      integration number, from 0 at arming
24      8     start_time       sample time of pulse 0 of the first cycle
32      2     cycles           code cycles summed
34      2     cycles_planned   INT_CYCLES at arming
36      2     causes           bad causes, table below
38      1     weight_buffer    buffer in use at the first cycle
39      1     code_length      C
40      4     gate_delay       D
44      4     reserved         zero
======  ====  ===============  ==============================================

The header fields belong to the integration. weight_buffer is the buffer taken
at the boundary of the first cycle whose dump reached the long-term
accumulator, and cycles_planned, code_length and gate_delay are the values
armed for the integration, so a swap, an arm or a write of a configuration
register during its readout changes no header field of it. The destination
is not a header field (section 3.2).

The integration is bad when any of bits 0 to 10 of causes is set. The cause
bits are listed below.

======  ========================================================================
Bit     Cause
======  ========================================================================
0..3    link 0 to 3 was missing in a sample of a receive window (rule below)
4       reference lost (PLL A unlocked or no 10 MHz edges)
5       expected pulse without a trigger
6       trigger outside its window
7       PPS missing, or a second whose beam_clk count is not 120,000,000
8       a code cycle was dropped or lost (cycle-end update late, buffer busy,
        a cycle lost to a reset, or the integration ended by the next one)
9       a clock domain was reset
10      a cycle-end dump was cut off
11      reserved
12      a beam sample saturated (information, does not make the integration bad)
13      the weight buffer changed during the integration (information)
14..15  reserved
======  ========================================================================

A cause is charged to the cycle in progress, or between cycles to the next
one, and through it to its integration. A domain reset, a link reset included,
is charged when it is asserted, and a sys_clk reset when it ends. A reset
asserted while no run is armed (STATUS bit 0 clear), and a sys_clk reset that
ends then, is charged to no integration. One that
comes after a cycle's last window, while that cycle's dump is under way, is
charged to the integration being dumped. A link held in reset since power-up,
before its forwarded clock first arrives, charges no cause 9.

Link causes follow a narrower rule. A link is missing in a sample period when
it is excluded, or when its frame for that period is absent, fails its CRC or
a sync word, or carries another index. The link marks an integration bad only if it was missing in a
sample period inside the receive window of one of the integration's pulses.
The window of an accepted pulse with trigger sample T covers samples T + D to
T + D + 20(G + K) - 1, and a missing pulse has none. A link that is missing
only outside windows leaves the integration clean. This holds between cycles,
while a link retrains before it rejoins at a boundary, and between the arm and
the first cycle boundary.

6 Where Requests Meet
=====================

The outcome of every pair of requests that can meet on one address or resource
is given below.

==========================================  ==================================================
Requests                                    Outcome
==========================================  ==================================================
weight write and a pending swap             the write is refused (REFUSED) until the swap
                                            has taken effect, and STATUS bit 1 shows it
two swap requests before a boundary         the second is ignored, one swap takes effect
code table write while running              refused (REFUSED), the table is unchanged
register access to a domain in reset        answered RESET at once, nothing is carried out
register access to a domain with no clock   answered NOCLOCK at once, nothing is carried out
access in the first cycle after a reset     served normally: a domain reports up only after
                                            every crossing it owns has left reset and any
                                            status block it owns holds a copy from after
                                            the reset
readout against the next integration end    the readout goes on; a cycle-end update that
                                            would write the buffer still being read is not
                                            started, and its cycle is dropped (cause 8)
cycle-end dump against the next cycle's     the next cycle is dropped (cause 8), the dump
first product                               completes and the cycle after is summed
link rejoin against a cycle boundary        a link relocked 4 beam_clk cycles or more
                                            before the boundary's trigger joins at it,
                                            later ones at the next boundary; in between the
                                            order is free
arming against a running integration        refused (REFUSED), the integration goes on
arming after pulse 0 has passed             the arm is dropped, STATUS bit 5 is set
stop during an integration                  the integration in progress is discarded, a
                                            readout already started completes
reset of sys_clk during a readout           the readout stops, its integration is lost
==========================================  ==================================================
