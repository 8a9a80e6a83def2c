.. ==========================================================================
.. design_review.rst : findings of the plan's reviews and their tests
.. ==========================================================================

============================
Lutetium-HUB Design Review
============================

1 Review of the plan
====================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Every finding below was shown with a
failing case, and the plan was then fixed. Sections named in the table are
those of the Lutetium-HUB Specification unless the Lutetium-HUB Interface
Specification is named.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Four credits per class promise four maximum-size payloads, but each
       ring holds two. A device on port 5 sends four 1,024-byte packets while
       port 5 is not granted, and the third payload finds no free word.
     - serious
     - A credit is advertised only when the ring can hold a 128-word payload
       for every outstanding credit and the new one beyond the reserved
       words. An accepted header reserves its own length (section 3.2).
     - test=weights, reference model ring cases
   * - R2
     - A 1,024-byte data packet is 265 quads on a Gen 2 link, not 264,
       because its header with the length field replica is 24 bytes and its
       payload with framing and CRC-32 is 259 quads.
     - serious
     - None in the design. The format is kept with no idle quad between
       packets, the measured figure is reported, and the limit of 264 stays.
       The difference is referred to the requirement's owner (section 2).
     - test=workload, FIGURE lines and the sign-off goals
   * - R3
     - The PCS takes transmit blocks only at the line rate, about 20 in 33
       CLK_D4 cycles, but the forward stream had no way to stop.
     - serious
     - ``pcs_tx_ready`` paces the transmitter, ``rx_hold`` stops the forward
       stream and the SRAM read, and a 64-quad transmit FIFO covers the hold
       round trip (section 5.3).
     - test=pacing
   * - R4
     - An ITP carries its timestamp where other packets carry the route
       string, so routing it by nibble sends it to an arbitrary port.
     - serious
     - The router sends one copy to every downstream port that is up and out
       of reset, and frees the descriptor after the last copy (section 3.3).
     - test=routing
   * - R5
     - Upstream data packets left with one device's weight, so a parent hub
       shared its uplink by position and not by the number of devices.
     - serious
     - The merge writes the sum of the active sources' weights into each
       upstream data packet header, and port 0's transmitter computes the
       CRC-16 of every header (section 3.4).
     - test=weights
   * - R6
     - Header-only packets waited behind periodic data packets in the shared
       type 1 queue.
     - minor
     - A four-entry header-only queue in each partition is served first.
     - test=routing
   * - R7
     - A port linked at Gen 1 would run the SuperSpeedPlus rules against a
       SuperSpeed device and fail at its first data packet header.
     - serious
     - ``gen2`` low selects one credit class, sequence numbers modulo 8, no
       replica and link commands taken only when both copies agree
       (section 3.5).
     - test=gen1
   * - R8
     - A packet at the head of port 0's ring whose destination was in reset,
       unplugged or unable to take it blocked every downstream port.
     - serious
     - The router discards such a packet, frees its words, descriptor and
       credit, and counts it in DISCARDS (section 3.6).
     - test=discards, test=mailbox
   * - R9
     - ``rst_n`` reset the divider phase counter, so after a core reset alone
       CLK_D4 could be up to three CLK_CORE cycles off the PCS phase. A
       disagreeing ``div_sync`` shortened a divided-clock period.
     - serious
     - Only ``div_sync`` loads the counter, and ``rst_n`` leaves it running.
       A pulse is taken only during the chip reset, and a taken pulse that
       disagrees only lengthens a period. A later pulse changes no clock
       edge and, when it disagrees, sets the phase error bit (Lutetium-HUB
       Interface Specification, section 2.2).
     - test=phase
   * - R10
     - The platform's SRAM model ORs each write into the old word, so every
       ring wrap corrupts data in simulation.
     - serious
     - A plain-write model with the same ports is named as the macro's model
       and used in every simulation.
     - test=rings
   * - R11
     - The top could not time any partition pin on CLK_D2 or CLK_D4, because
       the partition's timing model keeps arcs only for clocks defined at
       ports. Every ``pcs_`` output and crossing register was unconstrained.
     - serious
     - The divided clocks leave on ``clk_d2_out`` and ``clk_d4_out`` and
       return on ``clk_d2`` and ``clk_d4``, which root the divided trees. The
       top declares its generated clocks on the outputs (section 4.1).
     - first partition view inspected for the arcs, the top's early and full
       sign-off runs with no unconstrained endpoint
   * - R12
     - A partition outline of 64 x 94 um gave 55% at synthesis and 59% to
       68% after the 8% to 24% growth that ASAP7 shows up to routing.
     - serious
     - The outline is set at RTL freeze from the routed cell area, first
       estimated at 69.984 x 100.98 um (section 6).
     - floorplan check of the routed partition against 58%
   * - R13
     - Top CLK_CORE registers planned at 580 to 600 ps exceed 600 ps once
       the 5% late derate is applied.
     - serious
     - Top registers and SRAM clock pins are planned at 555 to 570 ps and
       partition CLK_CORE registers at 540 ps (section 7).
     - insertion and skew script at SS with derates, both levels and flat
   * - R14
     - A slot pitch of 74 um put partition pins off the top's M3, M5 and M7
       tracks, and the outline was not a whole number of sites and rows.
     - minor
     - The slot pitch is 81.216 um (47 x 1.728 um) and the outline 1,296
       sites by 374 rows (section 6).
     - floorplan check of the pitch and outline against the grid

