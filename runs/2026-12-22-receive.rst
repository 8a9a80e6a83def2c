.. ==========================================================================
.. 2026-12-22-receive.rst : receive path and mailbox mends, shift guard (R5)
.. ==========================================================================

============================================================
Run record: receive path mends and the shift hold guard (R5)
============================================================

Runs
----

Run R5 is ``make signoff NUM_CORES=10`` in a fresh clone with an empty
``build/``. Its steps, all in one build:

1. At a368544 (the RTL mends) the partition ran from synthesis to its
   routed views, and the top from synthesis to its global-route stages,
   with ``make route-hub_port views-hub_port`` and ``make final-hub``.
2. At b369869 (the testbench's new cases and the documents) ``make
   signoff`` was started. No stage's input had changed, so the stages went
   on where they stood, and the partition's sign-off run passed.
3. On the top's global-route databases the shift hold stages were found to
   break functional setup (below). Routing was stopped, the checkout moved
   to 3dfd3f5 (``flow/hub/shift_hold.tcl`` alone), the two shift hold
   stages were run again from the setup stage's database, and ``make
   signoff`` was started again. It ran the partition's sign-off again, the
   top's routing, ECO and finish stages, the top's sign-off run and the
   project's own checks.

R5 is therefore the result of commit 3dfd3f5 on every level. The commits
after it change documents and records only.

Receive path and mailbox
------------------------

Four defects lost packets or delivered them with another packet's payload
under legal input. Each has a case in the testbench that fails on the RTL
before a368544 and passes after it (``signoff run signoff/hub.toml --only
lock,design,bench`` on the RTL of 44fc786 with the testbench of a3ff387):

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Defect
     - Run
     - Before the mend
   * - TP right behind a data packet to the empty mailbox
     - test=mailbox
     - ``TP behind a 16-byte data packet to the empty mailbox: register 040
       reads 00000001, expected 00100001``
   * - Link drop after a payload's first quad, or after its DPPEND
     - test=rings, test=gen1
     - ``port 5 packet 000100e3 payload quad 0 is eab20cb9, sent dce96478``
   * - Empty cycle or SKP ordered-set pair inside a packet
     - test=pacing, test=gen1
     - ``empty cycles inside payload data: 7 of 8 packets never arrived``

test=gen1 failed first on a credit timeout at Gen 1, where the PCS now
delivers one block in four cycles and every packet of more than two quads
was lost. With the mends the twelve runs pass at both levels with the same
figures as before (267 and 269 cycles per 1,024-byte packet, 16 per 8-byte
packet, each way).

The mends: the receive gearbox passes a valid with each quad and the
framing holds its state over cycles without one; ``rx_pl_first`` takes the
same link sample as ``rx_pl_valid``; a data packet completes on the payload
unit's verdict alone, without a second, later link sample in the header
unit; the ring rewinds nothing for a payload whose end comes with its start
marker or without one; and the router counts the mailbox as full from the
cycle in which a hub-bound last beat passes on the east bus.

The partition's size hardly changed: 25,177 cells after synthesis (R4
25,243) and 26,213 placed (R4 26,293). The views' setup on the hub
depth inputs rose by about 16 ps (``cfg_hub_depth[1]``, slow view, rise at
15 ps of input slew: 147.5 ps, R4 131.2 ps).

Shift hold stages against functional setup
------------------------------------------

The top's first global-route databases, read in functional mode at SS on
the flow's estimates:

================================ ===================== =====================
Database                         Worst setup           Path
================================ ===================== =====================
after 5_3_grt_setup              -49.39 ps             hub depth into
                                                       partition 7
after 5_4_shift_hold_slow        -77.16 ps             same path
after 5_4_shift_hold (FF)        -189.58 ps            core reset into
                                                       ``u_mailbox.tx_data``
================================ ===================== =====================

The fast stage had put two HB4xp67 hold cells (250 ps) on the output of the
core reset synchronizer, the first net of a path into
``u_ahb.u_core_ready_sync.stage1`` behind the HCLK root multiplexer, so
that every CLK_CORE register with a synchronous reset came 250 ps later.
Hold repair starts from the path's first net, and a shift session sees no
functional setup. The slow stage's slew repair had put a buffer on the hub
depth net that feeds partitions 6 and 7.

