.. ==========================================================================
.. specification.rst : design, clocking and floorplan of Lutetium-HUB
.. ==========================================================================

==========================
Lutetium-HUB Specification
==========================

1 Design
========

Lutetium-HUB is the store-and-forward packet router of a USB 3.1 Gen 2 hub
with one upstream-facing port (port 0) and seven downstream-facing ports
(ports 1 to 7), built on ASAP7. The PHYs and their PCS line the south edge of
the die. Every port receives decoded 64-bit blocks from its PCS, runs the link
layer on 32-bit symbol quads and hands whole packets to the top, which stores
each payload in that port's buffer and forwards the packet once it has
arrived complete. Upstream traffic from ports 1 to 7 is merged onto port 0,
and downstream traffic from port 0 is routed to ports 1 to 7 by route string.
An RV32 hub controller reads and writes the block over AHB-Lite.

Every port, the link format, the partition-to-top buses and the register map
are defined in the Lutetium-HUB Interface Specification. This document does
not repeat them.

1.1 Levels
----------

The design is built as two levels, which are listed below with their planned
sizes. The partition is hardened once and placed eight times, unmirrored.

========= ============ ============================== ========= ================================================
Level     Module       Instances                      Own cells Contents
========= ============ ============================== ========= ================================================
partition ``hub_port`` 8 (``u_port0`` to ``u_port7``) 25,000    dividers, link layer, header state, queues
top       ``hub``      1                              59,642    slices, SRAMs, merge, router, mailbox, registers
========= ============ ============================== ========= ================================================

The top's count is its placed count in run R2, which replaces the
first estimate of 17,000 (section 1.6). The partition's count is an estimate. Unique
logic is therefore about 71,000 cells and the placed total about 246,000,
against the requirement's estimate of 217,000. The strap ``upstream`` is
tied high on ``u_port0`` and low on the others. It selects the direction that
a port's descriptor queues serve and whether the port tags weights or
destinations.

1.2 Data flow
-------------

A data packet from a downstream port travels north through its partition and
west along the slice band to port 0. Its PCS blocks enter the partition on
the south edge, are framed and checked on CLK_D2, and its payload quads leave
on the ``rx_pl`` bus. The top packs two quads into one 64-bit word and writes
the port's async or periodic SRAM. The header, tagged with its transfer type
and weight, waits in the partition's descriptor queue. When the upstream
merge grants that queue, the partition sends the three header quads on
``rx_hd``, the slice reads the payload from its SRAM, and both travel west on
the forward bus to slice 0 and out on port 0's ``tx_fwd`` bus. Downstream
packets take the mirror path through port 0's SRAM pair and the eastbound
forward bus.

Each port moves one quad per CLK_D2 cycle each way (16 Gbps). The top forwards
at up to two quads per CLK_D2 cycle. A source can therefore run ahead and fill
the destination's transmit FIFO until ``rx_hold`` stops it. Consecutive
packets leave with no idle quad between them when the PCS takes every block.

1.3 Partition units
-------------------

The partition's units are listed below in data-flow order.

===================== ================ ===================================================================
Unit                  Clock            Function
===================== ================ ===================================================================
``hub_port_clocks``   CLK_CORE         divider phase counter, clock gates, reset synchronisers
``hub_rx_gearbox``    CLK_D4 to CLK_D2 64-bit blocks to quads, link state to CLK_D2
``hub_rx_framing``    CLK_D2           ordered sets with one bad symbol tolerated, link commands
``hub_rx_header``     CLK_D2           CRC-16, sequence numbers, four receive headers per class, LGOOD
``hub_rx_payload``    CLK_D2           CRC-32 check, payload quads to the top, bad payload discard
``hub_tagging``       CLK_D2           transfer type, class, weight or destination code
``hub_desc_queue``    CLK_D2           header-only, periodic and async queues
``hub_rx_readout``    CLK_D2           queue heads shown to the top, header quads of a granted packet
``hub_credit``        CLK_D2           credit rule of section 3.2, LCRD requests
``hub_tx``            CLK_D2           link commands first, framing, check codes, link command timeouts
``hub_tx_retry``      CLK_D2           four retry headers per class, sequence numbers, partner credits
``hub_tx_fifo``       CLK_D2           64-quad transmit FIFO and ``rx_hold``
``hub_tx_gearbox``    CLK_D2 to CLK_D4 quads to 64-bit blocks, paced by ``pcs_tx_ready``
``hub_port_counters`` CLK_D2 to CORE   saturating error counters
===================== ================ ===================================================================

1.4 Top units
-------------

The top's units are listed below. Slice k sits north of partition k.

======================== ======== =================================================================
Unit                     Clock    Function
======================== ======== =================================================================
``hub_top_clocks``       CLK_CORE reset synchronisers, ``div_sync`` register, HCLK root multiplexer
``hub_slice`` (8)        CLK_CORE crossing registers and forward bus stages of one port
``hub_ring``             CLK_CORE one per slice, with both rings' pointers, packer and SRAM ports
``hub_source``           CLK_CORE granted packet read onto the forward bus, free reports
``hub_sink``             CLK_CORE forward bus beats onto a port's ``tx_fwd`` bus
``hub_sram_256x64`` (16) CLK_CORE wrapper of ``fakeram_256x64``
``hub_merge``            CLK_CORE upstream merge at slice 0, weight sum
``hub_router``           CLK_CORE downstream router at slice 0, ITP copies, discards
``hub_mailbox``          CLK_CORE hub-addressed packet and the controller's response
``hub_regs``             CLK_CORE configuration, status and counters
``hub_ahb_slave``        HCLK     AHB-Lite slave and its crossing to CLK_CORE
======================== ======== =================================================================

1.5 Pipeline
------------

Every unit is pipelined for its clock. A CLK_D2 stage holds at most about 20
levels of simple gates and a CLK_CORE stage about 10. The fixed points of the
pipeline are given below in the order a packet meets them.

========================= ==============================================================
Point                     Rule
========================= ==============================================================
PCS pins                  ``pcs_rx_*`` and ``pcs_tx_*`` registered on CLK_D4 at the pins
receive header            CRC-16 in one stage, compare and slot write in the next
acknowledge               LCSTART of LGOOD within 14 CLK_D2 cycles (section 5.4)
partition to top          ``rx_`` outputs registered, captured by a CLK_CORE register
top to partition          ``tx_`` driven straight from a CLK_CORE register
ring write                one word per four CLK_CORE cycles per port
ring read                 address registered, output registered in the slice
forward bus               one register stage in every slice
merge and router decision made during the last beats of the current packet
========================= ==============================================================

No crossing between a partition and the top carries logic between its two
registers. The SRAM's address, data and output are registered in the slice,
because its access of 218 ps takes about a fifth of the CLK_CORE cycle.

1.6 Top size
------------

The top's own logic placed at 59,642 cells in run R2, 36,423 of them
logic cells and registers. The breakdown by unit below comes from a
hierarchical synthesis of the top's RTL at commit 651e2e4,
which holds the RTL of a470012. It is the flow's own synthesis of the top
with ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0`` added, so
that every instance stays a module of its own and the partitions and SRAMs
are blackboxes from their views. Yosys ``stat`` counted the ASAP7 cells of
each module. The unit ``hub_ahb_slave`` includes its four ``hub_sync2``
synchronisers, and ``hub_top_clocks`` its reset synchronisers and clock
multiplexer.

========================= ========= ============== ========== =========
Unit                      Instances Cells each     Cells      Registers
========================= ========= ============== ========== =========
``hub_source``            8         1,414 to 1,430 11,363     1,880
``hub_slice`` (own logic) 8         1,146 to 1,149 9,189      2,399
``hub_mailbox``           1         9,154          9,154      1,277
``hub_ring``              8         970            7,760      1,432
``hub_sink``              8         631            5,048      1,120
``hub_merge``             1         2,781          2,781      421
``hub_regs``              1         1,197          1,197      119
``hub_ahb_slave``         1         572            572        138
``hub_router``            1         239            239        55
``hub_top_clocks``        1         15             15         5
tie cells                 \-        \-             2          0
**total**                                          **47,320** **8,846**
========================= ========= ============== ========== =========

