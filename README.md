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

![Routed top level, route 16 after its routed repair](runs/aim_slice_route_16.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the floorplan in
[doc/floorplan.rst](doc/floorplan.rst).

## Status

Both partitions are signed off: the probe tile (SIGNOFF PASS, probe_tile
sign-off 6 and its release run, +42.4 ps setup, +8.5 ps hold) and the
compactor with the row credits (SIGNOFF PASS, compactor sign-off 5 and
its release run, +4.5 ps, +10.4 ps). **The slice is not signed off.** The
whole sign-off of the top (aim_slice sign-off 4, route 16 after its routed
repair) and of stepping B (aim_slice_b sign-off 1, stepping-B ECO 4 on
that layout) both end in **SIGNOFF OPEN**: every check passes, DRC, LVS,
IR drop, routing, slack, electrical and stepping B's frozen table among
them, and the only open item is the throughput goal (7.607 elements a
cycle against 7.92 after three attempts), under its pending rows. The
release runs of both steppings (aim_slice release 1, aim_slice_b release
1) print SIGNOFF FAIL for that item alone, since the release bars excuse
no pending row.

The project's own checks pass on the signed-off layouts of both
steppings: the scan flush of every chain of every level (now in the
four-state simulator), the four-state reset check of the routed top,
flat timing (stepping A +3.5 ps setup, +0.1 ps hold; stepping B +5.3 ps,
+0.3 ps), `make budget-slack`, `make targets`, `make eco-changes` and the
floorplan check, which misses the compactor's utilization (listed).
`make handoff` has written every level's views from these databases and
its read-back checks pass ([doc/integration.rst](doc/integration.rst)).
Open items are listed in [signoff/pending](signoff/pending): throughput
(both steppings), the compactor's utilization (51.1% against 46% within
5 points) and the west strip's width, each with three attempts and its
best figure; those of the two floorplan items are recorded in
[runs/floorplan_attempts.rst](runs/floorplan_attempts.rst). Finding 24
of the [design review](doc/design_review.rst) (the compactor's
utilization) is marked open there, since its covering check fails on the
signed-off layout. `make signoff` from an empty
`build/` (commit e759d2a, in a clone of its own) rebuilt every level's
netlist, DEF and GDS, stepping B's included, equal to the signed-off
ones, and gave SIGNOFF PASS for both partitions and SIGNOFF OPEN for the
top on the throughput goal alone (+3.5 ps setup, +10.2 ps hold, as
aim_slice sign-off 4). The command was stopped there, since it takes
about eight hours, of which the top's two whole runs take five; the
rest of its recipe then ran target by target in the same build (the
clone at commit 92a3649, which differs in records alone): stepping B's
whole run gave SIGNOFF OPEN on the throughput goal alone (+5.7 ps,
+10.2 ps), and `make own-checks` and `make own-checks-aim_slice_b`
passed, the compactor's listed utilization aside.

