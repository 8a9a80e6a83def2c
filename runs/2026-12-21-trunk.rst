.. ==========================================================================
.. 2026-12-21-trunk.rst : clock trunk, port skew and slew (T7, P9, R2)
.. ==========================================================================

==============================================
Run record: clock trunk and port skew (T7, R2)
==============================================

Runs
----

The top's misses of release run R1 were traced on R1's databases. The
fixes were tried on trial T7, the top's stages from the clock tree onward
on R1's partition build, and on trial P9, the partition's stages from the
clock tree onward on R1's placement with 3 threads. Run R2 is ``make
signoff NUM_CORES=12`` in a fresh clone of commit 76c77f9 with an empty
``build/``. Its misses were then fixed by ECO on R2's routed database in
trial T8, and at the tree stage in trial T9.

T7 stopped twice on the new scripts before it reached routing: the tree
stage crashed in the timer on the port-register search, and the design
repair crashed when it followed the trunk's routing in the same session.
Both were fixed before R2 (2956fb7, 76c77f9). T7 was stopped at routing,
with 3 threads, once R2 reached the same stage.

R2's make was stopped by a stray kill while the top's route stage ran.
The route stage's process itself finished and saved its database and
SPEF (log complete, 19 minutes). The rest of ``make signoff`` was then run
by hand in the same build, without repeating the partition's sign-off run,
which had already passed: ``make final-hub`` on the routed views, ``signoff
run signoff/hub.toml --record`` and the project's checks. The top's
sign-off read signoff/pending as commit baec845 leaves it, and the
partition's as 76c77f9 leaves it.

Partition clock trunk
---------------------

R1's worst slew pins were the inputs of the partition clock trunk's half
buffers::

    slew/func/SS  17 pins over; worst clktrunk_half1/A 0.3999 ns (at most 0.32)

The trunk is seven nets that the tree script builds along the partitions'
north edge after clock_tree_synthesis. A global routing of R1's tree
database with the flow's settings wrote guides for the trunk's 339 um root
net over 88 gcells of M2, 58 of M3 and 38 of M4, in a staircase of short
segments. The flow's clock layer range (M5 to M7) does not bind in this
router. The register tree's own nets have the same freedom, and some of
them, such as ``clknet_5_21_0_clk_core_regs``, lie on M2 and M3 alone.
The router's own test of the trunk nets (``isNonLeafClock``) returns true,
so the nets are taken as clock nets and still routed on any layer.

With the trunk routed alone, with M6 and M7 as its only layers, the root
net runs straight on M6 and the rest of the design keeps its guides. On
R1's tree database this moved the estimates at SS as follows.

============================= ========================== ======================
Pin                           R1's routing               trunk alone on M6, M7
============================= ========================== ======================
``clktrunk_half0/A`` slew     309 ps                     128 ps
``clktrunk_half1/A`` slew     255 ps                     128 ps
partition ``clk_core`` pins   326 to 403 ps (ports 0,    268 ps, within 1 ps
                              3 and 7)
============================= ========================== ======================

The flow's global routing is now three stages: ``5_0_grt_nets`` routes
every net, ``5_0_grt_trunk`` routes the trunk again alone and
``5_1_global_route`` repairs slew and capacitance. The trunk has its own
stage because a second full routing in the same session ended in an
assertion (GRT-0226, an unexpected rip-up type), and repair_design crashed
(signal 11) when it followed the trunk's routing in the same session in
T7. The repair session reads every net's guides from the database.

Port register of chain 0
------------------------

Sign-off found the last register of scan chain 0 late against the other
eight CLK_CORE port registers::

    port_skew/func/SS/CLK_CORE  0.089576 ns (at most 0.05), u_slice[0].u_logic.u_ring.async_chip_enable$_SDFF_PN0_/CLK at 0.6107, mean 0.5211

The register sat on ``clknet_leaf_252``, which, with its neighbour
``clknet_leaf_251``, arrives about 90 ps after the other leaves within
25 um (estimate at SS after the tree stage: 702 ps against 602 to 618 ps).
The tree script now collects the CLK_CORE port registers before it takes
the macro clock pins off the net (on R1's placement the search finds the
nine that sign-off lists), and after the tree is built it moves a port
register more than 20 ps from their mean to the register tree net within
60 um whose arrival comes nearest the mean. In T7 the register moved to
``clknet_leaf_80`` and its estimate went from 35.9 ps to 29.9 ps after the
mean. No nearer tap exists, since the leaves around slice 0 arrive 30 to
40 ps after those of the other port registers.

Scan-enable slew at FF
----------------------

The other slew misses were scan-enable pins of the merge at FF, on a net of
61 pins driven by a BUFx24 that repair_design had placed. Read on R1's
databases at FF alone, the global-route estimate of the worst pin was
283 ps and the extraction after routing 350 ps, 24% more. The stage had
repaired with a 20% margin and with both corners loaded. The repair
sessions of one corner (hold at FF, setup at SS, shift hold at FF) now end
with repair_design at a 25% margin, and the global-route stage uses 25% as
well.