The four slice units make up 33,360 cells, 70% of the total, and the
mailbox another 19%. Their size follows from their register bits. The
flip-flop that synthesis maps to (``DFFHQNx1``) has an inverted output and
neither an enable nor a reset, so a register bit that holds its value and
resets synchronously costs the flip-flop, an inverter and one or two gates.
The top, unlike the partition, puts no clock gate on its storage. The
register bits of the largest units are listed below.

=============== ============= ==================================================================
Unit            Register bits Held in them, for one instance
=============== ============= ==================================================================
``hub_slice``   300           a 77-bit forward bus stage in each direction, the 103-bit ``rx_``
                              crossing and the 13-bit grant
``hub_source``  235           a read buffer of two 64-bit words, the header's DW0 and the counts
                              of the packet being read
``hub_ring``    179           the 64-bit write word, the 32-bit quad that waits for its pair,
                              three 8-bit pointers per ring and the SRAM addresses
``hub_sink``    140           the 69-bit beat held while the destination holds, and the 64-bit
                              ``tx_fwd`` data
``hub_mailbox`` 1,277         a received header and 64-byte payload and a response of the same
                              size (1,216 bits), read through a 32-bit multiplexer of 40 words
``hub_merge``   421           a 16-bit service count for each of ports 1 to 7, the outgoing beat
                              and the pipelined weight sum
=============== ============= ==================================================================

The hierarchical count is higher than the flow's flat synthesis, because
constants and duplicate registers are not shared across module boundaries
and each module's outputs get their own buffers. The counts along the flow
are listed below.

========================== ====== ==================================================================
Stage                      Cells  Of which
========================== ====== ==================================================================
hierarchical synthesis     47,320 8,846 registers, 6,179 buffers
flat synthesis (run T4)    40,582 8,283 registers, 4,448 buffers
placed and routed (run T4) 46,266 36,163 logic cells and registers, 4,011 repair buffers, 4,543 hold
                                  buffers, 1,549 clock tree cells
placed and routed (run R1) 61,897 36,423 logic cells and registers, 4,137 repair buffers, 19,759
                                  hold buffers, 1,578 clock tree cells
placed and routed (run R2) 59,642 36,423 logic cells and registers, 4,139 repair buffers, 17,510
                                  hold buffers, 1,570 clock tree cells
========================== ====== ==================================================================

The placed count is the flat synthesis with its buffers replaced by those of
repair, plus the hold buffers and the clock tree. The hold buffers grew with
the hold margins at global route (25 ps in functional mode and 20 ps in
shift since R1), which the routed hold misses of run F1 asked for. Since
R4 the shift hold stage runs at both corners and gives the registers
behind the HCLK root multiplexer 30 ps more, where every shift hold miss
of R3 captured. Most of
them sit on scan hops between leaves of different arrival. The logic and
registers are within 1% of T4's.

2 Link format
=============

The link format is the one of the Lutetium-HUB Interface Specification,
section 5. A data packet at Gen 2 starts with the non-deferred data packet
header, which has its own start ordered set and a length field replica. The
quads of a data packet with a 1,024-byte payload are counted below.

==================== ======= =========
Part                 Quads   Bytes
==================== ======= =========
DPHSTART             1       4
DW0, DW1, DW2        3       12
link control word    1       4
length field replica 1       4
**header**           **6**   **24**
DPPSTART             1       4
data                 256     1,024
CRC-32               1       4
DPPEND               1       4
**payload**          **259** **1,036**
**packet**           **265** **1,060**
==================== ======= =========

The requirement sets 264 CLK_D2 cycles for this packet with its header and
framing. One quad leaves per CLK_D2 cycle, so the format needs 265 cycles at
best. The design implements the format and reports the measured figure. The
difference is referred to the requirement's owner, and the limit of 264 stays
as written. The same packet takes 264 quads on a Gen 1 link, which has no
replica.

3 Packet handling
=================

3.1 Receive and tagging
-----------------------

A header packet is accepted as the Lutetium-HUB Interface Specification,
section 5.6, states. Its header waits in one of the class's four receive
header slots until its payload has ended, and then moves to a descriptor
queue. A data packet whose payload fails its CRC-32, ends badly or is aborted
is dropped, its ring words are rewound, and ``payload_errors`` counts it.

Each partition has three descriptor queues. TPs and ITPs go to the header-only
queue of four entries. Isochronous and interrupt data packets go to the
periodic queue, and control and bulk data packets to the async queue, each of
``DESCRIPTORS`` entries. The periodic ring and the async ring of the port's
slice hold the payloads in the same order as their queues. Because the top
reads a payload from the ring's read pointer, a queue and its ring must always
be cleared together.

A downstream port tags each data packet with a weight. The weight is the
header's weight field (DW0 bits 20:5) when that is not zero, because a hub
lies behind the port, and otherwise 8 at Gen 2 and 4 at Gen 1. Port 0 tags
each packet with a destination code instead. The codes are those of the
Lutetium-HUB Interface Specification, section 4.3.

3.2 Credits
-----------

A port advertises a credit of a class only when a receive header slot, an
entry of every queue that the class feeds and room in every ring that the
class feeds are all free for it. The exact rule is that of the Lutetium-HUB
Interface Specification, section 5.6. A ring must hold a 128-word payload
for every outstanding credit and the new one beyond the words already
reserved, and an accepted data packet header reserves its own ceil(n/8)
words until the top reports them freed. The ring can therefore never be
overrun, even while the merge or the router holds the packets back.

The classes feed the queues and rings as follows.

===== ==================== ============================ ======================
Link  Class                Queues fed                   Rings fed
===== ==================== ============================ ======================
Gen 2 type 1 (LCRD1)       header-only, periodic        periodic
Gen 2 type 2 (LCRD2)       async                        async
Gen 1 the one class (LCRD) header-only, periodic, async periodic and async
===== ==================== ============================ ======================

A ring of 256 words holds two maximum-size payloads, so at most two credits
of a class are outstanding when its ring is empty, whatever the size of the
packets that will use them. A third maximum-size packet is credited when the
top frees the words of the first. Four outstanding credits per class would
need 512 words per ring. The number of cycles per packet that this allows,
for maximum-size and for short packets, is measured by the testbench and
recorded (section 5.8). The shortage against the four credits that the
requirement counts on is referred to the requirement's owner.

A word counts as free from the cycle in which the top reports it on
``tx_free_*``. The top reports a payload's words when it has read the last
of them, or earlier, once so few words are left unread that its read will
have passed them before any new payload can reach them. That early report
is made only where the destination is known to drain the payload at a
bounded rate, and its point is derived in section 5.6. The partition's
credit rule is the same for both reports, so a credit advertised on an
early report is counted exactly as any other.

3.3 Downstream routing
----------------------

The router serves port 0's queues in the order header-only, periodic, async,
one packet at a time. It routes a packet by the nibble of its route string
at the configured hub depth (CTRL bits 2:0), as the Lutetium-HUB Interface
Specification, section 6.1, states. A packet addressed to the hub goes to
the mailbox, where the controller reads it over AHB-Lite.

An isochronous timestamp packet is never routed by nibble, because it carries
its timestamp where other packets carry the route string. The router sends one
copy to every downstream port whose link is up and that is out of reset when
the router takes the packet, and frees its descriptor after the last copy has
left. An ITP that finds no such port is discarded and counted.

3.4 Upstream merge
------------------

The merge at slice 0 chooses the next packet for port 0 from three groups,
served in this order:

1. header-only packets of ports 1 to 7 and the mailbox's response, in round
   robin, with the mailbox after port 7,
2. periodic data packets of ports 1 to 7, in round robin,
3. async data packets of ports 1 to 7, by weighted sum.

