.. ==========================================================================
.. interface.rst : ports, link format and registers of Lutetium-HUB
.. ==========================================================================

=====================================
Lutetium-HUB Interface Specification
=====================================

1 Scope
=======

Lutetium-HUB is the store-and-forward packet router of a USB 3.1 Gen 2 hub
with one upstream-facing port (port 0) and seven downstream-facing ports
(ports 1 to 7). This document defines every port of the top level ``hub`` and
of the port partition ``hub_port``, the link format on the PCS interface, the
partition-to-top buses and the AHB-Lite register map. The behaviour of the
units behind these ports is given in the Lutetium-HUB Specification.

All multi-bit fields are little-endian. Bit 0 of a quad is bit 0 of its
first byte, and the first byte on the link is bits 7:0.

2 Clocks and phase
==================

2.1 Clock definitions
---------------------

The clocks below are used in every file at both levels.

========== ========================================= ======== ===============================
Clock      Source                                    Period   Domain
========== ========================================= ======== ===============================
CLK_CORE   pin ``clk_core``                          1.0 ns   top, SRAMs, partition dividers
CLK_D2     clock gate on CLK_CORE in each partition  2.0 ns   link layer, ``rx_`` and ``tx_``
CLK_D4     clock gate on CLK_CORE in each partition  4.0 ns   ``pcs_`` interface
HCLK       pin ``hclk``                              5.0 ns   AHB-Lite slave
========== ========================================= ======== ===============================

2.2 Divider phase
-----------------

Each partition holds a two-bit phase counter that advances on every CLK_CORE
edge. CLK_D4 rises on the CLK_CORE edges at which the counter enters phase
0, and CLK_D2 on the edges at which it enters phase 0 or 2.
``clk_phase[1:0]`` shows the counter's value during the current CLK_CORE
cycle, so it equals 0 in the cycle that starts with a CLK_D4 rising edge.
Neither ``rst_n`` nor a port reset clears the counter, and before the first
``div_sync`` is taken it runs from an arbitrary state.

``div_sync`` sets the phase, and it is taken only during the chip reset. A
pulse sampled high at the ``div_sync`` pin on CLK_CORE edge E is taken when
the top's CLK_CORE domain is in reset at edge E+1. That domain enters reset
as ``rst_n`` falls and leaves it on the second CLK_CORE edge that samples
``rst_n`` high. A pulse is therefore taken from the last edge before
``rst_n`` falls up to and including the first edge R that samples ``rst_n``
high, and ignored on every later edge.

A taken pulse makes CLK_D4 rise at edges E+4, E+8, E+12 and so on, and
CLK_D2 at E+2, E+4, E+6 and so on. This latency of four edges includes the
top's register on the pin and its distribution to the partitions. A pulse
agrees with the running phase when E is itself a CLK_D4 rising edge, and
then changes nothing. A taken pulse that disagrees holds both clock enables
low until the new phase, so a divided-clock period can only lengthen. When
it is sampled three edges after a CLK_D4 edge, the old phase's next edge at
E+1 is already enabled and still occurs, so the new phase starts at E+8
instead of E+4.

At least one pulse must be taken after power on, the last of them sampled
no later than edge R-8, so that the divided clocks run in their new phase
before any domain leaves reset.

A pulse sampled after R changes neither the counter nor any clock edge, so
traffic goes on undisturbed. When such a pulse disagrees with the running
phase, every partition sets its ``stat_phase_error`` bit (STATUS bits
23:16), which stays set until ``rst_n``. A PCS that has moved its own phase
is brought back in step only by a chip reset with a new pulse.

In scan shift (``scan_mode`` high) both clock gates pass every CLK_CORE edge.

3 Top level ``hub``
===================

3.1 Ports
---------

The top's ports are listed below. Port k's PCS signals use the prefix
``pcs<k>_`` with the signal names of section 4.2 (``pcs3_rx_data``, for
example).

================== ===== ======= ========= ================================================
Port               Dir   Width   Clock     Description
================== ===== ======= ========= ================================================
clk_core           in    1                 core clock, 1.0 GHz
hclk               in    1                 AHB-Lite clock, 200 MHz
rst_n              in    1       async     chip reset, active low, synchronised inside
hresetn            in    1       HCLK      AHB-Lite reset, active low, synchronous (section 3.2)
div_sync           in    1       CLK_CORE  divider phase pulse (section 2.2)
pcs<k>_*           \-    \-      CLK_D4    PCS interface of port k (section 4.2)
ahb_hsel           in    1       HCLK      slave select
ahb_haddr          in    12      HCLK      byte address
ahb_htrans         in    2       HCLK      transfer type
ahb_hwrite         in    1       HCLK      write
ahb_hsize          in    3       HCLK      transfer size
ahb_hwdata         in    32      HCLK      write data
ahb_hready         in    1       HCLK      bus ready in
ahb_hreadyout      out   1       HCLK      slave ready
ahb_hrdata         out   32      HCLK      read data
ahb_hresp          out   1       HCLK      response, 1 = ERROR
ahb_irq            out   1       HCLK      mailbox interrupt, active high
scan_en            in    1       CLK_CORE  scan enable
scan_mode          in    1       static    scan mode, 0 in functional mode
scan_in            in    8       CLK_CORE  scan chain inputs, one per slot
scan_out           out   8       CLK_CORE  scan chain outputs, one per slot
================== ===== ======= ========= ================================================

