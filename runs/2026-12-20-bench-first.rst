.. ==========================================================================
.. 2026-12-20-bench-first.rst : first testbench runs on the whole RTL
.. ==========================================================================

======================================
Run record: first testbench runs
======================================

Run
---

``signoff run signoff/hub.toml --only lock,design,bench`` on commit 988a642
ran the twelve runs of the top-level testbench on the whole RTL in 60 s, of
which the simulations took 29.4 s.

What was seen
-------------

Eleven runs passed. ``test=resets`` failed with this line::

    [939000] CHECK FAILED: first access after hresetn read ID as 00000000 with OKAY

``hresetn`` rose at 930.3 ns, a read of the ID register had its address
phase at 934.3 ns with ``ahb_hreadyout`` high, and its data phase ended at
939.3 ns with an OKAY response and zero data.

Cause and fix
-------------

The AHB-Lite slave's registers were reset through a reset synchroniser,
which held them in reset for two HCLK cycles after ``hresetn`` rose. The
transfer's address phase fell in that window, so it was dropped while the
slave still answered OKAY. AHB-Lite releases HRESETn on an HCLK edge, so the
slave now takes ``hresetn`` directly as a synchronous reset (commit
3d80544). The CLK_CORE half of the register handshake keeps its own reset
synchroniser.

============== ======== ========
Runs           Before   After
============== ======== ========
passed         11       12
failed         1        0
============== ======== ========

Figures
-------

The workload run printed ``FIGURE up_dp1024_cycles 267`` and ``FIGURE
down_dp1024_cycles 387`` against the limit of 264, and ``test=short``
printed ``FIGURE short_dp8_cycles 14``. The link format takes 265 quads for a
1,024-byte data packet, and the two extra cycles upstream are the link
commands for the downstream flow sent between packets. Downstream, port 0's
credits wait for the upstream packet in progress to end, and only two
maximum-size credits per class fit in a ring, so the partner is idle for
about 240 cycles in every pair of packets. Both misses stand in the pending
list.
