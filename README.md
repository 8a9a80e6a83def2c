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

The picture is the routed top level of run R3, drawn by its signal layers
M2 to M7: the eight partitions stand along the south edge in port order,
each slice's two SRAMs stand behind its partition, and the north band holds
the clock entry, the AHB-Lite slave and the mailbox. The routed partition
of R2 alone is in
[runs/images/hub_port_final.png](runs/images/hub_port_final.png).

## Results

The latest whole run is R3, `make signoff NUM_CORES=12` in a fresh clone
with an empty `build/`, recorded in
[runs/2026-12-21-views.rst](runs/2026-12-21-views.rst). It was made in
three steps on one build: the partition to its routed views at 9e32f81,
the views again at d02fcf6, and `make signoff` at d02fcf6, during which the
checkout moved to 4c67b01 (ECO script only) before the top's first ECO
stage. The partition's stages were not rerun at the last step, since their
inputs' content had not changed.

The design is not signed off. The partition passed every check of
`signoff run` again. The top FAILED on one setup path of 13.4 ps at SS
(`u_regs.hub_depth[0]` into partition 7), on shift hold of 4.7 ps at FF
(`u_regs.irq_level` into the HCLK synchronizer) and on the slew of the
scan-enable pins of slices 1 and 2 (up to 0.348 ns at FF against 0.32 ns),
and is open on the throughput goals. Its clock check now passes: each SRAM
has its own clock buffer, and R2's clock slew miss is gone. The setup miss
is the path that flat timing of R2 found 74 ps short while the views read
+1.5 ps: the partition's views now take their setup checks at 100 ps of
input slew, so sign-off sees it too. The ECO stage of 6cb0021, made after R3
to take such paths and the slew drivers, was tried on R3's routed database
(trial T11): the setup path stayed at -13.4 ps, since its launch register's
hold read under 10 ps with both corners loaded, and the slew misses only
shrank (50 pins at FF, 0.346 ns; none at SS). Release 1.0 (commit a0d9e8f, run R1)
stays the last release.

| Target | Limit | R1 (release 1.0) | R2 | R3 |
| --- | --- | --- | --- | --- |
| Partition sign-off (`signoff run signoff/hub_port.toml`) | SIGNOFF PASS | PASS, 27 checks; PASS with `--release` | PASS, 27 checks | PASS, 27 checks |
| Partition setup at SS, sign-off's extraction, 5% OCV | 0 or more | +53.2 ps | +42.8 ps | +42.8 ps |
| Partition hold, worst corner and mode | 0 or more | +5.0 ps (FF) | +5.7 ps (FF) | +5.7 ps (FF) |
| Partition outline | at most 7,900 um2 | 7,891.9 um2 | 7,891.9 um2 (73.44 x 107.46 um) | 7,891.9 um2 |
| Partition utilization after routing | 58% | 58.3% | 57.9% | 57.9% |
| Partition cells | about 25,000 | 26,842 placed | 26,293 placed, 25,243 synthesized | 26,293 placed, 25,243 synthesized |
| Partition power, sustained workload at SS | 3.3 mW planned | 3.297 mW | 3.202 mW | 3.202 mW |
| Top sign-off (`signoff run signoff/hub.toml`) | SIGNOFF PASS | FAIL, 25 checks pass | FAIL, 26 checks pass; slack and clocks fail, goals open | FAIL, 26 checks pass; slack and electrical fail, goals open |
| Top outline | at most 135,000 um2 | 134,271 um2 | 134,271 um2 (686.88 x 195.48 um) | 134,271 um2 |
| Top setup at SS, sign-off's extraction | 0 or more | +0.9 ps | +1.5 ps | -13.4 ps (views now with the input-slew setup checks) |
| Top hold, FF, functional and shift | 0 or more | +9.9 ps and +0.7 ps | -3.1 ps and -4.8 ps | +33.9 ps and -4.7 ps |
| Top slew | at most 0.32 ns | 17 pins at SS, 37 at FF | none over (worst 0.302 ns at SS, 0.308 ns at FF) | 7 pins at SS (0.3256 ns), 9 at TT, 57 at FF (0.348 ns), all scan-enable pins |
| Top clock pin slew at TT | at most 60 ps | 59.4 ps | 133.3 ps on three pins of one leaf | pass |
| Top port skew, CLK_CORE | at most 50 ps | 89.6 ps | 46.1 ps | pass |
| Static IR drop at the top | 2% | 0.83% (VDD) | 0.77% (VDD), 0.59% (VSS) | 0.77% (VDD), 0.60% (VSS) |
| Top routing, DRC and LVS trace | clean | pass | pass | pass |
| Top channels | at most 12 um | 11.232 um | 11.232 um | 11.232 um |
| SLVT share of cells | at most 32% | 8.1% and 2.7% | 7.0% (partition), 2.5% (top) | 7.0% (partition), 2.7% (top) |
| Top's own cells | 17,000 first planned (specification, section 1.6) | 61,897 placed | 59,642 placed | 58,223 placed |
| Top power at SS | \- | \- | 121.3 mW | 121.3 mW |
| CLK_CORE insertion at SS, flat | 600 ps | 670.9 ps | 618.9 ps | 605.5 ps |
| Divided-clock insertion at SS, flat | 710 ps | 717.7 ps | 627.3 ps (CLK_D2), 556.3 ps (CLK_D4) | 627.2 ps (CLK_D2), 556.1 ps (CLK_D4) |
| Skew in a domain and at crossing pairs, flat | 100 ps | 159.3 (CLK_CORE); crossings 170.6 and 110.2 | 109.0 (CLK_CORE), 88.0 (CLK_D2), 42.4 (CLK_D4); crossings 69.0 and 35.2 | 85.1 (CLK_CORE), 65.4 (CLK_D2), 19.9 (CLK_D4); crossings 66.9 and 36.0 |
| Flat timing of the hierarchy | 0 or more | pass | setup -74.0 ps (func SS), hold -10.6 ps (FF) and -10.9 ps (shift SS) | func passes (setup +10.9 ps at SS, hold +5.7 ps at FF); shift hold -4.6 ps (SS) and -4.7 ps (FF) |
| Upstream and downstream 1,024-byte packets, CLK_D2 cycles | 264 | 267 and 269 | 267 and 269 | 267 and 269 |
| Testbench runs | 12 passing | 12 of 12 at each level | 12 of 12 at each level | 12 of 12 at each level |
| Mutants caught, top / partition | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 / 27 of 30, 19 of 20 | 27 of 30, 17 of 20 / 27 of 30, 19 of 20 | sign-off's mutants check passed at both levels |
| Four-state simulation, scan shift | pass | pass, 4 and 8 chains | pass, 4 and 8 chains | pass, 4 and 8 chains |
| Line and branch coverage, top / partition | 90% | 98.8%, 98.1% / 97.8%, 96.6% | 98.8%, 98.1% / 97.8%, 96.6% | sign-off's coverage check passed at both levels |

