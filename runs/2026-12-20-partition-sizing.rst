.. ==========================================================================
.. 2026-12-20-partition-sizing.rst : first partition synthesis and sizing
.. ==========================================================================

====================================================
Run record: first partition synthesis and its sizing
====================================================

Runs
----

Both runs synthesized ``hub_port`` with ``DESCRIPTORS`` = 8, flattened, with
Yosys (slang front end) and ABC on the ASAP7 libraries. The first run was on
the partition's first complete RTL (commit 96e6290). The second was on commit
894a40a.

What was seen
-------------

The first synthesis gave 33,355 cells against a plan of about 25,000. The
transmit FIFO alone came to 10,243 cells and each descriptor queue to 4,436.
Every storage bit was a flop behind a two-input hold multiplexer, and the
write-enable decode fanned out to every bit of a row. The worst unplaced
CLK_D2 path was 2.03 ns, from the retry store's next sequence number through
the commit choice into the retry slots.

Cause and fix
-------------

Each FIFO row, retry slot, descriptor entry and transmit queue entry is now
written through its own clock gate (``hub_clock_gate``, 104 in all), which
removes the per-bit multiplexers. No storage that the specification requires
was removed. The resend choice was registered and the credit unit's
three-operand reserved-word update was split by a pre-sum stage.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
cells, flattened             33,355       18,755
area (um2)                   4,467        3,430
worst CLK_D2 path, unplaced  2.03 ns      1.52 ns
transmit FIFO cells          10,243       5,761
async queue cells            4,436        1,632
============================ ============ ============

The flow's own synthesis (ORFS, commit b8b9bae, LVT, RVT and SLVT, don't-use
list applied) then gave 24,770 cells, and placement 24,261 cells without
taps.

Sizing decision
---------------

``DESCRIPTORS`` stays at the planned 8. Each step of one entry per class
adds about 420 placed cells, so 8 gives 24,261 placed cells per partition
(3% under 25,000) and 10 would give about 25,100. The total is 8 partitions
plus the top's own logic, which came to 30,672 cells at synthesis against a
plan of 17,000, so 8 gives about 228,000 cells in all against 217,000, and
every larger value moves the total further away. Eight is therefore the
value nearest to both targets together. The top's excess is the main cause
of the total's miss.

Not checked
-----------

The storage clock gates add about 104 gated branches to the CLK_D2 tree.
Their effect on insertion delay and skew is measured at the clock tree
stage, not here.