Each group keeps the number of the source that it served last, and its
round robin takes the first waiting source after that one. After reset every
search starts at port 1.

The weighted sum keeps a service count for each of ports 1 to 7. A port is
waiting when its async queue is not empty, and its weight is that of its
async head. The merge chooses an async packet in three steps:

1. when no waiting port has a count below its weight, it clears every count,
2. it takes the first waiting port whose count is below its weight, in
   round-robin order from the port after the last async port served,
3. it increments that port's count and records the port as the last served.

Ports of weight 8 and 4 that are both waiting are therefore served in the
order 1, 2, 1, 2, 1, 2, 1, 2, 1, 1, 1, 1, and the next round starts at
port 2. Every device behind the hub forwards about the same number of
packets, whatever its depth in the topology.

The merge writes into DW0 bits 20:5 of every upstream data packet header the
sum of ``rx_head_weight`` over the ports whose periodic or async queue is not
empty when the decision is made. The forwarded packet's own port is included,
and the sum saturates at 0xFFFF. The mailbox's response adds no weight of its
own. Port 0's transmitter computes the CRC-16 of every header that it sends,
which covers the rewritten field.

Data packets of one endpoint share one queue and one ring, so they are never
reordered. Header-only packets have their own queue and overtake data
packets held in the periodic or async queue of the same port.

3.5 Gen 1 links
---------------

A port whose PCS reports ``gen2`` low runs the SuperSpeed rules of the
Lutetium-HUB Interface Specification, section 5.6. It uses one credit class,
sequence numbers modulo 8, no length field replica, and takes a link command
only when both copies are good and equal. Its one class feeds all three
queues and both rings, so a credit needs room in both rings. A Gen 1 device
gets the weight 4.

3.6 Discards
------------

A packet that cannot be delivered is discarded so that it never blocks the
other ports. The cases are listed below.

================================================= ====== =====================
Case                                              Unit   Counter
================================================= ====== =====================
destination port in reset or with its link down   router DISCARDS bits 15:0
route nibble 8 to 15                              router DISCARDS bits 15:0
addressed to the hub while the mailbox is full    router DISCARDS bits 15:0
addressed to the hub with a payload over 64 bytes router DISCARDS bits 15:0
ITP with no live downstream port                  router DISCARDS bits 15:0
port 0 in reset or with its link down             merge  DISCARDS bits 31:16
================================================= ====== =====================

A discard frees the packet's ring words, its descriptor and so its credit.
The discarded packet is granted with ``tx_grant_drop``, and its payload is
read past without being forwarded.

A destination whose link drops, or that enters reset, while a packet is
being forwarded to it drops the rest of that packet. Its link layer returns
to its initial state and keeps ``rx_hold`` low, so its hold is ignored, and
the top reads the source's payload to its end and frees the words. The
forwarding port is never held by such a destination. A source slice that
enters reset in mid-packet ends the packet at once with ``tx_fwd_abort``,
and the destination ends the payload with DPPABORT.

3.7 Lost link commands
----------------------

A link command whose two copies are both spoiled is lost, and its class
then stops. A lost LGOOD leaves its header in a retry slot, a lost LCRD
leaves every later letter out of order, and a lost LBAD or LRTY leaves a
retry that never starts or never ends. Each class of the transmitter
therefore has two timers, defined in the Lutetium-HUB Interface
Specification, section 5.7:

- the acknowledge timer runs while the class holds a sent header that has
  no LGOOD yet, and expires after 1,500 CLK_D2 cycles without an LGOOD
  that retires a header,
- the credit timer runs while a header of the class is ready to be sent but
  the transmitter holds no credit of the class, and expires after 2,500
  CLK_D2 cycles without an LCRD of the class.

When a timer expires, the partition raises ``pcs_recovery``, and the PCS
takes the link through recovery. The PCS shows this by lowering
``pcs_link_up``, which clears the request. Link training and recovery
themselves are outside this block.

While the link is down, the port behaves as after any link drop
(section 3.6). Its descriptor queues and the payloads in its slice's rings
wait. A header already in a receive header slot moves to its queue when its
payload has ended, and a payload cut by the drop is dropped and counted. A
packet that the top is forwarding to the port loses its rest, and the
router and the merge discard new packets for the port and count them.

When ``pcs_link_up`` rises again, both partners start their link layers
afresh, as after link up. The port expects sequence number 0, numbers its
own headers from 0 and holds no credit. It advertises again, from letter A
of each class, every credit that its credit rule allows, counting the
headers still held in its receive header slots and the ring words still
reserved. No header is resent. The headers that waited in the retry slots
are dropped with the link, because a data packet's payload leaves the ring
as it is sent and cannot be sent again. Their transfers are repeated by the
protocol layer of the host or the device.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The four clocks are those of the Lutetium-HUB Interface Specification,
section 2.1. CLK_D2 and CLK_D4 are made in each partition by integrated
clock gates on CLK_CORE, enabled one cycle in two and one cycle in four, so
their rising edges follow CLK_CORE edges by one gate delay. Each gate drives
a partition output (``clk_d2_out``, ``clk_d4_out``), and the top joins each
output to the same partition's input (``clk_d2``, ``clk_d4``), which roots
the partition's divided-clock tree. The divided clocks are therefore seen at
the partition's boundary, and its Liberty view has arcs for its ``rx_``,
``tx_`` and ``pcs_`` pins. The top declares CLK_D2 and CLK_D4 as generated
clocks with ``-edges`` on the ``clk_d2_out`` and ``clk_d4_out`` pins, never
on a register output.

CLK_CORE, CLK_D2 and CLK_D4 are timed together, with no false path or clock
group among them. HCLK is asynchronous to the others and crosses to CLK_CORE
only through synchronisers and held data (section 8.4).

4.2 Divider phase
-----------------

Each partition's two-bit phase counter is loaded only by ``div_sync``.
Neither ``rst_n`` nor a port reset clears it, so the divided clocks run
through every reset and keep the phase of the PCS. When ``div_sync`` is
taken on CLK_CORE edge E, CLK_D4 and CLK_D2 next rise at edge E+4, as the
Lutetium-HUB Interface Specification, section 2.2, states. This latency of
four CLK_CORE edges is fixed. It includes the top's register on the pin and
the distribution to the partitions, whose ``div_sync`` input follows the
pin by one CLK_CORE cycle. A load that disagrees with the running count
holds both clock enables off until the new phase, so a divided-clock period
can only lengthen, never shorten below the timed one.

A pulse is taken only while the partition's ``rst_n`` input is low, that is
while the chip reset holds every domain, and must come at least eight
CLK_CORE cycles before that reset ends. A later pulse is ignored. The top
finds the CLK_D2 edges from ``clk_phase``, one cycle late, and each slice's
crossing registers, rings and forward bus stages follow that cadence, so a
phase moved under traffic corrupts payloads at the crossings.
Ignoring the pulse costs one gate in each partition, and a PCS that has
moved its own phase is brought back in step by a chip reset with a new
pulse. An ignored pulse that disagrees with the running count sets the
port's phase error bit (STATUS bits 23:16), which stays set until
``rst_n``. A pulse that agrees is ignored without a trace.

4.3 Resets
----------

Each reset acts on its own domain alone, as listed below. No port accepts a
transfer while the logic behind it is in reset.

================ ===================================== =========================== ===========================================
Reset            Resets                                Leaves running              Ports while in reset
================ ===================================== =========================== ===========================================
``rst_n``        top CLK_CORE domain, every            divider phase, HCLK domain  PCS transmitters offer no block, receivers
                 partition's CLK_D2 and CLK_D4 domains                             ignore the PCS, AHB-Lite accesses get ERROR
``hresetn``      AHB-Lite slave (HCLK domain)          forwarding, configuration   AHB-Lite takes no transfer
PORT_RESET bit k partition k's CLK_D2 and CLK_D4       divider phase, other ports, port k's PCS as for ``rst_n``, packets for
                 domains and slice k                   registers                   port k discarded
================ ===================================== =========================== ===========================================

