.. ==========================================================================
.. integration.rst : placing and connecting hub as a hard block
.. ==========================================================================

===============================
Lutetium-HUB Integration Notes
===============================

1 Block
=======

The top level ``hub`` is delivered as one hard block. It is placed in
orientation R0 with its long south edge against the PHY row, because its
eight PCS interfaces leave that edge in the PHYs' pin order and a mirrored
block would reverse every bus. The eight ``hub_port`` partitions inside it
stand in the same orientation, port 0 at the west end. Clocks, resets,
``div_sync``, AHB-Lite and scan enter on the north edge. The functions and
registers behind the ports are those of the Lutetium-HUB Specification and
the Lutetium-HUB Interface Specification.

The outline and layers are listed below.

========================== =======================================================================
Item                       Value
========================== =======================================================================
outline                    686.88 x 195.48 um (run T4: 686.88 x 199.8 um)
partition outline and slot 73.44 um wide, slot pitch 84.672 um, west end channel 10.368 um
routing layers             M1 to M7
supply pins                ``VDD`` and ``VSS`` on M7 straps, 0.544 um wide at a pitch of 10.368 um
PCS pins                   south edge, M3, 0.018 um wide and 0.256 um deep
other signal pins          north edge, M5, 0.024 um wide and 0.256 um deep
========================== =======================================================================

The outline lost 4.32 um of height after run T4. The width, the slot pitch
and the partition width stayed, so the x positions of section 2 still hold.

2 Pins
======

2.1 PCS pin order
-----------------

Every PCS pin of the top stands on the south edge straight below the
partition pin that it feeds, on the same layer and track. Within a
partition the PCS buses follow the PHY bit order, bit 0 westmost, and every
partition has the same order.

.. include:: pin_order.inc

Each bus name is that of the Lutetium-HUB Interface Specification, section
4.2, with the port number after ``pcs``. The table is generated again from a
routed database with the command below.

::

    PIN_DB=build/hub/results/6_final.odb PIN_COMMIT=<commit> \
      PIN_TABLE=doc/pin_order.inc openroad -no_init -exit scripts/pin_table.tcl

The script writes no table unless ports 0 to 7 stand in order from the
west, every bus runs bit 0 westward, all ports share one bus sequence and
every top pin sits at the x of its partition's pin.

Each PCS interface has gained the output listed below since the database
of the table was routed. It is placed last in each port's group, after
``pcs<k>_gen2``.

==================== === ===== ====== ===========================================================
Port                 Dir Width Clock  Function
==================== === ===== ====== ===========================================================
``pcs<k>_recovery``  out 1     CLK_D4 request to take the link through recovery, registered at the
                                      pin (Lutetium-HUB Interface Specification, section 4.2)
==================== === ===== ====== ===========================================================

The partition spreads its PCS row evenly over its pins, so the added pin
moves the x of every PCS pin. The table above must therefore be generated
again from the next routed top, with the command above, before the pin
order is handed over.

2.2 North edge
--------------

