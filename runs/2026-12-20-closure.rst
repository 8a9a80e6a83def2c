.. ==========================================================================
.. 2026-12-20-closure.rst : causes of run T4's failures and their fixes
.. ==========================================================================

======================================
Run record: closure of run T4's misses
======================================

Runs
----

Each class of run T4's sign-off failures was traced on T4's own databases
(commit 39daaca) and fixed at its cause. The fixes were tried on run P8, the
partition at its new outline on the RTL of a470012, and on a top trial (T5)
on P8's views, and then carried into the whole run from a fresh clone
(run F1), which is recorded in `Lutetium-HUB Runs`.

Corner-spacing and minimum-area markers
---------------------------------------

T4's routed database held 4,423 corner-spacing and 36,814 minimum-area
violations by sign-off's routing check, although detailed routing had ended
with none. The same check, run by hand on a 30 x 50 um window of T4 at the
slice 0 SRAMs, found none in the database saved by the route stage and
28,036 in the final one::

    5_4_route.odb                                   MARKERS 0
    6_final.odb                                     MARKERS 28036
    5_4_route.odb, extract_parasitics, write_db     MARKERS 28036

The top's finish stage extracted parasitics before it saved the database
and wrote the DEF for the stream, and extraction rewrites the routed wires
of the session's block. The partition's finish stage saves first, and its
database was clean. The top's finish, route and ECO stages now save and
write the DEF before they extract. The same DEF fed the GDS, which explains
the GDS's M2 and M3 corner-spacing and V1 enclosure markers of T4.

VSS drop by the partitions
--------------------------

T4's VSS map peaked at 23.8 mV (3.78%), and its 442 worst nodes all lay on
one M1 rail at y = 121.5 um, the outer rail of the rows just north of the
partitions. The macro grids' halo equalled the rows' keep-out of 1.08 um,
so the core's M5 straps ended on that rail and pdngen gave it no via. A
probe of the power-grid stage counted the vias on that rail over partition
0::

    halo 1.08 um   VSS rail 121.50 um   vias 0
    halo 0.54 um   VSS rail 121.50 um   vias 39

The macro grids now use a halo of 0.54 um. The VDD rail one row up had its
vias in both cases, which is why only VSS failed. Sign-off's IR check of T4
already loaded each partition with its own 3.236 mW (the ``u_port0`` to
``u_port7`` entries of its power list).

Optimistic partition views
--------------------------

Flat timing read the ``tx_`` bus into the partitions' CLK_D2 registers 34 ps
worse than the top's run on the views. A view written with the SDC's 5%
derates and one written with every derate at 1.0 came out byte for byte the
same: ``write_timing_model`` leaves ``set_timing_derate`` out. The top
derates the view's delay arcs with its own ``-cell_delay`` derate, but not
its check arcs. The views stage now adds 5% of the inner data path and of
the clock pin's register insertion to every setup and hold value (652
values a corner), for example ``tx_fwd_data[0]`` setup at ``clk_d2`` from
58.9 ps to 83.5 ps at SS.

ECO on the routed database
--------------------------

