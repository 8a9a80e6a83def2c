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

The picture is the routed top level of run R4, drawn by its signal layers
M2 to M7: the eight partitions stand along the south edge in port order,
each slice's two SRAMs stand behind its partition, and the north band holds
the clock entry, the AHB-Lite slave and the mailbox. The routed partition
of R2 alone is in
[runs/images/hub_port_final.png](runs/images/hub_port_final.png).

## Results

The latest whole run is R4, started as `make signoff NUM_CORES=10` in a
fresh clone with an empty `build/`, recorded in
[runs/2026-12-22-tables.rst](runs/2026-12-22-tables.rst). Every level's
result is that of commit 882649c, in one build, but the run was not one
uninterrupted `make signoff`: the partition ran at 38de918 (the same
partition inputs), the top's stages at 644fc72 and, from its shift hold
stages on, at 882649c, after its routing was stopped for a fault of stage
order; the rest of the recipe was then run by hand and the partition's
sign-off run, whose inputs had not changed, was not repeated.

The design is not signed off. The partition passed every check of
`signoff run` again, with R3's figures. The top FAILED on two classes:
shift hold at FF by 12.9 ps (`u_regs.irq_level` into the HCLK
synchronizer, R3: 4.7 ps) and the slew of scan-enable pins (74 pins at FF,
up to 0.3648 ns against 0.32 ns), and is open on the throughput goals.
Setup now passes at every corner (+1.1 ps at SS; R3 missed by 13.4 ps),
since the partition's views take each setup check from a table of the
input's slew. Both remaining classes were traced to their causes after R4:
design repair skips nets held by case analysis, so no repair after
placement ever saw the scan-enable nets, and the slow corner's slew repair
after the fast corner's shift hold repair removed a hold cell from the
missing path. The fixes are in f594d5b, which no whole run has taken yet;
trial T13, R4's top rerun from its tree stage's hold repair with them,
passed sign-off's timing group (`signoff run --only timing`: slack,
electrical, clocks, corners, constraints, exceptions and SDC pass, shift hold +12.5 ps at FF, no pin over 0.32 ns, setup
+1.3 ps at SS). T13 is a trial on R4's build: its other sign-off checks,
the own checks and a whole run of f594d5b are still to be made. Release 1.0 (commit a0d9e8f, run R1) stays the
last release.

| Target | Limit | R1 (release 1.0) | R3 | R4 |
| --- | --- | --- | --- | --- |
| Partition sign-off (`signoff run signoff/hub_port.toml`) | SIGNOFF PASS | PASS, 27 checks; PASS with `--release` | PASS, 27 checks | PASS, 27 checks |
| Partition setup at SS, sign-off's extraction, 5% OCV | 0 or more | +53.2 ps | +42.8 ps | +42.8 ps |
| Partition hold, worst corner and mode | 0 or more | +5.0 ps (FF) | +5.7 ps (FF) | +5.7 ps (FF) |
| Partition outline | at most 7,900 um2 | 7,891.9 um2 | 7,891.9 um2 | 7,891.9 um2 |
| Partition utilization after routing | 58% | 58.3% | 57.9% | 57.9% |
| Partition cells | about 25,000 | 26,842 placed | 26,293 placed, 25,243 synthesized | 26,293 placed |
| Partition power, sustained workload at SS | 3.3 mW planned | 3.297 mW | 3.202 mW | 3.202 mW |
| Top sign-off (`signoff run signoff/hub.toml`) | SIGNOFF PASS | FAIL, 25 checks pass | FAIL, 26 checks pass; slack and electrical fail, goals open | FAIL, 26 checks pass; slack and electrical fail, goals open |
| Top outline | at most 135,000 um2 | 134,271 um2 | 134,271 um2 | 134,271 um2 |
| Top setup at SS, sign-off's extraction | 0 or more | +0.9 ps | -13.4 ps (views now with the input-slew setup checks) | +1.1 ps (views with setup tables of the input's slew) |
| Top hold, FF, functional and shift | 0 or more | +9.9 ps and +0.7 ps | +33.9 ps and -4.7 ps | +12.5 ps and -12.9 ps |
| Top slew | at most 0.32 ns | 17 pins at SS, 37 at FF | 7 pins at SS (0.3256 ns), 9 at TT, 57 at FF (0.348 ns), all scan-enable pins | 34 pins at SS (0.3383 ns), 44 at TT, 74 at FF (0.3648 ns), scan-enable pins |
| Top clock pin slew at TT | at most 60 ps | 59.4 ps | pass | pass (38.0 ps) |
| Top port skew, CLK_CORE | at most 50 ps | 89.6 ps | pass | pass (29.6 ps at SS) |
| Static IR drop at the top | 2% | 0.83% (VDD) | 0.77% (VDD), 0.60% (VSS) | 0.69% (VSS), 0.67% (VDD) |
| Top routing, DRC and LVS trace | clean | pass | pass | pass |
| Top channels | at most 12 um | 11.232 um | 11.232 um | 11.232 um |
| SLVT share of cells | at most 32% | 8.1% and 2.7% | 7.0% (partition), 2.7% (top) | 7.0% (partition), 2.9% (top) |
| Top's own cells | 17,000 first planned (specification, section 1.6) | 61,897 placed | 58,223 placed | 57,887 placed |
| Top power at SS | \- | \- | 121.3 mW | 121.4 mW |
| CLK_CORE insertion at SS, flat | 600 ps | 670.9 ps | 605.5 ps | 587.9 ps |
| Divided-clock insertion at SS, flat | 710 ps | 717.7 ps | 627.2 ps (CLK_D2), 556.1 ps (CLK_D4) | 625.5 ps (CLK_D2), 554.4 ps (CLK_D4) |
| Skew in a domain and at crossing pairs, flat | 100 ps | 159.3 (CLK_CORE); crossings 170.6 and 110.2 | 85.1 (CLK_CORE), 65.4 (CLK_D2), 19.9 (CLK_D4); crossings 66.9 and 36.0 | 87.3 (CLK_CORE), 63.7 (CLK_D2), 18.0 (CLK_D4); crossings 85.0 and 32.5 |
| Flat timing of the hierarchy | 0 or more | pass | func passes (setup +10.9 ps at SS, hold +5.7 ps at FF); shift hold -4.6 ps (SS) and -4.7 ps (FF) | func passes (setup +2.2 ps at SS, hold +5.7 ps at FF); shift hold -12.9 ps (FF), passes at SS |
| Upstream and downstream 1,024-byte packets, CLK_D2 cycles | 264 | 267 and 269 | 267 and 269 | 267 and 269 |
| Testbench runs | 12 passing | 12 of 12 at each level | 12 of 12 at each level | 12 of 12 at each level |
| Mutants caught, top / partition | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 / 27 of 30, 19 of 20 | sign-off's mutants check passed at both levels | sign-off's mutants check passed at both levels |
| Four-state simulation, scan shift | pass | pass, 4 and 8 chains | pass, 4 and 8 chains | pass, 4 and 8 chains |
| Line and branch coverage, top / partition | 90% | 98.8%, 98.1% / 97.8%, 96.6% | sign-off's coverage check passed at both levels | sign-off's coverage check passed at both levels |

