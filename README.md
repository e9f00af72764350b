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

The design is **not signed off**. Every level has been synthesized at full
size and placed on its floorplan, with a trial global route of the top in
both steppings; the probe tile and the compactor have also been routed.
No clock tree or detailed routing of the top level, and no stepping-B ECO,
has been run yet. The testbench passes all twelve runs on the RTL, and the
open items are listed in [signoff/pending](signoff/pending).

The figures below come from the RTL of commit 9e840e0 and the bench of
commit a1b94a6, with the runs named in [runs/README.rst](runs/README.rst).
Figures that rest on the memories' typical-only views, or on the
partitions' abstracts at the top level, are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, probe tile | 1.0 GHz | +48.3 ps setup, +8.2 ps hold (sign-off, routed) | probe_tile route 4 | met |
| Core clock, compactor | 1.0 GHz | -49.3 ps setup, TNS -1.09 ns, +8.9 ps hold (sign-off slack check, routed) | compactor route 7 | open |
| Core clock, top level | 1.0 GHz | -418.6 ps (A), -168.1 ps (B) at placement, estimate | aim_slice place 19, aim_slice_b place 19 | open |
| Throughput | at least 7.92 elements a cycle | 7.607 at `DISPATCH_DEPTH` 4 | bench `workload` | open |
| Latency, empty queue | at most 14 cycles | 14 | bench `latency` | met |
| Rows alternating 0 and 1 key | 7.92 keys a cycle (review finding) | 4.00 | bench `empty` | open |
| Size | about 117,000 cells | 140,186 after synthesis (4 x 15,308 + 47,481 + 31,473) | synthesis | over |
| Utilization | tile 54%, compactor 46% | 54% (55.7% placed), 44% floorplan, 46% placed | probe_tile route 4, compactor route 7 | met |
| Channels | at most 12 um | 12 um between blocks; west strip 48 to 66.8 um | aim_slice place 19 | open |
| Edges | ingest west, results south, register port and scan north | as targeted, floorplan check passes | aim_slice place 19 | met |
| Layers | partitions M5, top M7 | routed partitions within M5 | probe_tile route 4, compactor route 7 | met for partitions |
| SLVT | at most 28% of cells | 5.1% of the synthesized slice | synthesis | met |
| Static IR drop | 3% a rail, 1% a partition and 2% at the top | tile 0.77%, compactor 0.45% with the flow's power estimate; top not run | probe_tile route 4, compactor route 4 | estimate |
| Coverage | 90% of lines and branches | lines 99.0%, branches 98.6% | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 | passes both bars | sign-off `mutants` | met |
| Stepping B | results on the notch edge at 550 ps | trial global route only, 28,350 tracks overflow | aim_slice_b place 19 | open |

The throughput misses because the depth that brings the slice nearest its
planned size is 4, and the dealer's model gives 7.66 at that depth (7.90 at
8). The top level's worst paths run from the repeater stage to the lower
tiles over 300 to 380 um in one cycle.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the top level,
the unit tests, synthesis and placement of the probe tile with an
equivalence check of the placed netlist, the early constraint checks of
every level, and the project's floorplan and scan check (with its expected
failures on a bad floorplan and a missing DEF).

| Target | What it does |
|---|---|
| `make ci` | The CI run above |
| `make sim` | Every bench run in the simulator |
| `make synth-LEVEL` | Synthesis of `probe_tile`, `compactor` or `aim_slice` |
| `make place-LEVEL` | Floorplan and placement of a level |
| `make check-floorplan` | Floorplan, pin, layer, orientation and scan-chain targets of the placed levels |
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
| `checks/` | The project's floorplan and scan check |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, with the specification's locked limits |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, floorplan, budgets, synthesis, verification and design review |
| `tools/` | Everything that names the team's own tools |
