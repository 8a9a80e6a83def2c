.. ==========================================================================
.. 2026-12-22-tables.rst : slew tables, register tree aim, shift hold (R4)
.. ==========================================================================

=====================================================================
Run record: slew tables, register tree aim, shift hold (T12, R4, T13)
=====================================================================

Runs
----

Run R4 is ``make signoff NUM_CORES=10`` in a fresh clone with an empty
``build/``, started at commit 38de918. Its steps:

1. The partition from synthesis to its routed views and its sign-off run,
   at 38de918. No partition input changed after that commit.
2. While the partition routed, the checkout moved to 2cb9f68 and then to
   644fc72 (``flow/hub/shift_hold.tcl`` and ``flow/hub/cts.tcl``), before
   the top's first stage.
3. The top's stages ran at 644fc72 up to routing. The slow corner's shift
   hold stage showed a fault of stage order (below), so routing was
   stopped, the checkout moved to 882649c (``flow/hub/shift_hold.tcl``
   alone), and the top was rerun from its shift hold stages, the earlier
   stages staying current by their content stamps.
4. The rest of ``make signoff``'s recipe was run by hand in the same
   order: ``make final-hub`` on the routed views, ``signoff run
   signoff/hub.toml --record``, and ``make -k xcheck scan-sim flat-timing
   clock-report check-floorplan check-floorplan-hub check-vt``. The
   partition's sign-off run was not repeated, since its inputs had not
   changed.

R4 is therefore the result of commit 882649c on every level, made in one
build, but not in one uninterrupted ``make signoff``.

Trial T12 ran the top's stages on R3's partition build with the new views,
with 4 threads, to try the register tree's aim and the shift hold stage,
and was stopped at global route. Trial T13 runs the top from its tree
stage's hold repair onward on R4's build with the scripts of f594d5b, with
8 threads, to try the slew and shift hold fixes that R4 called for.

Partition views: setup checks as tables of the input's slew
-----------------------------------------------------------

