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

![Routed top level, route 12](runs/aim_slice_route_12.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the floorplan in
[doc/floorplan.rst](doc/floorplan.rst).

## Status

The design is **not signed off**. Both partitions are signed off: the
probe tile, now with every signal pin on its east edge (SIGNOFF PASS,
probe_tile sign-off 5, +42.4 ps setup, +8.5 ps hold), and the compactor
rebuilt from the frozen RTL (SIGNOFF PASS, compactor sign-off 3). At the
top the tiles of each pair now face each other across their channel, where
their repeater copy stands ([runs/aim_slice_floorplan_2.rst](runs/aim_slice_floorplan_2.rst)).
Global-route overflow fell from 53,102 to about 6,500 tracks and the router
ends with no violation (routes 12 and 13). The whole sign-off of route 12
(aim_slice sign-off 2) passes DRC, LVS, IR drop (the partitions' own M6
straps), clocks, equivalence and gate simulation; it still fails on 78
wires held too close to the notch's edge (cured in route 13), setup by
23.3 ps on 2 ends and 55 slew pins. Route 13, run with `--only
routing,slack,electrical`, passes routing and timing (+9.3 ps setup, +1.2 ps
hold) and misses the slew limit on 49 pins, which the next step mends by an
ECO on the routed database. Its whole sign-off, stepping B on it, flat
timing, the scan flush and `make targets` on it have not been run. The row
credits were raised in the RTL after freeze for rows alternating 0 and 1
key (bench `empty` 8.00 keys a cycle); the new compactor has been placed
(50.8%) but not laid out, so the layouts above come from the RTL of commit
6b3b537. The open items are listed in [signoff/pending](signoff/pending).

The figures below come from the RTL of commit 6b3b537, the top's layout
scripts of commit 60ea078 and the partitions' layouts named in each row,
with the runs named in [runs/README.rst](runs/README.rst) and the top's
sign-off in [runs/aim_slice_signoff.rst](runs/aim_slice_signoff.rst). The
compactor inside the top is compactor route 13 with its timing ECO, whose
netlist is synthesized from the RTL before the recoding of its register
arrays in commit 6b3b537 (proved equal to it). Figures that rest on the
memories' typical-only views, or on the partitions' views at the top
level, are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, probe tile | 1.0 GHz | +48.3 ps setup, +8.2 ps hold; SIGNOFF PASS | probe_tile sign-off 3 and 4 | met |
| Core clock, compactor | 1.0 GHz | +6.6 ps setup, +10.2 ps hold; SIGNOFF PASS. Rebuilt from the frozen RTL by the current flow: +12.9 ps, +10.0 ps; SIGNOFF PASS | compactor sign-off 2 (timing ECO 1 on route 13, used by the top); compactor sign-off 3 (route 15, ECO 2) | met |
| Core clock, probe tile, placement | within 5% of the period | +8.3 ps function mode, estimate | probe_tile placement in CI at commit 6345435 | met |
| Core clock, compactor, placement | within 5% of the period | +62.6 ps function mode (TNS 0), after the compactor's setup repair at placement, estimate | compactor place 13 | met |
| Core clock, top level, placement | within 5% of the period | -8.9 ps (A), estimate | aim_slice route 7 (its placement) | met |
| Core clock, top level, routed | 1.0 GHz | -34.2 ps setup (11 ends), -1.4 ps hold (1 end) in A; -34.2 ps and -0.8 ps in B (`--only`) | aim_slice sign-off 1 (route 7), aim_slice_b eco 2 | open |
| Routing, top level | no overflow, no violations | overflow 53,102 tracks, 3,946 router violations (A, GDS merged), 325 shorts in LVS, 834 DRC markers on a sample of windows; B by the ECO carries them | aim_slice route 7, aim_slice sign-off 1, aim_slice_b eco 2 | open |
| Throughput | at least 7.92 elements a cycle | 7.607 at `DISPATCH_DEPTH` 4 | bench `workload` | open |
| Latency, empty queue | at most 14 cycles | 14 | bench `latency` | met |
| Rows alternating 0 and 1 key | 7.92 keys a cycle (review finding) | 4.00 | bench `empty` | open |
| Size | about 117,000 cells | 144,793 after synthesis (4 x 15,308 + 49,665 + 33,896) | synthesis | over |
| Utilization | tile 54%, compactor 46% | floorplans sized at 54% and 46%; 58.1% and 48.1% once placed with scan flops and repair | probe_tile sign-off 1, compactor sign-off 2 | met at the floorplan |
| Channels | at most 12 um | 12 um between blocks; west strip 48 to 66.8 um | aim_slice place 31 | open |
| Edges | ingest west, results south, register port and scan north | as targeted, floorplan check passes | aim_slice place 26 | met |
| Layers | partitions M5, top M7 | routed partitions within M5 | probe_tile sign-off 1, compactor sign-off 2 | met for partitions |
| SLVT | at most 28% of cells | 11.1% of the routed slice (top 19.9%, tile 6.2%, compactor 10.1%); 6.4% after synthesis | `make targets` on aim_slice route 7 | met |
| Static IR drop | 3% a rail, 1% a partition and 2% at the top | tile 0.19%, compactor 0.40% at the workload's power; top 2.36% (VDD) and 2.76% (VSS) on route 7, 1.01% and 0.94% with the partitions' own M6 phase on route 7's placement; summed over the levels 2.75% and 3.16% on route 7, 1.40% and 1.34% with the new grid | probe_tile sign-off 1, compactor sign-off 2, aim_slice route 7, aim_slice ir 4, `make targets` | met with the new grid, open on route 7, estimate |
| Clock skew across the levels | registers at the far end of a partition's port paths within 50 ps of its port registers | worst +42.3 ps (fast corner, u_tile2); core_clk insertion 378 to 430 ps at the top's registers (slow) | `make targets` on aim_slice route 7 | met, estimate |
| Partition port budgets | every port group met inside, at the top and flat | met inside both partitions; at the top `build_valid[3]` -34.2 ps and `out_*_tready` -12.5 ps against the views (-28.7 and -14.0 ps flat); the results +7.6 ps against the views and -28.6 ps flat; flat hold -9.2 ps at `scan_in[1]` (table in [doc/budgets.rst](doc/budgets.rst)) | `make budget-slack` on aim_slice route 7 | open |
| Coverage | 90% of lines and branches | lines 98.4%, branches 97.7%; most misses are the else of the assertions' reset counters, which a clean reset never takes | sign-off `coverage` at commit 6b3b537 | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 15 of 20 at the top, 27 of 30 and 15 of 20 in the compactor's own run | sign-off `mutants` at commit 6b3b537, compactor sign-off 1 | met |
| Reset to known control outputs | no unknown control output after reset | passes on every level's RTL, both signed-off partitions (the compactor's ECO netlist) and route 7 of the top | `make reset-x`, `make reset-x-routed-aim_slice`, aim_slice route 7 | met |
| Scan chains | every chain shifts | all 24 chains of the top flush on route 7 with the probe tile's routed and the compactor's ECO netlists (34,390 flops), and the partitions' own | `make scan-flush-LEVEL`, aim_slice route 7 | met |
| Flat timing of the slice | setup and hold met, both modes, slow and fast | function mode -33.8 ps setup (slow; the results -28.6 ps) and -9.2 ps hold (fast); shift mode -9.2 ps hold (fast), with sign-off's extraction of each level | `make flat-timing`, aim_slice route 7 | open |
| Stepping B | results on the notch edge at 550 ps | ECO on the routed, repaired stepping A: result paths +34.3 ps, frozen check passes with the exceptions generated by the ECO | aim_slice_b eco 2, aim_slice_b eco 3 | met for the results |
| Stepping-B ECO size | at most 12% of top cells and 2% of each partition's added or moved; new flops on existing clock leaves and chains; clock tree untouched | 1,174 of 52,130 top cells (2.25%), none in either partition, no flop added, 488 clock tree cells and 490 clock nets unchanged | `make eco-changes`, aim_slice_b eco 3 | met |
| Flat timing of stepping B | setup and hold met, both modes, slow and fast | function mode -23.6 ps setup (slow) and -6.7 ps hold (fast), as in stepping A without the result paths; shift mode -6.7 ps hold (fast) | `make flat-timing-aim_slice_b`, aim_slice_b eco 3 | open |