2 Review of the revised plan
============================

The revised plan and the Lutetium-HUB Interface Specification were reviewed
again in the same way. The cases found are listed below with their status.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - No.
     - Case
     - Status
     - Test
   * - 1
     - A link lost in mid-packet held the downstream path for every port,
       because the destination's hold stopped the router.
     - Fixed. A destination whose link drops or that enters reset in
       mid-packet drops the rest, and its hold is ignored (Lutetium-HUB
       Interface Specification, section 6.2, and section 3.6).
     - test=routing, test=resets
   * - 2
     - At Gen 1 the one credit class feeds both rings, so a credit checked
       against one ring could overrun the other.
     - Fixed. A Gen 1 credit needs room in both rings (Lutetium-HUB
       Interface Specification, section 5.6, and section 3.5).
     - test=gen1, reference model Gen 1 cases
   * - 3
     - A port reset left the partition and its slice out of step, so a new
       header could leave with an old payload.
     - Fixed. One reset sequence covers both levels (Lutetium-HUB
       Interface Specification, section 6.3, and section 4.3).
     - test=rings, test=resets, reference model port reset case
   * - 4
     - The credit rule keeps both maximum-size and short packets from
       streaming at 264 cycles. Four credits per class need 512 ring words,
       and each ring has 256.
     - Open. The shortage is measured and referred to the requirement's
       owner (section 3.2).
     - test=workload, test=short, FIGURE lines
   * - 5
     - A lost link command stops a port for good, and the block has no
       acknowledge or credit timeout and no recovery request.
     - Open. Link training and recovery are outside this block, and a
       timeout with a recovery request output would change the interface at
       both levels (section 3.7).
     - none
   * - 6
     - The top's IR-drop run had no stated load for the eight partitions.
     - Handled by configuration. Each ``hub_port`` instance is loaded with
       the power of the partition's own run, the sign-off tool's default for
       a hardened block (section 9). The top's first IR run (T4) counted
       3.236 mW for each partition and found VSS at 3.78%, over its 2%.
     - IR check of the top's sign-off run

3 Runs for the physical findings
================================

The findings R11 to R14 each named a run. Their results are listed below,
with the run of the Lutetium-HUB Runs table that gave them.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Finding
     - Result
     - Run
   * - R11
     - The partition's views, one corner per session, have arcs from
       ``clk_core`` to ``clk_d2_out``, ``clk_d4_out``, ``cfg_``,
       ``stat_`` and ``clk_phase``, from ``clk_d2`` to the ``rx_``,
       ``tx_`` and ``cfg_`` pins, and from ``clk_d4`` to the ``pcs_``
       pins. The top's whole sign-off run on these views passed its
       constrained check, with no unconstrained endpoint, and its clock
       and exception checks.
     - P6, P7; T4
   * - R12
     - The outline grew to 1,360 sites by 414 rows. The routed partition
       fills 55.7% of it, against 58%.
     - P6
   * - R13
     - At SS with derates the partition's CLK_CORE registers lie 286 ps and
       its CLK_D2 registers 383 ps after its ``clk_core`` pin, which the
       top reaches at 291 ps. They arrive at 577 ps and 674 ps against
       600 ps and 710 ps.
       The top's registers stop at 581 ps, where its tree stage caps them.
     - P6, T4
   * - R14
     - The slot pitch is 49 grid steps of 1.728 um (84.672 um). The floorplan
       check finds every partition pin on its M3 or M5 track, and the top's
       macro check finds every partition and SRAM legal on the grid.
     - P6, T4