R3's views took every setup check at 100 ps of input slew, and sign-off
read -13.4 ps on ``u_regs.hub_depth[0]`` into partition 7, a pin that the
top drove with 16.5 ps, where flat timing read +24.1 ps. Each setup check
is now a table of the data input's slew, with points at 15 ps and 100 ps,
each from a session of its own; the hold checks stay single values at
15 ps. On R4's partition (slow view, ``cfg_hub_depth[1]``, rise and fall)::

    rise_constraint(view_input_slew) {
      index_1("15.0, 100.0");
      values("131.16897, 164.51908");
    fall_constraint(view_input_slew) {
      index_1("15.0, 100.0");
      values("177.19792, 207.02035");

R3's scalars were the second points, 164.5 and 207.0 ps. 326 setup tables
were written in each view, and 176 data inputs carry max_transition 100 ps.

Register tree aim
-----------------

The top's register tree starts with BUFx4 delay stages at its root. R3's
four LVT stages put the registers' mean at 580.8 ps (tree stage estimate,
SS) and the clock report's latest CLK_CORE register at 605.5 ps against
600 ps. Whole stages are too coarse:

=========================== ============================== ===============
Tree stage                  Delay stages                   Registers' mean
=========================== ============================== ===============
R3                          4 LVT                          580.1 ps
T12 (aim 565 ps)            3 LVT                          553.8 ps
T12 (aim 570 ps)            5 SLVT                         577.7 ps
T12, R4 (aim 568 ps)        4, then 2 of them to SLVT      567.5 ps
=========================== ============================== ===============

Three LVT stages would have added 27 ps to R3's 66.9 ps of skew at the
CLK_D2 crossing pairs and taken 27 ps from the partitions' CLK_CORE
outputs into the top (+10.4 ps in R3). LVT stages now go in up to the aim,
then go to SLVT one at a time, about 6 ps each, while the mean is more
than 3 ps over it. R4's tree stage put the CLK_CORE registers between
546.1 and 607.7 ps (estimate).

Shift hold
----------

R3's shift ECO left -4.7 ps at FF on ``u_regs.irq_level`` into
``u_ahb.u_irq_sync.stage1``, and flat timing -4.6 ps at SS on partition
4's scan output into ``u_ahb.ahb_hrdata[0]``. Both capture behind the HCLK
root multiplexer, whose test path runs through 19 delay buffers; in R3
that path read +19.4 ps at FF on global-route estimates and -17.2 ps after
routing, a loss of 36.6 ps.

Attempt 1 (T12): a 40 ps margin on every endpoint found 12,489 endpoints
to repair at FF, against 183 at 20 ps, and was withdrawn.

Attempt 2 (R4): the stage keeps 20 ps, gives the 93 register clock pins
on the HCLK root's tree 30 ps more hold uncertainty in its session, and
runs at each corner, fast first. The fast stage ended at +20.1 ps with
428 buffers. The slow corner's stage then repaired slew before hold
(882649c; at 644fc72 its slew buffers came after the hold repair and took
a scan hop into ``u_ahb.request_toggle`` to -35.9 ps with the extra
uncertainty). Its slew repair, timed at SS, replaced the hold cell
``hold24133`` on the ``irq_level`` path, an HB4xp67 of 94.8 ps at FF with
106 ps of slew into 10.3 fF, by a BUFx2 of 40.3 ps, and its hold repair at
SS saw no miss. The path read +71.0 ps at FF after the fast stage, +11.0
ps after the slow one, and -24.7 ps after routing in the shift ECO stage's
session, which slowed 5 cells and left -12.9 ps with no cell left to slow:

============================== ============ ==============================
``irq_level`` path, FF, shift  Slack        Flow's parasitics
============================== ============ ==============================
after 5_3_shift_hold (FF)      +71.0 ps     global-route estimate
after 5_3_shift_hold_slow      +11.0 ps     global-route estimate
after 5_5_route                -24.7 ps     extraction
after 5_6_eco_shift            -12.9 ps     extraction
============================== ============ ==============================

From global route to the routed extraction the launch clock came 23.3 ps
earlier, the capture clock 18.3 ps earlier and the data 17.7 ps sooner
(placement buffer ``place6851`` loads 10.3 fF on the estimate and 5.4 fF
routed).

Attempt 3 (f594d5b, trial T13): the setup stage now comes before the shift
hold stages, and the fast corner's shift stage comes last, so that no
slower corner's slew repair follows the fast corner's hold repair.

Scan-enable slew
----------------

R3 missed slew on the scan-enable pins of slices 1 and 2 (0.348 ns at FF
against 0.32 ns). R4 raised the slew margin of every global-route repair
from 25% to 40% and missed by more. On R4's global-route database the
worst pin, ``u_slice[1].u_logic.east_out[57]/SE``, read 242 ps at FF
against the 192 ps aim, after three repair sessions at 40%: repair_design
skips nets held by case analysis, and every stage after placement holds
``scan_en`` at 0 (functional) or 1 (shift). Released, the same repair
found 65 slew violations, inserted 63 buffers and took that pin to 147 ps.
The top's placement, and the partition's placement and global-route
stages, already released the test enables for their repair; the top's later
stages did not. Every later repair_design of the top now does (f594d5b).

Sign-off of R4
--------------

The partition passed every check, with R3's figures (setup +42.8 ps, hold
+5.7 ps, 26,293 cells, 57.9%, 3.202 mW). The top's run took 114 minutes::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 34 pins over; worst u_slice[1].u_logic.east_out[57]$_DFF_P_/SE 0.3383 ns (at most 0.32)
            fail slew/func/TT: 44 pins over; worst u_slice[1].u_logic.east_out[57]$_DFF_P_/SE 0.3456 ns (at most 0.32)
            fail slew/func/FF: 74 pins over; worst u_slice[1].u_logic.east_out[57]$_DFF_P_/SE 0.3648 ns (at most 0.32)
    FAIL  slack        47 of 48 items passed
            fail hold/shift/FF: -0.012872 ns (at least 0), u_regs.irq_level$_SDFF_PN0_/QN to u_ahb.u_irq_sync.stage1$_DFF_PN0_/D; 1 of 19120 endpoints miss
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL hub (not signed off): 26 passed; failed: slack, electrical; open: goals

(The shift items of the electrical check repeat the functional ones.)

