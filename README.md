# Blairmore-AIM

Blairmore-AIM is one slice of an array-intersect materializer for a
columnar query accelerator, in ASAP7 at 1.0 GHz. A query brings rows of
64-bit keys on two 512-bit AXI4-Stream inputs (Arrow values and offsets).
The slice keeps a build set of up to 200 keys in cuckoo tables, keeps the
keys of each row that are in the set, drops repeats within the row and
sends the survivors out as a new list, row by row, on two result streams.
The top level `aim_slice` holds ingest, the dealer and the register bank,
and places two hardened partitions: `probe_tile` four times (two pipes
each, 24 memories in all) and `compactor` once (eight staging memories).

![Top-level placement](runs/aim_slice_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the floorplan in
[doc/floorplan.rst](doc/floorplan.rst).

## Status

The design is **not signed off**. Both partitions are routed and signed
off: the probe tile (SIGNOFF PASS, probe_tile sign-off 3) and the compactor
(SIGNOFF PASS, compactor sign-off 2, after a timing ECO on route 13). The top level meets
setup at placement in both steppings, but it does not route. Its detailed
routing in stepping A left 206,708 violations at the notch corner, where
the results, the lower tiles' survivors and the key bus to the lower
repeater copy all pass, so there is no routed stepping A, no stepping-B
ECO on it and no GDS of stepping A. Stepping B, routed straight from its
own placement as a trial, reached a GDS with 6,018 router violations. RTL
freeze is not declared, because the top's floorplan is still open. The
open items are listed in [signoff/pending](signoff/pending).

The figures below come from the RTL of commit d493355 and the bench of
commit 39bb82c (commit f38f4f1 changed only the RTL's assertions, which
synthesis does not read), with the runs named in [runs/README.rst](runs/README.rst).
Commit 6b3b537 recoded the compactor's register arrays with the same
function, and the compactor's layout, built from the netlist before it, is
proved equal to that RTL.
Figures that rest on the memories' typical-only views, or on the
partitions' abstracts at the top level, are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, probe tile | 1.0 GHz | +48.3 ps setup, +8.2 ps hold; SIGNOFF PASS | probe_tile sign-off 3 | met |
| Core clock, compactor | 1.0 GHz | +6.6 ps setup, +10.2 ps hold; SIGNOFF PASS | compactor sign-off 2 (timing ECO 1 on route 13) | met |
| Core clock, top level, placement | within 5% of the period | -37.4 ps (A), +33.0 ps (B) on the present scripts, estimate | aim_slice place 34, aim_slice_b place 33 | met |
| Core clock, top level, routed | 1.0 GHz | no routed stepping A; -387.5 ps setup and -107.1 ps hold in sign-off of the stepping-B trial route | aim_slice route 3, aim_slice_b route 1 | open |
| Routing, top level | no overflow, no violations | overflow 192,125 (A) tracks in trial, 52,461 (B) in the flow; 206,708 violations (A); stepping B routed from its own placement to a GDS with 6,018 violations | aim_slice place 34, aim_slice route 3, aim_slice_b route 1 | open |
| Throughput | at least 7.92 elements a cycle | 7.607 at `DISPATCH_DEPTH` 4 | bench `workload` | open |
| Latency, empty queue | at most 14 cycles | 14 | bench `latency` | met |
| Rows alternating 0 and 1 key | 7.92 keys a cycle (review finding) | 4.00 | bench `empty` | open |
| Size | about 117,000 cells | 144,793 after synthesis (4 x 15,308 + 49,665 + 33,896) | synthesis | over |
| Utilization | tile 54%, compactor 46% | floorplans sized at 54% and 46%; 58.1% and 48.1% once placed with scan flops and repair | probe_tile sign-off 1, compactor sign-off 2 | met at the floorplan |
| Channels | at most 12 um | 12 um between blocks; west strip 48 to 66.8 um | aim_slice place 31 | open |
| Edges | ingest west, results south, register port and scan north | as targeted, floorplan check passes | aim_slice place 26 | met |
| Layers | partitions M5, top M7 | routed partitions within M5 | probe_tile sign-off 1, compactor sign-off 2 | met for partitions |
| SLVT | at most 28% of cells | 6.4% of the synthesized slice | synthesis | met |
| Static IR drop | 3% a rail, 1% a partition and 2% at the top | tile 0.19%, compactor 0.40% at the workload's power; top 1.04% on the stepping-B trial route | probe_tile sign-off 1, compactor sign-off 2, aim_slice_b route 1 | met, estimate |
| Coverage | 90% of lines and branches | lines 98.4%, branches 97.7%; most misses are the else of the assertions' reset counters, which a clean reset never takes | sign-off `coverage` at commit 6b3b537 | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 15 of 20 at the top, 27 of 30 and 15 of 20 in the compactor's own run | sign-off `mutants` at commit 6b3b537, compactor sign-off 1 | met |
| Reset to known control outputs | no unknown control output after reset | passes on every level's RTL, both routed partitions and the stepping-B trial route of the top | `make reset-x`, aim_slice_b route 1 | met |
| Scan chains | every chain shifts | all 24 chains of the top flush on the stepping-B trial route with both routed partitions (34,390 flops), and the partitions' own | `make scan-flush-LEVEL`, aim_slice_b route 1 | met |
| Stepping B | results on the notch edge at 550 ps | ECO tried on a placed top: result paths +51.8 ps, overflow 23,837 tracks | aim_slice_b eco trial 1 | open |

The throughput misses because the depth that brings the slice nearest its
planned size is 4, and the dealer's model gives 7.66 at that depth (7.90 at
8). The top's placement meets setup since the lower tiles got a repeater
copy of their own, the dealer's lists are registered and setup is
repaired after legalization (runs 20 to 31). Its routing overflows where
the wires of the lower half meet the notch corner, and in stepping A the
1,158 results turn south there as well (runs, top level, first clock tree
and routing).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the top level,
the unit tests with the compactor's stalled-beat bad cases, the four-state
reset check of every level's RTL with its expected failure, synthesis and
placement of the probe tile with an equivalence check of the placed
netlist, the early constraint checks of every level, and the project's
floorplan and scan check (with its expected failures on a bad floorplan
and a missing DEF).

