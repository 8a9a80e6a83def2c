.. ==========================================================================
.. runs.rst : table of the project's runs
.. ==========================================================================

==================
Lutetium-HUB Runs
==================

1 Run table
===========

Every run that decided something is listed below. Slacks are at SS for setup
and at FF for hold, with 5% OCV and the specification's uncertainty. A dash
means that the stage did not produce the figure. Records of single runs are
in the files named in the last column.

===== ======== ========== ================= ========== ========== ============ ========== ======= ================================ ====================================
Run   Commit   Level      Stage reached     WNS (ps)   TNS (ps)   Hold (ps)    Overflow   DRC     Area or cells                    Record
===== ======== ========== ================= ========== ========== ============ ========== ======= ================================ ====================================
S1    96e6290  hub_port   synthesis         -121       -2,081     \-           \-         \-      33,355 cells                     2026-12-20-partition-sizing.rst
S2    894a40a  hub_port   synthesis         \-         \-         \-           \-         \-      18,755 cells                     2026-12-20-partition-sizing.rst
B1    988a642  hub        testbench         \-         \-         \-           \-         \-      11 of 12 runs pass               2026-12-20-bench-first.rst
P1    b8b9bae  hub_port   placement         +140.6     0          -45.9        \-         \-      24,261 cells, 59.6%              2026-12-20-partition-place.rst
M1    cb1821c  hub_port   model checks      \-         \-         \-           \-         \-      4 of 4 models pass               Lutetium-HUB Model Checks      
T1    3d80544  hub        placement         +47.6      0          -37.1        \-         \-      39,975 cells, 59.5%              2026-12-20-top-place.rst
T2    3d80544  hub        global route      -0.96      -0.96      -139.9       0          \-      48,262 cells                     2026-12-20-top-place.rst
P2    00d5e91  hub_port   clock tree        +47.2      0          -4.8         0, then    \-      27,420 cells, 65%                2026-12-20-partition-cts.rst
                                                                               1,471
