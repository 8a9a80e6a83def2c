.. ==========================================================================
.. 2026-12-20-bench-fixes.rst : stronger testbench and three RTL fixes
.. ==========================================================================

===============================================
Run record: stronger testbench and three fixes
===============================================

Runs
----

The testbench gained the six cases of the link models, wrong sequence
numbers, replica and length faults, counter saturation, more hub depths,
pipelined and halfword AHB transfers and an exact model of the weighted-sum
order (commit 673e465). ``signoff run signoff/hub.toml --only
lock,design,bench`` then failed three runs, and after the fixes of commit
ee83c58 passed all twelve.

What was seen
-------------

================ ======================================================================================
Run              Failing check
================ ======================================================================================
test=errors      port 6 sent a fifth type 1 header while five type 1 and four type 2 awaited LGOOD
test=weights     ports of weight 8 and 4 left as 1,2,1,2,1,2,1,2,1,2,1,1,1, not 1,2,1,2,1,2,1,2,1,1,1,1,2
test=mailbox     a TP for the hub was discarded, DISCARDS read 1 and the mailbox stayed empty
================ ======================================================================================

Causes and fixes
----------------

The transmitter's eight retry slots were shared between the classes. Each
slot now carries its class, and a class may hold four. The slice hid a
port's head for the whole packet, so at the merge's decision in the last
beats the port just served looked idle and the service counts were cleared
early. The head is now hidden only while the header is read out, and the
merge drops a decision made while a head was stale. The 64-byte mailbox
limit read DW1 bits 31:16 of every packet and now applies to data packets
only. With the new merge timing, a port reset cut a TP between its header
beats, so a header-only packet cut before its header has left is now
dropped.

================================= ============== ==============
Figure                            673e465        ee83c58
================================= ============== ==============
runs passing                      9 of 12        12 of 12
mutants, all modules              \-             27 of 30
mutants, control logic            \-             17 of 20
up_dp1024_cycles                  267            267
down_dp1024_cycles                387            387
short_dp8_cycles                  14             16
================================= ============== ==============

Coverage, measured on 673e465 with the four failing checks switched off,
was 98.7% of lines and 97.9% of branches.

Survivors
---------

Three survivors of the general draw and three of the control draw remain,
each a change that no port-level test reaches: an early ``rx_pl_first`` on a
128-quad payload, which the ring treats as the real one; the clear cycle of
the divider's skip flag; a ring write-data bit that is right on the one SRAM
edge that captures it; the source's grant timeout, in two slices, which
fires only if a granted partition never answers; and the transmitter's
discard flag, set only when a payload runs dry mid-packet.

Cost
----

Back-to-back short packets are now granted every 11 CLK_D2 cycles, so
8-byte data packets take 16 cycles instead of 14, and back-to-back TPs to
port 0 leave about six idle quads each.