``rst_n`` is synchronised into each domain, and every register resets
synchronously from its own domain's reset. Only the synchronisers' flops
assert asynchronously, and they stay off the scan chains. Configuration
lives in the CLK_CORE domain, so ``hresetn`` alone never stops forwarding.

The end of each reset is seen at the ports as follows:

- The CLK_CORE domain leaves reset through its synchroniser after ``rst_n``
  rises, and the AHB-Lite slave sees that through a second synchroniser. An
  access in the first HCLK cycle after ``rst_n`` rises therefore gets ERROR
  and has no effect. An access that starts eight or more HCLK cycles after
  ``rst_n`` rises is served normally.
- The slave takes ``hresetn`` as a synchronous reset, so a transfer whose
  address phase is sampled on the first HCLK rising edge after ``hresetn``
  rises, or later, is served normally. The end of ``hresetn`` never starts
  a register access by itself.
- A port's PCS interface has left reset, after ``rst_n`` or a port reset, in
  the CLK_D4 cycle in which ``pcs_tx_valid`` first rises with the link up. A
  block received from that cycle on is taken.

A port reset follows the sequence of the Lutetium-HUB Interface Specification,
section 6.3, in both levels at once. The partition clears its queues, headers,
credits and counters, and the slice clears its ring pointers and counts in the
same cycles. A new header can therefore never be sent with an old payload.
Releasing the bit releases both. The port then advertises its credits again
from letter A and expects sequence number 0, so its link partner must restart
its own link layer too, as after link up.

4.4 Modes
---------

The block has two modes, listed below.

===== ============= ===============================================================
Mode  ``scan_mode`` Clocks
===== ============= ===============================================================
func  0             CLK_CORE 1.0 GHz, CLK_D2 500 MHz, CLK_D4 250 MHz, HCLK 200 MHz
shift 1             every register from the ``clk_core`` pin at 100 MHz
===== ============= ===============================================================

In shift mode ``scan_mode`` is held at 1 by case analysis. It forces the
test enable of every clock gate and selects ``clk_core`` at the HCLK root
multiplexer, and each reset synchroniser passes its pin's reset directly.
Each partition has four scan chains, and the top stitches a partition's
chains and its slice registers into one chain per slot (``scan_in[k]`` to
``scan_out[k]``). Chains are stitched by location and never end on a
synchroniser's first stage.

5 Sizes and margins
===================

The main sizes and margins are derived from the rates and budgets. They are
summed up below and derived in the paragraphs that follow.

============================== ======================= ===========================
Item                           Value                   Set by
============================== ======================= ===========================
ring                           256 words of 64 bits    two maximum-size payloads
descriptors per class per port 8 (4 to 12 accepted)    credits and short packets
header-only queue              4 entries               receive header slots
transmit FIFO                  64 quads, hold above 24 hold round trip
acknowledge                    14 CLK_D2 cycles        requirement
crossing                       1 ns                    one CLK_CORE cycle
static IR drop                 1% partition, 2% top    3% per rail in all
early free report              22 words left unread    pacing floor, credit path
acknowledge timeout            1,500 CLK_D2 cycles     longest legal LGOOD wait
credit timeout                 2,500 CLK_D2 cycles     longest legal LCRD wait
============================== ======================= ===========================

5.1 Rings
---------

A maximum-size payload of 1,024 bytes fills 128 words of 64 bits, so a ring
of 256 words holds two of them, and one can be read while the next is
written. A port writes one word per two CLK_D2 cycles, which is one SRAM
access per four CLK_CORE cycles. The top reads one word per CLK_D2 cycle
when it forwards at full rate, which is one access per two CLK_CORE cycles.
The single-port SRAM is therefore busy three cycles in four at most.

5.2 Descriptors
---------------

``DESCRIPTORS`` sets the entries of the periodic and async queues of each port
and is planned at 8. The credit rule keeps one entry free for each outstanding
credit. Eight entries therefore let six short packets wait while two credits
are outstanding, and eight once those are used. Fewer entries hold fewer short
packets at the same peak rate. The value is set within its range of 4 to 12 at
the first synthesis so that a partition comes nearest to 25,000 placed cells.
It stays at 8, because a partition then places at about 24,500 cells, each
further entry per class adds about 420, and every larger value moves the
total of the eight partitions and the top further above 217,000. The
header-only queue has four entries, one for each receive header slot of its
class.

Each FIFO row, retry slot, descriptor entry and transmit queue entry is
written through its own clock gate, 104 gates in each partition, so that
storage needs no hold multiplexer on every bit. Their test enable is
``scan_mode``, like the divider gates'.

5.3 Transmit FIFO
-----------------

The transmit FIFO holds 64 quads and raises ``rx_hold`` when it holds more
than 24. After ``rx_hold`` rises at the partition's pin the top may send at
most 32 more quads. At two quads per CLK_D2 cycle this bounds the hold round
trip through the top to 16 CLK_D2 cycles, from the capture of ``rx_hold``
through the forward bus stages back to the source slice, its SRAM read
pipeline and the forward bus to the destination. The FIFO then holds at most
24 + 32 = 56 quads, and the remaining 8 cover the partition's own register
stages between its pins and the FIFO. When the FIFO falls to 24 quads the
same round trip passes before new quads arrive, while the transmitter sends
at most one quad per CLK_D2 cycle, so 24 quads keep the link busy for the
16 cycles needed.

5.4 Acknowledge
---------------

A receiving port whose transmitter is idle starts LCSTART of its LGOOD within
14 CLK_D2 cycles of the header's last quad, both counted at the PCS pins. The
budget is split between the two sides of the link layer as follows.

================================================================== ==============
Span                                                               CLK_D2 cycles
================================================================== ==============
CLK_D4 edge that presents the block to the LGOOD request (receive) 6
LGOOD request to the CLK_D4 edge that presents LCSTART (transmit)  8
**total**                                                          **14**
================================================================== ==============

5.5 Crossings
-------------

Every crossing between a partition's CLK_D2 registers and the top's CLK_CORE
registers is a single-cycle path of 1 ns in both directions. Hold is met by
the clock-to-output delay and the wire against a skew of at most 100 ps (45 ps
planned), because the launching and capturing edges of the hold check
coincide. A ``tx_`` register in the top is loaded only on the CLK_CORE edge
halfway between two CLK_D2 edges, which the top finds from ``clk_phase``, so
its value settles a whole CLK_CORE cycle before the CLK_D2 edge that samples
it. The split of the 1 ns between the levels is given in section 8.2.

5.6 Early free report
---------------------

The top may report the words of the payload that it is reading before it
has read them all, because a new payload written into the same ring needs
time to reach them. The report is safe when every word still unread is read
before the new payload's writer arrives at it, which the terms below bound.

======== ========================================================= ==============
Term     Meaning                                                   Value
======== ========================================================= ==============
L        report on ``tx_free_*`` to the first word of a new        20 CLK_D2
         payload in the ring, at least
W        new payload written, at most                              one word per
                                                                   2 CLK_D2
Q        payload quads read from the ring but not yet taken by     76 quads
         the destination's PCS, at most
F        pacing floor of a Gen 2 PCS                               18 blocks in
                                                                   any 33 CLK_D4
R        words left unread at the report                           22 words
======== ========================================================= ==============

L is the sum of the credit path and the new packet's own length. The report
crosses into the partition and updates the reserved words in 3 CLK_D2
cycles, the registered credit rule takes 1, the LCRD waits at least 1 in the
link command queue and takes 2 to leave, and the gearboxes and the receive
framing take at least 5. The new packet then needs 7 quads of header and
DPPSTART and 2 payload quads before its first word is written, which gives
21 cycles with a link partner that answers at once. Q is the transmit FIFO
with its stages (64 quads, section 5.3), the source slice's read buffer (4),
the payload queue behind the sorter (4), the transmit register (1) and the
transmit gearbox (3). A 33-cycle CLK_D4 window at the Gen 2 line rate holds
ten 128-bit block times, which are 20 blocks of the interface, and at most
one of them carries a SKP ordered set, so F is 18.

