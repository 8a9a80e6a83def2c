.. ==========================================================================
.. 2026-12-20-top-place.rst : top level placement, clock tree and global route
.. ==========================================================================

==============================================================
Run record: top level placement, clock tree and global route
==============================================================

Runs
----

The top's stages ran on the RTL of commit 3d80544 with the partitions as
macros, each from a first abstract of the placed partition (run P1) written
by ``flow/hub/abstract.tcl``, one corner per session. Run T1 stopped after
placement, and run T2 went on through the clock tree and global routing.
Timing is at SS unless marked, with the partitions timed by that abstract,
so every figure here is an estimate.

Results
-------

The figures below were read from the stage logs.

===================== ========== ======================================================================================
Stage                 Run time   Results
===================== ========== ======================================================================================
synthesis             2 min 37 s 40,405 cells, 8,252 flops
floorplan to scan     20 to 41 s 24 macros legal, grid connected, channels 10.368, 11.232 and 8.640 um (south)
global placement      216 s      eight chains of 697 to 1,688 top flops after each partition's chains
placement (T1)        99 s       setup WNS +47.6 ps, TNS 0, hold -37.1 ps before repair, 39,975 cells, SLVT 3.7%
clock tree (T2)       197 s      top registers 463 ps mean, 557 ps latest; SRAM clocks 398 to 506 ps; partition pins 284 ps
repair after the tree 228 s      5,417 hold buffers, setup WNS -0.19 ps, hold WNS -71 ps
global route (T2)     1,076 s    overflow 0 on every layer, 539,771 um of wire, setup WNS -0.96 ps, hold WNS -139.9 ps
===================== ========== ======================================================================================

Core utilization, macros included, is 59.5% after placement. The eight
partitions' clock pins lie within 1 ps of each other on the trunk.

Findings
--------

The partition's Liberty view from ``write_timing_model`` relates
``clk_d2_out`` and ``clk_d4_out`` to themselves and has no arc from
``clk_core`` (design review R11), so the top's generated clocks lost their
master (STA-1062). The abstract script adds a combinational arc with the
clock's arrival at the output, 112 ps at SS and 61.5 ps at FF.

In that first abstract the partition's divided-clock registers lag its
``clk_core`` pin by 378 ps against 90 ps for its CLK_CORE registers, so no
single tap at the top suits both. Hold on the ``tx_`` bus missed by 256 ps
at FF on 688 endpoints, and the flow leaves it unrepaired instead of adding
about 10,000 buffers. The partition's own tree (run P2) narrows that gap to
87 ps and is the fix.

The top has no register of its own on CLK_D4, so ``at_mean_arrival`` gives
the PCS ports no reference pin, and the 552 PCS inputs miss hold by up to
279 ps against the ideal edge. ``scan_in[k]`` misses hold by 70 to 140 ps in
functional mode into the partition's first chain flop on CLK_D2. Both are
left unrepaired and open.

The longest RTL paths after global route are the merge's service-count
search and increment (+6.2 ps) and the register read multiplexer (+17 ps).

Repeat on the fixed RTL
-----------------------

Run T3 repeated synthesis and placement in a fresh clone of commit 2a36682,
with the RTL of commit ee83c58 and an abstract of the partition's run P3.
After placement, setup at SS has a worst slack of +38.1 ps and no negative
total, hold before repair -36.4 ps, with 39,918 standard cells, 59.5% core
utilization with the macros, an SLVT share of 3.0%, and channels of 10.368
and 11.232 um between partitions and 8.640 um along the south edge. The
worst partition-to-slice crossing has +632 ps.

Not run
-------

Detailed routing was started on that global route, whose RTL and SDC
predate commits ee83c58 and 5d023c7, and stopped before it finished: its
first pass left 15,660 markers, and its second pass had 8,458 at 40%. No
GDS, DRC or sign-off figure exists for the top.