Partition utilization
---------------------

R1's partition ended at 58.3% of its core (4,582 um2 of cells) against the
specification's 58%. Of the cell area, 40 um2 were 569 dummy loads that
the tree builder adds to balance its leaves. P9 built the tree without
them, with the same latencies and skews in every domain.

============================= ================ ================
After the tree stage          R1               P9
============================= ================ ================
cell area                     4,550 um2        4,509 um2
hold buffers                  424              419
setup, SS                     +44.6 ps         +43.6 ps
CLK_CORE skew                 37.6 ps          38.7 ps
CLK_D2 skew                   170.2 ps         169.3 ps
============================= ================ ================

Hold buffers
------------

The global-route hold stage at FF put 11,038 buffers into R2 (R1:
12,889), in 27 minutes. The stage starts from -26.5 ps (R1: -79.5 ps)
now that the partitions' clock pins are no longer late, but its 25 ps
margin still covers most of the top's registers. On R2's global-route
database at FF, with the scan enable released as the stage has it, 9,689
endpoints are within 25 ps of a hold miss. Of these, 6,921 are scan inputs
(SI) of the top's own registers, 660 are SRAM write-data pins, 505 are the
partitions' ``pcs_rx_data`` pins and 424 are functional D pins of the top.
The scan hops run straight from one register's output to the next one's SI
across leaves whose arrivals differ by up to about 100 ps, because the
chains are stitched at placement, before the tree exists. Ordering each
chain by leaf after the tree is built would remove most of these buffers.
It was not tried.

Results of R2
-------------

The partition passed every check of its sign-off run. The top failed on
three hold paths and on one register's clock slew, and is open on the
throughput goals::

    FAIL  slack   hold/func/FF: -0.003115 ns, u_regs.stat_clear[2]$_SDFF_PN0_/QN to u_port2/cfg_stat_clear
                  hold/shift/TT: -0.00092 ns, u_regs.irq_level$_SDFF_PN0_/QN to u_ahb.u_irq_sync.stage1$_DFF_PN0_/D
                  hold/shift/FF: -0.004778 ns, the same path; 4 of 19120 endpoints miss
    FAIL  clocks  slew/func/TT: 133.26 ps (at most 60), u_slice[0].u_logic.u_ring.async_chip_enable$_SDFF_PN0_/CLK; 3 of 8328 pins over
    SIGNOFF FAIL hub (not signed off): 26 passed; failed: slack, clocks; open: goals

The table compares the two whole runs. Both top columns are sign-off's
figures except the partition pins' arrival, which is read with the flow's
own extraction after routing at SS.

=================================== ===================== =====================
Item                                R1                    R2
=================================== ===================== =====================
partition verdict                   PASS                  PASS (27 checks)
partition setup, SS                 +53.2 ps              +42.8 ps
partition hold, FF                  +5.0 ps               +5.7 ps
partition cells, utilization        26,842, 58.3%         26,293, 57.9%
partition power                     3.297 mW              3.202 mW
top verdict                         FAIL (25 pass)        FAIL (26 pass)
top setup, SS                       +0.9 ps               +1.5 ps
top hold, FF, func and shift        +9.9 ps, +0.7 ps      -3.1 ps, -4.8 ps
top slew pins, SS and FF            17 and 37             none (worst 0.302
                                                          and 0.308 ns)
top clock pin slew, TT              59.4 ps               133.3 ps (3 pins)
CLK_CORE port skew, SS              89.6 ps               46.1 ps
partition pins after routing        365 to 373 ps         266 to 296 ps
                                    (ports 0, 3, 7)
global-route hold buffers           12,889                11,038
top placed cells                    61,897                59,642
top power                           122.2 mW              121.3 mW
IR drop, VDD                        0.83%                 0.77%
=================================== ===================== =====================

The port skew now passes, with ``u_regs.irq_level`` the farthest register
at 46.1 ps. Every slew pin passes. The clock slew miss is the port
register that the tree script moved: it joined a leaf up to 60 um away
but kept its place, so its clock pin hangs on a long branch. The tree
script now moves such a register beside its new tap (2372eef, trial T9).

The func hold miss runs from a top register through one RVT inverter into
partition 2's CLK_CORE register, and the shift miss from a top register
straight into the HCLK synchroniser. After routing, the trunk no longer
reaches the eight partitions within 1 ps: at SS the western pairs arrive
about 20 ps after the eastern ones (partitions 2 and 3 at 296 ps, 4 to 7
at 266 to 268 ps). The root net's two arms are equal in length (169.3 and
169.4 um of M6) and the buffers sit where the script put them, so the
difference comes from extraction along the western arm, whose input slew
at ``clktrunk_half0`` is 193 ps against 168 ps at ``clktrunk_half1``.
Partition 2's late clock costs the func path its 25 ps global-route
margin. The ECO's hold stage could not slow either path, since their only
cells were already of the slowest flavour. It may now slow the launch
register instead, and a second hold stage reads the shift SDC (26351d6).

