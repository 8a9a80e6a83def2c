.. ==========================================================================
.. 2026-12-20-release.rst : run F1's misses, trial T6 and release run R1
.. ==========================================================================

======================================
Run record: release 1.0 (runs T6, R1)
======================================

Runs
----

The misses of run F1 were traced on F1's own databases and fixed at their
causes. The top's fixes were tried on trial T6, the top's stages of commit
c8c5e14 on F1's partition views with 10 threads. They were then carried,
with the partition's fix, into release run R1, ``make signoff
NUM_CORES=12`` in a fresh clone of commit a0d9e8f with an empty
``build/``.

Scan hop from the partitions into HCLK
--------------------------------------

F1's only setup miss was a scan hop::

    setup/func/SS  -0.009043 ns, u_port3/scan_out[3] to u_ahb.request_toggle$_SDFFE_PN0P_/SI

The chains of slots 3 and 4 leave the partition's last chain, which CLK_D4
clocks, and enter the AHB-Lite slave's HCLK flops. The SDC bounded only
CLK_CORE against HCLK, so the hop was timed as a synchronous transfer from
the CLK_D4 edge at 4 ns to the HCLK edge at 5 ns, less 150 ps of HCLK
uncertainty. HCLK is asynchronous to all three core clocks, and the hop is
a scan path used only in shift, where one clock times it. The SDC now gives
CLK_D4 to HCLK the crossing's 1,000 ps bound and hold exclusion (two new
rows of the exception table).

Hold on direct scan hops
------------------------

F1 missed hold by up to 4.9 ps in func and 5.7 ps in shift at FF, on scan
hops straight from QN to SI and on the AHB-Lite read-data hops, which the
global-route stages had left at 15 ps (func) and 8 ps (shift). Routing and
the setup repair after them took up to 20 ps, and the Vt ECO found no cell
to slow on a hop without logic. The margins are now 25 ps and 20 ps. T6's
functional hold stage then inserted 10,777 buffers (F1: 3,898) and took 24
minutes instead of 4, for 0.6% more cell area.

Slew
----

F1's ten slew misses at SS (up to 0.3244 ns against 0.32 ns) were all pins
of one net of 72 loads driven by a placement buffer, which extraction read
12% slower than the global-route estimate that repair_design judged with a
10% margin. The margin is now 20%, and the stage repaired 80 violations
instead of 37.

Clock pin slew
--------------

The clocks check failed at TT on one pin (90.3 ps against 60 ps). Sink
clustering had put ``u_slice[5].u_logic.u_sink.held_beat[56]`` on a leaf
buffer 79 um away, where most registers sit within 10 um of theirs. The
clock tree stage now moves every register more than 40 um from its leaf
buffer to the nearest leaf of the same tree::

    stray sink u_slice\[5\].u_logic.u_sink.held_beat\[56\]$_DFFE_PP_: 77.9 um from
      clknet_leaf_495_clk_core_regs, now 3.4 um from clknet_leaf_494_clk_core_regs
    stray sinks moved: 9

Flat timing in shift
--------------------

The project's flat timing read -377.3 ps (SS) and -264.7 ps (FF) of shift
hold, mostly inside the partitions. The script held the divider gates'
test enables, and OpenSTA passes no edge through a clock gate held that way,
so the top's CLK_D2 and CLK_D4 definitions at the partitions' clock outputs
had no source latency and launched about 400 ps early. With every clock gate
passed, the same netlists and parasitics of F1 read -0.0 ps at SS and
-5.7 ps at FF, the top's read-data hop that sign-off also reported. The
verdict is now judged on the unrounded slack.

Partition registers against the RTL
-----------------------------------

The rtl check of F1 failed on 2,797 of 6,697 registers, starting at
``u_credit.held[0]``, with ``u_credit.held[1]`` only in the RTL. Synthesis
had merged each array of ``hub_credit`` whose elements were all written in
one loop of one process into a single register named after element 0
(``held[0][0..5]``, and likewise ``held_drop``, ``reserved`` and
``ring_change``). Each element now has a process of its own, with the same
logic, and the netlist keeps the RTL's element names. An equivalence proof
of the old and new unit passed, the bench's cycle figures are unchanged, and
R1's rtl check passed every register.

Trial T6
--------