## Status

RTL freeze was declared at commit a470012. The RTL changes since then
(early free report of ring words, link-command timeouts and the
`pcs_recovery` request, `div_sync` only during the chip reset, `hresetn` as
an HCLK input, the count of a payload cut by a link drop, and one process
per array element in the credit counters) each name their reason in the
commit. No RTL changed in R2, R3 or R4.

Closed:
- The specification, interface specification, integration notes with the
  generated PCS pin table, design review tables with the test or run of
  every finding, model checks and the exception table (doc/).
- The RTL and its self-checking testbench, twelve runs passing at each
  level, mutants above their bars, coverage and the exception check in CI
  (run C10 passed in 24 min 48 s on 980bfe5, with the code of f594d5b;
  C9 in 26 min 44 s on 862d323).
- The partition, signed off in R1 with the release bars and again in R2,
  R3 and R4, at 57.9% utilization.
- The top from synthesis to GDS on the partition's routed views, with the
  partitions' clock trunk routed alone on M6 and M7, each SRAM on a clock
  buffer of its own, shift hold stages at both corners, a Vt-swap ECO on
  the routed database and fillers at the finish. R4 passes setup and
  functional hold at every corner, clocks, port skew, IR, routing, DRC and
  LVS.
- The views against flat timing: each setup check is now a table of the
  data input's slew (15 and 100 ps). On the configuration path into
  partition 7, R4's views read +15.4 ps at SS where R3's read -13.4 ps, and
  flat timing's worst path from the top into the partitions' CLK_D2
  registers reads +23.9 ps.
- The clock report across the hierarchy passes every item in R4: the
  register tree's delay stages now aim the top's registers at 568 ps, and
  the latest CLK_CORE register came to 587.9 ps (R3: 605.5 ps), with
  85.0 ps at the worst CLK_D2 crossing pair.
- `make handoff` built both levels' views from R1 (build/handoff).

Open:
- The top's shift hold miss of 12.9 ps at FF on `u_regs.irq_level` into
  `u_ahb.u_irq_sync.stage1` (R4; R3 4.7 ps), in sign-off and in flat
  timing. Three attempts: a 40 ps margin on every endpoint (T12, 12,489
  endpoints, withdrawn); 30 ps more on the 93 registers behind the HCLK
  root multiplexer and a stage at each corner (R4), whose slow stage's
  slew repair then replaced a hold cell on the path; and f594d5b, which
  puts the fast corner's shift hold stage last (T13: +12.5 ps at FF on the
  flow's extraction, and sign-off's slack check passed). f594d5b has not
  had a whole run.
- The slew of the scan-enable pins (R4: 74 pins at FF, up to 0.3648 ns).
  Cause: design repair skips nets held by case analysis, and every repair
  after placement held `scan_en`. f594d5b releases it (T13: no pin over
  0.32 ns, and sign-off's electrical check passed); not yet in a whole run.
- Throughput: 267 and 269 cycles against 264. The format's floor with both
  directions loaded is 269 (referred to the requirement's owner).
- The top's hold buffers: 10,394 at global route in R4, most on scan hops
  between leaves of different arrival; the global-route hold stage left
  its repair short of the margin (RSZ-0064) and ended at +10.8 ps.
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
sign-off run took 63 minutes; R3's top sign-off run took 99 minutes and
R4's 114 minutes beside trials. `make release` then runs `signoff run --release` on both levels in the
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
