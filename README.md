# Lutetium-HUB

Lutetium-HUB is the store-and-forward packet router of a USB 3.1 Gen 2 hub,
with one upstream port and seven downstream ports, built on ASAP7. Each port
is a hardened partition, `hub_port`, that runs the link layer on 32-bit quads
on a divide-by-2 clock of the 1.0 GHz core clock and meets its PCS on a
divide-by-4 clock. The top level, `hub`, stores every payload in one of
sixteen 256 x 64 SRAMs, merges upstream traffic by weighted sum, routes
downstream traffic by route string and holds the AHB-Lite registers and the
hub controller's mailbox. The top's own logic is 46,266 placed cells in run
T4, which replaces the planned 17,000 as its size. The breakdown by unit is
given in the Lutetium-HUB Specification, section 1.6.

![The routed top level: eight partitions along the south edge, the SRAM
pairs behind them and the top's routing over both](runs/images/hub_final.png)

The picture is the routed top level (run T4 of
[runs/runs.rst](runs/runs.rst)), drawn by its signal layers M2 to M7: the
eight partitions stand along the south edge in port order, each slice's two
SRAMs stand behind its partition, and the north band holds the clock entry,
the AHB-Lite slave and the mailbox. The routed partition alone is in
[runs/images/hub_port_final.png](runs/images/hub_port_final.png).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names its run in [runs/runs.rst](runs/runs.rst) and the
commit it was measured on. The partition is signed off (run P7). The top
has reached GDS and a whole sign-off run (run T4), which failed on the
items listed in signoff/pending, so the design as a whole is not signed
off.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Partition sign-off (`signoff run signoff/hub_port.toml`) | SIGNOFF PASS | PASS, 26 checks | P7, 5e9fd53 |
| Partition setup at SS, sign-off's extraction, 5% OCV | 0 or more | +51.6 ps | P7, 5e9fd53 |
| Partition hold, worst corner and mode | 0 or more | +2.9 ps | P7, 5e9fd53 |
| Partition utilization after routing | 58% | 55.7% of 73.44 x 111.78 um | P6, 5af639d |
| Partition cells (`DESCRIPTORS` = 8) | about 25,000 | 26,693 placed, 25,072 synthesized | P6, 5af639d |
| CLK_CORE insertion at SS with derates, partition registers | 600 ps | 577 ps (286 ps inside, pin at 291 ps) | P6, T4 |
| Divided-clock insertion at SS with derates | 710 ps | 674 ps (CLK_D2), 618 ps (CLK_D4) | P6, T4 |
| Skew within a domain and at crossing pairs, partition | 100 ps | 59 ps within CLK_D2, 69 ps at crossings | P6, 5af639d |
| Top registers' insertion at SS | 600 ps | 581 ps | T4, 39daaca |
| Top sign-off (`signoff run signoff/hub.toml`) | SIGNOFF PASS | FAIL: slack, electrical, IR, routing, DRC, LVS wires (crossings and sdc fixed after the run) | T4, 39daaca |
| Top setup at SS, sign-off's extraction | 0 or more | -15.5 ps on 6 endpoints | T4, 39daaca |
| Top hold, functional mode, FF | 0 or more | -5.7 ps on 6 endpoints | T4, 39daaca |
| Top hold, shift | 0 or more | -206 ps (no shift repair at the top yet) | T4, 39daaca |
| Static IR drop at the top, SS | 2% | 3.78% on VSS, VDD within | T4, 39daaca |
| Top channels | at most 12 um | 11.232 um between partitions, 8.640 um south | T4, 39daaca |
| SLVT share of cells | at most 32% | 6.4% (partition), 5.9% (top) | P6; T4 |
| Top's own cells | about 17,000, at most 34,000 | 46,266 placed, over both | T4, 39daaca |
| Upstream 1,024-byte packets, CLK_D2 cycles each | 264 | 267 | B3, a470012 |
| Downstream 1,024-byte packets, CLK_D2 cycles each | 264 | 387 | B3, a470012 |
| Testbench runs | 12 passing | 12 of 12 | B3, a470012 |
| Mutants caught, top | 85% of 30, 70% of 20 | 90%, 85% | B3, a470012 |
| Mutants caught, partition | 85% of 30, 70% of 20 | 90%, 95% | P7, 5e9fd53 |
| Line and branch coverage | 90% | 98.8%, 98.1% (top); 97.7%, 96.5% (partition) | P7; CI |

## Status

RTL freeze is declared at commit a470012. Later RTL changes need a reason
from a report, a review or a failing test, written in the commit.

Closed:
- The specification, interface specification, design review tables and
  model checks (doc/).
- The whole RTL and its self-checking testbench, all twelve runs passing,
  with mutants above their bars and coverage in CI.
- The partition from synthesis to GDS, its LEF, Liberty for each corner,
  netlist and SPEF, and its sign-off run: SIGNOFF PASS (run P7).
- Scan chains stitched by clock branch with lockup latches at both levels,
  flushed by the scan shift simulation.

Open:
- The top's sign-off (run T4): shift hold and removal (no shift repair
  stage at the top yet), six setup and six hold endpoints of a few ps, 31
  slew pins, VSS drop of 3.78%, corner-spacing and minimum-area violations
  in the routed database (which the router did not report) and the same
  classes in the GDS, and 13 wires missing from the GDS. Each is a row of
  signoff/pending with its figure.