4 Review of the changed plan
============================

The changed plan adds an early free report of ring words, sends link commands
at the first boundary between packets, and adds acknowledge and credit
timeouts per class with the ``pcs_recovery`` request. It was reviewed
against the requirements in the same way as the first plan. The sections
read were 3.2, 3.7, 5.6 to 5.8 and 11 of the Lutetium-HUB Specification and
4.2, 4.4, 5.6 and 5.7 of the Lutetium-HUB Interface Specification, with the
rest of both documents for context. The classes, timers and weighted sum of
the USB 3.1 link were taken from the USB 3.1 specification release seminar,
and the rules of recovery cited below are those of the Universal Serial Bus
3.1 Specification, section 7.2.4.1. Every finding was worked as a concrete
case and stays open until the plan is changed. The tests named are cases
to be added to the testbench, and the ring model is that of the
Lutetium-HUB Model Checks.

In the findings on the early report, P is a 128-word payload that port 0's
async ring sends to port 3 (Gen 2, CTRL bit 9 set) with a second 128-word
payload behind it, and j counts the words left unread at the report, as in
section 5.6. Each failing case ends with its consequence. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R15
     - The reader leads port 3's PCS by Q = 76 quads when P is reported.
       By the bound of section 5.6, unread word 19 is read within
       66 x ceil(116 / 38) = 264 cycles, but the new payload can write over
       it from 20 + 2 x (92 + 19) = 242. The bound fails for every j from 19
       to 29, so it is not tightest at j = R - 1. The section therefore does
       not show the point safe. With the worst take pattern that the floor
       allows (no block taken for 14 CLK_D4 cycles, then 19 taken), word 19
       is read by cycle 228, and every j holds with 14 cycles to spare.
     - minor
     - Derive the point word by word from the worst take pattern of the
       floor and state the smallest margin (14 cycles at j = 19).
     - ring model with the worst take pattern, test=pacing, case early
       report with a full transmit FIFO
   * - R16
     - A 33-cycle CLK_D4 window at the Gen 2 line rate holds exactly ten
       128-bit block times, which are 20 of the interface's blocks. A PCS
       that stops its intake for a SKP ordered set (at least one 128-bit
       block) takes at most 18 blocks in a window that holds one. The floor
       of 19 in 33 is then met only by a PCS that buffers a block ahead of
       its SKP slots, which the Interface Specification does not require.
       At 18 in 33 with the worst take pattern, the report of P at 36 words
       fails at j = 34 and 35 (read at cycles 296 and 298, written from 272
       and 274). The new payload overwrites two unread words of P, and CTRL
       bit 9 resets to 1.
     - serious
     - Restate the floor as a PCS at its line rate meets it, SKP ordered
       sets included, or over a window that holds the SKP period, and move
       the point to fit. At 18 in 33 the report must leave 34 words or
       fewer.
     - ring model at 18 in 33, test=pacing, case PCS at line rate with one
       SKP block in every 132 CLK_D4 cycles
   * - R17
     - A 50-word payload has 40 words read and 10 left. The Interface
       Specification, section 4.4, reports it then (at most 36 left with at
       least 40 read), but its next sentence and the table of section 5.6
       say that a payload of fewer than 76 words is reported after its last
       read. Both are safe, but the testbench cannot decide which cycle is
       right.
     - minor
     - State one rule, for example the read that leaves exactly 36 words
       unread, so that only payloads of 76 words or more are reported
       early.
     - test=early_free, case payloads of 39, 40, 50, 75, 76 and 128 words
   * - R18
     - Port 0's link drops while port 5's async payload is read to it. The
       rest is read without hold, and the merge, deciding during the last
       beats, grants port 5's periodic head with ``tx_grant_drop``. That
       grant's report and the async payload's report after its last read
       can fall in one cycle on port 5's single ``tx_free`` bus, and the
       outcome is not stated. A lost report leaves its words reserved for
       good and stops the class.
     - minor
     - State that a report that meets another on the same port waits one
       cycle. A later report is always safe.
     - test=discards, case drop grant in the cycle of a report on the same
       port
   * - R19
     - PORT_RESET bit 3 is set and cleared by two AHB-Lite writes, about 30
       CLK_D2 cycles apart, during the read of P (about 130 cycles at full
       rate). The rest of the packet reaches slice 3 and partition 3 after
       both have left reset. Section 3.6 has the destination drop the rest,
       but the Interface Specification, section 4.2, ties the drop and the
       low ``rx_hold`` to ``pcs_link_up`` being low and says nothing of a
       reset that ends, or a link that returns, before the packet's end. A
       headless rest may then be sent, or its hold stops port 0's ring with
       nothing to drain it, and the claim that a drop only speeds the read
       fails.
     - serious
     - State that a destination whose link dropped, or that was reset, in
       mid-packet drops every quad up to that packet's ``tx_fwd_last`` and
       keeps ``rx_hold`` low until then, whatever its link or reset does
       meanwhile.
     - test=resets, case port reset set and cleared within one payload,
       test=recovery, case link down for 20 cycles within one payload
   * - R20
     - Software clears CTRL bit 9 because a PCS is about to run below the
       floor. A payload whose read started before the write keeps its
       early report, and nothing tells software when the last such read
       has ended. A PCS that slows at once can then have the ring overrun
       as in R16.
     - minor
     - Judge bit 9 at the report as well, since the derivation needs the
       floor only from the report on, and state how long after the write
       the PCS must keep the floor.
     - test=pacing, case CTRL bit 9 cleared during a read
   * - R21
     - Port 3 sends headers 5, 6 and 7 of one class. The partner accepts 5
       and 6, and both copies of LGOOD_5 are spoiled. Slots retire only in
       order, and the rules do not say that LGOOD_6 retires slot 5, so both
       stay held. Header 7 arrives with a bad CRC-16 and draws LBAD. Port 3
       sends LRTY and headers 5, 6 and 7 again. The partner expects 7, so it
       answers header 5 with LBAD and ignores the rest until LRTY, and the
       exchange repeats. Each LBAD restarts the acknowledge timer of both
       classes, so the port loops for good without a recovery request, in
       the lost LGOOD case that the change was made for.
     - serious
     - Restart the acknowledge timer only at an LGOOD that retires a slot.
       Request recovery at the third LBAD in a row and at an LGOOD whose
       number is not that of the oldest held header, as the USB 3.1 link
       layer does, and state what such an LGOOD does to the slots.
     - test=recovery, case LGOOD lost, then LBAD
   * - R22
     - Port 3's acknowledge timer expires and the PCS takes the link
       through recovery. A device that runs the USB 3.1 link layer keeps its
       sequence numbers through recovery. Back in U0 it advertises LGOOD of
       the last header that it accepted, waits for the same from the hub,
       and sends its next header with number 9. Port 3 expects 0, answers
       LBAD and rejects every retry of 9, and the device, without an
       advertisement, enters recovery again. The link cycles through
       recovery and passes no header. A header that port 3 accepted just
       before the drop, whose LGOOD was lost, is sent again and taken as
       new, so packets are duplicated. The dropped retry slots lose TPs
       such as ERDY, which the host notices only at its transaction timeout
       of milliseconds.
     - serious
     - After recovery keep the sequence numbers and retry slots, advertise
       LGOOD of the last accepted header, resend the held headers that the
       partner's advertisement does not cover as header packets without
       payload, as after LBAD, and advertise credits from A. Start from 0
       only after training, which the PCS must show on an input of its own.
       The reason given for dropping the slots also conflicts with the
       retry rule, which already resends a data packet header alone.
     - test=recovery, case partner keeps its sequence numbers, and case
       LGOOD lost in the drop
   * - R23
     - A second hub of this design is linked to port 1 with one Gen 2
       device behind it (weight 8). Port 2 leads to a hub with six Gen 2
       devices (weight 48). Both send 1,024-byte async packets without
       pause. After port 1's eighth packet the merge serves port 2 alone
       for 40 packets, at least 40 x 265 = 10,600 cycles, in which port 1's
       ring frees nothing and port 1 sends no LCRD2. The second hub's port
       0 has a header ready without a credit, and its credit timer expires
       after 2,500 cycles. The link between the hubs goes through recovery
       in every weighted round under legal load and loses its held headers
       (R22).
     - serious
     - The hub itself holds credits longer than section 5.7 allows a
       partner, and with weights up to 0xFFFF the wait has no bound. Derive
       the longest credit wait that the merge imposes and set the timeout
       above it, or find a lost LCRD by its letter (recovery at a letter
       out of order) and time only the case in which no later letter can
       come.
     - test=weights, case cascaded hub held for 40 packets raises no
       ``pcs_recovery``
   * - R24
     - The host sends async packets to devices on ports 3 and 5, and the
       device on port 3 stops returning LCRD2. Port 0's async ring fills
       with two packets for port 3, the first held by port 3's hold. Port
       3's credit timer expires after 2,500 cycles, the rest is read and
       freed only when the PCS has lowered ``pcs_link_up``, and port 0's
       LCRD2 then waits for the upstream packet in progress. The host's
       header for port 5 has waited without a credit since the ring filled,
       before port 3's timer started. A host that times credits as section
       5.7 does (5 us) takes the upstream link through recovery, so one slow
       device stops every device and loses port 0's held headers.
     - serious
     - Bound the time for which one destination can hold port 0's ring well
       below the partner's credit timeout, for example by dropping and
       counting a packet that a destination has held for 1,000 cycles
       without a credit, as on a link drop.
     - test=discards, case destination without credits while the host
       streams to another port
   * - R25
     - At Gen 1 the PCS takes one block in four, so a quad takes 4 CLK_D2
       cycles. A header sent just after the partner starts a 1,024-byte
       packet (264 quads) waits 1,056 cycles for it, 152 for eight link
       commands, LRTY and four retried headers, and 14 for the answer. That
       is 1,222 cycles at the partner's pins against the timeout of 1,500,
       which leaves 278 cycles (556 ns) for both PCS latencies and the
       header's own transfer. A slow Gen 1 PCS pair raises recovery in
       legal traffic.
     - minor
     - Section 5.7 derives the timeout for Gen 2 alone. Derive the Gen 1
       wait and state the PCS latency that it allows, or lengthen the
       timeout at Gen 1.
     - test=gen1, case longest legal LGOOD wait with PCS latency raises no
       ``pcs_recovery``
   * - R26
     - The early report moves port 0's LCRD2 decision to about cycle 470 of
       the budget of section 5.8, which counts at the partition's registers
       with a partner that answers at once. The LCRD2 leaves at the
       boundary of cycle 538 only while the latency of both PCSs and the
       partner's turnaround add less than about 68 cycles (136 ns). With
       more it leaves at 807, and the loop carries two packets in 807
       cycles, about 404 per packet, which is slower than the 387 measured.
       The claim that the downstream flow reaches 269 cycles cannot be
       decided by test=workload, whose PCS and partner answer at once.
     - minor
     - State the loop latency that the claim allows and measure at it.
     - test=workload, case PCS and partner latency of 60 and 80 cycles in
       the loop
   * - R27
     - The rule covers a link command requested before the cycle in which
       the last quad of the current item is offered. An LGOOD requested in
       that cycle, while a packet waits, may leave before that packet or
       265 quads later, and the testbench cannot decide which.
     - minor
     - State the cycle in which the transmitter commits to its next item
       and that a request made up to that cycle leaves ahead of it.
     - test=recovery, case LGOOD requested in the cycle of the last quad
       with a packet waiting
   * - R28
     - The timers count CLK_D2 cycles, so an expiry can fall in either
       CLK_D2 cycle of a CLK_D4 cycle. Neither the cycle in which a timer
       expires, counted from its starting event, nor the CLK_D4 cycle in
       which ``pcs_recovery`` then rises is stated exactly, so a test can
       check only a window.
     - minor
     - Give the expiry as the CLK_D2 edge at which the count reaches 1,500
       or 2,500 from the edge after the starting event, and the rise at the
       next CLK_D4 edge.
     - test=recovery, case lost LGOOD, ``pcs_recovery`` checked to the
       CLK_D4 cycle