3.2 Resets
----------

``rst_n`` resets the CLK_CORE domain of the top and, through each
partition's synchronisers, the partitions' CLK_D2 and CLK_D4 domains. It
may change at any time, but it must stay low for at least two HCLK cycles.
It asserts the domains at once and releases them through two-flop
synchronisers, and it leaves the HCLK domain alone. The divider phase runs
through it, and it is the only time at which ``div_sync`` is taken (section
2.2).

``hresetn`` resets the AHB-Lite slave alone. It is an HCLK input with the
input delay of the other AHB-Lite inputs (section 3.3), so it must meet
their setup and hold, and HCLK must run for at least two cycles while it is
low. The slave takes it as a synchronous reset. A transfer whose address
phase is sampled on the first HCLK edge after ``hresetn`` rises is
therefore served, and it ends with ERROR only when the CLK_CORE domain is
also in reset. The CLK_CORE half of the register handshake resets with the
slave, from an HCLK register of ``hresetn`` through a two-flop synchroniser.
Configuration lives in the CLK_CORE domain, so an ``hresetn`` alone never
stops forwarding and clears no register.

A port reset (register PORT_RESET) resets one partition's CLK_D2 and CLK_D4
domains and its buffer slice in the top, in the sequence of section 6.3.

3.3 Port timing
---------------

The top's ports are timed as listed below. The budgets apply at SS 0.63 V
100 C with 5% OCV, with hold checked at FF too. The CLK_D4 of a
``pcs<k>_`` port is that of partition k, because the PHY's registers are
clocked to match the partition's CLK_D4 registers.

================================================ ========= =============== ===============
Ports                                            Clock     Input delay     Output delay
                                                           max / min       max / min
================================================ ========= =============== ===============
``pcs<k>_`` inputs                               CLK_D4    1.5 ns / 0      \-
``pcs<k>_`` outputs                              CLK_D4    \-              1.5 ns / 0
``div_sync``                                     CLK_CORE  0.45 ns / 0     \-
``hresetn`` and the ``ahb_`` inputs              HCLK      2.5 ns / 0      \-
the ``ahb_`` outputs                             HCLK      \-              2.5 ns / 0
``scan_in``                                      CLK_CORE  0.25 ns / 0     \-
``scan_out``                                     CLK_CORE  \-              0.25 ns / 0
``rst_n``                                        none      asynchronous    \-
``scan_en``, ``scan_mode``                       none      0 in func       \-
================================================ ========= =============== ===============

``rst_n`` has no clock. It reaches only synchronisers, within 1.0 ns of the
pin. In scan shift every data port is timed on CLK_CORE at 100 MHz, with an
input and output delay of 2.5 ns and a minimum of 0. Inputs are driven by a
``BUFx4_ASAP7_75t_R``, the ``pcs<k>_`` outputs drive 5 fF and the north-edge
outputs 10 fF.

4 Partition ``hub_port``
========================

4.1 Control, clock and status ports
-----------------------------------

The partition's control, clock and status ports are listed below. The
budgets of every partition port are derived from the top's in the
Lutetium-HUB Specification, section 8.2.

================== ===== ======= ========= ================================================
Port               Dir   Width   Clock     Description
================== ===== ======= ========= ================================================
clk_core           in    1                 core clock
rst_n              in    1       CLK_CORE  chip reset, active low, already synchronous
div_sync           in    1       CLK_CORE  phase pulse, one CLK_CORE cycle after the pin
upstream           in    1       static    1 on port 0, 0 on ports 1 to 7
scan_en            in    1       CLK_CORE  scan enable
scan_mode          in    1       static    scan mode
scan_in            in    4       CLK_CORE  chain inputs
scan_out           out   4       CLK_CORE  chain outputs (0 before stitching)
clk_d2_out         out   1                 CLK_D2 from its clock gate
clk_d4_out         out   1                 CLK_D4 from its clock gate
clk_d2             in    1                 CLK_D2 tree root, joined to ``clk_d2_out`` at the top
clk_d4             in    1                 CLK_D4 tree root, joined to ``clk_d4_out`` at the top
cfg_port_reset     in    1       CLK_CORE  port reset, active high, held for at least 16 cycles
cfg_hub_depth      in    3       CLK_CORE  hub depth, 0 to 4, static while traffic flows
cfg_stat_clear     in    1       CLK_CORE  one-cycle pulse that clears ``stat_errors``
stat_errors        out   32      CLK_CORE  saturating error counters (table below)
stat_link_up       out   1       CLK_CORE  ``pcs_link_up`` as seen by the link layer, 0 in reset
stat_gen2          out   1       CLK_CORE  ``pcs_gen2`` as seen by the link layer, 0 in reset
stat_in_reset      out   1       CLK_CORE  the CLK_D2 logic is in reset
stat_phase_error   out   1       CLK_CORE  an ignored ``div_sync`` disagreed, sticky until ``rst_n``
clk_phase          out   2       CLK_CORE  divider phase (section 2.2)
================== ===== ======= ========= ================================================

