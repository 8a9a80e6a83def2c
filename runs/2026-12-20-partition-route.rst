.. ==========================================================================
.. 2026-12-20-partition-route.rst : partition to GDS and its sign-off runs
.. ==========================================================================

======================================================
Run record: partition routing, views and sign-off runs
======================================================

Runs
----

Three passes took the partition from synthesis to GDS and its timing views,
each followed by a whole ``signoff run signoff/hub_port.toml``. All use 8
threads. Slacks are sign-off's, on its own extraction, at SS for setup and
at the worst corner for hold.

P4 (commit 7b61346) was the first pass on the larger outline of 1,360 sites
by 414 rows, with scan chains stitched tree by tree and gate branch by gate
branch. P5 (b5c8ada) added a hold repair in shift, buffers for far clock
sinks and repair of the ``scan_mode`` net. P6 (0c281f5, with the hold
margins of the commit after it) moved far registers beside their leaf
instead, repaired shift hold after global route, and left a slew margin.

What was seen
-------------

Stitching by clock branch cut the hold repair at the clock tree from 1,857
buffers (run P2) to 401, and global routing had no overflow at 26% usage.
Detailed routing of P4 ended with no violation in 25 minutes.

P4's sign-off run failed four checks::

    fail slew/func/SS: 146 pins over; worst u_tx.u_commands.g_entry[1].u_gate.u_icg/SE 0.6662 ns (at most 0.32)
    fail hold/shift/SS: -0.019691 ns (at least 0), scan_in[0] to stat_gen2$_SDFF_PP0_/SI
    fail removal/shift/FF: -0.028518 ns (at least 0), rst_n to u_clocks.u_reset_d4.rst_out_n$_DFF_PN0_/RESETN
    fail slew/func/TT: 79.02 ps (at most 60), u_clocks.u_reset_d4.rst_out_n$_DFF_PN0_/CLK

and the mutants (24 of 30). The clock gates' SE pins hang on the
``scan_mode`` net, which every repair skipped because case analysis holds
it. Shift timing was never repaired, and it counts ``scan_in`` and
``rst_n`` from the mean CLK_CORE arrival with no minimum delay. The CLK_D4
reset synchroniser sits by ``rst_n`` on the north edge while the tree clocked
it from a leaf among the PCS registers 90 um away.

P5 fixed all three, but its buffers for far sinks went on gate-branch nets
and delayed whole branches: the project's clock report read 103 ps of
CLK_D2 skew, and 514 shift hold buffers put utilization at 59%. Its sign-off
run failed only slew on 41 pins (0.34 ns against 0.32) and one shift hold
path from ``rst_n``, which the functional repair at global route had
rebuffered after the shift repair.

P6 moves far registers beside their leaf, repairs shift hold on
global-route parasitics after the functional repair, keeps 10% slew margin
in ``repair_design``, and holds 8 ps of hold margin. A 15 ps margin at
global route had put 3,134 endpoints under repair.

============================= ============ ============ ============
Figure                        P4           P5           P6
============================= ============ ============ ============
setup, SS                     +57.9 ps     +30.1 ps     +51.6 ps
hold, worst corner            -28.5 ps     -10.4 ps     +2.9 ps
clock slew, TT                79.0 ps      45.2 ps      47.7 ps
placed cells                  26,461       29,321       26,693
cell area                     4,483 um2    4,783 um2    4,514 um2
utilization                   55.3%        59.0%        55.7%
power, SS workload            3.18 mW      3.26 mW      3.24 mW
IR drop                       0.14%        0.15%        0.16%
DRC (judged rules)            0            0            0
sign-off verdict              FAIL         FAIL         PASS
============================= ============ ============ ============

P6 repaired 174 endpoints at global route and 11 in shift, against 524 in
P5's shift stage. Its sign-off run, with ``--record``, ended::

    SIGNOFF PASS hub_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

and wrote the partition's rows of ``runs/signoff.csv``. The mutant check
caught 27 of 30 (90%) and 19 of 20 in control logic, with the three cases
added to test=errors; the four survivors are argued in the commit that
added them. Coverage was 97.7% of lines and 96.5% of branches, and the
deck found no violation in the judged rules (14,094 markers in the 11
rules that stock blocks break too).

The project's own checks on P6's final database all pass: the floorplan
and scan check (55.7%, four chains of 1,661 flops, pins on their edges and
tracks), the scan shift simulation of the four chains, and the clock
report::

    CLK_CORE  insertion      285.6     555.6     600.0  PASS
    CLK_D2    insertion      382.6     652.6     710.0  PASS
    CLK_D2    skew            59.3      59.3     100.0  PASS
    CLK_D4    insertion      326.6     596.6     710.0  PASS
    CLK_D2    crossing        69.0      69.0     100.0  PASS

The totals add the plan's 270 ps for the top. The top's trunk reaches the
partitions' ``clk_core`` pins at about 291 ps, which puts the CLK_D2
registers at 674 ps.

The views, one corner per session, give these arcs (R11)::

    arcs from clk_core: cfg_ clk_d2_out clk_d4_out {clk_phase[0]} {clk_phase[1]} div_ rst_ scan_ stat_
    arcs from clk_d4: pcs_ scan_
    arcs from clk_d2: cfg_ rx_ scan_ tx_ upstream

and the mean CLK_D4 register insertion behind ``clk_d4`` is 197.0 ps at SS,
150.1 ps at TT and 122.5 ps at FF, which the top's PCS constraints take.

P6's sign-off run started while the testbench held uncommitted cases that
later landed in commit a470012 with the ring fix. Run P7 is the same
layout and views signed off again, with ``--record``, on commit 5e9fd53,
after the ring fix at the top and with the committed testbench. Its verdict
and figures equal P6's::

    SIGNOFF PASS hub_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

What was not checked
--------------------

The deck ran on 36 of the die's 96 windows, as sign-off does by default.
The LVS check traced the GDS's metal and vias to the cells' pins, since
ASAP7 has no LVS deck, and extracted no device.
