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

The picture is the routed top level of run R6, drawn by its signal layers
M2 to M7: the eight partitions stand along the south edge in port order,
each slice's two SRAMs stand behind its partition, and the north band holds
the clock entry, the AHB-Lite slave and the mailbox. The routed partition
of R2 alone is in
[runs/images/hub_port_final.png](runs/images/hub_port_final.png).

## Results

The latest run is R6, `make signoff NUM_CORES=10` in a fresh clone on a
copy of R5's `build/`, recorded in
[runs/2026-12-22-handshake.rst](runs/2026-12-22-handshake.rst). Every
level's result is that of commit bb0746c, in one build. The partition's
inputs have not changed since a368544, so its stages were found current by
their content stamps and its layout is R5's, signed off again. The top ran
from synthesis at c90ecce, and at bb0746c its ECO and finish stages ran
again, with both sign-off runs and the project's own checks. The commits
after bb0746c change records and documents only.

The partition passed every check of `signoff run` (SIGNOFF PASS). The top
passed every check but the goals, which stay open on throughput alone
(SIGNOFF OPEN, 28 checks pass): 267 and 269 CLK_D2 cycles per 1,024-byte
packet against 264, referred to the requirement's owner in
`signoff/pending`. Setup, hold in both modes, slew, clocks, IR, routing,
DRC and LVS pass at the top, and every project check passes: four-state
and scan simulation, flat timing of the hierarchy in both modes at SS and
FF, the clock report across the hierarchy, both floorplan checks and the
SLVT share. Release 1.0 (commit a0d9e8f, run R1) stays the last release.

R6 lays out the register handshake mend of c90ecce, which the `rst_n`
sweep of test=resets catches on the RTL before it (run B5). No ECO script
or metal patch is tied to an earlier layout: the ECO stages
(`flow/hub/eco.tcl`) run on every build's routed database.

| Target | Limit | R1 (release 1.0) | R5 | R6 |
| --- | --- | --- | --- | --- |
| Partition sign-off (`signoff run signoff/hub_port.toml`) | SIGNOFF PASS | PASS, 27 checks; PASS with `--release` | PASS, 27 checks | PASS, 27 checks, on R5's layout |
| Partition setup at SS, sign-off's extraction, 5% OCV | 0 or more | +53.2 ps | +50.0 ps | +50.0 ps |
| Partition hold, worst corner and mode | 0 or more | +5.0 ps (FF) | +0.7 ps (FF) | +0.7 ps (FF) |
| Partition outline | at most 7,900 um2 | 7,891.9 um2 | 7,891.9 um2 | 7,891.9 um2 |
| Partition utilization after routing | 58% | 58.3% | 57.8% | 57.8% |
| Partition cells | about 25,000 | 26,842 placed | 26,213 placed, 25,177 synthesized | 26,213 placed, 25,177 synthesized |
| Partition power, sustained workload at SS | 3.3 mW planned | 3.297 mW | 3.181 mW | 3.181 mW |
| Top sign-off (`signoff run signoff/hub.toml`) | SIGNOFF PASS | FAIL, 25 checks pass | OPEN, 28 checks pass; goals open on throughput | OPEN, 28 checks pass; goals open on throughput |
| Top outline | at most 135,000 um2 | 134,271 um2 | 134,271 um2 | 134,271 um2 |
| Top setup at SS, sign-off's extraction | 0 or more | +0.9 ps | +1.9 ps | +0.4 ps |
| Top hold, FF, functional and shift | 0 or more | +9.9 ps and +0.7 ps | +11.1 ps and +11.1 ps | +9.7 ps and +10.4 ps |
| Top slew | at most 0.32 ns | 17 pins at SS, 37 at FF | none over; worst 0.2988 ns at FF, a scan-enable pin | none over; nearest its limit a partition input, 0.0865 ns of its 0.1 ns at SS |
| Top clock pin slew at TT | at most 60 ps | 59.4 ps | 33.4 ps | 47.3 ps |
| Top port skew, CLK_CORE | at most 50 ps | 89.6 ps | 22.7 ps at SS | 18.2 ps at SS |
| Static IR drop at the top | 2% | 0.83% (VDD) | 0.56% (VDD), 0.52% (VSS) | 0.57% (VDD), 0.57% (VSS) |
| Top routing, DRC and LVS trace | clean | pass | pass | pass |
| Top channels | at most 12 um | 11.232 um | 11.232 um | 11.232 um |
| SLVT share of cells | at most 32% | 8.1% and 2.7% | 5.9% (partition), 3.6% (top) | 5.9% (partition), 4.9% (top) |
| Top's own cells | 17,000 first planned (specification, section 1.6) | 61,897 placed | 59,288 placed | 59,421 placed |
| Top power at SS | \- | \- | 121.4 mW | 121.5 mW |
| CLK_CORE insertion at SS, flat | 600 ps | 670.9 ps | 578.1 ps | 596.0 ps |
| Divided-clock insertion at SS, flat | 710 ps | 717.7 ps | 634.3 ps (CLK_D2), 558.3 ps (CLK_D4) | 633.0 ps (CLK_D2), 557.1 ps (CLK_D4) |
| Skew in a domain and at crossing pairs, flat | 100 ps | 159.3 (CLK_CORE); crossings 170.6 and 110.2 | 73.4 (CLK_CORE), 74.1 (CLK_D2), 29.0 (CLK_D4); crossings 95.8 and 37.9 | 81.0 (CLK_CORE), 75.8 (CLK_D2), 30.8 (CLK_D4); crossings 75.5 and 30.0 |
| Flat timing of the hierarchy | 0 or more | pass | pass: setup +2.9 ps at SS, hold +0.7 ps at FF in both modes, top into the partitions' CLK_D2 registers +15.3 ps | pass: setup +2.6 ps at SS, hold +0.7 ps at FF in both modes, top into the partitions' CLK_D2 registers +31.2 ps |
| Upstream and downstream 1,024-byte packets, CLK_D2 cycles | 264 | 267 and 269 | 267 and 269 | 267 and 269 |
| Testbench runs | 12 passing | 12 of 12 at each level | 12 of 12 at each level, with the receive and mailbox cases | 12 of 12 at each level, with the `rst_n` sweep |
| Mutants caught, top / partition | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 / 27 of 30, 19 of 20 | 28 of 30, 17 of 20 / 27 of 30, 19 of 20 | 28 of 30, 17 of 20 / 27 of 30, 19 of 20 |
| Four-state simulation, scan shift | pass | pass, 4 and 8 chains | pass, 4 and 8 chains | pass, 4 and 8 chains |
| Line and branch coverage, top / partition | 90% | 98.8%, 98.1% / 97.8%, 96.6% | 98.8%, 98.1% / 97.8%, 96.6% | 99.0%, 98.2% / 98.1%, 96.9% |