P3    ee83c58  hub_port   placement         +72.5      0          -33.6        \-         \-      24,536 cells, 60%                2026-12-20-partition-place.rst
T3    2a36682  hub        placement         +38.1      0          -36.4        \-         \-      39,918 cells, 59.5%              2026-12-20-top-place.rst
B2    ee83c58  hub        testbench         \-         \-         \-           \-         \-      12 of 12 runs pass               2026-12-20-bench-fixes.rst
C1    2a36682  both       CI                \-         \-         \-           \-         \-      passed in 24 min 27 s            \-
P4    7b61346  hub_port   sign-off          +57.9      0          -28.5        0          0       26,461 cells, 55.3%              2026-12-20-partition-route.rst
P5    b5c8ada  hub_port   sign-off          +30.1      0          -10.4        0          0       29,321 cells, 59.0%              2026-12-20-partition-route.rst
P6    5af639d  hub_port   sign-off          +51.6      0          +2.9         0          0       26,693 cells, 55.7%              2026-12-20-partition-route.rst
B3    a470012  hub        testbench         \-         \-         \-           \-         \-      12 of 12 runs pass               \-
P7    5e9fd53  hub_port   sign-off          +51.6      0          +2.9         0          0       PASS, P6's layout                2026-12-20-partition-route.rst
T4    39daaca  hub        sign-off          -15.5      -49.2      -206         0          34,878  46,266 cells, 61.2%              2026-12-20-top-route.rst
C2    5e1eb74  both       CI                \-         \-         \-           \-         \-      passed in under 19 min           \-
P8    651e2e4  hub_port   sign-off          +39.9      0          +1.9         0          0       7,891.9 um2 die, 4,508 um2       2026-12-20-closure.rst
T5    28cff1b  hub        trial to GDS      +1.6       0          -4.4         0          0       on P8's views, routing only      2026-12-20-closure.rst
C3    1963eee  both       CI                \-         \-         \-           \-         \-      passed in 28 min 36 s            \-
F1    463186d  hub_port   sign-off          +58.3      0          +4.6         0          0       OPEN, 26,847 cells, 58.4%        2026-12-20-closure.rst
F1    463186d  hub        sign-off          -9.0       -9.0       -5.7         0          0       FAIL, 53,680 cells, IR 0.65%     2026-12-20-closure.rst
T6    c8c5e14  hub        trial, timing     +3.5       0          -5.7         0          \-      F1's views, removal in shift     2026-12-20-release.rst
C4    a0d9e8f  both       CI                \-         \-         \-           \-         \-      passed in 34 min 16 s            \-
R1    a0d9e8f  hub_port   sign-off          +53.2      0          +5.0         0          0       PASS, 26,842 cells, 58.3%        2026-12-20-release.rst
R1    a0d9e8f  hub        sign-off          +0.9       0          +0.7         0          0       FAIL, 61,897 cells, IR 0.83%     2026-12-20-release.rst
R1b   5776cdf  hub        sign-off          +0.9       0          +0.7         0          0       OPEN, R1's build                 2026-12-20-release.rst
C5    e35f1f5  both       CI                \-         \-         \-           \-         \-      passed in 22 min 45 s            \-
T7    76c77f9  hub        trial, GRT        -0.65      -0.65      +9.0         0          \-      R1's partition, 11,656 hold bufs 2026-12-21-trunk.rst
P9    bc9cc45  hub_port   trial, tree       +43.6      0          -0.3         \-         \-      4,509 um2, no dummy loads        2026-12-21-trunk.rst
R2    76c77f9  hub_port   sign-off          +42.8      0          +5.7         0          0       PASS, 26,293 cells, 57.9%        2026-12-21-trunk.rst
R2    76c77f9  hub        sign-off          +1.5       0          -4.8         0          0       FAIL, 59,642 cells, IR 0.77%     2026-12-21-trunk.rst
T8    26351d6  hub        sign-off          +1.5       0          +4.8         0          0       FAIL, clocks; R2's database      2026-12-21-trunk.rst
C6    bdc887d  both       CI                \-         \-         \-           \-         \-      failed: placed utilization       2026-12-21-trunk.rst
C7    63597e6  both       CI                \-         \-         \-           \-         \-      passed in 17 min 23 s            \-
T9    2372eef  hub        trial to GDS      \-         \-         \-           \-         \-      verdict lost with the machine    2026-12-21-views.rst
T10   c7a5b99  hub        trial, tree       \-         \-         \-           \-         \-      latest CLK_CORE reg. 619.6 ps    2026-12-21-views.rst
R3    d02fcf6  hub_port   sign-off          +42.8      0          +5.7         0          0       PASS, 26,293 cells, 57.9%        2026-12-21-views.rst
R3    4c67b01  hub        sign-off          -13.4      -13.4      -4.7         0          0       FAIL, 58,223 cells, IR 0.77%     2026-12-21-views.rst
C8    6cb0021  both       CI                \-         \-         \-           \-         \-      passed in 32 min 47 s            \-
T11   6cb0021  hub        sign-off          -13.4      -13.4      -4.7         0          0       FAIL, R3's DB, 50 slew pins      2026-12-21-views.rst
T12   b08ca92  hub        global route      \-         \-         \-           \-         \-      tree stage 553.8 ps mean         2026-12-22-tables.rst
C9    862d323  both       CI                \-         \-         \-           \-         \-      passed in 26 min 44 s            \-
R4    38de918  hub_port   sign-off          +42.8      0          +5.7         0          0       PASS, 26,293 cells, 57.9%        2026-12-22-tables.rst
R4    882649c  hub        sign-off          +1.1       0          -12.9        0          0       FAIL, 57,887 cells, 74 slew pins 2026-12-22-tables.rst
T13   f594d5b  hub        sign-off timing   +1.3       0          +12.5        0          0       PASS (timing checks only)        2026-12-22-tables.rst
C10   980bfe5  both       CI                \-         \-         \-           \-         \-      passed in 24 min 48 s            \-
B4    a3ff387  hub        testbench         \-         \-         \-           \-         \-      4 of 12 fail on 44fc786's RTL    2026-12-22-receive.rst
C11   b369869  both       CI                \-         \-         \-           \-         \-      passed in 14 min 47 s            \-
T14   b369869  hub        global route      -189.6     \-         +20.1        \-         \-      shift stages cost setup          2026-12-22-receive.rst
R5    a368544  hub_port   sign-off          +50.0      0          +0.7         0          0       PASS, 26,213 cells, 57.8%        2026-12-22-receive.rst
R5    3dfd3f5  hub        sign-off          +1.9       0          +11.1        0          0       OPEN, 59,288 cells, goals only   2026-12-22-receive.rst
C12   ba0f568  both       CI                \-         \-         \-           \-         \-      passed in 19 min 33 s            \-
C13   49200ab  both       CI                \-         \-         \-           \-         \-      passed in 14 min 39 s            \-
B5    63645fe  hub        testbench         \-         \-         \-           \-         \-      resets fails on d0ad03c's RTL    2026-12-22-handshake.rst
C14   6d757c5  both       CI                \-         \-         \-           \-         \-      passed in 15 min 1 s             \-
T15   822ee7e  hub        sign-off          +0.4       0          +9.9         0          0       OPEN; CLK_CORE insertion 614 ps  2026-12-22-handshake.rst
R6    a368544  hub_port   sign-off          +50.0      0          +0.7         0          0       PASS, R5's layout                2026-12-22-handshake.rst
R6    bb0746c  hub        sign-off          +0.4       0          +9.7         0          0       OPEN, 59,421 cells, goals only   2026-12-22-handshake.rst
C15   bb0746c  both       CI                \-         \-         \-           \-         \-      passed in 14 min 26 s            \-
===== ======== ========== ================= ========== ========== ============ ========== ======= ================================ ====================================