| Target | What it does |
|---|---|
| `make ci` | The CI run above |
| `make sim` | Every bench run in the simulator |
| `make synth-LEVEL` | Synthesis of `probe_tile`, `compactor` or `aim_slice` |
| `make place-LEVEL` | Floorplan and placement of a level |
| `make check-floorplan` | Floorplan, pin, layer, orientation and scan-chain targets of the placed levels |
| `make reset-x` | Four-state reset check of every level's RTL and the routed partitions |
| `make scan-flush-LEVEL` | Scan flush of a level's final netlist through every chain |
| `make flat-timing` | Timing of the whole slice across the hierarchy, both modes, slow and fast |
| `make eco-aim_slice_b` | The stepping-B ECO on the routed stepping-A top |
| `make eco-compactor` | The compactor's timing ECO on its routed layout (then `abstract-eco-compactor` and `install-eco-compactor`) |
| `make signoff` | Every level to GDS and the whole sign-off run (partitions first) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level |

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off and is used as installed,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator and
KLayout, and the team's synthesis, layout, simulation and equivalence
tools, which are described with their versions in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file (`top/`, `tile/`, `compactor/`, `common/` wrappers) |
| `macros/` | Simulation models of the three memory macros |
| `model/` | Reference model and the dealer's throughput model |
| `tb/` | Top-level testbench |
| `tests/` | Unit tests and the floorplan check's bad cases |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, power grid, pin, macro and scan scripts of each level |
| `checks/` | The project's floorplan, scan flush and flat timing checks |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, with the specification's locked limits |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, floorplan, budgets, synthesis, verification and design review |
| `tools/` | Everything that names the team's own tools |