In the worst case the ring holds 128 other words, so the new payload meets
the first unread word after 128 - R words. Its word that meets unread word
j is written no earlier than L + 2(128 - R + j) CLK_D2 cycles after the
report. The reader is never more than Q quads ahead of the destination's
PCS and never behind it, so word j has been read once the PCS has taken
Q/2 + j + 1 blocks after the report. Each word is checked against the worst
take pattern that the floor allows, which the Lutetium-HUB Model Checks run
cycle by cycle. The floor is counted there in windows of 33 CLK_D4 cycles
on a fixed grid, which is weaker than any 33 consecutive cycles, because it
lets the PCS stall 30 blocks in a row across a window edge. The last unread
word is the tightest case. The new payload reaches it 137 CLK_D4 cycles
after the report, and by then such a PCS has taken at least 62 blocks,
against the Q/2 + R = 60 needed. R = 24 is the largest value that holds and
R = 25 fails, so R = 22 leaves two blocks (8 CLK_D2 cycles at the floor) of
margin.

The report is made at the read that leaves exactly 22 words unread, when at
least 40 words have been read by then, so only payloads of 62 words or more
are reported early. With 40 words read, more than Q quads of the payload
have left the ring, so the destination's transmitter has already started
the payload. No link command, retry or earlier packet can then pass in
front of it, because the link rules place nothing inside a payload. The
cases are listed below.

=========================================== ================================ ===========================================
Destination while the payload is read       Words reported                   Reason
=========================================== ================================ ===========================================
Gen 2, link up, CTRL bit 9 clear            all, at 22 left                  pacing floor F, as derived above
Gen 1                                       all, after the last read         the PCS takes one block in four
CTRL bit 9 set at the start or the report   all, after the last read         a PCS that may stop below the floor
link drops or port reset after the report   as reported                      the rest is read without hold, faster
discarded packet                            all, at the grant                nothing is read
mailbox                                     all, after the last read         at most 8 words
payload of fewer than 62 words              all, after the last read         22 left and 40 read never hold together
=========================================== ================================ ===========================================

The destinations are judged when the top starts to read the payload, and
CTRL bit 9 again at the report. The derivation needs the floor only from
the report on, and a link that drops or a port that enters reset after the
report only speeds the read, because the destination drops the packet's
rest (section 3.6). A PCS must keep the floor for 300 CLK_D2 cycles after
CTRL bit 9 is written to 1, the longest time that a report made just before
the write needs. A PCS that can stop taking blocks for longer while it
reports its link up must run with CTRL bit 9 set.

5.7 Link command timeouts
-------------------------

The longest legal wait for an LGOOD is that for a header sent just after the
partner started a maximum-size packet. The partner sends that packet's 265
quads at the pacing floor (about 440 cycles), then may send up to eight
queued link commands and a retry of four headers (38 quads, 63 cycles), and
then answers within its 14 cycles. That sum is about 520 CLK_D2 cycles, and
the acknowledge timeout of 1,500 cycles leaves about three times as much.
At Gen 1 the PCS takes one block in four, so a quad takes 4 CLK_D2 cycles.
The same wait is 1,056 cycles for a 264-quad packet, 152 for the link
commands and the retry and 14 for the answer, 1,222 in all. The timeout of
1,500 cycles then leaves 278 cycles (556 ns) for the latencies of both
PCSs and the header's own transfer at Gen 1, which a Gen 1 PCS pair must
keep to.

An LBAD does not restart the acknowledge timer. When the LGOOD of an
accepted header is lost and a later header draws LBAD, the retry resends
the accepted header, which the partner answers with LBAD again. Only the
timer, counted from the last LGOOD that retired a header, ends that loop.

An LCRD can legally wait longer, because a receiver advertises a credit only
when its buffers have room. The credit timeout of 2,500 cycles (5 us) is
the time in which a partner must return a credit while the hub has a header
waiting. It covers the forwarding of three maximum-size packets at the
pacing floor out of a full receive buffer. A partner that holds its credits
longer, because its own downstream path is stopped, causes a recovery. This
hub's own merge can hold a port's credits longer than that, when it serves
ports of larger weight first, so a cascade of two such hubs can recover
under legal load. That case is open (section 11).

5.8 Throughput
--------------

The cycles of one 1,024-byte packet in each direction were taken from the
trace of the workload run (test=workload) at the RTL freeze, which measured
387 CLK_D2 cycles per downstream packet and 267 per upstream packet. The
downstream budget below follows one LCRD2 of port 0 from its departure to
the departure of the LCRD2 that its payload's ring words make possible. It
is counted at the partition's registers, so the PCS and the link partner
add their own latencies.

=============================================================== ============ =======
Event (downstream, port 0)                                      CLK_D2 cycle Step
=============================================================== ============ =======
LCRD2 leaves port 0's transmitter                               0            \-
partner's header accepted, LGOOD requested                      12           12
first payload quad to the top                                   16           4
payload end (``rx_pl_end``)                                     272          256
router's grant, read starts at the top                          278          6
last word read, ``tx_free`` at the partition                    536          258
credit rule met, LCRD2 requested                                540          4
port 0's transmitter finishes its upstream packet               803          263
LCRD2 leaves                                                    803          0
=============================================================== ============ =======

Two credits are in flight, so one such loop carries two packets, and the
wait for the upstream packet in progress sets the rate. That wait was from
0 to 265 cycles, and the loop closed in 540 cycles plus the wait. The read
of the payload takes 258 cycles because it follows the destination's
transmitter, and the freed words then wait for a boundary between port 0's
upstream packets, since a link command is never sent inside a packet.

Upstream, port 0's transmitter sends each 265-quad packet with no idle quad
between packets, and between them the link commands of the downstream flow,
one LGOOD and one LCRD2 of 2 quads each for every downstream packet. With
both directions loaded at their limit, each direction therefore needs
265 + 4 = 269 CLK_D2 cycles per 1,024-byte packet, because each partner
must send the link commands for the other direction's packets. That is the
floor of the format and the link rules, against the requirement's 264. The
upstream figure of 267 lies below 269 only because the downstream flow ran
slower. The early free report of section 5.6 moves the credit decision
about 44 cycles ahead of the end of the read, to about cycle 496 of the
budget. That is below two upstream packet times (538 cycles), so the LCRD2
leaves at the boundary after the next upstream packet, and the downstream
flow can reach the same floor. The 42 cycles left are what the latencies of
both PCSs and the link partner's answer may add to the loop. With more, the
LCRD2 waits for one more upstream packet and the loop carries two packets
in about 807 cycles. The workload run's PCS and partner add less than
that, and a run with longer latencies has not been made.

The changes made for throughput are listed below with the figures of the
workload run.

========= ================================ ======================================= ==== ====
Attempt   Change                           Cause addressed                         Down Up
========= ================================ ======================================= ==== ====
freeze    none                             \-                                      387  267
1         early free report at 36 left     LCRD2 waited for the read's last word   269  267
                                           and then for an upstream packet
1         report at 28 left                ring model failed at 36                 269  267
1         report at 22 left, floor 18      review finding R16, SKP in the window   269  267
========= ================================ ======================================= ==== ====

The three rows are one attempt whose margin was cut twice, and all three
gave the same figures.

With the early free report the downstream flow runs at the floor of 269
cycles. The upstream figure stays at 267, below the floor, because the
workload sends 21 packets downstream and 42 upstream, so port 0's
transmitter sends the downstream flow's link commands only during the
first half of its run. Both figures are at the floor that the format and the
link rules set, so no further attempt can reach 264.

Short packets are measured by the short run (test=short), with every PCS
taking every block and with partners that start their next header at the
CLK_D4 edge at which they take the LCRD. A stream of 8-byte data packets
alone then takes 16 CLK_D2 cycles per packet upstream (port 3 to port 0)
and 16 downstream (port 0 to port 1), counted between the sending
partner's header starts. With 8-byte data packets and TPs mixed two to one
from port 2 to port 0, while ports 0 and 6 carry short packets of their
own, headers also start 16 CLK_D2 cycles apart (``FIGURE
short_dp8_cycles``).