The error counters in ``stat_errors`` each saturate at 255 and are cleared by
reset and by ``cfg_stat_clear``. A clear and an increment in the same cycle
leave the counter at 0. The counters are placed as follows.

============= ================ =============================================================================================
Bits          Counter          Incremented once for each
============= ================ =============================================================================================
7:0           header_errors    header with a bad CRC-16 or sequence number (LBAD sent)
15:8          payload_errors   data packet dropped: bad CRC-32, bad end, aborted or missing payload
23:16         framing_errors   ordered set or link command taken with one bad symbol or copy, or a credit letter out of order
31:24         retries          LBAD received, which starts a retry
============= ================ =============================================================================================

4.2 PCS interface
-----------------

The PCS interface runs on CLK_D4 and carries decoded 64-bit blocks each way.
The port names below are the partition's. At the top each name carries the
port number (``pcs0_rx_data``).

================== ===== ======= ================================================
Port               Dir   Width   Description
================== ===== ======= ================================================
pcs_rx_data        in    64      received bytes, first byte in bits 7:0
pcs_rx_valid       in    1       a block is present
pcs_rx_start       in    1       first 64 bits of a 128-bit block
pcs_rx_type        in    1       1 = data block, 0 = ordered-set block (dropped)
pcs_tx_data        out   64      transmitted bytes, first byte in bits 7:0
pcs_tx_valid       out   1       a block is offered
pcs_tx_start       out   1       first 64 bits of a 128-bit block
pcs_tx_type        out   1       1 with every offered block, idle quads included
pcs_tx_ready       in    1       the PCS takes the offered block in this cycle
pcs_link_up        in    1       link in U0, quasi-static
pcs_gen2           in    1       1 = Gen 2 (SuperSpeedPlus rules), 0 = Gen 1
pcs_recovery       out   1       request to take the link through recovery
================== ===== ======= ================================================

A received data block holds two quads, the first in bits 31:0 and the second
in bits 63:32. A cycle without ``pcs_rx_valid``, or with an ordered-set block,
carries no quad, inside a packet as between packets, and the receiver holds
its state over it. The transmitter offers a block in every CLK_D4
cycle while the port is out of reset and ``pcs_link_up`` is high, with idle
quads (all zero) where it has nothing to send, and holds the same block until
``pcs_tx_ready`` takes it. ``pcs_tx_start`` alternates, starting at 1 after
reset. The PCS at the Gen 2 line rate takes about 20 blocks in 33 CLK_D4
cycles. When it takes every block, each port moves one quad per CLK_D2 cycle.

While CTRL bit 9 is clear, a Gen 2 PCS must take at least 18 blocks in any 33
consecutive CLK_D4 cycles while ``pcs_link_up`` is high, which its line
rate in U0 meets with a SKP ordered set in the window. The top's early free
report (section 4.4) relies on this pacing floor, which must hold until 300
CLK_D2 cycles after CTRL bit 9 is written to 1. A PCS that can stop taking
blocks for longer while its link is up must be run with CTRL bit 9 set. No
floor applies at Gen 1.

``pcs_recovery`` is registered on CLK_D4 at the pin. It rises in the CLK_D4
cycle after an acknowledge or credit timeout expires (section 5.7) and stays
high until ``pcs_link_up`` is sampled low, or the port is reset. The PCS
answers it by taking the link through recovery, which it shows by lowering
``pcs_link_up`` until the link is back in U0. A request that the PCS never
answers leaves the link layer running as before.

``pcs_gen2`` and ``pcs_link_up`` are sampled by the link layer. While
``pcs_link_up`` is low the link layer is held in its initial state, sends no
block, drops every quad held in its transmit FIFO or offered on ``tx_fwd_*``
and keeps ``rx_hold`` low. ``pcs_tx_valid`` and ``rx_hold`` fall one CLK_D4
cycle (two CLK_D2 cycles) after the CLK_D4 edge that first samples
``pcs_link_up`` low. The port's descriptor queues keep their packets. A
header whose last quad is sampled while ``pcs_link_up`` is high is taken,
and a payload whose end is sampled while it is high ends as received. A
payload cut by the drop is dropped and counted. A packet whose forwarding
the link drop or a port reset has cut is dropped up to its ``tx_fwd_last``
beat, and ``rx_hold`` stays low until then, even when the link returns or
the reset ends before that beat. The transmitter takes beats again only from
a beat with ``tx_fwd_first``.

4.3 Receive buses to the top (``rx_``, CLK_D2)
----------------------------------------------

The partition sends three streams to the top on the ports below. They carry
payload quads as they arrive, the heads of its descriptor queues, and the
header quads of granted packets.