The project's own checks on R2, with sign-off's netlists and parasitics,
gave these results.

=================================== ==================================================
Check                               R2
=================================== ==================================================
four-state simulation               PASS
scan shift, 4 and 8 chains          PASS
flat timing                         FAIL: func SS setup -74.0 ps (``u_regs.hub_depth[2]``
                                    to partition 7's CLK_D2 register), func and shift FF
                                    hold -10.6 ps (``u_regs.stat_clear[2]`` into
                                    partition 2), shift SS hold -10.9 ps (partition 4's
                                    scan output into ``u_ahb.ahb_hrdata[0]``)
clock report                        FAIL on 2 of 8 items: CLK_CORE insertion 618.9 ps
                                    (R1: 670.9), CLK_CORE skew 109.0 ps (R1: 159.3);
                                    CLK_D2 insertion 627.3 ps (R1: 717.7), crossings
                                    69.0 and 35.2 ps (R1: 170.6 and 110.2) pass
partition floorplan and utilization PASS, 57.9%
top floorplan                       PASS, widest channel 11.232 um
SLVT share                          PASS, 7.0% (partition) and 2.5% (top)
=================================== ==================================================

The clock report's CLK_CORE skew is now within the top's own register
tree, from ``u_slice[7].u_logic.west_out[50]`` to
``u_slice[2].u_logic.hd_data_q[27]``, and the insertion miss is the same
late register. The tree spreads its leaves over about 100 ps.

Flat timing and the views now disagree. Sign-off on the views reads +1.5 ps
of setup and -3.1 ps of func hold, flat timing -74.0 ps and -10.6 ps. On
the setup path the configuration bit ``hub_depth[2]`` reaches partition 7
through three placement buffers and a hold delay cell inside the
partition (``u_port7/hold1466``, HB4xp67), which flat timing gives 320 ps
at SS. In R1 the partitions' clocks arrived about 80 ps later, which
hid the difference. The cause in the views is not traced.

Trial T8: the ECO on R2's routed database
-----------------------------------------

T8 took R2's build and reran the top from its ECO stages onward with the
scripts of 26351d6 and 8 threads, then ran ``signoff run
signoff/hub.toml`` on it beside T9. The functional hold stage took
``u_regs.stat_clear[2]`` from LVT to RVT (-3.1 ps to +4.8 ps on the flow's
extraction), and the new shift stage took ``u_regs.irq_level``, two
``u_regs.response_data`` registers, two placement buffers and two input
buffers one flavour slower in three rounds (-4.8 ps to +0.9 ps).

    PASS  slack        48 of 48 items passed
    FAIL  clocks       slew/func/TT: 133.26 ps (at most 60), u_slice[0].u_logic.u_ring.async_chip_enable$_SDFF_PN0_/CLK; 3 of 8328 pins over
    SIGNOFF FAIL hub (not signed off): 27 passed; failed: clocks, record; open: goals

Setup stays at +1.5 ps and the worst hold of both modes is now +4.8 ps.
The clock slew miss is R2's, since T8 keeps R2's tree. The record check
failed because T8's checkout held R1's figures in runs/signoff.csv (cell
area 7,603.8 um2 against R1's 7,767.3 um2). R2's figures were committed
afterwards (c7a256c), and R2's own run passed its record.

The two first attempts at the ECO change did not run through: the
functional stage could not slow a path whose only cell was already RVT,
and the shift stage stopped in the timer when a slack query between two
paths freed the round's paths. Both are fixed in 26351d6. A shift-mode
session that had just swapped cells reported -2847 ps of setup, which a
fresh session on the saved database reads as +4436.8 ps, the figure
before the swaps, so the report of the swapping session is not used.

Trial T9: the moved register beside its tap
-------------------------------------------

T9 reruns the top from its tree stage on R2's partition with the scripts
of 2372eef and 6 threads. After routing, read with the flow's extraction
at SS, the moved register's clock pin has 69.2 ps of slew against 145.6 ps
in R2. The leaf it joins also clocks an SRAM and two more registers
(``u_slice[0].u_logic.u_ring.periodic_write_enable`` and
``periodic_chip_enable``), whose pins stay at 98.8 and 95.0 ps (R2: 98.1
and 93.8 ps). They are probably the other two pins over in R2, so the
clock slew check is expected to fail on them in T9 too. Its sign-off run
had not ended when this record was written.

CI
--

CI run C6 on bdc887d failed the floorplan check of the placed partition:
51.5% at global placement, projected to 58.7% routed with the growth of
run P6 (1.14), against 50.9%. The check had passed before only because the
pending list held the partition's utilization row, which R2's routed
57.9% made stale. R2's partition grew by 1.124 from global placement to
routing, without the tree's dummy loads that P6 had, and the projection
now uses that figure. The routed database is held to 58% itself. CI run
C7 on 63597e6 passed in 17 minutes 23 seconds.