6 Floorplan
===========

The die is a rectangle of about 3.5:1 whose long south edge faces the PHY
row. The eight partitions stand in one row along the south edge in the PHYs'
pin order, port 0 at the west end, all in orientation R0, because mirroring
would reverse their bit order. Each partition's ``pcs_`` pins are on its
south edge and its ``rx_``, ``tx_``, clock and control pins on its north
edge, with ``clk_d2_out``, ``clk_d4_out``, ``clk_d2`` and ``clk_d4``
adjacent. Its data therefore flows south to north.

Behind each partition is its slice, with its two SRAMs and the slice logic
between them. The west SRAM is mirrored (MY) and the east one is not, so
both pin edges face the slice logic. The forward buses run along this band,
west to the merge at port 0 and east from port 0's slice. The north band
holds the clock entry, the ``div_sync`` register, the AHB-Lite slave and the
mailbox, with their pins on the north edge. Channels between partitions and
along the south edge are at most 12 um wide and hold the top's port buffers
and repeaters.

The dimensions are listed below. ASAP7's site is 0.054 um by 0.270 um.

========================== ===================== ==================================================
Item                       Value                 Derivation
========================== ===================== ==================================================
slot grid                  1.728 um              32 sites, 48 M3, 36 M5 and 27 M7 tracks
slot pitch                 84.672 um             49 grid steps
partition outline          73.44 x 107.46 um     1,360 sites by 398 rows
channel between partitions 11.232 um             slot pitch less the partition width
eight slots                677.376 um            8 slot pitches
die                        686.88 x 195.48 um    3.51:1, 88.02 um beside the partition for the bands
SRAM pair per slot         33.44 um of 84.672 um two macros of 16.72 x 42.0 um
========================== ===================== ==================================================

The outline was first set from the routed partition of run P6, at 1,360
sites by 414 rows, where its cell area with scan, clock tree, repair and
taps came to 55.7% of the 8,169 um2 core. The die area goal of
7,900 um2 of die then took it to 398 rows (7,891.9 um2), the largest
outline within the goal. In release run R1 the routed partition held
4,546.9 um2 of cells, by sign-off's count, in its 7,852.2 um2 core, and
the project's floorplan check, which counts the tap cells too, reported
58.3% against the 58% that the outline was sized for. Without the tree's
dummy loads, run R2 holds 4,509.2 um2 and the check reports 57.9%. The first estimate of 69.984 x 100.98 um held
the placed partition at 60% and left no room for the clock tree and hold
repair. The die follows the partition's height and keeps the south channel,
the end channels and the bands.

7 Clock tree
============

The clock tree budgets are given below before the 5% late derate, with
their limits, which apply at SS after the derate.

============================================== ====== =================== ==================
Point                                          Limit  Plan, before derate Plan, with derate
============================================== ====== =================== ==================
``clk_core`` pin to a partition's ``clk_core`` \-     270 ps              284 ps
partition pin to the divider gates and loop    \-     120 ps              126 ps
divided-clock registers in a partition         710 ps 600 ps              630 ps
CLK_CORE registers in a partition              600 ps 540 ps              567 ps
top CLK_CORE registers and SRAM clock pins     600 ps 555 to 570 ps       583 to 599 ps
skew at a crossing pair or within a domain     100 ps 45 ps               47 ps
============================================== ====== =================== ==================

The top's tree is a trunk along the slice band, with the partitions' clock
pins on early taps and the crossing registers on late taps. The trunk to
the partitions' clock pins is routed on M6 and M7 alone, in a global
routing of its own after that of every other net. Each SRAM clock pin
has a buffer of its own beside it, whose input hangs on the register tree
net that brings the SRAM about 60 ps ahead of its nearest leaf, so that no
tree net carries an SRAM pin's 25 fF. Any port register more than 20 ps
from the port registers' mean arrival moves to the tree net nearest that
mean, and beside that net's buffer. The register tree starts with delay
stages of BUFx4 at its root, in LVT until the registers' mean arrival
reaches 568 ps at SS on placement estimates (plan: 555 to 570 ps), then
taken to SLVT one at a time, about 6 ps each, until the mean is within
3 ps of it.

The partition's Liberty views are written one corner per session from an
SDC without a driving cell on the clock ports, and their arcs on the
``clk_d2`` and ``clk_d4`` pins are checked when the first view is written.
Their hold checks are single values, taken at 15 ps of input slew, about
the slew of the SDC's driving cell. Their setup checks are tables of the
data input's slew, with points at 15 ps and 100 ps, each from a session of
its own, and every data input of the views carries a max_transition of
100 ps, which the top's repair and sign-off hold at every corner, so that
the top stays inside the tables.

8 Timing budgets and exceptions
===============================

8.1 Top ports
-------------

The top's port budgets come from the requirements. They are listed, with
the drivers and loads, in the Lutetium-HUB Interface Specification, section
3.3, and apply at SS 0.63 V 100 C with 5% OCV, with hold checked at FF too.
``hresetn`` is timed with the AHB-Lite inputs.

Setup uncertainty is 3% of the capturing period and hold uncertainty 10 ps.

8.2 Partition ports
-------------------

The partition's port budgets are derived from the top's, with the top's
share for its buffers and wires subtracted, as listed below. The crossings
are one CLK_CORE cycle of 1.0 ns, of which the top keeps 0.5 ns for its
register, the wire from the partition's north pins to the slice logic and the
skew.

=============================================== ======== ============ =========== ================= =========
Ports                                           Clock    Top's budget Top's share Partition maximum Minimum
=============================================== ======== ============ =========== ================= =========
``pcs_`` inputs                                 CLK_D4   1.5 ns       50 ps       1.55 ns input     0
``pcs_`` outputs                                CLK_D4   1.5 ns       50 ps       1.55 ns output    0
``tx_`` inputs                                  CLK_CORE 1.0 ns cycle 0.5 ns      0.5 ns input      30 ps
``rx_`` outputs                                 CLK_CORE 1.0 ns cycle 0.5 ns      0.5 ns output     -50 ps
``rst_n``, ``div_sync``, ``cfg_``, ``scan_in``  CLK_CORE 1.0 ns cycle 0.5 ns      0.5 ns input      30 ps
``stat_``, ``clk_phase``, ``scan_out``          CLK_CORE 1.0 ns cycle 0.5 ns      0.5 ns output     -50 ps
all data ports in shift                         CLK_CORE 10 ns        \-          2.5 ns            0
=============================================== ======== ============ =========== ================= =========

The top's share of a ``pcs_`` path covers one port buffer and the wire
across a channel of at most 12 um. The minimum input delay of 30 ps is the
top register's clock, at least 15 ps after the partition's mean CLK_CORE
arrival (555 ps against 540 ps), plus at least 15 ps of clock-to-output
delay. The minimum output delay of -50 ps allows a top capture up to 30 ps
late, plus 10 ps of hold uncertainty and 10 ps of hold time. Drivers are
``BUFx4_ASAP7_75t_R``, and loads are 5 fF on the ``pcs_`` outputs and 10 fF
on the north edge. Flat timing of the whole hierarchy checks the crossings
and the PCS ports again.

Inside the partition, CLK_D2 and CLK_D4 are clocks on the ``clk_d2`` and
``clk_d4`` inputs, with a source latency equal to the loop from the clock
gates out through ``clk_d2_out`` and ``clk_d4_out`` and back. The latency is
120 ps before the tree, and after it the measured arrival at the outputs
plus 20 ps of top wire. The clock gates' outputs carry the generated clocks
CLK_D2_OUT and CLK_D4_OUT, which time the ``clk_d2_out`` and ``clk_d4_out``
ports.

8.3 Exceptions
--------------