================== ===== ======= ====================================================
Port               Dir   Width   Description
================== ===== ======= ====================================================
rx_pl_valid        out   1       a payload quad is present
rx_pl_data         out   32      payload quad
rx_pl_ring         out   1       ring for this payload: 0 = async, 1 = periodic
rx_pl_first        out   1       first quad of a payload
rx_pl_end          out   1       end of a payload, one cycle after its last quad, and
                                 two cycles later for each CLK_D4 cycle without a quad
                                 between that quad and the payload's end
rx_pl_good         out   1       with ``rx_pl_end``: 1 = keep, 0 = discard
rx_head_valid      out   3       queue has a head: [0] header-only, [1] periodic, [2] async
rx_head_weight     out   16      weight of the async head, else of the periodic head, else 0,
                                 and 0 on port 0
rx_head_dest       out   12      destination of each head: [3:0], [7:4], [11:8] by queue
rx_hd_valid        out   1       a header quad of a granted packet is present
rx_hd_data         out   32      header quad, DW0 then DW1 then DW2
rx_hd_last         out   1       the third header quad
rx_hold            out   1       transmit FIFO is filling, stop ``tx_fwd``
================== ===== ======= ====================================================

A payload of n bytes is sent as ceil(n/4) quads and occupies ceil(n/8) words
of 64 bits in its ring. The last quad carries, past the length, the bytes
that the link carried there. Each payload starts on a word boundary, and its
first quad is bits 31:0 of its first word.
A zero-length payload has ``rx_pl_first`` and ``rx_pl_end`` without data and
occupies no word. When ``rx_pl_good`` is 0 the top rewinds the ring's write
pointer to the start of that payload. A link drop that cuts a payload after
its DPPSTART but before its first quad leaves the partition ends the
payload with ``rx_pl_end`` and ``rx_pl_good`` low but without
``rx_pl_first``. Nothing of it was written, so the top leaves the write
pointer where it is, as it does for a payload whose ``rx_pl_end`` comes in
the cycle of its ``rx_pl_first``. A payload whose DPPSTART has not arrived
shows nothing on the ``rx_pl_`` ports.

``rx_head_dest`` is meaningful on port 0 only and is 0 elsewhere. Its codes
are listed below.

====== ==========================================================================
Code   Destination
====== ==========================================================================
0      the hub itself (mailbox)
1 to 7 a downstream port
8      an invalid route, or a packet for the hub with a payload over 64 bytes,
       which the router discards
15     an isochronous timestamp packet, copied to every downstream port whose
       link is up
====== ==========================================================================

4.4 Transmit and grant buses from the top (``tx_``, CLK_D2)
-----------------------------------------------------------

The top sends queue grants, forwarded quads and freed ring words to the
partition on the ports below.

================== ===== ======= ====================================================
Port               Dir   Width   Description
================== ===== ======= ====================================================
tx_grant           in    1       one-cycle grant of a queue head
tx_grant_queue     in    2       0 = header-only, 1 = periodic, 2 = async
tx_grant_drop      in    1       the head is discarded, not forwarded
tx_fwd_valid       in    2       quads present: [0] low quad, [1] high quad
tx_fwd_data        in    64      two quads to transmit, the low one first
tx_fwd_first       in    1       beat holds the packet's first header quad (low half)
tx_fwd_last        in    1       beat holds the packet's last quad
tx_fwd_abort       in    1       with ``tx_fwd_last``: the payload is aborted
tx_free_valid      in    1       words of this port's ring have been freed
tx_free_ring       in    1       0 = async ring, 1 = periodic ring
tx_free_words      in    8       number of words freed, 1 to 128
================== ===== ======= ====================================================

A grant pops the head of the named queue. A packet that enters a queue in the
same cycle as a grant pops that queue is kept, behind the popped head. When
several sources wait at one merge or router decision, the order of section 6.1
decides, and no two grants leave in one cycle. The partition sends that
packet's DW0, DW1 and DW2 on ``rx_hd_*`` in three consecutive cycles, the
first no later than the second cycle after the grant, whether or not the grant
drops it. The top issues no other grant to the same port until it has received
the third quad. ``rx_head_*`` shows the next head from the cycle after the
third quad at the latest. A grant of an empty queue is ignored. A grant that
meets a packet entering the empty queue in the same cycle is either ignored
or pops that packet.

A forwarded packet arrives on ``tx_fwd_*`` as its three header quads, with
the weight field already set by the merge, then its payload quads. The first
beat holds DW0 and DW1, the second DW2 alone in its low half. Payload beats
carry two quads except the last, which may carry one. A header-only packet
ends with ``tx_fwd_last`` on its second beat. The transmitter computes every
CRC and link control word itself.

While ``rx_hold`` is low the top may send a beat in every cycle. After
``rx_hold`` rises at the partition's pin, the partition accepts at most 32
more quads without loss, and the top must send no more than that until
``rx_hold`` falls. The transmit FIFO holds 64 quads and raises ``rx_hold``
when it holds more than 24.

``tx_free_*`` reports words of the port's own rings that the top has read or
discarded, or that it will read before a new payload can reach them. The
partition uses it for its credit rule (section 5.6) and treats both alike.
The top reports a payload's words once, in one of three cycles:

- at the grant, for a discarded packet,
- after its last read,
- early, in the cycle after the read that leaves exactly 22 of its words
  unread, for a payload of 62 words or more, while every destination of the
  payload is a Gen 2 port with its link up, as judged when the read starts,
  and CTRL bit 9 is clear, as judged both when the read starts and at the
  report.

The early report is safe only under the pacing floor of section 4.2, and the
Lutetium-HUB Specification derives its point. Two reports of one port never
meet on ``tx_free_*``, because the top reads one packet at a time from a
port's rings and each report leaves at the next CLK_D2 edge, before the next
packet's header has been collected.

5 Link format on the PCS interface
==================================

5.1 Symbols and ordered sets
----------------------------

Packets and link commands are framed by four-byte start ordered sets made of
the framing symbols below. An idle quad is four zero bytes.

========= ======= =====================================
Symbol    Value   Use
========= ======= =====================================
SHP       0xFB    header packet start
SDH       0x3C    non-deferred data packet header start
SDP       0x5C    data packet payload start
END       0xFD    payload end
EDB       0x7C    payload abort
SLC       0xDC    link command start
EPF       0xF7    end of framing ordered set
========= ======= =====================================

The ordered sets are these, in byte order.

=========== =========================== ==========================================
Name        Bytes                       Starts or ends
=========== =========================== ==========================================
HPSTART     SHP SHP SHP EPF             header packet
DPHSTART    SDH SDH SDH EPF             non-deferred data packet header (Gen 2)
DPPSTART    SDP SDP SDP EPF             data packet payload
DPPEND      END END END EPF             end of a good payload
DPPABORT    EDB EDB EDB EPF             end of an aborted payload
LCSTART     SLC SLC SLC EPF             link command
=========== =========================== ==========================================

The receiver looks for an ordered set only where one may start: between
packets, after a header where a payload may start, and where a payload's end
is due. A quad at such a place is taken as an ordered set when at least three
of its four bytes match it. A match of exactly three counts one framing
error. Any two ordered sets differ in at least three bytes.

5.2 Header packets
------------------

A header packet is HPSTART followed by four quads.

====== ============ ====================================================
Quad   Bits         Field
====== ============ ====================================================
DW0    4:0          type: 0x00 LMP, 0x04 TP, 0x08 DP, 0x0C ITP
DW0    24:5         route string (downstream), or weight in bits 20:5 (upstream DP)
DW0    31:25        device address
DW1    3:0          endpoint number
DW1    4            direction
DW1    6:5          transfer type: 0 control, 1 isochronous, 2 bulk, 3 interrupt
DW1    15:7         reserved, forwarded unchanged
DW1    31:16        data length in bytes, 0 to 1024 (DP only)
DW2    31:0         protocol fields, forwarded unchanged
LCW    15:0         CRC-16 of DW0, DW1 and DW2
LCW    19:16        header sequence number
LCW    26:20        reserved, 0
LCW    31:27        CRC-5 of bits 26:16
====== ============ ====================================================

Isochronous and interrupt packets are periodic. Control and bulk packets are
asynchronous. An ITP carries its timestamp in DW0 bits 31:5 and DW1, where
other packets carry the route string.

A Gen 2 data packet header is DPHSTART, the four quads above, and one length
field replica quad that holds the data length in both halves (bits 15:0 and
31:16), six quads in all. A Gen 1 data packet header uses HPSTART and has no
replica. A retried data packet header is sent as a header packet with
HPSTART, without replica and without payload, at either rate.

5.3 Data packet payload
-----------------------

The payload follows its Gen 2 header, or its Gen 1 header, with no quad
between them: DPPSTART, ceil(n/4) data quads, one CRC-32 quad, and DPPEND or
DPPABORT. A 1,024-byte data packet at Gen 2 therefore takes 6 + 259 = 265
quads. The bytes of the last data quad past the length are padding, which is
free and is forwarded unchanged.

5.4 Link commands
-----------------

A link command is LCSTART followed by one quad that holds two copies of the
16-bit link command word, in bits 15:0 and 31:16. Each word is an 11-bit
command in bits 10:0 and its CRC-5 in bits 15:11. The commands are encoded
as follows.

========== =========== =============================================
Bits 10:7  Bits 3:0    Command
========== =========== =============================================
0          n           LGOOD_n, header with sequence number n accepted
1          x           LCRD1_x (Gen 2) or LCRD_x (Gen 1), x = 0..3 for A..D
2          x           LCRD2_x (Gen 2 only)
3          0           LRTY, retried headers follow
4          0           LBAD, a header was rejected
========== =========== =============================================

Bits 6:4 are 0. At Gen 2 a link command is taken when either copy has a good
CRC-5. When only one does, that counts one framing error. At Gen 1 both
copies must have a good CRC-5 and be equal.

5.5 Check codes
---------------

Every check code is computed by the same shift register. Message bits are
taken in link order, quad by quad, and within a quad from bit 0 upward. The
register starts at all ones. For each message bit b, the feedback is b XOR
the register's top bit, the register shifts left by one, and the polynomial
is added when the feedback is 1. The field holds the complement of the final
register, register bit i in field bit i. The codes are listed below.

