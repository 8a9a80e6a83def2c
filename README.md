# Lutetium-HUB

Lutetium-HUB is the store-and-forward packet router of a USB 3.1 Gen 2 hub,
with one upstream port and seven downstream ports, built on ASAP7. Each port
is a hardened partition, `hub_port`, that runs the link layer on 32-bit quads
on a divide-by-2 clock of the 1.0 GHz core clock and meets its PCS on a
divide-by-4 clock. The top level, `hub`, stores every payload in one of
sixteen 256 x 64 SRAMs, merges upstream traffic by weighted sum, routes
downstream traffic by route string and holds the AHB-Lite registers and the
hub controller's mailbox. The breakdown of the top's own logic by unit is
given in the Lutetium-HUB Specification, section 1.6.

![The routed top level: eight partitions along the south edge, the SRAM
pairs behind them and the top's routing over both](runs/images/hub_final.png)

The picture is the routed top level of release run R1, drawn by its signal
layers M2 to M7: the eight partitions stand along the south edge in port
order, each slice's two SRAMs stand behind its partition, and the north
band holds the clock entry, the AHB-Lite slave and the mailbox. The routed
partition alone is in
[runs/images/hub_port_final.png](runs/images/hub_port_final.png).

## Release 1.0 and its results

Release 1.0 is commit a0d9e8f. Release run R1 is `make signoff
NUM_CORES=12` in a fresh clone of that commit with an empty `build/`, with
`signoff run --release` on both levels in the same build (the commands of
`make release`, the partition's after its run and the top's beside its
run), as [runs/2026-12-20-release.rst](runs/2026-12-20-release.rst)
records. The partition's runs read signoff/pending as commit 9e6cdba left
it and the top's as cee2665 left it. The list was brought up to date from
the partition's first run and from trial T6 while R1's top was being built,
and nothing else changed between a0d9e8f and cee2665.

The design is not signed off. The partition passed every check of
`signoff run`, also with the release bars. The top's run FAILED: two of
its pending rows were stale (a shift removal miss and a clock slew miss of
trial T6 that R1 does not have), one port register of chain 0 is 90 ps
late against the port skew limit of 50 ps, and it is open on listed slew
pins and the throughput goals. Run again on R1's build with the corrected
pending list (run R1b, at 5776cdf), the top's sign-off is OPEN: 27 checks
pass, and clocks, electrical and goals are open on their listed misses.
Every miss is a row of signoff/pending with its figure and cause.

| Target | Limit | Measured in R1 |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/hub_port.toml`) | SIGNOFF PASS | PASS, 27 checks; PASS with `--release` |
| Partition setup at SS, sign-off's extraction, 5% OCV | 0 or more | +53.2 ps |
| Partition hold, worst corner and mode | 0 or more | +5.0 ps (FF) |
| Partition outline | at most 7,900 um2 | 7,891.9 um2 (73.44 x 107.46 um) |
| Partition utilization after routing | 58% | 58.3% |
| Partition cells | about 25,000 | 26,842 placed, 25,243 synthesized |
| Partition power, sustained workload at SS | 3.3 mW planned | 3.297 mW |
| Top sign-off (`signoff run signoff/hub.toml`) | SIGNOFF PASS | FAIL: 25 checks pass; port skew of one register; stale rows of removal and clock slew; open on slew and goals |
| Top outline | at most 135,000 um2 | 134,271 um2 (686.88 x 195.48 um) |
| Top setup at SS, sign-off's extraction | 0 or more | +0.9 ps |
| Top hold, FF, functional and shift | 0 or more | +9.9 ps and +0.7 ps |
| Top slew | at most 0.32 ns | 17 pins up to 0.3999 ns at SS, 37 up to 0.3771 ns at FF (trunk half buffers, merge scan enables) |
| Top clock slew at TT | at most 60 ps | 59.4 ps |
| Top port skew, CLK_CORE | at most 50 ps | 89.6 ps at one of nine registers |
| Static IR drop at the top | 2% | 0.83% (VDD), 0.63% (VSS) |
| Top routing, DRC and LVS trace | clean | pass |
| Top channels | at most 12 um | 11.232 um |
| SLVT share of cells | at most 32% | 8.1% (partition), 2.7% (top) |
| Top's own cells | 17,000 first planned, 46,266 in T4 (specification, section 1.6) | 61,897 placed, 19,759 of them hold buffers |
| CLK_CORE insertion at SS, flat | 600 ps | 670.9 ps |
| Divided-clock insertion at SS, flat | 710 ps | 717.7 ps (CLK_D2), 650.5 ps (CLK_D4) |
| Skew in a domain and at crossing pairs, flat | 100 ps | 159.3 (CLK_CORE), 74.9 (CLK_D2), 30.6 (CLK_D4); crossings 170.6 and 110.2 |
| Flat timing of the hierarchy | 0 or more | pass in both modes at SS and FF (worst: setup +2.1 ps, hold +0.7 ps) |
| Upstream and downstream 1,024-byte packets, CLK_D2 cycles | 264 | 267 and 269 |
| Testbench runs | 12 passing | 12 of 12 at each level |
| Mutants caught, top / partition | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 / 27 of 30, 19 of 20 |
| Line and branch coverage, top / partition | 90% | 98.8%, 98.1% / 97.8%, 96.6% |
| Four-state simulation, scan shift | pass | pass, 4 and 8 chains flushed |

## Status

RTL freeze was declared at commit a470012. The RTL changes since then
(early free report of ring words, link-command timeouts and the
`pcs_recovery` request, `div_sync` only during the chip reset, `hresetn` as
an HCLK input, the count of a payload cut by a link drop, and one process
per array element in the credit counters) each name their reason in the
commit.

Closed:
- The specification, interface specification, integration notes with the
  generated PCS pin table, design review tables with the test or run of
  every finding, model checks and the exception table (doc/).
- The RTL and its self-checking testbench, twelve runs passing at each
  level, mutants above their bars, coverage and the exception check in CI
  (run C4 passed in 34 min 16 s on the release commit).
- The partition, signed off in R1 with the release bars.
- The top from synthesis to GDS on the partition's routed views, with its
  shift hold stage, a Vt-swap ECO on the routed database and fillers at the
  finish.
- `make handoff` built both levels' views from R1 (build/handoff).

Open (rows of signoff/pending):
- The top's slew pins: the partitions' clock trunk is routed partly on M2
  to M4, which slows the inputs of its half buffers to 0.40 ns, and some
  scan-enable nets take hold buffers after the slew repair.
- The top's port skew on one register of chain 0 (89.6 ps against 50 ps).
- Throughput: 267 and 269 cycles against 264. The format's floor with both
  directions loaded is 269 (referred to the requirement's owner).
- The project's own checks that fail in R1: the clock report across the hierarchy (CLK_CORE insertion
  670.9 ps and skew 159.3 ps, CLK_D2 insertion 717.7 ps, crossing skews of
  170.6 and 110.2 ps), whose cause is the trunk's routing on M2 to M4, and
  the partition's utilization of 58.3% against 58%.
- The top's pending rows for removal and clock slew were stale in R1 and
  are removed after it, so the top's verdict in R1 is FAIL. Its repeated
  sign-off run on the same build (R1b) is OPEN.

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
fails. The partition's sign-off run goes on beside the top's stages. Run R1
took about four and a half hours with 12 threads, beside a trial and a CI
run. `make release` then runs `signoff run --release` on both levels in the
same build.

Other targets:

| Target | What it does |
| --- | --- |
| `make place-hub_port` | partition synthesis and placement, a database after each stage |
| `make route-hub_port views-hub_port` | partition clock tree, routing, GDS, LEF, Liberty per corner, netlist and SPEF |
| `make final-hub` | the top from synthesis to GDS, with its report and picture |
| `make release` | `signoff run --release` on both levels after `make signoff` |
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