## Status

RTL freeze was declared at commit a470012. The RTL changes since then
(early free report of ring words, link-command timeouts and the
`pcs_recovery` request, `div_sync` only during the chip reset, `hresetn` as
an HCLK input, the count of a payload cut by a link drop, and one process
per array element in the credit counters) each name their reason in the
commit. No RTL changed in R2 or R3.

Closed:
- The specification, interface specification, integration notes with the
  generated PCS pin table, design review tables with the test or run of
  every finding, model checks and the exception table (doc/).
- The RTL and its self-checking testbench, twelve runs passing at each
  level, mutants above their bars, coverage and the exception check in CI
  (run C8 passed in 32 min 47 s on 6cb0021, beside R3's checks and trial T11).
- The partition, signed off in R1 with the release bars and again in R2
  and R3, at 57.9% utilization.
- The top from synthesis to GDS on the partition's routed views, with the
  partitions' clock trunk routed alone on M6 and M7, each SRAM on a clock
  buffer of its own, its shift hold stage, a Vt-swap ECO on the routed
  database and fillers at the finish. R3 passes clocks, port skew, IR,
  routing, DRC and LVS.
- The cause of the views' optimism against flat timing: single-valued
  setup checks at the driving cell's 15 ps of slew. The views now take
  their setup checks at 100 ps of input slew and hold the top to it.
- `make handoff` built both levels' views from R1 (build/handoff).

Open:
- The top's setup miss of 13.4 ps at SS on `u_regs.hub_depth[0]` into
  partition 7, the shift hold miss of 4.7 ps at FF on `u_regs.irq_level`
  into its synchronizer, and the scan-enable slew of slices 1 and 2 (R3).
  Trial T11 showed that Vt swaps on the routed database do not clear
  them: the scan-enable net needs buffering before routing, and the
  setup path a shorter or earlier launch. The shift hold miss has no cell
  left to slow after the shift ECO stage.
- Flat timing on R3 passes in functional mode at SS and FF, and misses
  shift hold by 4.6 ps at SS (partition 4's scan output into
  `u_ahb.ahb_hrdata[0]`) and 4.7 ps at FF (the sign-off miss). On the
  configuration path into partition 7 the views now read 37 ps worse than
  flat timing (-13.4 ps against +24.1 ps), since the top drives that pin
  with 16.5 ps of slew and the views assume 100 ps: they are no longer
  optimistic, but not within a few ps either.
- The clock report's CLK_CORE insertion, 605.5 ps against 600 ps (R3; R2
  618.9 ps). CLK_CORE skew now passes at 85.1 ps.
- Throughput: 267 and 269 cycles against 264. The format's floor with both
  directions loaded is 269 (referred to the requirement's owner).
- The top's hold buffers: 10,926 at global route in R3, most on scan hops
  between leaves of different arrival, and the global-route hold stage
  left -13.25 ps (RSZ-0064), which met after routing.
- Review findings R22 to R24.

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
fails. The partition's sign-off run goes on beside the top's stages. Run R2
took 3 hours 40 minutes with 12 threads, beside trials, of which the top's
sign-off run took 63 minutes; R3's top sign-off run took 99 minutes beside
trials. `make release` then runs `signoff run --release` on both levels in the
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