No multicycle path is planned, and every path within and among CLK_CORE,
CLK_D2 and CLK_D4 is a single-cycle path. The exceptions that exist bound the
HCLK crossings and the ``rst_n`` pin or select the mode, and each is listed
with its reason in section 8.4, Exception table.

8.4 Exception table
-------------------

Every timing exception of both levels and both modes is listed below with
its reason, written exactly as it stands in the SDC of its level and mode.
Case analysis is listed too, because it removes paths from timing. No false
path or clock group is set among CLK_CORE, CLK_D2 and CLK_D4.

.. list-table::
   :header-rows: 1
   :widths: 9 7 38 46

   * - Level
     - Mode
     - Constraint
     - Reason
   * - all
     - all
     - none (``set_multicycle_path``)
     - No multicycle path is planned, and every path within and among
       CLK_CORE, CLK_D2 and CLK_D4 is a single-cycle path. A multicycle path
       added later gets a row here that names the RTL enable qualifying it,
       and a testbench assertion.
   * - all
     - all
     - none (``set_clock_groups``)
     - CLK_CORE, CLK_D2 and CLK_D4 are timed together. HCLK is bounded by the
       maximum delays below instead of being cut from the others.
   * - ``hub_port``
     - func
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - Functional mode. The divider gates and the storage gates take their
       functional enables, and the reset synchronisers retime their resets.
   * - ``hub_port``
     - func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - The scan flops take their functional inputs. The scan paths are timed
       in shift mode.
   * - ``hub_port``
     - shift
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - Scan shift. Every clock gate's test enable is forced, so CLK_D2 and
       CLK_D4 pass every CLK_CORE edge, and the reset synchronisers pass
       their input reset directly.
   * - ``hub_port``
     - shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Every scan flop takes its scan input, so only the shift paths are
       timed.
   * - ``hub``
     - func
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - Functional mode, as in the partition. The HCLK root multiplexer also
       selects ``hclk``.
   * - ``hub``
     - func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - The scan flops take their functional inputs. The scan paths are timed
       in shift mode.
   * - ``hub``
     - func
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]``
     - ``rst_n`` asserts the flops of its synchronisers asynchronously, and
       their two flops retime its release, so the pin has no cycle relation
       to a clock. The bound holds the wire from the pin to every
       synchroniser to one CLK_CORE period. ``hresetn`` has no exception
       and is timed with setup and hold as an AHB-Lite input on HCLK.
   * - ``hub``
     - func
     - ``set_false_path -hold -from [get_ports rst_n]``
     - Assertion is asynchronous and release is retimed by the synchronisers,
       so a hold check at the pin guards nothing.
   * - ``hub``
     - func
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK_CORE]``
     - HCLK is asynchronous to CLK_CORE. Every path passes a ``hub_sync2``
       toggle synchroniser or data held stable while its toggle crosses, and
       the bound of one CLK_CORE period keeps the held data ahead of its
       synchronised toggle. The ``hresetn`` copy on an HCLK register, which
       clears the CLK_CORE half of the register handshake through a reset
       synchroniser, is bounded the same way.
   * - ``hub``
     - func
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks HCLK]``
     - The acknowledge toggle, the interrupt level, and the response flag
       and read data held on CLK_CORE, cross back in the same way, with the
       same bound.
   * - ``hub``
     - func
     - ``set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK_CORE]``
     - The clocks are asynchronous, so no hold relation exists. Held data
       stays stable until the synchronised toggle has been used.
   * - ``hub``
     - func
     - ``set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks HCLK]``
     - As the row above, for the return crossing.
   * - ``hub``
     - func
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks CLK_D4] -to [get_clocks HCLK]``
     - The scan chains of slots 3 and 4 pass from the partition's last
       chain, on CLK_D4, into the AHB-Lite slave's HCLK flops. The hop is a
       scan path, used only in shift, and HCLK is asynchronous to CLK_D4 as
       to CLK_CORE, so it takes the same bound.
   * - ``hub``
     - func
     - ``set_false_path -hold -from [get_clocks CLK_D4] -to [get_clocks HCLK]``
     - As the row above. Shift times the hop with setup and hold on one clock.
   * - ``hub``
     - shift
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - Scan shift. The test enables in every partition are forced and the
       HCLK root multiplexer selects ``clk_core``, so every register runs
       from the ``clk_core`` pin.
   * - ``hub``
     - shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Every scan flop takes its scan input, so only the shift paths are
       timed.
   * - ``hub``
     - shift
     - ``set_case_analysis 0 [get_ports hclk]``
     - The tester holds ``hclk`` low through shift, so no second clock
       reaches the HCLK root multiplexer.

The table and the constraints are compared by ``scripts/check_exceptions.py``
in every CI run. It reads every exception command in ``sdc/`` and every row
above, and fails on a command that has no row, a row whose command is not in
its SDC, a row without a reason, a multicycle path or clock group, or a false
path between two of the synchronous clocks. Sign-off also counts 4 exceptions
in the partition and 11 in the top (runs P7 and T4).

9 Power grid and IR drop
========================

The partition's grid uses M1 rails and straps up to M5, and its supply pins
are its M5 straps. The top adds M6 and M7 straps over the whole die, reaches
each partition's M5 pins and each SRAM's M4 pins through M5 straps, and has
its supply pins on M7.

The drops of the two levels add, because a partition's cells see the top's
drop at its M5 pins plus its own. The limit of 3% per rail is therefore
shared as listed below.

========= =========== ================================================
Level     Static drop Load
========= =========== ================================================
partition 1%          its own cells, from its own workload run
top       2%          its own cells, each SRAM at 2 mW, each partition
**total** **3%**
========= =========== ================================================

The top's IR run loads each ``hub_port`` instance with the power of that
partition's own run, which is the sign-off tool's default for a hardened
block. This is checked at the first IR run of the top.

10 Verification
===============

10.1 Testbench
--------------

The self-checking testbench drives all eight PCS interfaces with link
partner models, the AHB-Lite port with a master, and checks every forwarded
packet against a scoreboard. Its runs and what each covers are listed below.

============= ==================================================================================
Run           Covers
============= ==================================================================================
test=workload sustained 1,024-byte traffic both ways, FIGURE lines, activity for power
test=short    short packets back to back, the 14-cycle acknowledge by assertion, 8-byte data
              packets alone each way
test=errors   bad CRC-16, CRC-32, framing symbol and link command copy, retry, counters,
              aborted payload behind a bad length, link command starts with one and two
              bad bytes, ordered sets inside payloads, an LGOOD and an LCRD lost with both
              copies spoiled, a lost LGOOD covered by the next, acknowledge and credit
              timeouts of both classes, recovery answered and unanswered, packets that wait
              through a recovery, link drops within a payload at either end
test=resets   ``rst_n``, ``hresetn`` and a port reset alone in mid-traffic, an access in the
              first cycle after each, ``hresetn`` cutting a write and after a response, a
              port reset set and cleared within one payload, 99 ``rst_n`` pulses of 2 to 20
              HCLK cycles at each HCLK offset across a register access and the accesses
              after each
test=routing  route nibble at five depths, ITP copies, TP ahead of a periodic data packet,
              destination link lost in mid-packet
test=weights  weight sums of seven sources, four maximum-size packets behind a blocked merge
test=gen1     Gen 1 device through sequence wrap, mixed payloads with one ring nearly full,
              both timeouts of the one class, empty cycles and SKP pairs inside payloads, a
              PCS at one block in four cycles, link drops after a payload's first quad and
              after its DPPEND
test=rings    ring wrap, discarded payloads, port reset with an unread packet in the ring,
              link dropped between the start marker and the first payload quad, after the
              first payload quad and after DPPEND in either quad of its block, each followed
              by packets of the same ring, port 0 reset swept across a header for every
              downstream port
test=phase    late ``div_sync`` pulses in mid-traffic at each offset from a CLK_D4 edge, a new
              phase taken during ``rst_n`` up to the edge R, a pulse at R+1, ``rst_n`` alone
