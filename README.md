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

The picture is the routed top level (run F1 of
[runs/runs.rst](runs/runs.rst)), drawn by its signal layers M2 to M7: the
eight partitions stand along the south edge in port order, each slice's two
SRAMs stand behind its partition, and the north band holds the clock entry,
the AHB-Lite slave and the mailbox. The routed partition alone is in
[runs/images/hub_port_final.png](runs/images/hub_port_final.png).

## Targets and results

The table compares the specification's targets with the figures of run F1,
the whole `make signoff` from a fresh clone (layout of commit 9ddb6af, top
stages and sign-off runs up to 463186d, as
[runs/2026-12-20-closure.rst](runs/2026-12-20-closure.rst) records). The
design is not signed off: the partition's sign-off run is OPEN on one
listed item, the top's run FAILS on the items below, and several of the
project's own checks fail. Every miss is a row of signoff/pending with its
figure.

| Target | Limit | Measured in F1 |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/hub_port.toml`) | SIGNOFF PASS | OPEN: 26 checks pass, `rtl` register correspondence listed |
| Partition setup at SS, sign-off's extraction, 5% OCV | 0 or more | +58.3 ps |
| Partition hold, worst corner and mode | 0 or more | +4.6 ps (FF) |
| Partition outline | at most 7,900 um2 | 7,891.9 um2 (73.44 x 107.46 um) |
| Partition utilization after routing | 58% | 58.4% |
| Partition cells | about 25,000 | 26,847 placed, 25,243 synthesized |
| Partition power, sustained workload at SS | 3.3 mW planned | 3.303 mW |
| Top sign-off (`signoff run signoff/hub.toml`) | SIGNOFF PASS | FAIL: slack, electrical, one clock pin's slew at TT, and the stale pending rows of T4's DRC, IR and LVS classes, which pass |
| Top outline | at most 135,000 um2 | 134,271 um2 (686.88 x 195.48 um) |
| Top setup at SS, sign-off's extraction | 0 or more | -9.0 ps on 1 endpoint (a scan hop) |
| Top hold, FF, functional and shift | 0 or more | -4.9 ps on 5 and -5.7 ps on 9 endpoints |
| Top slew | at most 0.32 ns | 10 pins up to 0.3244 ns at SS |
| Top clock slew | at most 60 ps | 90.3 ps at one pin at TT (SS and FF pass) |
| Static IR drop at the top | 2% | 0.65% (VSS), 0.62% (VDD) |
| Top routing, DRC and LVS trace | clean | every judged rule passes (T4's classes are gone) |
| Top channels | at most 12 um | 11.232 um |
| SLVT share of cells | at most 32% | 8.3% (partition), 2.8% (top) |
| Top's own cells | 46,266 planned (specification, section 1.6) | 53,680 placed |
| CLK_CORE insertion at SS, flat | 600 ps | 636.5 ps |
| Divided-clock insertion at SS, flat | 710 ps | 696.4 ps (CLK_D2), 641.8 ps (CLK_D4) |
| Skew in a domain and at crossing pairs, flat | 100 ps | 119.1 (CLK_CORE), 112.9 (CLK_D2), 69.6 (CLK_D4); crossings 120.6 and 58.0 |
| Flat timing of the hierarchy | 0 or more | func SS setup -4.3 ps, FF hold -4.9 ps; shift hold -377.3 ps (SS) |
| Upstream and downstream 1,024-byte packets, CLK_D2 cycles | 264 | 267 and 269 |
| Testbench runs | 12 passing | 12 of 12 at each level |
| Mutants caught, top / partition | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 / 27 of 30, 19 of 20 |
| Line and branch coverage, partition | 90% | 97.8%, 96.6% |
| Four-state simulation, scan shift | pass | pass, 4 and 8 chains flushed |

## Status

RTL freeze was declared at commit a470012. The closure's RTL changes since
then (early free report of ring words, link-command timeouts and the
`pcs_recovery` request, `div_sync` only during the chip reset, `hresetn` as
an HCLK input, and the count of a payload cut by a link drop) each name
their reason in the commit.

Closed:
- The specification, interface specification, integration notes, design
  review tables with the test or run of every finding, model checks and
  the exception table (doc/).
- The RTL and its self-checking testbench, twelve runs passing at each
  level, mutants above their bars, coverage and the exception check in CI
  (run C3 passed in 28 min 36 s).
- The partition at its 7,900 um2 outline, from synthesis to GDS, its views
  and its sign-off run, OPEN on one listed item (run F1).
- The top from synthesis to GDS with its shift hold stage, a Vt-swap ECO on
  the routed database and fillers at the finish; the corner-spacing,
  minimum-area and GDS classes of run T4 are gone (saving before
  extraction), the VSS rail by the partitions has its vias, and the scan
  chains end on CLK_CORE.
- `make handoff` writes both levels' views from F1 (build/handoff).

Open (rows of signoff/pending):
- The partition's `rtl` register correspondence: the check pairs no
  register with a few merged or re-encoded ones after the closure's RTL,
  though every flop's next-state cone matches the RTL and gate simulation
  passes on both netlists.
- The top's sign-off items above: one setup hop of 9 ps, hold of 5 to 6 ps
  on 14 endpoints with no cell for the Vt ECO to swap, 10 slew pins and one
  clock pin's slew at TT. Its routing, DRC, IR and LVS checks failed only
  on T4's stale pending rows; every rule they judge passes.
- Flat timing of the hierarchy and the clock report across it: the top's
  register tree spreads over about 120 ps and is delayed to meet the
  partitions' CLK_D2 registers, and the trunk reaches the western
  partitions later than the eastern ones.
- Throughput: 267 and 269 cycles against 264; the format's floor with both
  directions loaded is 269 (referred to the requirement's owner).
- The release run of 1.0 (a second whole run at a release commit and
  `signoff run --release`) has not been made.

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