The rules below were worked through in the same way and found sound.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Why it holds
   * - start of a new payload
     - Once P is reported, the credit rule keeps the reserved words and 128
       words per outstanding credit within 128. A new payload therefore
       starts at least 128 - R words before P's first unread word, whatever
       the sizes of the packets between, outstanding credits and Gen 1's
       two rings included. At most one payload per ring is reported and
       unread, because the reader takes payloads in order.
   * - transmitter inside the payload
     - 40 words are 80 quads, more than Q, so the PCS has taken payload
       quads, and no link command, LRTY or retried header can enter before
       the payload ends.
   * - L of 20 cycles
     - The steps of section 5.6 add to 21, so the table's 20 is on the safe
       side. A packet on an outstanding credit arrives ahead of the new
       one and only lengthens the distance.
   * - reports after the last read or at the grant
     - Gen 1, the mailbox, CTRL bit 9 clear and discards need no
       derivation.
   * - link commands at the first boundary
     - Nothing enters a header packet, a payload or the gap between a data
       packet header and its payload, which keeps the framing of the
       Interface Specification, sections 5.1 to 5.3. The other direction
       adds at most 4 quads of link commands per received header, so
       packets are never held off for good.
   * - credit timer on a lost LCRD
     - The later letters are ignored and do not restart it, so it expires
       2,500 cycles after a header became ready.
   * - acknowledge timer on a lost LGOOD without LBAD
     - The class stops once its four slots are held, so the timer expires
       1,500 cycles after the last LGOOD.
   * - receive state kept through recovery
     - Headers in receive header slots and their reserved words stay
       counted when credits are advertised again from A, so recovery
       cannot overrun a ring or a queue.
   * - clearing of timers and request
     - Both timers clear while the link is down or the port is in reset,
       and ``pcs_recovery`` falls when ``pcs_link_up`` is sampled low, so no
       request outlives its link.