- Flat timing of the whole hierarchy on the final netlists and sign-off's
  parasitics (run T4): functional SS misses setup by 49.6 ps on the `tx_`
  bus from the top's registers into the partitions' CLK_D2 registers, and
  meets hold (+7.4 ps) and every PCS bound counted from the partitions'
  registers; shift at SS misses hold by 361.5 ps, as the top's own shift
  timing does. A first functional session crashed in `sta` on the
  partition pins named as reference pins; flat timing now counts the PCS
  ports from the partitions' registers directly. At FF, functional hold
  misses by 5.7 ps, as the top's own run does, and shift hold by 249.9 ps.
- Throughput: 267 and 387 CLK_D2 cycles against 264 (signoff/pending).
- The top's own logic is 46,266 placed cells, over the plan of 17,000 and
  the limits file's 34,000.
- No recovery request for a lost link command (specification, section 3.7).
- Sign-off counts clock latency only at the top's own registers, so the
  top's PCS ports are constrained from each partition's `clk_d4` pin plus
  the insertion that its views report for each corner (sdc/hub_func.sdc).
  Those figures must be taken again whenever the partition is rebuilt.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs, in order: `signoff run signoff/hub.toml --only
lock,design,bench,coverage,mutants`; the partition flow through global
placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies; the floorplan and scan
check on the placed partition; the partition's placement, its first
abstract and the top's synthesis; the top's floorplan, pin and layer check
on its power-grid stage; `signoff run --early` on both levels; and the
reference model's tests.

`make signoff` rebuilds every level from a clean checkout: the partition to
GDS and its views, its sign-off run, the top to GDS on those views, the
top's sign-off run, and then the four-state simulation, the scan shift
simulation, flat timing, the clock report across the hierarchy and the
floorplan checks of both levels. Each check runs even when an earlier one
fails. It takes about three hours on 8 threads.

Other targets:

| Target | What it does |
| --- | --- |
| `make place-hub_port` | partition synthesis and placement, a database after each stage |
| `make route-hub_port views-hub_port` | partition clock tree, routing, GDS, LEF, Liberty per corner, netlist and SPEF |
| `make final-hub` | the top from synthesis to GDS, with its report and picture |
| `make bench`, `make mutants` | the testbench and mutant checks |
| `make model` | the Murphi models of the link protocol (outside CI, needs `rumur`) |
| `make xcheck` | four-state Icarus simulation after reset |
| `make scan-sim` | scan shift through every chain of both levels' final databases |
| `make flat-timing` | timing of the whole hierarchy from both levels' netlists and SPEF |
| `make clock-report` | insertion from the `clk_core` pin of every register of both levels at SS, skew in each domain and at every CLK_CORE to divided-clock crossing pair, from the same netlists and SPEF |
| `make check-floorplan` | floorplan and scan targets on a placed or routed partition |
| `make check-floorplan-hub` | the top's channels, partition order, SRAM orientation, pin edges, PCS pin order and routing layers on its power-grid stage |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels, in `build/handoff/` |
| `make clock-report-hub_port` | insertion and skew of the routed partition's trees against their limits |
| `make partition-insertion` | the partition's CLK_D4 insertion at SS, TT and FF from its routed views, written to `sdc/hub_port_insertion.tcl` for the top's PCS constraints |

`make handoff` writes the views that chip integration receives into
`build/handoff/`, one folder for each level, from the final routed
databases (the top's ECO stages included). It runs on the routed partition
views, as `make signoff` builds the top. The databases can be given by
`HANDOFF_TOP_DB`, `HANDOFF_TOP_GDS`, `HANDOFF_PORT_VIEWS` and
`HANDOFF_PORT_GDS`. Each folder holds the views below, and a generated
`README.md` lists every file with its hash and marks the estimates.

| View | `hub_port/` | `hub/` |
| --- | --- | --- |
| Layout | `hub_port.gds` | `hub.gds` (SRAMs as empty cells) |
| Abstract | `hub_port.lef` | `hub.lef` |
| Netlist | `hub_port.v` | `hub.v` |
| Timing at SS, TT and FF | `hub_port_SS.lib`, `_TT.lib`, `_FF.lib` | `hub_SS.lib`, `_TT.lib`, `_FF.lib` (estimates on SRAM paths, no PCS arcs) |
| Parasitics at SS, TT and FF | `hub_port_SS.spef`, `_TT.spef`, `_FF.spef` | `hub_SS.spef`, `_TT.spef`, `_FF.spef` |
| Constraints by mode | `hub_port_func.sdc`, `hub_port_shift.sdc` | `hub_func.sdc`, `hub_shift.sdc` |

A stage reruns when the content of its inputs changes. `build/` holds every
result and can be deleted. The top's stages read the partition's views from
`PARTITION_LEF`, `PARTITION_SLOW_LIB` and `PARTITION_FAST_LIB`, which `make
signoff` points at the routed views and CI leaves on the placed partition's
abstract.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
slang front end, Verilator, Icarus Verilog, OpenSTA, KLayout, `jq`, pytest
and, for `make model`, `rumur`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `models/` | the plain-write model of the SRAM macro |
| `tb/` | the self-checking top-level testbench |
| `sdc/` | constraints by level and mode |
| `flow/` | synthesis settings and the flow stages of each level |
| `scripts/` | the project's own checks on layouts and clocks |
| `tests/` | four-state and scan benches, reference model tests |
| `formal/` | Murphi models of the link protocol |
| `model/` | the packet-level reference model |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, model checks, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