=============================== ====================== ======================
Top, sign-off                   R3                     R4
=============================== ====================== ======================
setup, func SS                  -13.4 ps               +1.1 ps
configuration paths, func SS    -13.4 ps               +15.4 ps
hold, func FF                   +33.9 ps               +12.5 ps
hold, shift FF                  -4.7 ps                -12.9 ps
slew at FF                      57 pins, 0.348 ns      74 pins, 0.3648 ns
clocks                          PASS                   PASS (clock slew 38.0 ps
                                                       at TT)
IR drop, VSS and VDD            0.60%, 0.77%           0.69%, 0.67%
cells placed                    58,223                 57,887
power                           121.3 mW               121.4 mW
=============================== ====================== ======================

The worst setup path at SS is partition 7's CLK_CORE output
``stat_errors[29]`` into ``u_regs.local_read_data[29]`` (+1.1 ps), which
the earlier register tree took about 13 ps from (+10.4 ps in R3). The
slew and shift hold misses are those diagnosed above.

The project's own checks
------------------------

=================================== =================================== ===================================
Check                               R3                                  R4
=================================== =================================== ===================================
four-state simulation               PASS                                PASS
scan shift, 4 and 8 chains          PASS                                PASS
flat timing, func                   PASS: setup +10.9 ps (SS), hold     PASS: setup +2.2 ps (SS), hold
                                    +5.7 ps (FF)                        +5.7 ps (FF)
flat timing, top to partition D2    +24.1 ps (SS), views -13.4 ps       +23.9 ps (SS), views +15.4 ps
flat timing, shift                  FAIL: hold -4.6 ps (SS), -4.7 ps    FAIL: hold -12.9 ps (FF); SS
                                    (FF)                                passes (+19.1 ps)
clock report, CLK_CORE insertion    FAIL, 605.5 ps                      PASS, 587.9 ps (limit 600)
clock report, CLK_CORE skew         PASS, 85.1 ps                       PASS, 87.3 ps
clock report, divided clocks        PASS (627.2 and 556.1 ps, skew      PASS (625.5 and 554.4 ps, skew
                                    65.4 and 19.9 ps)                   63.7 and 18.0 ps)
clock report, crossings             PASS, 66.9 and 36.0 ps              PASS, 85.0 and 32.5 ps
partition floorplan and utilization PASS, 57.9%                         PASS, 57.9%
top floorplan                       PASS                                PASS
SLVT share                          PASS, 7.0% and 2.7%                 PASS, 7.0% and 2.9%
=================================== =================================== ===================================

The views now read the top-to-partition configuration path 8.5 ps more
kindly than flat timing (+15.4 ps against +23.9 ps); R3's views read it
37 ps worse and R2's 75 ps better. The worst CLK_D2 crossing pair is
partition 7's ``rx_pl_data[1]`` into ``u_slice[7].u_logic.pl_data_q[1]``,
85.0 ps against 100 ps: the register tree's earlier aim moved the top's
registers about 13 ps from the partitions' CLK_D2 registers, as planned.

Trial T13
---------

T13 took R4's build and reran the top with the scripts of f594d5b and
8 threads from the tree stage's hold repair (``repair.tcl`` changed, which
the placement-parasitics passes share; their results equal R4's), then
ran ``signoff run signoff/hub.toml --only timing`` on its final database
with an output folder of its own. The global-route stage found 741 slew
violations (R4: 668); the slow corner's shift hold stage repaired 98
endpoints with 242 buffers and the fast one, last, 143 endpoints with 166
buffers, ending at +20.1 ps. After routing, the shift ECO stage read
+9.6 ps at FF and left +12.5 ps; its data slew round found no register pin
over 290 ps. The sign-off timing run::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL hub (not signed off): 8 passed; not run: lock, design, bench, ...

=============================== ====================== ======================
Top, sign-off timing            R4                     T13
=============================== ====================== ======================
setup, func SS                  +1.1 ps                +1.3 ps
hold, func FF                   +12.5 ps               +12.8 ps
hold, shift FF                  -12.9 ps               +12.5 ps
slew                            74 pins at FF          none over
=============================== ====================== ======================

T13 is a trial on R4's build, with its timing checks alone; the other
checks of sign-off, the own checks and a whole run of f594d5b were not
run in this session.
