.. ==========================================================================
.. 2026-12-22-handshake.rst : register handshake mend and its layout (R6)
.. ==========================================================================

==============================================================
Run record: register handshake under rst_n and its layout (R6)
==============================================================

Runs
----

Run R6 is ``make signoff NUM_CORES=10`` in a fresh clone, on a copy of R5's
``build/``. Its steps, all in that one build:

1. At c90ecce (the RTL mend) ``make route-hub_port views-hub_port`` found
   every partition stage current by its content stamps, since no partition
   input changed after a368544, so the partition's layout and views are
   R5's. ``make final-hub`` ran the top from synthesis to its final stage.
2. At 822ee7e (the testbench case and the documents) ``make signoff`` ran
   both sign-off runs and the project's own checks. The flat clock report
   failed on CLK_CORE insertion (below).
3. At bb0746c (the ECO's clock insertion round) the top's three ECO stages
   and its finish stage ran again from the routed database, and ``make
   signoff`` ran both sign-off runs and the project's own checks again.

R6 is therefore the result of commit bb0746c on every level.

Register access cut by rst_n
----------------------------

A chip reset that met a register access could end it with OKAY and data 0,
and a pulse of two HCLK cycles could leave the slave one acknowledge
behind. Both came from the CLK_CORE half of the handshake acting on the
reset while the HCLK half learnt of it two HCLK edges later: the reset
cleared the read data of an access whose acknowledge was already crossing,
and an acknowledge given during the reset could outlast the slave's wait
for it.

The mend (c90ecce) acknowledges every request that reaches the CLK_CORE
side by setting the acknowledge toggle to the request's value, with a
response flag that tells a served request from one that the reset cut.
The HCLK side ends a transfer only on its own request's acknowledge, with
ERROR when the flag is low. An acknowledge already given, its flag and its
read data stand through ``rst_n``. The Lutetium-HUB Interface
Specification, section 7.4, now states that a transfer whose access was
served before ``rst_n`` fell may end with OKAY, a read with the data it
read.

test=resets now pulses ``rst_n`` 99 times across register accesses (63645fe).
Run B5 is ``signoff run signoff/hub.toml --only lock,design,bench`` with
that testbench on the RTL of d0ad03c:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Before the mend (B5, 38 checks failed)
   * - OKAY with data 0
     - ``rst_n low for 2 HCLK cycles from 2.60 ns after edge A+0 of a read
       of ID: OKAY with 00000000, expected 4c550001 or ERROR``
   * - One acknowledge behind
     - ``rst_n low for 2 HCLK cycles from 0.45 ns after edge A+0 of a read
       of ID: read of CTRL after it: ended 3 HCLK cycles after its address
       phase, an undisturbed access takes 7``

With the mend the run passes at both levels. Of the 99 pulses, 25 ended
with ERROR and 74 with OKAY (B5: 39 and 60).

Layout
------

The top's synthesis grew from 40,829 to 40,928 cells, and it placed at
59,421 cells (R5 59,288). Its stages followed R5's closely: setup at SS on
the flow's estimates was -35.3 ps after the global-route setup stage (R5
-49.4 ps), the shift hold guard listed 649 and 651 endpoints (1,678 and
1,681 nets) in its two stages, and detailed routing took 16 minutes.

The first sign-off of R6 (run T15, at 822ee7e) passed every check but the
goals, and the flat clock report then failed:

::

    CLOCK CLK_CORE insertion    614.0 ps  limit   600  FAIL  (u_slice[1].u_logic.pl_data_q[13]$_DFF_P_)
    CLOCK CLK_CORE skew          99.0 ps  limit   100  PASS  (_71741_ to u_slice[1].u_logic.pl_data_q[13]$_DFF_P_)

All 270 top registers later than 590 ps hung on 23 leaves, 22 of them
under one branch buffer, ``clkbuf_6_1__f_clk_core_regs``. That buffer drove
22 BUFx8 leaves with 53 ps of slew at SS, and each leaf stage took up to
81 ps where the others take 35 to 45 ps. The ECO's setup stage now swaps
such a branch, its buffer and all its leaves, one flavour faster when every
register below keeps 30 ps of setup (bb0746c). On R6's routed database it
took the 23 buffers from LVT to SLVT:

==================================== ================ ================
Figure                               T15              R6
==================================== ================ ================
CLK_CORE insertion (flat, SS)        614.0 ps         596.0 ps
CLK_CORE skew (flat, SS)             99.0 ps          81.0 ps
top setup at SS                      +0.41 ps         +0.41 ps
top hold at FF, func and shift       +9.9, +10.4 ps   +9.7, +10.4 ps
==================================== ================ ================

After the same swaps in a session of the slow corner alone,
``report_worst_slack -max`` printed -1,085.96 ps, while ``report_checks``
in that session showed every path group met, CLK_CORE at +0.4 ps, and
sign-off read +0.41 ps. The figure was not explained.

Sign-off
--------

Partition (``signoff run signoff/hub_port.toml --record``), on R5's layout::

    SIGNOFF PASS hub_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top (``signoff run signoff/hub.toml --record``, 78 minutes of ``make
signoff`` in all)::

    OPEN  goals        1 of 3 items passed, 0 s
    SIGNOFF OPEN hub (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.00041 ns (at least 0), u_port7/stat_errors[13] to u_regs.local_read_data[13]$_SDFFE_PN0P_/D
    hold/func/FF 0.00968 ns (at least 0), div_sync to u_clocks.div_sync_q$_DFF_P_/D
    hold/shift/FF 0.010373 ns (at least 0), div_sync to u_clocks.div_sync_q$_DFF_P_/D

The goals stay open on the two throughput rows of ``signoff/pending``
(267 and 269 against 264). The project's own checks all passed:

============================================== ========================== ==========================
Check                                          R5                         R6
============================================== ========================== ==========================
four-state simulation                          pass, 400 CLK_CORE cycles  pass, 400 CLK_CORE cycles
scan shift                                     pass, 4 and 8 chains       pass, 4 and 8 chains
flat timing, func, SS setup / FF hold          +2.89 ps / +0.70 ps        +2.61 ps / +0.70 ps
flat timing, shift, FF hold                    +0.70 ps                   +0.70 ps
flat timing, top into partition CLK_D2, setup  +15.33 ps                  +31.15 ps
CLK_CORE insertion and skew                    578.1 ps, 73.4 ps          596.0 ps, 81.0 ps
CLK_D2 and CLK_D4 insertion                    634.3 ps, 558.3 ps         633.0 ps, 557.1 ps
worst crossing pair, CLK_D2 and CLK_D4         95.8 ps, 37.9 ps           75.5 ps, 30.0 ps
floorplans, both levels                        pass                       pass
SLVT share, partition and top                  5.9%, 3.6%                 5.9%, 4.9%
============================================== ========================== ==========================

Not checked or left open
------------------------

- The throughput goals, referred to the requirement's owner.
- ``signoff run --release`` was not run on R6.
- The top's setup margin is +0.4 ps (partition 7's ``stat_errors`` into
  ``u_regs.local_read_data``), CLK_CORE insertion 596.0 ps of its 600 ps,
  and the partition's hold +0.7 ps at FF.
- The clock insertion round judges setup alone. Hold of the swapped
  branch was read only in the stage's two-corner session, where it moved by
  at most 4.5 ps, and by sign-off.
- The tree builder's branch of 22 leaves is not prevented at its source.
- R6's partition is R5's layout; its sign-off ran again on the new
  testbench.
