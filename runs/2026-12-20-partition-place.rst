.. ==========================================================================
.. 2026-12-20-partition-place.rst : partition placement at 1.0 GHz
.. ==========================================================================

==========================================
Run record: partition placement at 1.0 GHz
==========================================

Run
---

``make place-hub_port NUM_CORES=4`` on commit b8b9bae took the partition
through ORFS synthesis and the project's stages (floorplan, scan swap and
four chains, pins, power grid, global placement, placement) in 7 min 13 s,
with CLK_CORE at 1.0 ns. Timing is at SS with scan flops, clock gates, 5%
OCV and uncertainty in, and ideal clocks.

Results
-------

The figures below were read from the stage reports.

======================================= ==================================
Figure                                  Value
======================================= ==================================
synthesis                               24,770 cells, 6,640 flops, SLVT 7.2%
placed cells, taps excluded             24,261 (845 repair buffers, 379 port buffers)
SLVT share after placement              4.0%
utilization of the 7,029 um2 core       59.6%
worst setup, CLK_CORE                   +140.6 ps (``rx_pl_good`` output)
worst setup, CLK_D2                     +243.7 ps (``upstream`` to ``rx_head_weight``)
worst setup, CLK_D4                     +1,314.6 ps
worst hold at FF, before the tree       -45.9 ps, TNS -2,572 ps
scan chains                             4 x 1,659 flops
======================================= ==================================

``signoff run signoff/hub_port.toml --early`` on the placed database gave
SIGNOFF PARTIAL, with lock, taps, exceptions, constrained (19 of 19) and sdc
(24 of 24) passing in both modes. ``make ci-flow`` passed, and failed on a
copy of the SDC naming a port that does not exist::

    [WARNING STA-0366] port 'no_such_port' not found.

``make check-floorplan`` failed on utilization alone. A copy of the database
with one PCS pin moved failed with::

    FAIL pin pcs_rx_data[0] is on the north edge, not the south

Decision
--------

Setup is met with margin at both the CLK_CORE crossings and inside the
link layer, so no RTL long path is left to fix for placement. The planned
outline is too small for 58% after routing: 59.6% before the clock tree
projects to about 74% routed. Design review R12 foresaw this, and the
outline is to be set at RTL freeze from the routed cell area.

Repeat on the fixed RTL
-----------------------

Run P3 repeated the flow in a fresh clone of commit ee83c58, whose RTL
carries the fixes of the second bench run, in 7 min 32 s with six threads.

======================================= ==================================
Figure                                  Value
======================================= ==================================
synthesis                               25,072 cells
placed cells, taps excluded             24,536
SLVT share after placement              4.5%
utilization                             60%
worst setup, CLK_D2                     +72.5 ps
worst setup, CLK_CORE                   +130.2 ps
worst setup, CLK_D4                     +1,334.0 ps
worst hold at FF, before the tree       -33.6 ps
======================================= ==================================

The worst CLK_D2 path now runs from the CLK_D2 reset synchroniser's output
to the transmit FIFO's write pointer, through the reset's fan-out, where P1's
ran from ``upstream`` to ``rx_head_weight``. The cause of the move from
+243.7 ps to +72.5 ps was not traced further.

Not checked
-----------

Shift mode in the flow's own check (OpenSTA leaves registers behind a clock
gate with its test enable held unclocked in shift); the early sign-off run
times both modes.