The throughput misses because the depth that brings the slice nearest its
planned size is 4, and the dealer's model gives 7.66 at that depth (7.90 at
8). The top routes since every result has one fixed repeater beside its
compactor pin and leaves over the compactor, the top's wires are estimated
on M4 to M7, the logic regions come off before the clock tree, and the
lower tiles' repeater copy stands between the lower tiles (runs, result
repeaters and a routed stepping A).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the top level,
the unit tests with the compactor's stalled-beat bad cases, the four-state
reset check of every level's RTL with its expected failure, synthesis and
placement of the probe tile with an equivalence check of the placed
netlist, the early constraint checks of every level, and the project's
floorplan and scan check (with its expected failures on a bad floorplan
and a missing DEF), and the targets check's expected failure on its bad
case. The whole sign-off runs and the project's checks on the routed
layouts are not part of CI: the top's sign-off alone takes over two hours.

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
| `make repair-aim_slice` | The top's routed repair (threshold-voltage swaps on the paths that miss setup) |
| `make eco-aim_slice_b` | The stepping-B ECO on the routed, repaired stepping-A top, which it builds first when it is missing |
| `make signoff-aim_slice_b` | The ECO, the whole sign-off of stepping B and `make own-checks-aim_slice_b` |
| `make own-checks-aim_slice_b` | The ECO's added and moved cells, new flops and clock tree (`make eco-changes`, bad case `make eco-changes-bad`), the result pin table (`make pin-table`), and the scan flush, reset check and flat timing of stepping B |
| `make eco-compactor` | The compactor's timing ECO on its routed layout (then `abstract-eco-compactor` and `install-eco-compactor`) |
| `make signoff` | Every level to GDS as signed off (the compactor through its ECO, the top through its routed repair), the whole sign-off run of each (partitions first), then `make own-checks` |
| `make own-checks` | The scan flush of every level, the four-state reset checks, flat timing, the floorplan check and `make targets` on the signed-off layouts |
| `make targets` | SLVT share, IR drop summed over the levels and clock skew across the levels (bad case: `make targets-bad`) |
| `make budget-slack` | Slack of every partition port group inside, at the top and flat |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and resolved SDC of each level and both steppings, then their read-back checks (bad case: `make handoff-check-bad`); integration notes in [doc/integration.rst](doc/integration.rst) |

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
| `doc/` | Specification, interface, floorplan, budgets, integration, synthesis, verification and design review |
| `tools/` | Everything that names the team's own tools |
