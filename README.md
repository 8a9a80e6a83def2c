# Lutetium-HUB

Lutetium-HUB is the store-and-forward packet router of a USB 3.1 Gen 2 hub,
with one upstream port and seven downstream ports, built on ASAP7. Each port
is a hardened partition, `hub_port`, that runs the link layer on 32-bit quads
on a divide-by-2 clock of the 1.0 GHz core clock and meets its PCS on a
divide-by-4 clock. The top level, `hub`, stores every payload in one of
sixteen 256 x 64 SRAMs, merges upstream traffic by weighted sum, routes
downstream traffic by route string and holds the AHB-Lite registers and the
hub controller's mailbox.

![Top level after placement: eight partitions along the south edge, each
with its two SRAMs behind it](runs/images/hub_place.png)

The picture is the top level after placement (run T1 of
[runs/runs.rst](runs/runs.rst)): the eight partitions stand along the south
edge in port order, and each slice's two SRAMs stand behind its partition.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names its run in [runs/runs.rst](runs/runs.rst) and the
commit it was measured on. Nothing is signed off yet: no level has reached
routing and GDS.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Partition setup at SS after placement (scan, clock gates, 5% OCV, uncertainty) | within about 5% of 1.0 ns | +72.5 ps | P3, ee83c58 |
| Top setup at SS after placement | within about 5% of 1.0 ns | +38.1 ps | T3, 2a36682 |
| Partition utilization | 58% after routing | 60% placed (P3), 65% after the clock tree (P2) | P3, P2 |
| Partition cells (`DESCRIPTORS` = 8) | about 25,000 | 24,536 placed | P3, ee83c58 |
| Top's own cells | about 17,000, at most 34,000 | 39,918 placed, over both | T3, 2a36682 |
| Top channels | at most 12 um | 11.232 um between partitions, 8.640 um south | T3, 2a36682 |
| CLK_CORE insertion at SS, partition registers with the top's 270 ps | 600 ps | 563 ps (placement parasitics) | P2, 00d5e91 |
| Divided-clock insertion at SS, with the top's 270 ps | 710 ps | 650 ps (CLK_D2), 628 ps (CLK_D4) | P2, 00d5e91 |
| Skew within a domain and at crossing pairs | 100 ps | 54 ps within CLK_D2, 67 ps at crossings | P2, 00d5e91 |
| SLVT share of cells | at most 32% | 4.4% (partition), 3.0% (top) | P2, 00d5e91; T3, 2a36682 |
| Upstream 1,024-byte packets, CLK_D2 cycles each | 264 | 267 | B2, ee83c58 |
| Downstream 1,024-byte packets, CLK_D2 cycles each | 264 | 387 | B2, ee83c58 |
| Testbench runs | 12 passing | 12 of 12 | B2, ee83c58 |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 85% | B2, ee83c58 |
| Line and branch coverage | 90% | 98.7%, 97.9% | B2, 673e465 (with four checks off) |

## Status

Closed:
- The specification, interface specification, design review tables and
  model checks (doc/).
- The whole RTL and its self-checking testbench, all twelve runs passing,
  with mutants above their bars.
- Constraints for both levels and both modes, and both levels placed at
  1.0 GHz.

Open:
- Routing, GDS, hand-off views and a whole `signoff` run at both levels. The
  partition has a clock tree within its budgets, but its hold repair
  overflows global routing in the transmit FIFO corner. The top has a tree
  and a global route with no overflow on the placed partition's abstract,
  and its detailed routing was stopped unfinished.
- The partition outline: placement fills 60% of the planned 69.984 x
  100.98 um, so the routed partition will exceed 58%. The outline is to be
  set from the routed cell area (design review R12).
- Throughput: 267 and 387 CLK_D2 cycles against 264 (signoff/pending).
- The top's scan chains failed the scan shift simulation on run T1's
  database, because the old `scan_out` net kept its name after stitching and
  the written netlist drove each `scan_out` twice. The stitching stage now
  renames that net, and the simulation has not been run again.
- The top's own logic is 39,918 placed cells, over the plan of 17,000 and
  the limits file's 34,000, so the whole design comes to about 236,000 cells
  against 217,000.
- Coverage is measured but not yet part of CI.
- Flat timing has run on placed views only. It misses hold by 13.8 ps at FF
  on an SRAM write enable before hold repair.
- No recovery request for a lost link command (specification, section 3.7).
- RTL freeze is not declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs, in order: `signoff run signoff/hub.toml --only
lock,design,bench,mutants`; the partition flow through global placement with
its checks for unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies; the floorplan and scan check on the placed
partition; the partition's placement, its first abstract and the top's
synthesis; `signoff run --early` on both levels; and the
reference model's tests.

Other targets:

| Target | What it does |
| --- | --- |
| `make place-hub_port` | partition synthesis and placement, a database after each stage |
| `make bench`, `make mutants` | the testbench and mutant checks |
| `make model` | the Murphi models of the link protocol (outside CI, needs `rumur`) |
| `make xcheck` | four-state Icarus simulation after reset |
| `make scan-sim` | scan shift through every chain of the placed databases |
| `make flat-timing` | timing of the whole hierarchy from both levels' netlists |
| `make check-floorplan` | floorplan and scan targets on a placed partition |

A stage reruns when the content of its inputs changes. `build/` holds every
result and can be deleted.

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
| `doc/` | specification, interface, design review, model checks |
| `runs/` | the table of runs and a record of each run that decided something |