======== ======= ============ ===================================================
Code     Width   Polynomial   Message
======== ======= ============ ===================================================
CRC-5    5       0x05         the 11 command bits, bit 0 first
CRC-16   16      0x100B       DW0, DW1, DW2
CRC-5    5       0x05         LCW bits 26:16, bit 16 first
CRC-32   32      0x04C11DB7   the payload's data quads, padding included
======== ======= ============ ===================================================

5.6 Link-layer rules
--------------------

Each port runs the SuperSpeedPlus rules at Gen 2 and the SuperSpeed rules at
Gen 1. The differences are listed in the table below.

===================== ================================= ==============================
Rule                  Gen 2                             Gen 1
===================== ================================= ==============================
credit classes        type 1 (LCRD1) and type 2 (LCRD2) one (LCRD)
sequence numbers      modulo 16                         modulo 8
data packet header    DPHSTART, with replica            HPSTART, no replica
link command taken    either copy good                  both copies good and equal
===================== ================================= ==============================

Type 2 holds asynchronous data packets. Type 1 holds everything else:
periodic data packets, TPs, ITPs and LMPs. At Gen 1 every header packet uses
the one class.

Sequence numbers. After reset or link up, both partners send and expect
sequence number 0. The transmitter gives each new header packet the next
number. The receiver accepts a header whose CRC-16 and CRC-5 are good and
whose number is the one expected, and answers LGOOD_n with that number. It
answers any other header with LBAD, counts a header error, and then ignores
header packets, and the payloads that follow them, until it receives LRTY.

Acknowledge. A receiver whose transmitter is idle starts LCSTART of the
LGOOD within 14 CLK_D2 cycles of the header's last quad, counted at the
partition's PCS pins. Link commands go out only between packets, never
inside a header packet or a payload nor between a data packet header and its
payload, and in the order in which they were requested. The transmitter
chooses its next item in the CLK_D2 cycle in which it offers the last quad
of the current one. A link command requested in an earlier cycle leaves
right after the current item, ahead of any waiting packet, so it waits at
most for the packet in progress. One requested in that cycle or later
leaves after the next item. An LRTY that arrives while no retry is awaited
is ignored.

Retry. The transmitter keeps each sent header in one of four retry slots of
its class until the matching LGOOD arrives, and retires slots only in order.
On LBAD it finishes the packet in progress, sends LRTY, and sends again every
header still held, oldest first, as header packets without payload. A
retried header keeps its sequence number and uses no new credit. The
receiver accepts a retried data packet header with LGOOD and drops the
packet, counting a payload error, since its payload is not sent again.

Credits. Each class has four credits, named A to D and used in that order.
A transmitter starts with none and sends a new header packet only while it
holds a credit and a free retry slot of its class. A credit is used only by a
header accepted with LGOOD. A header answered with LBAD, or ignored until
LRTY, leaves its credit outstanding. A receiver advertises a credit with
LCRD1_x, LCRD2_x or LCRD_x, cycling x from A to D, only when all of these
hold:

- one of the class's four receive header slots is free beyond the credits
  already outstanding,
- the descriptor queues that the class feeds have an entry free beyond the
  packets already held (headers in receive header slots that will enter the
  queue at their payload end included) and the credits outstanding (the
  header-only queue has four entries),
- each ring that the class feeds can hold a 128-word payload for every
  outstanding credit and the new one, beyond the words already reserved.

A received data packet header reserves ceil(n/8) words of its ring from the
moment it is accepted. The words are released when the top reports them
freed on ``tx_free_*``, or at once when the packet is dropped. At Gen 1 the
one class feeds both rings and one table of four receive header slots, so
a credit needs room in both rings. A link command whose credit letter is not
the next expected is ignored and counts a framing error. A header that
arrives with no credit outstanding for its class is acknowledged and
dropped, and counts a header error.

5.7 Timeouts and recovery
-------------------------

Each credit class of a transmitter has an acknowledge timer and a credit
timer, both counted in CLK_D2 cycles and both cleared while the link is
down or the port is in reset. They are defined as follows.

=============== =========================================== ============================================ =======
Timer           Counts while                                Restarts at                                  Expires
=============== =========================================== ============================================ =======
acknowledge     a header of the class that the transmitter  every LGOOD that retires a header, of either 1,500
                has started holds its retry slot            class
credit          a header of the class is ready to be sent   every LCRD of the class taken in order       2,500
                and no credit of the class is held
=============== =========================================== ============================================ =======

LGOODs retire headers in sequence order across both classes, so an LGOOD
that retires a header of either class shows that the partner is answering.
An LBAD does not restart the timer, so a retry that draws LBAD again and
again still ends in a recovery request. A header counts from the cycle in
which the transmitter starts it, even while the PCS does not take its
blocks. While the PCS takes every block, that cycle comes two to four CLK_D2
cycles before the one in which the header's first quad is offered on
``pcs_tx_data``. A header is ready to be sent when it waits only for a
credit.