4.1 Answers to the review of the changed plan
---------------------------------------------

The plan and the RTL were changed as listed below. The sections named are
those of the Lutetium-HUB Specification, or of the Lutetium-HUB Interface
Specification where it is named. The testbench has no runs of its own for
recovery or the early report, so the cases of section 4 were added to the
runs that hold their kind of traffic. The lost link commands and timeouts
went to test=errors, and the early report point to test=pacing.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Finding
     - Answer
     - Test or run
   * - R15
     - Fixed. Section 5.6 checks each unread word against the worst take
       pattern, which the ring model runs cycle by cycle, and states the
       margin at the last word.
     - ring model
   * - R16
     - Fixed. The floor is 18 blocks in any 33 CLK_D4 cycles, which leaves
       room for one SKP ordered set in the window. The ring model, with the
       floor counted on a fixed grid of windows, passes up to 24 words
       unread and fails at 25, and the report leaves 22.
     - ring model, test=pacing
   * - R17
     - Fixed. The report is made at the read that leaves exactly 22 words
       unread, for payloads of 62 words or more (Interface Specification,
       section 4.4).
     - test=pacing
   * - R18
     - No change needed. The top reads one packet at a time from a port's
       rings, and each report leaves at the next CLK_D2 edge, before the
       next packet's header is collected, so two reports of one port never
       meet. Stated in the Interface Specification, section 4.4.
     - test=discards
   * - R19
     - Stated. A destination drops a cut packet up to its ``tx_fwd_last``
       beat and keeps ``rx_hold`` low until then, whatever its link or reset
       does meanwhile, as its transmitter already did (Interface
       Specification, section 4.2).
     - test=resets, test=errors
   * - R20
     - Fixed. CTRL bit 9 is judged again at the report, and the PCS must
       keep the floor for 300 CLK_D2 cycles after the bit is set.
     - test=pacing
   * - R21
     - Fixed. An LBAD no longer restarts the acknowledge timer, so the
       loop ends in a recovery request 1,500 cycles after the last LGOOD
       that retired a header. An LGOOD retires every held header up to its
       number, as the retry store already did, so a later LGOOD covers a
       lost one.
     - test=errors
   * - R22
     - Open. Keeping sequence numbers through recovery needs the PCS to
       show whether the link was trained anew, which its interface does
       not carry (section 11).
     - none
   * - R23
     - Open. The merge can hold a cascaded hub's credits for longer than
       any fixed credit timeout, and no bound is derived (section 11).
     - none
   * - R24
     - Open. A destination that stops returning credits holds port 0's ring
       until its own credit timer requests recovery (section 11).
     - none
   * - R25
     - Stated. The timeout stays at 1,500 cycles at both rates, and
       section 5.7 derives the Gen 1 wait and the 278 cycles (556 ns) that
       it leaves a Gen 1 PCS pair.
     - test=gen1
   * - R26
     - Stated. The loop has 42 cycles for the latencies of both PCSs and
       the partner. No run with longer latencies has been made (section
       5.8).
     - test=workload
   * - R27
     - Fixed. The transmitter chooses its next item in the cycle in which
       it offers the last quad, and a request in that cycle leaves after
       the next item (Interface Specification, section 5.6).
     - none, no case requests a link command in that cycle
   * - R28
     - Fixed. The expiry and the rise of ``pcs_recovery`` are given to the
       edge (Interface Specification, section 5.7).
     - test=errors, which checks the rise within 16 cycles before and 8
       after the expiry, not to the edge