C1 is ``bash .ci/run`` in a fresh clone with 8 threads: the bench and
mutants, the partition through global placement and placement, the
floorplan check, the top's synthesis, both early sign-off runs and the
reference model's 42 tests.

S1 and S2 are unplaced timing on the ASAP7 SS libraries, for the worst
CLK_D2 path. P1, P3, T1 and T3 are after placement with ideal clocks, so
their hold figures come before any hold repair. P2's hold is after the clock
tree's repair. Its global route had no overflow before hold repair at global
route added 2,241 buffers, and 1,471 after. T2's hold leaves the ``tx_`` bus
and the PCS inputs unrepaired, as its record explains.

P4 to P7 give sign-off's own figures, on its extraction: setup at SS and
hold at the worst corner of both modes. Their overflow is global
routing's and their DRC count is the deck's, in the rules it judges. B3 is
the bench after the ring fix of commit a470012, with the hub's mutant check
at 27 of 30 and 17 of 20. T4's hold is the worst of both modes (removal in
shift), and its DRC count sums the three rules that failed.

T6 is a trial of the top's stages on F1's partition views, judged by
sign-off's slack, electrical and clocks checks alone. Its hold figure is
the shift removal miss. R1 is the release run, ``make signoff`` from a
fresh clone of the release commit, and its hold figures are the worst of both
modes. R1b is the top's sign-off run again on R1's build with the pending
list corrected after R1. C4 ran on the release commit beside R1, and C5 on
the commit that records R1. T7 is a trial of the top's stages on R1's
partition build, stopped in routing, with the figures of its global-route
stages, and P9 a trial of the partition's tree stage on R1's placement. R2 is the
next whole run from a fresh clone. T8 is R2's top from its routed database
onward, with the ECO stages of 26351d6. C6 failed the placed partition's
projected utilization once its pending row was gone, and C7 passed after
the projection took R2's growth. T9, the top from its tree stage on
R2's partition, was lost with its machine before its sign-off run ended.
T10 is the top to its tree stage on the placed partition's abstract, for
the SRAM clock buffers. R3 is the next whole run from a fresh clone, made
in three steps on one build as its record explains; its top's hold figure
is the shift miss (functional hold +33.9 ps). C8 ran beside R3's checks
and T11. T11 is R3's top from its ECO stages onward with the ECO of
6cb0021. T12 is the top on R3's partition with the views' setup tables,
stopped at global route after its tree and shift hold stages were read.
C9 ran on the code of R4's top stages before 882649c. R4 is the next whole
run from a fresh clone, made in steps on one build as its record explains;
its top's hold figure is the shift miss (functional hold +12.5 ps). T13 is
R4's top rerun with f594d5b from the tree stage's hold repair, judged by
sign-off's timing checks alone; its hold figure is the shift hold at FF.
C10 ran on the commit that first recorded R4, whose code is f594d5b's. B4 is the bench with the receive and
mailbox cases on the RTL before a368544. T14 is R5's first pass through the
top's shift hold stages, before 3dfd3f5, read on its global-route database;
its WNS is functional setup at SS and its hold the shift hold at FF. R5 is
the next whole run from a fresh clone, made in steps on one build as its
record explains; the partition's inputs are those of a368544, and its
sign-off ran at b369869 and again at 3dfd3f5 with the same figures. C11 and
C12 ran beside R5, and C13 on the commit that records it. B5 is the bench
with the ``rst_n`` sweep of test=resets on the RTL of d0ad03c, before the
register handshake mend. T15 is R6's first sign-off, before the ECO's
clock insertion round, whose top passed every sign-off check but the goals
and failed the flat clock report. R6 is the next run, in a fresh clone on a
copy of R5's build, as its record explains; its partition's inputs are
those of a368544, so its layout is R5's, signed off again at 822ee7e and
bb0746c. C14 ran on the commit of R6's RTL, testbench and documents, and
C15 on the commit of R6's code.
