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
     - Only ``div_sync`` loads the counter, one must arrive during power-on
       reset, and a disagreeing pulse only lengthens a period and sets the
       phase error bit (section 4.2).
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

The revised plan and the interface specification were reviewed again in the
same way. The cases found are listed below with their status.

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
       top reaches at 291 ps: 577 ps and 674 ps against 600 ps and 710 ps.
       The top's registers stop at 581 ps, where its tree stage caps them.
     - P6, T4
   * - R14
     - The slot pitch is 49 grid steps of 1.728 um (84.672 um). The floorplan
       check finds every partition pin on its M3 or M5 track, and the top's
       macro check finds every partition and SRAM legal on the grid.
     - P6, T4
