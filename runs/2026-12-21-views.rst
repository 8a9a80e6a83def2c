.. ==========================================================================
.. 2026-12-21-views.rst : partition views, SRAM clock buffers, ECO (T10, R3)
.. ==========================================================================

=====================================================================
Run record: partition views, SRAM clock buffers and the ECO (T10, R3)
=====================================================================

Runs
----

The machine that held run R2's build was replaced, so R2's databases and
trial T9's sign-off run were lost. T9's verdict is unknown.

Run R3 is ``make signoff NUM_CORES=12`` in a fresh clone with an empty
``build/``, made in three steps on one build:

1. ``make route-hub_port views-hub_port NUM_CORES=12`` at commit 9e32f81,
   the partition from synthesis to its routed database and views.
2. ``make views-hub_port`` again with the view change of d02fcf6, which
   rewrote the three views from the same routed database.
3. ``make signoff NUM_CORES=12`` at d02fcf6. The partition's stages were
   not rerun, since their inputs' content had not changed, and the
   partition's sign-off run and the whole top followed. While the top's
   stages ran, the checkout was moved to fa169a2 and then 4c67b01, which
   change only ``flow/hub/eco.tcl`` and the specification; both moves came
   before the top's first ECO stage started, so every top stage ran with
   the scripts of 4c67b01.

Trial T10 ran the top's stages from synthesis to the tree stage on the
placed partition's abstract (copied from R3's build at step 1), with 3
threads, to try the SRAM clock buffers.

Partition views against flat timing
-----------------------------------