## Status

RTL freeze was declared at commit a470012. The RTL changes since then
(early free report of ring words, link-command timeouts and the
`pcs_recovery` request, `div_sync` only during the chip reset, `hresetn` as
an HCLK input, the count of a payload cut by a link drop, one process per
array element in the credit counters, and the receive path and mailbox
mends of a368544, and the register handshake under `rst_n` of c90ecce)
each name their reason in the commit. R6 is the first run of c90ecce's
RTL.

Closed:
- The specification, interface specification, integration notes with the
  generated PCS pin table, design review tables with the test or run of
  every finding, model checks and the exception table (doc/).
- The RTL and its self-checking testbench, twelve runs passing at each
  level, mutants above their bars, coverage and the exception check in CI
  (C15 passed in 14 min 26 s on bb0746c, the code of R6; C14 passed in 15 min 1 s on
  6d757c5, R6's RTL, testbench and documents).
- The receive path and mailbox mends: a cycle without `pcs_rx_valid` or
  with an ordered-set block carries no quad, one link sample decides what
  the partition reports and what it queues, the ring rewinds nothing for a
  payload that ends with its start marker, and a second packet for the hub
  is discarded and counted. Laid out and signed off in R5 and R6.
- The register handshake under `rst_n`: every request that reaches the
  CLK_CORE side gets its own acknowledge, with a flag that tells a served
  access from one that the reset cut, and an acknowledge already given
  stands through the reset with its read data. The cut access ends with
  ERROR, or with OKAY and its own data when it was served before `rst_n`
  fell, and later accesses are served in full. Laid out and signed off in
  R6.
- Document corrections on the received payload's end, a link drop before
  DPPSTART and the condition of the 8-byte packet figure (Lutetium-HUB
  Interface Specification, section 4.3, and Specification, section 5.8).
- The partition, signed off in R1 with the release bars and again in R2 to
  R6, at 57.8% utilization in R5 and R6.
- The top from synthesis to GDS on the partition's routed views, with the
  partitions' clock trunk routed alone on M6 and M7, each SRAM on a clock
  buffer of its own, shift hold stages at both corners that keep
  functional setup, a Vt-swap ECO on the routed database and fillers at
  the finish. R5 and R6 pass every sign-off check but the throughput
  goals.
- The scan-enable slew and the shift hold at FF, open after R4, pass in
  R5: design repair now releases the test enables, the fast corner's shift
  hold stage comes last, and the shift hold stages leave nets on
  near-critical functional paths alone.
- The clock report across the hierarchy passes every item in R6. Its
  first sign-off (run T15) read CLK_CORE insertion 614.0 ps against the
  600 ps budget, from one branch buffer that drove 22 leaves. The ECO's
  setup stage now swaps such a branch one flavour faster, which gave
  596.0 ps.
- `make handoff` built both levels' views from R1 (build/handoff).

Open:
- Throughput: 267 and 269 cycles against 264. The format's floor with both
  directions loaded is 269 (referred to the requirement's owner).
- Thin margins in R6: top setup +0.4 ps at SS (partition 7's `stat_errors`
  into `u_regs.local_read_data`), partition hold +0.7 ps at FF (a scan
  hop from the transmit retry buffer into the payload buffer), and
  CLK_CORE insertion 596.0 ps of its 600 ps.
- The tree builder's branch of 22 leaves in R6 is mended by the ECO, not
  prevented where the tree is built. The clock insertion round judges
  setup alone, and the hold of the swapped branch was read only in the
  stage's two-corner session and by sign-off.
- Global-route estimates and the routed extraction disagree on the long
  top paths at SS: the hub depth path into partition 7 read -50.0 ps
  estimated and -4.9 ps routed, and `u_regs.local_read_data` +9.2 ps
  estimated and -85.5 ps routed, which the ECO's setup rounds took to
  +1.9 ps (figures of R5). Neither bias is fixed.
- The top's hold buffers: 10,560 at global route in R5, most on scan hops
  between leaves of different arrival.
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
sign-off run took 63 minutes; R4's top sign-off run took 114 minutes beside
trials and R5's 65 minutes beside a CI run. R6's second `make signoff`,
with both sign-off runs and the project's checks on current stages, took
78 minutes. `make release` then runs `signoff run --release` on both levels in the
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
