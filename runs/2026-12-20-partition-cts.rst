.. ==========================================================================
.. 2026-12-20-partition-cts.rst : partition clock tree and first global route
.. ==========================================================================

===========================================================
Run record: partition clock tree and its first global route
===========================================================

Run
---

``flow/hub_port/cts.tcl`` (commit 00d5e91) built the partition's trees on
the placed database of run P1, then ``flow/hub_port/global_route.tcl`` was
started on it. Parasitics are placement estimates.

What was seen
-------------

The stock tree put the CLK_CORE registers at 95 ps and the CLK_D2 registers
at up to 422 ps, so the project's clock report failed::

    CLK_D2    crossing       308.2     308.2     100.0  FAIL  (50 pairs, worst stat_link_up$_SDFF_PP0_ to u_rx_gearbox.link_active$_SDFF_PP0_)

The stage now removes the two buffer levels ahead of the divider gates,
delays the CLK_D4 root by four buffers and the CLK_CORE register branch by
seven, measured against the CLK_D2 register mean. With the top's 270 ps
added, the report reads:

========= ================= ========== ====== =========
Clock     Inside partition  With top   Limit  Skew
========= ================= ========== ====== =========
CLK_CORE  293.3 ps          563.3 ps   600 ps 1.2 ps
CLK_D2    379.8 ps          649.8 ps   710 ps 53.7 ps
CLK_D4    357.5 ps          627.5 ps   710 ps 28.1 ps
========= ================= ========== ====== =========

The worst crossing pair is 67.3 ps apart.

======================== ============= ==============
Figure                   Placement P1  Clock tree P2
======================== ============= ==============
setup, SS                +140.6 ps     +47.2 ps
hold, FF                 -45.9 ps      -4.8 ps
cells                    24,261        27,420
utilization              59.6%         65%
hold buffers             \-            1,857
======================== ============= ==============

Global routing of the tree database had no overflow on its first pass. The
stage then repaired hold on global-route parasitics and added 2,241 more
buffers, which legalization pushed into the transmit FIFO corner next to the
``tx_`` pins, and the reroute overflowed by 1,471. A trial with a 5 ps hold
margin at the tree needed 4,267 hold buffers and overflowed the same way.

Diagnosis
---------

Most hold buffers sit on scan paths. The chains are stitched by location
and jump between the gated branches of the storage rows, and at FF a scan
hop tolerates only about 15 ps of skew. The global placement density of
0.82 packs the FIFO corner, and the outline is at 65% after the tree.

Next
----

Stitch each chain along a clock gate's branch, lower the placement density
in the FIFO corner, drop the second hold repair at global route, and set the
outline from the routed area.
