.. ==========================================================================
.. 2026-12-20-top-route.rst : top level to GDS and its sign-off run
.. ==========================================================================

===========================================
Run record: top level routing and sign-off
===========================================

Run
---

Run T4 took the top from synthesis to GDS on the partition views of run P6
(commits f636764 to 39daaca; the RTL of a470012), with 8 threads, and then
ran ``signoff run signoff/hub.toml --record``. Two trial runs on earlier
partition views came before it and were stopped at the clock tree and at
global route; what they showed is below.

Clock tree
----------

The partitions hang on a trunk of three buffers along their north edges,
which reaches every ``clk_core`` pin at 291 ps at SS. Behind it, the
partitions' CLK_D2 registers lag the pin by 320 ps (the divider gate, the
loop through the top and their own tree). Meeting them put the top's
registers at 607 ps in the first trial, over the 600 ps limit, so the
stage now delays the register tree only up to 580 ps::

    partition CLK_D2 registers 320.5 ps after the clk_core pin
    register tree: 4 delay stages, registers 580.1 ps against 580.0 ps

The remaining 30 ps of skew to the partitions' CLK_D2 registers falls on
the ``tx_`` and ``rx_`` buses, which have 500 ps each side.

Repair with one corner at a time
--------------------------------

With both corners loaded, hold repair after the tree inserted 12,790
buffers. Most sat on the ``tx_`` bus and the PCS outputs, whose checks
against the divided clocks took the slow corner's latency up to the
dividers at the fast corner as well, and so looked about 100 ps short.
Repair now runs in sessions of one corner: hold at FF, then setup at SS,
after the tree and again after global route.

============================= ===================== =====================
Figure                        Both corners loaded   One corner a session
============================= ===================== =====================
hold buffers after the tree   12,790                3,754
hold buffers at global route  (stopped)             789
setup after repair, SS        -4.6 ps               +1.9 ps (global route)
hold after repair, FF         -0.4 ps               +4.7 ps (global route)
============================= ===================== =====================

PCS ports
---------

``at_mean_arrival`` skips hardened blocks, so the top had counted its PCS
ports from the ideal CLK_D4 edge while the partitions' PCS registers lag it
by some 500 ps. Each port's PCS pins now count from its partition's
``clk_d4`` pin plus the mean register insertion that the partition's views
report for the corner (197.0 ps at SS, 150.1 ps at TT, 122.5 ps at FF).

Results
-------

Global routing had no overflow (7.4% usage on M2 to M7), and detailed
routing ended with no violation after 30 minutes. The finish stage renamed
seven trunk nets that carried their buffers' names, on which sign-off's
netlist reader had stopped.

The sign-off run's checks, as far as they had reported when this record
was written:

============================== ========= ==============================================================
Check                          Verdict   Figure or first item
============================== ========= ==============================================================
lock, design, size, structure  PASS
bench, coverage, mutants       PASS      12 runs; 98.8% lines, 98.1% branches; 27 of 30, 17 of 20
gatesim, equiv, rtl            PASS
placement, grid, parasitics    PASS
corners, power, macros         PASS      partitions at 3.236 mW each, from their own run
clocks, constrained,           PASS      no unconstrained endpoint
exceptions
sdc                            FAIL      the PCS delays as written, [0.197, 1.697] ns in and
                                         [-0.197, 1.303] ns out at SS; changed since, and the
                                         top's early run then passed this check
crossings                      FAIL      chains of slots 3 and 4 end on HCLK registers that drive
                                         ``scan_out[3]`` and ``scan_out[4]``; listed since, and a run
                                         of this check alone then passed
slack                          FAIL      setup -15.5 ps (6 endpoints); hold -5.7 ps at FF (6);
                                         shift: removal -206 ps at hresetn's synchronisers, hold
                                         -176 ps on 87 AHB-Lite input paths
electrical                     FAIL      31 pins up to 0.347 ns of slew against 0.32 ns
ir                             FAIL      VSS 3.78% against 2%; VDD within
routing                        FAIL      corner spacing on M2 to M6 (4,423), minimum area on M2 to
                                         M6 (36,814) and six end-of-line markers on two nets, in the
                                         routed database
levels                         PASS      the partition's run P7
goals                          OPEN      267 and 387 cycles against 264, as listed
drc                            FAIL      M2.S.6 380, M3.S.6 2,881, V1.M2.EN.2 31,617 markers
lvs                            FAIL      13 M2 wires or vias of the database missing from the GDS
============================== ========= ==============================================================

The top has no shift hold stage yet, unlike the partition, which explains
the shift misses. The functional misses are a few picoseconds beyond what
the repair saw on global-route estimates, and call for an ECO on the
routed database. The routing check finds corner-spacing and minimum-area
violations in the routed database itself, in the classes that the deck
reports in the GDS, although the detailed router ended with none; the
partition, routed by the same stage, shows none. The cause is not found
yet.

The project's scan shift simulation flushed all eight top-level chains,
each through its partition's four chains and the slot's top registers
(7,366 to 9,118 bits).

What was not checked
--------------------

The run ended ``SIGNOFF FAIL hub (not signed off): 20 passed; failed:
crossings, routing, ir, drc, lvs, slack, electrical, sdc; open: goals``,
and wrote the top's rows of ``runs/signoff.csv``. T4 was timed
with the PCS constraints of commit 39daaca, which added the partition
insertion to both bounds; sign-off's constraint check reads them as
written, and commit 5e1eb74 keeps each bound at least as hard instead, so
T4's PCS input hold and output setup were judged less harshly than they
are now.

Flat timing of the whole hierarchy ran on the sign-off runs' netlists and
parasitics. Its first functional session at SS crashed in ``sta`` with a
segmentation fault while reading constraints that name the partitions'
``clk_d4`` pins as reference pins. Flat timing sees the partitions'
registers, so the SDC now counts the PCS ports from their mean arrival
there, and the session gave::

    FLAT func  SS setup                          -49.6 ps  FAIL
    FLAT func  SS hold                             7.4 ps  ok
    FLAT func  SS top to partition D2 setup      -49.6 ps  FAIL
    FLAT func  SS PCS inputs hold                111.8 ps  ok
    FLAT func  SS PCS outputs hold                79.6 ps  ok

The setup miss is on the ``tx_`` bus into the partitions' CLK_D2
registers, which the top's own run, timing the partitions by their views,
read 34 ps better. The shift session at SS gave::

    FLAT shift SS hold                          -361.5 ps  FAIL
    FLAT shift SS partition D2 to top hold      -323.7 ps  FAIL
    FLAT shift SS PCS outputs hold              -194.3 ps  FAIL

which the missing shift repair at the top explains. At FF the functional
session meets setup (+287.6 ps) and misses hold by 5.7 ps on the same
endpoints as the top's own run, with every PCS bound met; shift misses
hold by 249.9 ps.