T6 ran the top's stages of c8c5e14 from synthesis to GDS on F1's partition
views, and ``signoff run signoff/hub.toml --only slack,electrical,clocks``
on the result. Its pending rows were still F1's.

The misses of F1 and what T6 left of them are listed below (sign-off's
figures, 5% OCV).

============================== ============================= =============================
Item                           F1                            T6
============================== ============================= =============================
setup, func, SS                -9.0 ps (CLK_D4 to HCLK hop)  +3.5 ps
hold, func, FF                 -4.9 ps on 5 endpoints        +2.2 ps
hold, shift, FF                -5.7 ps on 9 endpoints        passes
removal, shift, TT and FF      +18.4 ps                      -4.0 ps and -5.7 ps, ``rst_n``
slew, SS                       10 pins, 0.3244 ns            1 pin, 0.327 ns
slew, FF                       0.3198 ns (passes)            9 scan-enable pins, 0.3246 ns
clock slew, TT                 90.3 ps at one pin            76.2 ps at two pins
============================== ============================= =============================

The new removal miss runs from ``rst_n`` to the CLK_CORE reset
synchroniser, whose clock arrives 41 ps after the register that the shift
constraints take as the mean CLK_CORE arrival. The shift hold stage had
repaired it to its margin on global-route estimates at FF. The two clock
pins at 76.2 ps share a leaf with slice 0's async SRAM, whose clock pin
lies 63 um west of the leaf buffer. The scan-enable pins at FF belong to
nets that took hold buffers after repair_design.

Release run R1
--------------

R1 began at 23:06 UTC beside trial T6 and CI run C4, with 12 threads for
the flow stages, and ``make signoff`` ended at 03:33 UTC with the project's
own checks. The build is commit a0d9e8f
throughout. signoff/pending was brought up to date twice while the top was
being built, and nothing else changed:

- The partition's first sign-off run, at a0d9e8f, passed every check and
  failed only on the stale row of its rtl check (``nothing fails under the
  pending row hub_port:rtl:registers``). The row was dropped (9e6cdba) and
  the partition's run repeated on the same build.
- The top's rows were set from trial T6 (b18b16a, cee2665) before the top's
  sign-off run read them.

The partition's figures are listed below.

==================================== ===================== =====================
Item                                 F1                    R1
==================================== ===================== =====================
sign-off verdict                     OPEN (rtl listed)     PASS, and PASS with
                                                           ``--release``
setup, SS                            +58.3 ps              +53.2 ps
hold, worst corner                   +4.6 ps (FF)          +5.0 ps (FF)
placed cells                         26,847                26,842
cell area, core, utilization         4,550 um2, 58.4%      4,546.9 um2, 58.3%
power, sustained workload            3.303 mW              3.297 mW
IR drop                              0.14%                 0.14%
mutants, all and control             27 of 30, 19 of 20    27 of 30, 19 of 20
line and branch coverage             97.8%, 96.6%          97.8%, 96.6%
CLK_D4 insertion for the top's SDC   194.8, 148.0, 120.5   171.4, 130.9, 107.2
(SS, TT, FF)
==================================== ===================== =====================