The north pins stand at the middle of the edge on M5, 0.384 um apart (eight
M5 tracks), in the order ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``hresetn``,
``hclk``, ``clk_core``, ``rst_n``, ``div_sync``, ``scan_en``, ``scan_mode``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` and ``ahb_hrdata``, each bus
from bit 0. The pins ``scan_in[k]`` and ``scan_out[k]`` stand 0.96 um west
and east of the middle of partition k.

3 Clocks
========

3.1 Clock pins and insertion
----------------------------

``clk_core`` (1.0 GHz) and ``hclk`` (200 MHz) are the only clock pins.
CLK_D2 and CLK_D4 are made inside each partition by clock gates on
CLK_CORE and leave the block only through its registers. The insertion
delays from the ``clk_core`` pin, at SS with the 5% late derate, are listed
below.

===================================== ====== ========================== =====
Sinks                                 Limit  Measured, earliest-latest   Run
===================================== ====== ========================== =====
top CLK_CORE registers                600 ps 511.6-649.7 ps             R1
SRAM clock pins                       \-     478.1-606.2 ps             R1
partition CLK_CORE registers          600 ps 647.3-670.9 ps             R1
partition CLK_D2 registers            710 ps 642.9-717.7 ps             R1
partition CLK_D4 registers (PCS side) 710 ps 619.9-650.5 ps             R1
===================================== ====== ========================== =====

The figures come from ``make clock-report`` on sign-off's netlists and
parasitics of R1. The CLK_CORE figures and the latest CLK_D2 registers
exceed their limits, because the partitions' clock trunk is routed partly
on M2 to M4, as the run record of R1 explains.

The port budgets of section 5 count from the mean clock arrival at the
registers behind each port. These arrivals are listed below for each corner,
from sign-off's run R1 and, for CLK_D4 after the partition's ``clk_d4`` pin,
from the partition's views of R1.

========================================= ======== ======== ========
Mean arrival                              SS       TT       FF
========================================= ======== ======== ========
top CLK_CORE registers                    521.1 ps 388.4 ps 312.3 ps
top HCLK registers                        99.5 ps  71.5 ps  55.7 ps
CLK_D4 registers after the ``clk_d4`` pin 171.4 ps 130.9 ps 107.2 ps
========================================= ======== ======== ========

The PCS must clock its interface registers from the same ``clk_core``
source, on a CLK_D4 whose insertion matches that of the block's CLK_D4
registers (633.5 ps on average at SS in R1). A PCS clock later than the block's takes from the
output hold margin, and an earlier one from the input hold margin. With the
minimum delays of 0, flat timing of both levels (run R1) leaves the slacks
below, which bound that difference.

=========== ========== ===========
Check       PCS inputs PCS outputs
=========== ========== ===========
hold at SS  255.1 ps   154.8 ps
hold at FF  111.3 ps   73.8 ps
setup at SS 1,394.0 ps 2,000.7 ps
=========== ========== ===========

3.2 Clock definitions to repeat
-------------------------------

A chip-level analysis that reads the block's netlist must repeat the clock
definitions of the block's SDC, which are listed below with times in ps.
The divided clocks are generated clocks on the clock outputs of all eight
partitions (``u_port0/clk_d2_out`` to ``u_port7/clk_d2_out``, and the same
for ``clk_d4_out``), never on a register output. Their edges describe a gate
that passes one CLK_CORE high phase per divided period.

===== ======== ===================================================================================
Mode  Clock    Definition
===== ======== ===================================================================================
func  CLK_CORE ``create_clock -name CLK_CORE -period 1000 [get_ports clk_core]``
func  CLK_D2   ``create_generated_clock -name CLK_D2 -source [get_ports clk_core] -edges {1 2 5}``
func  CLK_D4   ``create_generated_clock -name CLK_D4 -source [get_ports clk_core] -edges {1 2 9}``
func  HCLK     ``create_clock -name HCLK -period 5000 [get_ports hclk]``
shift CLK_CORE ``create_clock -name CLK_CORE -period 10000 [get_ports clk_core]``
shift CLK_D2   ``create_generated_clock -name CLK_D2 -source [get_ports clk_core] -edges {1 2 3}``
shift CLK_D4   ``create_generated_clock -name CLK_D4 -source [get_ports clk_core] -edges {1 2 3}``
===== ======== ===================================================================================

CLK_CORE, CLK_D2 and CLK_D4 are synchronous and must be timed together,
with no false path or clock group among them. HCLK is asynchronous to them,
and chip-level constraints must keep the bounds on its crossings given in
the Lutetium-HUB Specification, section 8.4. In shift, ``hclk`` is held low
and ``scan_mode`` selects ``clk_core`` for the AHB-Lite domain.

3.3 Divider sync
----------------

``div_sync`` sets the phase of CLK_D2 and CLK_D4 in every partition. One
CLK_CORE register at the top samples it, with an input delay of at most 450
ps and at least 0 from the mean arrival of the top's CLK_CORE registers.
When it is sampled high on CLK_CORE edge E, CLK_D4 rises at E+4, E+8 and so
on. A pulse is taken only during the chip reset, up to the first CLK_CORE
edge that samples ``rst_n`` high. After power on the chip must deliver at
least one pulse in the PCS's phase while ``rst_n`` is low, the last of them
sampled at least eight CLK_CORE edges before the first edge that samples
``rst_n`` high. A later pulse changes no clock edge and leaves traffic
undisturbed. When it disagrees with the running phase it sets the phase
error bit of every port (STATUS bits 23:16). A PCS that has moved its own
phase is brought back in step only by a chip reset with a new pulse. The
rule is given in full in the Lutetium-HUB Interface Specification, section
2.2.

4 Resets
========

Each reset acts on its own domain alone, as listed below. The behaviour at
each port during and after a reset is given in the Lutetium-HUB
Specification, section 4.3.

================ ================================== ====================================== ===========================
Reset            Kind                               Resets                                 Leaves running
================ ================================== ====================================== ===========================
``rst_n``        asserted asynchronously, released  top CLK_CORE domain, every partition's divider phase, HCLK domain
                 through synchronisers inside       CLK_D2 and CLK_D4 domains
``hresetn``      released on an HCLK edge, taken as AHB-Lite slave and the CLK_CORE half   forwarding, configuration
                 a synchronous reset                of its handshake
PORT_RESET bit k register bit, written over         partition k's CLK_D2 and CLK_D4        divider phase, other ports,
                 AHB-Lite                           domains and slice k                    registers
================ ================================== ====================================== ===========================

A register access in the first HCLK cycle after ``rst_n`` rises gets an
ERROR response, and one that starts eight or more HCLK cycles after it is
served. A transfer whose address phase is sampled on the first HCLK edge
after ``hresetn`` rises is served.

5 Port timing
=============

The port budgets are listed below. They apply at SS 0.63 V 100 C with 5%
OCV, with hold checked at FF as well, and every input is driven by
``BUFx4_ASAP7_75t_R``.

========================= ======== ================================ ============ ============ ========
Ports                     Clock    Counted from                     Input delay  Output delay Load
========================= ======== ================================ ============ ============ ========
``pcs<k>_*``              CLK_D4   the partitions' CLK_D4 registers 0 to 1.5 ns  0 to 1.5 ns  5 fF
``div_sync``              CLK_CORE the top's CLK_CORE registers     0 to 0.45 ns \-           \-
``ahb_*``, ``hresetn``    HCLK     the top's HCLK registers         0 to 2.5 ns  0 to 2.5 ns  10 fF
``scan_in``, ``scan_out`` CLK_CORE the top's CLK_CORE registers     0 to 0.25 ns 0 to 0.25 ns 10 fF
every data port in shift  CLK_CORE the top's CLK_CORE registers     0 to 2.5 ns  0 to 2.5 ns  as above
========================= ======== ================================ ============ ============ ========

``rst_n`` carries a maximum delay of 1.0 ns from the pin to its
synchronisers and no hold check. ``hresetn`` is timed with setup and hold
as an HCLK input, with the budget of the other ``ahb_`` inputs.

Every AHB-Lite transfer crosses to CLK_CORE and back and is stretched by
wait states, as the Lutetium-HUB Interface Specification, section 7.1,
Access, states. The slave does not read ``ahb_hsize``, ``ahb_haddr[1:0]`` or
``ahb_htrans[0]``, since every access moves a whole word and BUSY counts as
IDLE. ``ahb_irq`` is a level on HCLK.

6 Scan
======

The block has eight scan chains, one per slot. Chain k runs from
``scan_in[k]`` through partition k's four chains and slot k's top registers
to ``scan_out[k]``, with ``DLLx1`` lockup latches where it passes from one
clock tree to another. Shift runs at 100 MHz with ``scan_mode`` and
``scan_en`` at 1 and ``hclk`` low, and every register is then clocked from
the ``clk_core`` pin. The chains of run T4's databases are listed below,
and the scan shift simulation flushed all of them.

===== ===== ===== ===== ===== ===== ===== ===== =====
Chain 0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== ===== =====
Flops 7,296 8,132 8,234 7,825 7,647 7,410 7,513 7,366
===== ===== ===== ===== ===== ===== ===== ===== =====

Each chain holds its partition's 4 x 1,661 flops. The longest chain loads
in 8,234 shift cycles, which take 82.3 us at 100 MHz.

7 Power and IR drop
===================

The drops of the two levels add, so the limit of 3% static IR drop per rail
is shared as 1% in each partition and 2% at the top. Each SRAM is counted
at 2 mW, and each level's power comes from the testbench's sustained
workload (``test=workload``) in functional mode at SS. The figures are
listed below.

========================== ==================== =========================
Item                       Value                Run
========================== ==================== =========================
partition, power           3.297 mW             R1
partition, IR drop         0.14% VDD, 0.12% VSS R1
top with its macros, power 122.2 mW             R1
eight partitions, power    26.4 mW              R1, 3.297 mW each
sixteen SRAMs, power       77.1 mW              R1, estimate
top's own cells, power     18.7 mW              R1
top, IR drop               0.83% VDD, 0.63% VSS R1
========================== ==================== =========================

The SRAM figures rest on the typical-only SRAM view and are estimates.
Sign-off's power report gives the macros 103.5 mW together, which leaves
77.1 mW for the SRAMs after the partitions, against the 2 mW per SRAM of
the Lutetium-HUB Specification, section 9. Both levels are within their
shares of the drop on both rails.

8 Views
=======

The views that integration receives are listed below with what each holds
and leaves out.

=========================== ============================================= =======================================
View                        Holds                                         Leaves out
=========================== ============================================= =======================================
GDS                         the top's layout, merged with the partitions' the SRAMs' contents, which the platform
                            layout and the standard cells                 supplies as an abstract only
LEF                         outline, pins and routing obstructions        everything inside the outline
Liberty, SS, TT and FF      the ports' timing arcs and checks, one corner paths between internal registers
                            per file
netlist                     the top's cells, with ``hub_port`` and        the partitions' and the SRAMs' contents
                            ``fakeram_256x64`` as instances
SPEF, one per corner        the top's extracted parasitics                the partitions' parasitics, which come
                                                                          with their own SPEF
SDC, ``func`` and ``shift`` clocks, port budgets, exceptions and case     the chip's own clocks and budgets
                            analysis of each mode
=========================== ============================================= =======================================

The top's Liberty files rest on the typical-only SRAM view at every
corner, so they are estimates, as are the top's power and IR figures of
section 7. ASAP7 has one set of extraction rules, so the SPEF of every
corner holds the same parasitics. The files in ``sdc/`` count their port
delays from the registers' mean clock arrival through a procedure of the
sign-off command, so a chip-level analysis needs them as the timer writes
them out, with the delays resolved.

9 Status
========

The partition is signed off in release run R1, with the release bars. The
top reached GDS in R1 on the partition's routed views, and its sign-off run
failed. The open points that touch integration are listed below.

================================ =====================================================
Point                            Effect at the block's boundary
================================ =====================================================
slew of the partitions' trunk    0.40 ns at the half buffers' inputs at SS, inside
                                 the block, against 0.32 ns
port skew on chain 0's last flop ``scan_out[0]`` launches 90 ps after the mean of the
                                 CLK_CORE port registers, against 50 ps
throughput                       267 and 269 CLK_D2 cycles per 1,024-byte packet
                                 against 264
================================ =====================================================