R2's flat timing read -74.0 ps of setup at SS on ``u_regs.hub_depth[2]``
into partition 7, where sign-off on the views read +1.5 ps. The
partition's timing views, written by ``write_timing_model``, hold their
setup and hold checks as single values::

    pin("cfg_hub_depth[2]") {
      ...
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("123.36751");

The values are taken at the input slew that the view's SDC gives, that of
the ``BUFx4_ASAP7_75t_R`` driving cell, about 15 ps. At the top, the
configuration bits run across the die through placement buffers and reach
the partition pin with up to 300 ps of slew, into a hold delay cell that
flat timing gives 320 ps at SS. The view cannot see that.

The fix is in the view and in the budget. Each corner now has a second
session with ``set_input_transition 100`` on the data inputs, whose setup
checks replace the view's, and every data input of the view carries
``max_transition : 100.0``, so that the top's repair and sign-off must
deliver what the checks assume. Hold checks keep the sharp slew, which is
the harder case for hold. On R3's partition the slow view's setup check of
``cfg_hub_depth[2]`` went from 123.4 to 154.7 ps (rise) and from 170.2 to
197.8 ps (fall); 326 setup values changed and 176 data inputs got the
limit.

SRAM clock buffers
------------------

Each SRAM clock pin loads 25 fF. In R2 the SRAMs hung directly on tree
nets, and the leaf of ``u_slice[0].u_sram_async`` left three registers at
up to 133.3 ps of clock slew at TT against 60 ps. The tree script now puts
a ``BUFx8_ASAP7_75t_L`` beside each SRAM clock pin, aims the SRAM 60 ps
before its nearest leaf, measures the buffer's delay and moves the buffer's
input twice to the tree net within 100 um that comes nearest the aim.

Three versions were tried in T10. With the buffer beside the tree net's
driver, the wire to the pin's 25 fF made the buffer's delay 58 to 88 ps
within 60 um of reach and up to 183 ps within 150 um, and SRAMs missed their
aim by up to 90 ps. With the buffer beside the pin, 12 of the 16 SRAMs
came within 25 ps of their aim. The estimates of the tree stage (SS,
placement parasitics, T10) against the previous script on the same
placement:

=================================== ==================== ====================
Tree stage, T10                     SRAMs on tree nets   own buffer by the pin
=================================== ==================== ====================
latest CLK_CORE register            656.6 ps             619.6 ps
SRAMs within 25 ps of their aim     \-                   12 of 16
=================================== ==================== ====================

In R3 the tree stage put the CLK_CORE registers between 559.0 and 626.5 ps
(estimate). The latest is ``u_slice[0].u_logic.u_ring.periodic_write_enable``,
on the leaf where the slice-0 asynchronous SRAM's buffer hangs: within
100 um that SRAM found no tree net earlier than a leaf, and it arrives
122 ps after its aim.

ECO stage
---------

The hold rounds now also take paths with less than 10 ps of slack, while
their cells keep 300 ps of setup slack at the stage's corner, since flat
timing read hold 7.5 ps worse than the views into a partition in R2. The
setup stage first takes a register tree leaf buffer one flavour faster
where it drives a clock pin with over 55 ps of slew at SS, while the
leaf's registers keep 60 ps of hold slack at their outputs and 100 ps of
setup slack at their inputs. In R3 no clock pin was over 55 ps after
routing, so that round moved nothing.

A round that took the capture register's leaf buffer faster where a hold
miss had no cell to slow (partition 3's ``rx_hd_data`` into slice 3,
-13.25 ps at FF after the global-route hold stage) was tried on R3's
global-route database and not kept. A single BUFx8 leaf buffer taken from
LVT to SLVT moved its registers 43.7 ps earlier at FF, more than the
27 ps of hold slack at those registers' own outputs, and the rounds that
followed in the same session reported -851.9 ps of setup at FF. After
routing, with the flow's extraction, that hold path met (worst hold
+13.2 ps at FF in the ECO hold stage's report).

The global-route stages of R3
-----------------------------

============================= ======================================== =================
Stage                         Result                                   Time
============================= ======================================== =================
5_2_grt_hold (FF)             9,399 endpoints from -50.3 ps; 10,926    2,368 s
                              buffers; -13.25 ps left (RSZ-0064), on
                              partition 3's ``rx_hd_data`` into
                              slice 3
5_4_grt_setup (SS)            1,037 endpoints from -194.1 ps;          \-
                              -66.3 ps left on
                              ``u_port7/cfg_hub_depth[0]`` (RSZ-0062)
5_5_route                     0 violations                             2,410 s
5_6_eco_hold (FF)             +13.2 ps, nothing to do                  121 s
5_6_eco_shift (FF)            -17.2 ps to -4.7 ps, 15 cells slower     116 s
5_7_eco_setup                 685 cells faster on core paths           158 s
============================= ======================================== =================

The setup miss left at global route is on the configuration bits into the
partitions at the east end, which the views now time with 100 ps of input
slew: ``u_regs.hub_depth[0]`` launches at 636 ps at SS, and its data
crosses about 450 um of die to partition 7 through eight buffers in
442 ps.

Sign-off of R3
--------------

The partition passed every check, with the figures of R2 (setup +42.8 ps,
hold +5.7 ps, 4,509.2 um2 of cells, 3.202 mW). The top's run::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 7 pins over; worst u_slice[1].u_logic.head_weight[11]$_DFF_P_/SE 0.3256 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst u_slice[1].u_logic.head_weight[11]$_DFF_P_/SE 0.3294 ns (at most 0.32)
            fail slew/func/FF: 57 pins over; worst u_slice[1].u_logic.head_weight[11]$_DFF_P_/SE 0.348 ns (at most 0.32)
    FAIL  slack        46 of 48 items passed
            fail setup/func/SS: -0.01342 ns (at least 0), u_regs.hub_depth[0]$_SDFFE_PN0P_/QN to u_port7/cfg_hub_depth[0]; 1 of 19120 endpoints miss
            fail hold/shift/FF: -0.004728 ns (at least 0), u_regs.irq_level$_SDFF_PN0_/QN to u_ahb.u_irq_sync.stage1$_DFF_PN0_/D; 3 of 19120 endpoints miss
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        1 of 3 items passed
    SIGNOFF FAIL hub (not signed off): 26 passed; failed: slack, electrical; open: goals

=============================== ====================== ======================
Top, sign-off                   R2                     R3
=============================== ====================== ======================
clocks                          FAIL, 133.3 ps at TT   PASS
setup, func SS                  +1.5 ps                -13.4 ps
hold, func FF                   -3.1 ps                +33.9 ps
hold, shift FF                  -4.8 ps                -4.7 ps
slew                            pass (0.302 ns)        57 pins at FF, 0.348 ns
IR drop, VDD and VSS            0.77%, 0.59%           0.77%, 0.60%
cells placed                    59,642                 58,223
power                           121.3 mW               121.3 mW
=============================== ====================== ======================

The setup miss is the path of the views' fault: sign-off on R2's views
read +1.5 ps where flat timing read -74.0 ps, and on R3's views it reads
-13.4 ps. Its launch register's clock arrives at 587.5 ps at SS, its data
reaches partition 7 472.5 ps later through the register's 78.5 ps and an
inverter and nine buffers, all SLVT, and the view's setup check at 100 ps
of input slew is 210.9 ps. The setup ECO skipped it,
since it took only paths that CLK_CORE and HCLK time at both ends.

The slew misses are the scan-enable pins of slices 1 and 2, worst at FF.
The shift hold miss is the path of R2's miss: the shift ECO stage slowed
15 cells in three rounds and left one endpoint at -4.7 ps with nothing
left to slow on the flow's extraction.

The project's own checks
------------------------

``make signoff`` runs them after the top's sign-off, on sign-off's
netlists and parasitics.

=================================== =========================================== ===================================
Check                               R2                                          R3
=================================== =========================================== ===================================
four-state simulation               PASS                                        PASS
scan shift, 4 and 8 chains          PASS                                        PASS
flat timing, func                   FAIL: setup -74.0 ps (SS), hold -10.6 ps    PASS: setup +10.9 ps (SS), hold
                                    (FF)                                        +5.7 ps (FF)
flat timing, shift                  FAIL: hold -10.9 ps (SS)                    FAIL: hold -4.6 ps (SS), -4.7 ps
                                                                                (FF)
clock report, CLK_CORE insertion    FAIL, 618.9 ps                              FAIL, 605.5 ps (limit 600)
clock report, CLK_CORE skew         FAIL, 109.0 ps                              PASS, 85.1 ps
clock report, divided clocks        PASS (627.3 and 556.3 ps, skew 88.0 and     PASS (627.2 and 556.1 ps, skew 65.4
                                    42.4 ps)                                    and 19.9 ps)
clock report, crossings             PASS, 69.0 and 35.2 ps                      PASS, 66.9 and 36.0 ps
partition floorplan and utilization PASS, 57.9%                                 PASS, 57.9%
top floorplan                       PASS                                        PASS
SLVT share                          PASS, 7.0% and 2.5%                         PASS, 7.0% and 2.7%
=================================== =========================================== ===================================

Flat timing's worst path from the top into a partition's CLK_D2 registers
is the configuration path of the sign-off miss, at +24.1 ps, where the
views read -13.4 ps: the top drives the pin with 16.5 ps of slew and the
views' setup checks assume 100 ps. R2's views read 75 ps better than flat
timing on that path, R3's 37 ps worse. The shift hold misses are the
path of sign-off's shift miss at FF (``u_regs.irq_level`` into
``u_ahb.u_irq_sync.stage1``) and, at SS, partition 4's scan output
``u_tx_gearbox.link_seen`` into ``u_ahb.ahb_hrdata[0]``, R2's path. The
CLK_CORE skew is now within the limit; the latest register,
``u_slice[3].u_logic.u_source.skip_words[7]``, is 5.5 ps over the
insertion limit.