test=pacing   pacing at the floor with the early free report on, payloads around the
              smallest reported early, the report turned off during a read and stop and go
              after it, no quad lost or repeated, empty cycles and SKP pairs inside
              payloads, headers and link commands
test=mailbox  delivery, mailbox full, payload over 64 bytes, responses, interrupt, a TP
              right behind a data packet to the empty mailbox
test=discards each discard case of section 3.6 with traffic queued behind it
============= ==================================================================================

The workload run prints ``FIGURE up_dp1024_cycles`` and ``FIGURE
down_dp1024_cycles``, which the sign-off goals compare with 264. The short
run prints ``FIGURE short_dp8_cycles``, the mean spacing of port 2's
headers in its mix of 8-byte data packets and TPs under the credit rule of
section 3.2, and the cycles per 8-byte data packet each way (section 5.8).

The reference model (``model/hub_reference.py``) holds the routing, ITP
copies, merge order, weight sums, credit rule and discards at packet level,
and its tests (``tests/test_reference.py``) run the cases of sections 3 and
4.3, the early free report and the link command timeouts included. The
link protocol's sequence, retry and credit rules and the early free report
are model-checked as the Lutetium-HUB Model Checks describe. A scan shift
simulation flushes every chain, and a short four-state simulation shows no
control output unknown after reset.

10.2 Checks in every run
------------------------

Besides the scoreboard, every run makes the checks below at the ports.

Ring content. The testbench keeps each ring's payloads in the order in
which their partner sent them, and bounds the ring's content from below.
It counts the words of payloads whose headers had their LGOOD, from quads
sent at least 40 CLK_D2 cycles earlier, less the words seen at the
destination and up to 48 words more per destination that the top may have
read ahead of the PCS. That allowance covers Q of section 5.6 (76 quads).
A bound above 256 words fails the run. An overrun smaller than the
allowance is not seen there, but it corrupts a payload that the scoreboard
checks.

Recovery requests. A request that no test expects fails the run, and every
request must fall within three CLK_D4 cycles after ``pcs_link_up`` falls. A
link partner that holds port 0 back past a timeout leaves its request
unanswered, so the link runs on. CTRL bit 9 is set while any PCS takes
fewer blocks than the pacing floor.

Transmit phase. Every change of a transmit block follows a CLK_D4 edge of
the phase that the testbench derives from ``div_sync`` and ``rst_n``, at
least four CLK_CORE cycles after the one before.

10.3 Mutant survivors
---------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic at each level. The table below lists those that no run
catches, numbered as the check draws them, at the top at commit 63645fe
and in the partition at a3ff387, and why no sequence at the ports tells
each from the design.

.. list-table::
   :header-rows: 1
   :widths: 8 6 30 56

   * - Level
     - No.
     - Place and change
     - Why the ports cannot show it
   * - top
     - 2
     - ``hub_rx_framing``, ``payload_empty``: bit 7 of the quad count stuck
       at 0
     - A payload of exactly 128 quads also raises ``rx_pl_first`` at its
       DPPSTART, at least one cycle before its first quad. The ring then
       opens the payload at its write pointer, which is where the first
       quad opens it again, and a link drop in between rewinds to that same
       pointer. Pointers, SRAM words and ports stay the same.
   * - top
     - 18
     - ``hub_port_clocks``, ``skip_pending``: cleared when the next phase is
       1 instead of 3
     - The flag acts only in a cycle whose next phase is 3. The mutant
       clears it two CLK_CORE cycles later, and no cycle in between has a
       next phase of 3. A ``div_sync`` load in between sets the flag anew in
       both.
   * - top
     - 94, 104
     - ``hub_source``: the grant timeout never counts (94), or never
       starts because ``grant_sent`` stays clear (104)
     - The timeout ends a packet whose partition does not answer its grant
       within 15 CLK_CORE cycles. A partition answers every grant within
       two CLK_D2 cycles (Lutetium-HUB Interface Specification, section
       4.4) unless it is in reset, and slice k and partition k enter and
       leave a port reset together (section 4.3). A grant could be missed
       only if the divided-clock phase moved under traffic, which the
       ``div_sync`` rule of section 4.2 rules out.
   * - top
     - 105
     - ``hub_tx``, ``discard``: never cleared once set
     - The flag is set only when a payload runs dry before its end or
       outgrows its header's length. The transmitter starts a data packet
       header only when the payload's end or 16 of its quads are buffered,
       and the forward stream refills at two quads a cycle against one
       sent. Every source sends exactly the quads of the length in the
       header it sends, or ends a cut packet early with an abort quad. A
       sweep of port 0 resets in single cycles across the start of a
       payload for port 5, run once with a probe and not kept, never set
       the flag.
   * - partition
     - 8
     - ``hub_rx_readout``: ``rx_head_valid``, ``rx_head_weight`` and
       ``rx_head_dest`` not cleared by the CLK_D2 reset
     - The heads keep their values for the first CLK_D2 cycle of a reset,
       after which the cleared queues show none. The slice drops the heads'
       valid bits while its port is in reset, and a chip reset holds the
       whole top. The merge's weight sum may still count
       the port if a decision falls in that cycle, a cycle that the
       specification leaves open.
   * - partition
     - 9
     - ``hub_rx_payload``: the quad stage not cleared when the link drops
     - What the stage takes in the first cycle of a drop reaches the
       outputs one cycle later, when ``rx_pl_valid`` and ``rx_pl_first``
       are still gated by the link, because the CLK_D2 copy of the link
       state changes only at CLK_D4 edges and so stays low for at least two
       cycles. Only ``rx_pl_data`` differs, in cycles without
       ``rx_pl_valid``, which the top never writes.
   * - partition
     - 24
     - ``hub_desc_queue``: the header-only queue written when full
     - The credit rule advertises a type 1 credit only with a header-only
       entry free for it, and a header that arrives with no credit is
       dropped before the queue (Lutetium-HUB Interface Specification,
       section 5.6). The errors run sends such headers at a full queue.
   * - partition
     - 92
     - ``hub_tx_gearbox``, ``link_seen`` stuck at 1
     - The flag holds the quad pairing off for the first CLK_D4 cycle after
       the link comes up. The first item after link up is an LCRD, which
       passes the registered credit rule and the link command queue and
       reached the gearbox at least 4 CLK_D2 cycles after the link came up
       in every run, so no quad falls into that cycle.

10.4 Listed misses
------------------

No check is listed as a miss. The errors run's case of a payload cut by a
link drop after its header's LGOOD found that the RTL dropped the payload
and freed its words without counting it in ``payload_errors``, against the
Lutetium-HUB Interface Specification, section 5.7. The receive header unit
now counts every dropped payload (commit 9ddb6af), and the run passes.

11 Open points
==============

The points below are still open.

============================================== ============================================= =========================
Point                                          Status                                        Measured or checked by
============================================== ============================================= =========================
1,024-byte packet takes 269 cycles, not 264    referred to the requirement's owner           test=workload
two outstanding credits per class, not four    referred to the requirement's owner           test=workload, test=short
early free report relies on the pacing floor   stated for the PCS, CTRL bit 9 turns it off   ring model, test=pacing
partition power in the top's IR run            tool default, checked at the first top IR run IR check of the top
link layer restarts from 0 after recovery      needs a PCS input that tells training apart   \-
merge holds credits past the credit timeout    needs a bound on a destination's hold         \-
============================================== ============================================= =========================

After recovery the link layer starts afresh (section 3.7), while a USB 3.1
partner keeps its sequence numbers through recovery and advertises the last
header it accepted. Keeping them here needs the PCS to show whether the link
was trained anew or only recovered, which its interface does not carry.
The merge and a destination that stops returning credits can each hold a
port's credits, or port 0's ring, for longer than the 2,500 cycles within
which the credit timer expects a partner to answer (section 5.7).

The 269 cycles are the 265 quads of the format and the 4 quads of link
commands that each partner sends for every packet of the other direction
(section 5.8).