A timer is 0 in the first CLK_D2 cycle in which its condition holds and in
the cycle after a restarting event, and adds 1 at every later CLK_D2 edge
while its condition holds. The request is registered at the CLK_D2 edge
that ends the cycle in which a timer equals its expiry value, and
``pcs_recovery`` rises at the first CLK_D4 edge after that one. A timer
that expires stops until the link is down. The link layer goes on sending
and receiving while the request is high.

While ``pcs_link_up`` is low the link layer is held in its initial state, as
section 4.2 states. Headers in the receive header slots and the words they
reserve are kept, and a payload cut by the drop is dropped and counted in
``payload_errors``. Headers in the retry slots are dropped. When
``pcs_link_up`` rises, both partners start from sequence number 0 with no
credit, and the port advertises every credit that the rule of section 5.6
allows, from letter A of each class. No header is sent again. The packets
whose headers were dropped from the retry slots are lost to the link layer.

6 Top-level behaviour seen at the ports
=======================================

6.1 Forwarding
--------------

A data packet, TP or ITP received on a downstream port is forwarded on port 0.
A packet received on port 0 is routed by the nibble of its route string at the
configured hub depth (bits 4d+8:4d+5 of DW0 for depth d). Nibble 0 addresses
the hub, 1 to 7 a downstream port, and 8 to 15 are discarded. An ITP is copied
to every downstream port whose link is up and that is out of reset. LMPs are
accepted and dropped by the link layer.

Port 0's transmitter serves, in order: link commands, header-only packets
(TPs and ITPs) and the mailbox's response, periodic data packets in round
robin over ports 1 to 7, then asynchronous data packets by weighted sum. A
downstream port's transmitter receives header-only packets first, then
periodic, then asynchronous ones. Packets of one endpoint are never
reordered.

The weight of a data packet received on a downstream port is the weight
field of its header when that is not zero (a hub lies behind the port), else
8 at Gen 2 and 4 at Gen 1. The merge writes into every upstream data packet
header the sum of the weights shown by the ports whose data queues are not
empty, the forwarded packet's own port included.

6.2 Discards
------------

The router discards a packet from port 0 whose destination port is in reset
or has its link down, whose route is invalid, or which addresses the hub
while the mailbox is full or has a payload over 64 bytes. The merge discards
the packet at the head of its choice while port 0 is in reset or has its
link down. A discard frees the packet's words, descriptor and credit and
increments the DISCARDS register. A destination whose link drops, or which
enters reset, while a packet is forwarded to it, drops the rest of that
packet, so the forwarding port is never held by it.

6.3 Port reset
--------------

Setting bit k of PORT_RESET puts partition k and slice k into reset. A
packet that slice k is reading for another port ends at once with
``tx_fwd_abort``, so its destination ends the payload with DPPABORT. When
the reset cuts the packet before its header has left, the missing header
quads are sent as zero and the payload ends with DPPABORT, so the receiver
drops it. A header-only packet cut before its header has left is not sent. A
packet that slice k is receiving for port k is dropped. Slice k's ring
pointers and counts are cleared, and partition k clears its queues, headers
and credits. Clearing the bit releases both together. While in reset the
port's PCS transmitter offers no block and its receiver ignores the PCS.

7 AHB-Lite registers
====================

7.1 Access
----------

The slave decodes ``ahb_haddr[11:2]`` as a word address and takes a
transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high,
so BUSY counts as IDLE and SEQ as NONSEQ. Accesses of any size read or
write the whole word. An IDLE transfer gets a zero-wait OKAY. Every other
transfer crosses to CLK_CORE and back, so it takes at least six HCLK cycles
from its address phase to the cycle in which ``ahb_hreadyout`` rises, and
``clk_core`` must run for it to end. The slave takes one transfer at a time
and takes the next address phase in the cycle in which ``ahb_hreadyout``
rises.

Unmapped addresses read 0 and ignore writes, and writes to RO registers are
ignored. A read changes no state. An access while the CLK_CORE domain is in
reset gets the two-cycle ERROR response and has no effect. From the first
HCLK edge that samples ``hresetn`` low until it rises, ``ahb_hreadyout`` is
high, ``ahb_hresp`` and ``ahb_irq`` are low and ``ahb_hrdata`` is 0.

7.2 Register map
----------------

The registers are 32 bits wide and are listed below. ``rst_n`` resets them
to the values given, and ``hresetn`` resets none. STATUS shows live state,
so it has no reset value of its own. Bits not named read 0.

======= =============== ====== ========== ================================================================
Offset  Name            Access Reset      Fields
======= =============== ====== ========== ================================================================
0x000   ID              RO     0x4C550001 identifier
0x004   CTRL            RW     0x00000000 [2:0] hub depth, [8] interrupt enable, [9] early free report off
0x008   PORT_RESET      RW     0x00000000 [7:0] port k held in reset while bit k is 1
0x00C   STATUS          RO     live       [7:0] link up, [15:8] Gen 2, [23:16] phase error, [24] mailbox full,
                                          [25] mailbox send busy