5 Runs for the closure findings
===============================

The closure of run T4's failures, the partition's new outline and the
project's own checks each named a run. Their results are listed below. Run
F1 is the whole run from a fresh clone recorded in the Lutetium-HUB Runs
table. P8 and T5 are its trials.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Finding
     - Result
     - Run
   * - Corner-spacing and minimum-area violations in the top's routed
       database, and the GDS markers of the same classes
     - The finish stage saved the database after extraction, which
       rewrites the routed wires. It now saves and writes the DEF first. The
       routing check passed every rule on T5, and on F1.
     - T5, F1
   * - VSS drop of 3.78% by the partitions' north edge
     - The rail at the rows' outer edge had no via over any partition,
       because the core straps ended at the macro halo. The halo is now
       half the rows' keep-out. F1's IR figures are in the run record.
     - F1
   * - Shift hold and removal at the top
     - A shift hold stage at global route repairs hold and removal in
       shift at the fast corner (650 buffers in T5).
     - T5, F1
   * - Chains of slots 3 and 4 ending on HCLK registers
     - Every chain now enters the CLK_CORE tree last. The crossing entry
       for ``scan_out[3]`` and ``scan_out[4]`` is gone. The scan shift
       simulation flushes all chains of F1.
     - F1
   * - The top's view-based timing 34 ps kinder than flat timing on the
       ``tx_`` bus
     - ``write_timing_model`` leaves the derates out. The views stage adds
       them to every check arc. Flat timing of F1 at SS reads +2.5 ps on
       that bus, against -49.6 ps in T4.
     - F1
   * - Clock report across the hierarchy
     - ``make clock-report`` ran on F1's netlists and sign-off's
       parasitics. Its figures are in the run record.
     - F1
   * - Net names shared with cells after the tree scripts
     - The tree scripts name their nets ``<buffer>_net``. The partition's
       finish stage renamed none in F1, and the top's finish stage fails
       on any.
     - F1
   * - The top's floorplan check in CI
     - ``make check-floorplan-hub`` runs on the top's power-grid stage. It
       passed in CI run C3 and failed on its bad case.
     - C3
   * - Partition outline at the specification's 58%
     - The outline is 1,360 sites by 398 rows, 7,891.9 um2 of die against
       7,900. Sign-off measured 4,550 um2 of cells, 57.9% of the core, in F1.
     - P8, F1
   * - The partition's insertion figures typed into the top's SDC
     - Generated into ``sdc/hub_port_insertion.tcl`` from the routed views
       by the top's flow, which failed without them.
     - F1
   * - Setup miss of 9.0 ps on the scan hop from partition 3 into an HCLK
       flop (F1)
     - CLK_D4 to HCLK now takes the 1,000 ps bound and hold exclusion of
       the other HCLK crossings. Setup at SS passed in T6 (+3.5 ps) and R1
       (+0.9 ps).
     - T6, R1
   * - Hold misses of 4.9 and 5.7 ps on direct scan and read-data hops (F1)
     - The global-route margins are 25 ps (func) and 20 ps (shift). Hold
       passed in both modes at FF in T6 and R1 (+9.9 ps and +0.7 ps).
     - T6, R1
   * - Ten slew pins at SS on one 72-pin net (F1)
     - repair_design keeps a 20% slew margin, which cleared that net. R1
       missed on 17 pins at SS, led by the clock trunk's half buffers
       (0.40 ns) on a root net routed partly on M2 to M4, and is listed.
     - T6, R1
   * - Clock pin slew of 90.3 ps at TT (F1)
     - Registers more than 40 um from their leaf buffer move to the nearest
       leaf. T6 left two pins at 76.2 ps on the leaf of an SRAM clock pin,
       and R1 passed at 59.4 ps.
     - T6, R1
   * - Flat shift hold of -377.3 ps inside the partitions (F1)
     - The flat timing script passes the divider gates too, so the divided
       clocks get their source latency. On F1's data shift hold reads
       -0.0 ps at SS and -5.7 ps at FF. R1's flat timing passed in both
       modes at SS and FF.
     - F1, R1
   * - The partition's rtl check, 2,797 registers not proved (F1)
     - The credit counters keep one register per array element. The
       partition's sign-off passed every check in R1, also with the release
       bars.
     - R1
   * - Slew of 17 pins at SS and 37 at FF (R1), led by the partition clock
       trunk's half buffers at 0.40 ns
     - Global routing took the trunk's root net over M2 to M4, since the
       clock layer range does not bind. The trunk is now routed alone on M6
       and M7 after the full routing, and every global-route repair session
       repairs slew again at its corner with a 25% margin. R2 passed with
       no pin over (worst 0.302 ns at SS, 0.308 ns at FF).
     - T7, R2
   * - Port skew of 89.6 ps on the last register of chain 0 (R1)
     - The tree script moves a CLK_CORE port register more than 20 ps from
       the port registers' mean to the tree net nearest the mean. R2 passed
       at 46.1 ps. The moved register kept its place, so its clock pin had
       133.3 ps of slew at TT. It now also moves beside its new tap.
     - R2, T9
   * - Clock report misses of R1 (CLK_CORE 670.9 ps and 159.3 ps, CLK_D2
       717.7 ps, crossings 170.6 and 110.2 ps)
     - With the trunk on M6 and M7, R2's CLK_D2 insertion (627.3 ps) and
       both crossings (69.0 and 35.2 ps) pass. CLK_CORE insertion (618.9
       ps) and skew (109.0 ps) remain, within the top's own register tree,
       and are listed.
     - R2
   * - Partition utilization of 58.3% (R1)
     - The partition's tree is built without dummy loads (40 um2 in R1).
       R2's partition ends at 57.9%, with the same skew in every domain.
     - P9, R2
   * - Hold misses of 3.1 ps (func) and 4.8 ps (shift) at FF on paths with
       no cell to slow (R2)
     - The ECO's hold stage may take the launch register one flavour
       slower, and a second hold stage reads the shift SDC. On R2's routed
       database (T8) sign-off's slack check passed in both modes at every
       corner, with +4.8 ps of hold at worst.
     - T8
   * - Clock slew of 133.3 ps at TT on three registers of the leaf that
       also clocked an SRAM (R2)
     - Each SRAM clock pin has a buffer of its own beside it, so that no
       tree net carries the pin's 25 fF. Sign-off's clocks check passed in
       R3, and no clock pin had over 55 ps of slew at SS after routing in
       the flow's extraction.
     - T10, R3
   * - Flat timing 75 ps worse than the views on ``hub_depth[2]`` into
       partition 7 (R2)
     - ``write_timing_model`` writes single-valued checks at the driving
       cell's slew, about 15 ps, where the top delivered up to 300 ps. The
       views' setup checks are now taken at 100 ps of input slew, and each
       data input carries that as its max_transition. Sign-off on R3's
       views read the path at -13.4 ps where flat timing read +24.1 ps at
       16.5 ps of slew, so each setup check is now a table of the input's
       slew, with points at 15 ps and 100 ps. R4's views read the path
       at +15.4 ps and flat timing at +23.9 ps. In R5 the top passed setup
       at +1.9 ps on the views, and flat timing from the top into the
       partitions' CLK_D2 registers read +15.3 ps.
     - R3, R4, R5
   * - Flat hold 7.5 ps worse than the views into partition 2 (R2)
     - The ECO's hold rounds also take paths with less than 10 ps of slack
       where their cells keep 300 ps of setup slack.
     - R3
   * - CLK_CORE insertion of 605.5 ps in the clock report (R3)
     - The register tree's delay stages aim the top's registers at 568 ps
       in steps of about 6 ps (LVT stages, then SLVT one at a time). R4's
       clock report passed every item: CLK_CORE insertion 587.9 ps, skew
       87.3 ps, crossings 85.0 and 32.5 ps, and R5's again: 578.1 ps,
       73.4 ps, crossings 95.8 and 37.9 ps.
     - T12, R4, R5
   * - Slew of the scan-enable pins of slices 1 and 2 (R3: 0.348 ns at FF)
     - A 40% slew margin (R4) left 74 pins over, up to 0.3648 ns: design
       repair skips nets held by case analysis, and every repair after
       placement held ``scan_en``. f594d5b releases the test enables while
       slew is repaired. T13 and R5 had no pin over the limit in sign-off's
       electrical check (R5: 0.2988 ns at FF).
     - R4, T13, R5
   * - Shift hold of -4.7 ps at FF on ``u_regs.irq_level`` into the HCLK
       synchronizer, with no cell left to slow (R3)
     - 30 ps more hold uncertainty on the registers behind the HCLK root
       multiplexer in the shift hold stage, at both corners (R4, -12.9 ps:
       the slow corner's slew repair replaced a hold cell on the path
       after the fast corner's hold repair). f594d5b runs the fast corner
       last, after the setup stage; T13 passed sign-off's slack check
       (+12.5 ps at FF in shift). In R5 the shift hold stages also leave
       nets on near-critical functional paths alone (3dfd3f5), and sign-off
       read +11.1 ps at FF in shift, flat timing +0.7 ps.
     - R4, T13, R5