The top's sign-off run failed on two stale pending rows and on two
unlisted items, and was open on the listed slew pins and the throughput
goals::

    FAIL  slack        48 of 49 items passed
            fail pending/removal/shift/*: nothing fails under the pending row hub:slack:removal/shift/*: remove the row
    FAIL  clocks       10 of 14 items passed
            fail port_skew/func/SS/CLK_CORE: 0.089576 ns (at most 0.05), u_slice[0].u_logic.u_ring.async_chip_enable$_SDFF_PN0_/CLK at 0.6107, mean 0.5211
            fail pending/slew/*: nothing fails under the pending row hub:clocks:slew/*: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 17 pins over; worst clktrunk_half1/A 0.3999 ns (at most 0.32)
    SIGNOFF FAIL hub (not signed off): 25 passed; failed: slack, clocks; open: electrical, goals

The top's figures are listed below.

==================================== ===================== =====================
Item                                 F1                    R1
==================================== ===================== =====================
sign-off verdict                     FAIL                  FAIL, and FAIL with
                                                           ``--release``
setup, func, SS                      -9.0 ps               +0.9 ps
hold, func, FF                       -4.9 ps               +9.9 ps
hold, shift, FF                      -5.7 ps               +0.7 ps
removal, shift, FF                   +18.4 ps              +9.8 ps
slew                                 10 pins at SS,        17 pins at SS,
                                     0.3244 ns             0.3999 ns; 37 at FF
clock slew, TT                       90.3 ps               59.4 ps
port skew, CLK_CORE                  30.4 ps               89.6 ps
routing, DRC, LVS                    pass (stale rows)     pass
IR drop, VDD and VSS                 0.62%, 0.65%          0.83%, 0.63%
placed cells of the top              53,680                61,897
power with macros                    122.1 mW              122.2 mW
mutants, all and control             27 of 30, 17 of 20    27 of 30, 17 of 20
==================================== ===================== =====================

The worst slew pins are the inputs of the trunk's half buffers, on the root
net of the partitions' clock trunk. That net was routed 467 um long in F1,
against 339 um between its pins, with 123 um on M4 and 19 um on M2 and M3,
although global routing keeps clock nets on M5 to M7. The register tree's
nets keep to M5 and M6. The trunk nets are created by the tree script after
clock_tree_synthesis. A global routing of R1's database before the route
stage, with the flow's layer settings, wrote guides for the trunk's root
net over 185 um of M2, 90 um of M3 and 87 um of M4, and for the register
tree's first net (``clknet_0_clk_core_regs``) over 72 um of M6 and only pin
access below M5. Global routing therefore takes the trunk nets as signal
nets, although their signal type is CLOCK. The
same detours put the western half of the trunk about 40 ps behind the
eastern half, which is the cause of the CLK_D2 skew of the clock report.
The scan-enable pins of the merge at FF are on nets that took hold buffers
after repair_design, which the larger hold margin made more frequent.

The port register of chain 0 (``u_slice[0].u_logic.u_ring.async_chip_enable``)
sits on a leaf of three registers and a dummy load whose clock arrives
90 ps after the mean of the nine port registers. It was not among the
twelve registers that the stray-sink step moved in R1. The cause in the
tree is not traced further.

The project's own checks ran on R1's databases and sign-off's netlists and
parasitics, with these results.

======================================= ============================================================
Check                                   R1
======================================= ============================================================
four-state simulation                   pass
scan shift                              pass, 4 partition chains and 8 top chains flushed
flat timing, func and shift, SS and FF  pass, worst setup +2.1 ps (func, SS), hold +0.7 ps (shift, FF)
clock report across the hierarchy       fail: CLK_CORE insertion 670.9 ps and skew 159.3 ps, CLK_D2
                                        insertion 717.7 ps, crossing skews 170.6 ps (CLK_D2) and
                                        110.2 ps (CLK_D4); CLK_D2 skew 74.9 ps and CLK_D4 pass
partition floorplan                     open: utilization 58.3% against 58%, the rest passes
top floorplan                           pass
SLVT share                              pass, 8.1% (partition) and 2.7% (top)
======================================= ============================================================

Against F1 the partitions' registers arrive 40 to 70 ps later and the skew
between partitions fell (CLK_D2 from 112.9 to 74.9 ps), which fits the
trunk's half buffers being driven with 0.38 to 0.40 ns of slew. The clock
report's misses are therefore listed with the trunk's routing as their
cause.

The release bars gave SIGNOFF PASS on the partition (28 checks, its
figures within 2% of the recorded ones) and SIGNOFF FAIL on the top (26
checks pass; slack and clocks fail on the stale rows and the port skew,
electrical on the slew pins, goals on the throughput). ``make handoff``
built both levels' views from R1's databases in 9 minutes. CI run C4
(``.ci/run`` with an empty ``HOME``) passed on a0d9e8f in 34 min 16 s,
beside R1.

After R1, the top's sign-off run was repeated on R1's build with the
pending list of 5776cdf, which drops the two stale rows and lists the port
skew (run R1b, ``--out build/signoff/hub.r1b``)::

    SIGNOFF OPEN hub (not signed off): 27 passed; open: clocks, electrical, goals

Its figures line equals R1's, and the top is open only on its listed
misses.

No attempt was made yet on the trunk's routing (pre-routing it on M6 and
M7, or making global routing take it as a clock net), which is the next
step for the slew pins and the clock report.