0x010   DISCARDS        RO     0x00000000 [15:0] router discards, [31:16] merge discards, each saturating
0x014   STAT_CLEAR      WO     0x00000000 bit k clears port k's error counters, bit 8 clears DISCARDS
0x020   PORT_ERRORS0..7 RO     0x00000000 port k's ``stat_errors`` (section 4.1) at 0x020 + 4k
0x040   MB_STATUS       RO     0x00000000 [0] full, [31:16] data length of the held packet in bytes
0x044   MB_POP          WO     0x00000000 any write empties the mailbox
0x048   MB_RX_DW0..2    RO     0x00000000 header quads of the held packet at 0x048, 0x04C, 0x050
0x080   MB_RX_DATA0..15 RO     0x00000000 payload words of the held packet, 0x080 + 4i
0x0C0   MB_TX_DW0..2    RW     0x00000000 header quads of the response at 0x0C0, 0x0C4, 0x0C8
0x0CC   MB_TX_SEND      RW     0x00000000 [0] write 1 to send the response, reads 1 while it is pending
0x100   MB_TX_DATA0..15 RW     0x00000000 payload words of the response, 0x100 + 4i
======= =============== ====== ========== ================================================================

The hub depth selects the route nibble of section 6.1. Depths 5 to 7 leave
no valid nibble, so the router discards every packet from port 0 except
ITPs. A packet is routed by the depth in force when its header is received
on port 0, so packets already queued keep their destinations.

A port stays in reset from the CLK_CORE cycle after the write that sets its
bit of PORT_RESET until the cycle after the write that clears it. Two
accesses are at least six HCLK cycles apart, so a port is held in reset for
at least 30 CLK_CORE cycles.

The link up and Gen 2 bits of STATUS show ``pcs_link_up`` and ``pcs_gen2``
as each port's link layer sees them and read 0 while the port is in reset.
The phase error bits are those of section 2.2. Bits 24 and 25 copy
MB_STATUS bit 0 and MB_TX_SEND bit 0.

DISCARDS counts the router's discards and the merge's discards of section
6.2, a discarded mailbox response among the latter. Each count stops at
0xFFFF. A write to STAT_CLEAR clears the counts that its set bits name, and
the register reads 0.

``ahb_irq`` is high while CTRL bit 8 and MB_STATUS bit 0 are both set. It
follows them through a CLK_CORE register and a two-flop synchroniser on
HCLK, so it changes on the second or third HCLK edge after the CLK_CORE
cycle that follows their change.

7.3 Mailbox
-----------

A packet that the router sends to the hub is delivered while MB_STATUS bit
0 is clear and sets that bit with its last beat. MB_RX_DW0..2 then hold its
DW0, DW1 and DW2, MB_RX_DATA0..15 its payload in link order, and MB_STATUS
bits 31:16 its data length (0 for a packet without payload). Payload words
beyond that length, and every MB_RX word while bit 0 is clear, hold stale
data. A write to MB_POP clears bit 0. A packet for the hub that arrives while
the bit is set is discarded (section 6.2).

The controller writes a response into MB_TX_DW0..2 and MB_TX_DATA0..15 and
then writes 1 to MB_TX_SEND bit 0. The bit reads 1 from that write until the
merge has passed the response's last beat to port 0, or has discarded it
because port 0 was in reset or its link was down. A write of 1 while it
reads 1 is ignored. The response is sent as the merge's eighth source
(section 6.1). It is a data packet when DW0 bits 4:0 hold 0x08 and a header
packet otherwise. The payload sent has the length in DW1 bits 31:16, and its
last quad carries, past the length, the bytes of MB_TX_DATA as written. It
is never longer than 64 bytes, so the controller must not write a longer
length. The response registers must not be written while MB_TX_SEND bit 0
reads 1, because the words sent are then undefined. Port 0's transmitter
adds the framing, the CRC-16, the CRC-32 and the link control word.

7.4 Requests that meet
----------------------

Where two requests can meet on one register or resource, the outcome is as
listed below.

===================================================== ===============================================================
Requests                                              Outcome
===================================================== ===============================================================
MB_POP and a delivery to the mailbox in one cycle     emptied first, then filled by the delivery
STAT_CLEAR and a counter increment in one cycle       the counter is 0
CTRL write and a header received on port 0            a header received after the transfer ends uses the new depth,
                                                      one received during it either depth
MB_TX_SEND write while bit 0 reads 1                  ignored
PORT_RESET set while port k forwards or receives      the sequence of section 6.3
``hresetn`` during a transfer                         a write whose request has already crossed to CLK_CORE may take
                                                      effect, so its outcome is free
``rst_n`` during a transfer                           ERROR, and every register is reset. A transfer whose access the
                                                      CLK_CORE domain served before ``rst_n`` fell may end with OKAY
                                                      instead, a read with the data it read
``div_sync`` and ``rst_n``                            section 2.2
sources at one merge or router decision               the order of section 6.1
mailbox response while port 0 is down                 discarded and counted as a merge discard
===================================================== ===============================================================