A buffer ECO on T4's routed database (hold repair, incremental global
route, detailed route of the changed nets) stopped twice in detailed
routing on pins of untouched flops, ten minutes in::

    [ERROR DRT-1231] Pin u_slice\[6\].u_logic.head_weight\[3\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_slice\[1\].u_logic.u_source.queue\[1\]$_SDFFE_PN0P_/SE does not have access point

The ECO stages now swap Vt flavours only, whose layouts differ in the
implant alone, so that no wire changes: setup by repair_timing's Vt swap at
SS, hold by moving the cells of failing paths one flavour slower at FF. The
hold buffers that the PCS inputs need go in before routing.

Repair stages
-------------

Trial T5 ran the top's new stages on P8's views. Its global-route setup
stage stopped in its placement check twice (DPL-0033): first on two cells
that setup repair had enlarged and the stage had locked with the rest,
then on a new buffer left on a locked cell. A fallback that freed the
cells legalised, but ended the stage at -86 ps, where the same stage with
every cell free from the start kept the repair's -6.6 ps and moved no cell
more than 1.2 um. The stages now leave every cell free.

Filler placement then took more than 45 minutes on the routed trial,
where it had taken 10 s on every earlier stage's database. Repeating the
setup stage with each of repair_timing's moves left out found the cause::

    setup stage as before            WNS -6.55 ps   fillers > 45 min
    -skip_gate_cloning               WNS -6.55 ps   fillers > 3 min, stopped
    -skip_buffer_removal             WNS -4.42 ps   fillers 8 s
    without removal, cloning, swaps  WNS -1.57 ps   fillers 8 s

Buffer removal leaves the database's instance table so that every new
instance name takes a long search (gdb showed the placer in
``dbHashTable::hasMember``). The top's setup repair now runs without
buffer removal, cloning and pin swaps, and the fillers go in at the finish
stage, after the ECO.

After routing, T5 missed hold at FF by up to 4.4 ps on 11 endpoints: scan
hops from QN straight to SI and ``tx_`` bits through one RVT inverter,
where no cell can be swapped. The global-route hold stage now keeps 15 ps
instead of 5 ps. Setup after routing was -57.9 ps at
``u_regs.local_read_data[0]``, against -1.6 ps at global route; the ECO's
setup session moved 137 cells to a faster flavour on core paths whose hold
kept 10 ps, and the worst core path read +1.6 ps afterwards in a session
with the slow corner alone. The ECO's first version timed the design
again after every swap and had not finished a round in ten minutes; it now
judges each round's cells on one timing state. In the session with both
corners, the slack read after the swaps was wrong (-739.8 ps); the saved
database timed at one corner is what counts, as in sign-off.

Partition at its outline
------------------------

Run P8 built the partition at 1,360 sites by 398 rows (7,891.9 um2) on the
RTL of a470012. Its sign-off run passed every check of the layout, with
setup at +39.9 ps and hold at +1.9 ps, the die goal met, and the record
check failing only on the outline's change against the recorded P7
figures. The closure's RTL then added 236 cells, and the partition fills
59% of its core after global route.

Whole run F1
------------

Run F1 is ``make signoff`` in a fresh clone with an empty ``build/``, with 12
threads. It began at commit 9ddb6af, which fixed the RTL miss that the
errors run found (a payload cut by a link drop was not counted), and was
restarted there from scratch. The partition was built from 9ddb6af. The
top's stages came later in the same build, and the clone was brought
forward to 1963eee before the stages that those commits changed ran (the
global-route hold margin, the ECO and the fillers at the finish). The
tree-stage repairs ran with the repair script of 845857d, which differs from
the final one only in the margin of the global-route hold stage, so a
``make`` in that clone would run them again.
The first sign-off run of the partition failed the gate simulation, which
watched ``pcs_recovery`` before the reset had reached it (testbench fix
b55d2be), and stopped ``make signoff`` before the top; the Makefile now
carries on to the top after a failed sign-off run (030b563). The top was
then built by ``make final-hub`` on the routed views, and both sign-off runs
were repeated with ``--record`` at 463186d, with the testbench fix and the
pending list of that commit.

The partition's sign-off run::

    SIGNOFF OPEN hub_port (not signed off): 26 passed; open: rtl
    setup +58.3 ps (SS), hold +4.6 ps (FF), die 7,891.9 um2 (goal 7,900)
    cells 26,847 placed, 4,550 um2, 58.4%; power 3.303 mW; IR 0.14%
    mutants 27 of 30 and 19 of 20; lines 97.8%, branches 96.6%

The open item is the register correspondence of the ``rtl`` check, listed
in signoff/pending with what is known of it: every netlist flop's
next-state cone matches the RTL apart from renamed, merged and re-encoded
registers, and gate simulation passes on both netlists, but the check
pairs none of ``u_credit.held[1]``, ``u_tx.item_slot`` and the queue
counts. Synthesis with ``-nofsm`` still failed (1,694 registers).

The project's own checks on F1::

    XCHECK PASS: every control output known for 400 CLK_CORE cycles
    SCAN PASS: 4 chains flushed (partition), 8 chains flushed (top)
    VT PASS partition: SLVT 8.3%; top: SLVT 2.8%
    OPEN utilization 58.4% (signoff/pending: floorplan_utilization)
    check_top_floorplan: all passed (channels at most 11.232 um)
    FLAT func  SS setup  -4.3 ps   FAIL     FLAT func  FF hold  -4.9 ps  FAIL
    FLAT func  SS top to partition D2 setup  +2.5 ps (T4: -49.6 ps)
    FLAT shift SS hold  -377.3 ps  FAIL     FLAT shift FF hold  -264.7 ps  FAIL
    CLOCK CLK_CORE insertion  636.5 ps  FAIL     skew 119.1 ps  FAIL
    CLOCK CLK_D2   insertion  696.4 ps  PASS     skew 112.9 ps  FAIL
    CLOCK CLK_D4   insertion  641.8 ps  PASS     skew  69.6 ps  PASS
    CLOCK CLK_D2 crossing 120.6 ps FAIL; CLK_D4 crossing 58.0 ps PASS

Before and after, at the top:

================================ ============== ==============
Figure                           T4             F1
================================ ============== ==============
Corner-spacing, minimum-area     41,237         see sign-off
Flat setup, ``tx_`` into CLK_D2  -49.6 ps       +2.5 ps
Flat setup, whole hierarchy      -49.6 ps       -4.3 ps
CLK_CORE insertion, flat         666.0 ps       636.5 ps
CLK_CORE skew, flat              139.9 ps       119.1 ps
SLVT share of the top            5.9%           2.8%
Top placed cells                 46,266         53,680
================================ ============== ==============

The clock report's misses come from the top's register tree, which is
delayed to meet the partitions' CLK_D2 registers and spreads over about
120 ps across the die, and from the trunk, which reaches the western
partitions later than the eastern ones. Neither was changed beyond the
clock layers in this closure. The shift-mode misses of flat timing lie
between the partitions' CLK_D2 registers and the top's, which the top's
shift hold stage sees only through the partitions' views.

The top's sign-off run of F1 (``signoff run signoff/hub.toml --record``)::

    PASS lock size design structure bench coverage equiv gatesim rtl mutants
    PASS placement grid crossings power parasitics corners constrained
    PASS exceptions sdc macros
    FAIL slack: setup/func/SS -9.0 ps, u_port3/scan_out[3] to
         u_ahb.request_toggle/SI; hold/func/FF -4.9 ps on 5 endpoints;
         hold/shift/FF -5.7 ps on 9 endpoints
    FAIL electrical: slew/func/SS and slew/shift/SS, 10 pins up to 0.3244 ns
    FAIL clocks: slew at TT, 90.3 ps at u_slice[5].u_logic.u_sink.held_beat[56]/CLK
    FAIL drc, ir, lvs: only on the pending rows of T4's classes, which pass
         (IR 0.65% on VSS, 0.62% on VDD; DRC judged rules clean; GDS wires traced)

    FAIL routing: only on the pending rows of T4's classes; every rule passes
    OPEN levels (the partition's OPEN run), goals (267 and 269 cycles)
    SIGNOFF FAIL hub: 20 passed; power 122.06 mW; die 134,270 um2

The removal
and shift hold at SS and TT, slew at TT and FF, and every DRC, IR and LVS
class that failed in T4 now pass; their rows left signoff/pending.