Trial T11: the ECO of 6cb0021 on R3's routed database
-----------------------------------------------------

T11 took R3's build and reran the top from its first ECO stage with the
scripts of 6cb0021 and 4 threads, then ran ``signoff run
signoff/hub.toml`` on it. The setup stage found 98 register pins over
290 ps of slew in its two-corner session and took their 4 drivers one
flavour faster, and took 688 cells faster in its setup rounds (R3: 685).

=============================== ====================== ======================
Top, sign-off                   R3                     T11
=============================== ====================== ======================
setup, func SS                  -13.4 ps               -13.4 ps
hold, shift FF                  -4.7 ps                -4.7 ps
slew at SS                      7 pins, 0.3256 ns      none
slew at TT                      9 pins, 0.3294 ns      8 pins, 0.3267 ns
slew at FF                      57 pins, 0.348 ns      50 pins, 0.3459 ns
=============================== ====================== ======================

The setup path stayed, because its launch register drives the
configuration bits of all eight partitions and its hold slack, read with
both corners loaded, was under the 10 ps that a swap needs. The
scan-enable nets of slices 1 and 2 are long enough that a stronger
driver does not bring their far pins under 0.32 ns; they need buffering
before routing. Neither is met by a Vt swap, so both stay listed for the
next whole run, with the views' conservative setup check.