3dfd3f5 starts a child session of the shift hold script in functional mode
at SS, which lists the nets on paths within 150 ps of their setup limit
(585 endpoints, 1,749 nets on R5's databases). Design repair leaves them
alone, and hold repair leaves alone those that drive no register, macro or
partition pin. The stages again:

================================ ===================== =====================
Database                         Worst setup (SS)      Shift hold (FF)
================================ ===================== =====================
after 5_4_shift_hold_slow        -49.48 ps             \-
after 5_4_shift_hold (FF)        -49.96 ps             +20.05 ps
================================ ===================== =====================

After routing, in a session of the slow corner alone on the flow's
extraction, the long top paths read quite differently from their
global-route estimates, and the ECO's setup rounds (193 cells one flavour
faster, then 2) closed the rest:

=================================== ============ ============ ============
Path at SS                          Global route Routed       After ECO
=================================== ============ ============ ============
hub depth into partition 7          -49.96 ps    -4.90 ps     +6.25 ps
``u_regs.local_read_data``          +9.17 ps     -85.45 ps    +1.91 ps
=================================== ============ ============ ============

The ECO's setup stage, which loads both corners at once, printed -115.04 ps
of setup and -125.81 ps of hold in its own session. Sign-off, one corner at
a time, read +1.9 ps and +11.1 ps.

Sign-off
--------

Partition (``signoff run signoff/hub_port.toml --record``)::

    SIGNOFF PASS hub_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.049954 ns (at least 0), tx_free_words[3] to u_credit.free_words[3]$_SDFF_PP0_/D
    slack hold/func/FF pass 0.000704 ns (at least 0), u_tx.u_retry.g_slot[6].stored[72]$_DFF_P_/QN to u_tx.u_payload.g_entry[2].stored[29]$_DFF_P_/SI

Top (``signoff run signoff/hub.toml --record``, 65 minutes)::

    OPEN  goals        1 of 3 items passed, 0 s
    SIGNOFF OPEN hub (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS pass 0.00191 ns (at least 0), u_port7/stat_errors[10] to u_regs.local_read_data[10]$_SDFFE_PN0P_/D
    slack hold/shift/FF pass 0.011064 ns (at least 0), u_slice[5].u_logic.u_source.fifo_word[0][57]$_DFFE_PP_/QN to u_slice[5].u_logic.west_out[57]$_DFF_P_/D
    slack removal/shift/FF pass 0.023675 ns (at least 0), u_clocks.u_ahb_core_reset.rst_out_n$_DFF_PN0_/QN to u_ahb.u_request_sync.q$_DFF_PN0_/RESETN
    slew/func/FF pass 0 pins over; worst u_slice[1].u_logic.u_sink.held_beat[48]$_DFFE_PP_/SE 0.2988 ns (at most 0.32)

The goals stay open on the two throughput rows of ``signoff/pending``
(267 and 269 against 264); the outline goal passes. The project's own
checks, run by the same ``make signoff``, all passed:

============================================== ==========================
Check                                          R5
============================================== ==========================
four-state simulation                          pass, 400 CLK_CORE cycles
scan shift                                     pass, 4 and 8 chains
flat timing, func, SS setup / FF hold          +2.89 ps / +0.70 ps
flat timing, shift, FF hold                    +0.70 ps
flat timing, top into partition CLK_D2, setup  +15.33 ps
CLK_CORE insertion and skew                    578.1 ps, 73.4 ps
CLK_D2 and CLK_D4 insertion                    634.3 ps, 558.3 ps
worst crossing pair, CLK_D2 and CLK_D4         95.8 ps, 37.9 ps
floorplans, both levels                        pass
SLVT share, partition and top                  5.9%, 3.6%
============================================== ==========================

Against R4, the scan-enable slew (74 pins over at FF) and the shift hold
at FF (-12.9 ps) both pass, and the flat shift hold passes at both
corners. The flat hold of +0.70 ps at FF is the partition's own scan hop.

Not checked or left open
------------------------

- The throughput goals, referred to the requirement's owner.
- ``signoff run --release`` was not run on R5.
- The global-route estimate's bias on the long top paths (table above)
  is measured, not fixed. The guard's 150 ps margin was chosen from the
  one path it had to protect (about +60 ps before the damage) and not
  tried at other values.
- The partition's hold margin is +0.7 ps at FF and the worst CLK_D2
  crossing pair is at 95.8 ps of its 100 ps.