The figures below come from the databases that `make signoff` builds
from an empty `build/` at commit e759d2a, whose layout scripts are this
README's. The runs that judged these databases are named in
[runs/README.rst](runs/README.rst) and recorded in
[runs/aim_slice_closure.rst](runs/aim_slice_closure.rst) and
[runs/release_1.rst](runs/release_1.rst). Figures that rest on the
memories' typical-only views, or on the partitions' views at the top
level, are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, probe tile | 1.0 GHz | +42.4 ps setup, +8.5 ps hold; SIGNOFF PASS | probe_tile sign-off 6 | met |
| Core clock, compactor | 1.0 GHz | +4.5 ps setup, +10.4 ps hold; SIGNOFF PASS | compactor sign-off 5 (route 17, ECO 5) | met |
| Core clock, top level, routed | 1.0 GHz | +3.5 ps setup, +10.2 ps hold (slow and fast corners, both modes) | aim_slice sign-off 4 | met |
| Routing, top level | no overflow, no violations | global-route overflow 9,887 tracks before detailed routing; no router violation after routing and after every step of the routed repair; sign-off routing passes | aim_slice route 16, aim_slice sign-off 4 | met |
| DRC and LVS, top level | no class of error beyond a stock block's, LVS clean | DRC passes its 3 items on 354 of the 1,768 windows (269,327 markers in 15 rules that stock blocks break too, not judged); LVS passes (metal and vias traced to the cells' pins) | aim_slice sign-off 4 | met |
| Slew, top level | 0.32 ns at the slow corner | no pin over (was 49 on route 13) | aim_slice sign-off 4 | met |
| Throughput | at least 7.92 elements a cycle | 7.607 at `DISPATCH_DEPTH` 4; three attempts in the dealer's model, best 7.88 (a second key bus, not taken into the RTL) | bench `workload` | open |
| Latency, empty queue | at most 14 cycles | 14 | bench `latency` | met |
| Rows alternating 0 and 1 key | 7.92 keys a cycle (review finding) | 8.00 | bench `empty` | met |
| Size | about 117,000 cells | 155,340 after synthesis (4 x 15,302 + 59,301 + 34,831) | synthesis | over |
| Utilization | tile 54%, compactor 46%, within 5 points | tile 55.6%, compactor 51.1% at placement; three attempts in the compactor's flow, best 50.86% (not taken; 46% needs an outline of about 51,600 um2 against the locked 46,500) | `make check-floorplan-final`, compactor place 18 to 20 | open for the compactor |
| Channels | at most 12 um | 12 um between blocks; west strip 48 to 66.8 um; three floorplans tried (12, 48 and 32 um strips), the 48 um one signed off | aim_slice place 3, 31 and 57 | open |
| Edges | ingest west, results south, register port and scan north | as targeted, floorplan check passes | `make check-floorplan-final` on route 16 | met |
| Layers | partitions M5, top M7 | partitions within M5, top within M7 | probe_tile sign-off 6, compactor sign-off 5, aim_slice sign-off 4 | met |
| SLVT | at most 28% of cells | 12.8% of the slice (top 22.6%, tile 3.1%, compactor 15.5%) | `make targets` on route 16 | met |
| Static IR drop | 3% a rail summed over the levels | 1.396% on VDD (top 1.028% + compactor 0.368%), 1.320% on VSS | `make targets`, aim_slice sign-off 4, compactor sign-off 5 | met, estimate |
| Clock skew across the levels | far ends of a partition's port paths within 50 ps of its port registers | worst +38.1 ps (fast corner, u_tile1), +37.2 ps slow (u_compactor) | `make targets` on route 16 | met, estimate |
| Partition port budgets | every port group met inside, at the top and flat | every group met: worst setup +3.5 ps (top and flat, `build_key[11]` to the lower copy), worst hold +0.1 ps flat (`in_off_tdata[377]`) | `make budget-slack` on route 16 | met |
| Coverage | 90% of lines and branches | passes | sign-off `coverage`, aim_slice sign-off 4 | met |
| Mutants | 26 of 30, 14 of 20 | passes, with the survivors listed by the run | sign-off `mutants`, aim_slice sign-off 3 (stopped later by the machine's memory) and aim_slice sign-off 4 | met |
| Reset to known control outputs | no unknown control output after reset | passes on every level's RTL, the routed partitions and the routed top of both steppings | `make reset-x`, `make reset-x-routed-aim_slice`, `make reset-x-routed-aim_slice_b` | met |
| Scan chains | every chain shifts | every chain of every level flushes: tile 3,817 flops on 4 chains, compactor 13,709 on 4, the top 37,585 on 24 in both steppings | `make scan-flush-LEVEL`, `make scan-flush-aim_slice_b` | met |
| Flat timing of the slice | setup and hold met, both modes, slow and fast | function mode +3.5 ps setup (slow), +0.1 ps hold (fast); shift mode +23.3 ps hold (slow), +0.1 ps (fast) | `make flat-timing` on route 16 | met |
| Stepping B | results on the notch edge at 550 ps, ingest at 450 ps | whole sign-off: every check passes under its own budgets and frozen table, setup +5.7 ps, hold +10.2 ps; SIGNOFF OPEN on the throughput goal alone | aim_slice_b sign-off 1 (stepping-B ECO 4), aim_slice_b make signoff 1 | met but for throughput |
| Stepping-B ECO size | at most 12% of top cells and 2% of each partition's added or moved; new flops on existing clock leaves and chains; clock tree untouched | 1,158 of 54,429 top cells moved (2.13%), 148 resized, none in either partition, no flop added, 491 clock cells and 493 clock nets unchanged | `make eco-changes`, aim_slice_b eco 4 | met |
| Flat timing of stepping B | setup and hold met, both modes, slow and fast | function mode +5.3 ps setup (slow), +0.3 ps hold (fast); shift mode +23.3 ps hold (slow), +0.3 ps (fast) | `make flat-timing-aim_slice_b` on stepping-B ECO 4 | met |
| Hand-off views | GDS, LEF, Liberty (3 corners), netlist, SPEF, SDC a mode, each level and stepping | all written; GDS, constraints and models read back; the slice's models within 1.1 ps (setup) and 0.9 ps (hold) of the layout at every corner | `make handoff` (hand-off 2) | met, estimate |
| Release | `signoff run --release` for each level and stepping | probe_tile and compactor SIGNOFF PASS; aim_slice and aim_slice_b SIGNOFF FAIL (goals: throughput alone) | release runs 1 | open |

The throughput misses because the depth that brings the slice nearest its
planned size is 4, and the dealer's model gives 7.66 at that depth; the
best of three attempts, a second key bus, reached 7.88 in the model.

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
| `make reset-x` | Four-state reset check of every level's RTL and the routed partitions (`reset-x-routed-aim_slice` and `-aim_slice_b` for the routed top) |
| `make scan-flush-LEVEL` | Scan flush of a level's final netlist through every chain |
| `make flat-timing` | Timing of the whole slice across the hierarchy, both modes, slow and fast |
| `make repair-aim_slice` | The top's routed repair: setup rounds of sizing and buffering on the extracted wires, a wide rule and a held design repair for nets over a slew limit, then threshold-voltage swaps |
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
