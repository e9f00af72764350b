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

![Routed top level with the pair key buses, route 20 after its routed repair (not signed off)](runs/aim_slice_route_20.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the floorplan in
[doc/floorplan.rst](doc/floorplan.rst).

## Status

**The slice is not signed off.** Both partitions are: the probe tile
(SIGNOFF PASS, probe_tile sign-off 7, +42.4 ps setup, +8.5 ps hold, on the
layout of probe_tile sign-off 6) and the compactor on its new outline of
236 x 202.5 um (SIGNOFF PASS, compactor sign-off 8, +9.6 ps setup,
+9.5 ps hold, on compactor route 18 after ECO 6), both run at commit b1472b9, whose RTL
and layout scripts are this README's. The top level and stepping B have
not been signed off on this RTL.

Since the last whole sign-offs the dealer was redesigned for throughput:

* The ports take the next query's first value beat in the cycle after the
  last beat of the query before, and its offsets while that query's
  values still run (runs, "Idle input cycles at query ends"). Queries of
  one or two value beats still lose 1 to 3 cycles at their ends, which is
  listed (design review finding 39).
* The dealer drives one key bus for each tile pair and holds a window of
  three beats (runs, "Dealer, dealt bandwidth above the input rate", and
  "Dealer, a key bus for each tile pair and a three-beat window").
* The bench's `workload` run reads 7.969 elements a cycle (goal 7.92,
  7.953 and 7.970 at seeds 2 and 3), `empty` 8.000 and `latency` 14. The
  throughput rows are off the pending list.
* Both changes were reviewed from the requirements and the changed plan
  (design review findings 39 to 56). Two findings on the command unit and
  the interface note were fixed; the short queries (39), a wording of the
  window's rule (55) and the spread of the dealer's synthesis slack (56)
  stay open.
* The compactor's outline was sized again for 46% of its netlist with
  the row credits, and the floorplan check reads 49.6% (runs, "Compactor
  outline for 46% of the netlist with row credits").

The top on this RTL and outline was placed, trial-routed, routed clean
and repaired twice. On the RTL of commit 8344f39, which lacks only the
three-line status fix of design review finding 40, the trial route read
4,634 tracks of overflow (7,959 on route 16's placement), and sign-off's
timing and electrical checks (`--only slack,electrical`) left one build
key to the lower repeater copy at -6.3 ps (aim_slice route 19). On this
README's RTL (aim_slice route 20) the trial route read 8,074 tracks, and
the same checks leave six endpoints of the dealer's list work at -2.6 ps
(10.3 ps in all), with hold at +9.3 ps and electrical passing.  Open, in this order: closing the
top on this floorplan and its whole sign-off, the stepping-B ECO on
that layout with its sign-off and own checks, `make signoff` from an
empty `build/`, the release runs and `make handoff`.

The last whole sign-offs of the top (aim_slice sign-off 4, route 16) and
of stepping B (aim_slice_b sign-off 1) ran on the RTL and floorplan of
commit e759d2a, with one key bus and the compactor at 236 x 197 um. Both
ended in SIGNOFF OPEN on the throughput goal alone (7.607). The
project's own checks, flat timing and `make handoff` passed on those
layouts, which `make signoff` rebuilt from an empty `build/` (runs,
"Stepping-B sign-off, hand-off 2 and the release runs"). Those
layouts are superseded, and their figures stand in the table below only
where it says so.

Open items are listed in [signoff/pending](signoff/pending): the west
strip's width (three floorplans tried) and the short queries' idle
cycles. The sign-off mutant check needs the extra top-level testbench
(`tests/unit/aim_slice_extra_tb.sv`), since the locked testbench alone
catches 25 of 30 mutants after the RTL change; a release run, which
counts the locked testbench alone, will miss that bar.

The table gives each target against the latest run that measured it.
Runs at commit b1472b9 (the RTL, scripts and outlines of this README)
are the partitions' sign-offs, the bench and CI's checks, and the top's
route 20 (commit 78b1301, the same RTL and scripts); rows that name route 16, stepping-B ECO 4 or release 1 come
from the superseded layouts that `make signoff` built at commit e759d2a
with one key bus and the compactor's frozen die. The runs are named in
[runs/README.rst](runs/README.rst). Figures that rest on the memories'
typical-only views, or on the partitions' views at the top level, are
estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, probe tile | 1.0 GHz | +42.4 ps setup, +8.5 ps hold; SIGNOFF PASS | probe_tile sign-off 7 | met |
| Core clock, compactor | 1.0 GHz | +9.6 ps setup, +9.5 ps hold; SIGNOFF PASS | compactor sign-off 8 (route 18, ECO 6) | met |
| Core clock, top level, routed | 1.0 GHz | -2.6 ps setup on 6 endpoints of the dealer's list work, +9.3 ps hold, electrical passes (`--only slack,electrical`) | aim_slice route 20 after its routed repair | open |
| Routing, top level | no overflow, no violations | trial route 8,074 tracks (4,634 on place 60, 7,959 on route 16's placement), the flow's global route 7,001; no router violation after the routed repair; sign-off routing not run | aim_slice place 61, route 20 | open (no whole sign-off) |
| DRC and LVS, top level | no class of error beyond a stock block's, LVS clean | not run on route 20; passed on route 16 (aim_slice sign-off 4) | aim_slice sign-off 4 (superseded) | open |
| Slew, top level | 0.32 ns at the slow corner | no pin over (sign-off electrical) | aim_slice route 20 | met |
| Throughput | at least 7.92 elements a cycle | 7.969 at `DISPATCH_DEPTH` 4 (7.953 and 7.970 at seeds 2 and 3) | bench `workload` | met |
| Latency, empty queue | at most 14 cycles | 14 | bench `latency` | met |
| Rows alternating 0 and 1 key | at least 7.92 keys a cycle | 8.00 | bench `empty` | met |
| Size | about 117,000 cells | 163,286 after synthesis (4 x 15,302 + 59,301 + 42,777) | synthesis | over |
| Utilization | tile 54%, compactor 46%, within 5 points | tile 55.6%, compactor 49.6% at placement (45.6% of the synthesized netlist on the core) | floorplan check on probe_tile sign-off 6 and compactor place 21 | met |
| Channels | at most 12 um | 12 um between blocks; west strip 48 to 66.8 um; three floorplans tried (12, 48 and 32 um strips), the 48 um one kept | aim_slice place 3, 31, 57 and 60 | open |
| Edges | ingest west, results south, register port and scan north | as targeted, floorplan check passes | floorplan check on aim_slice place 60 | met |
| Layers | partitions M5, top M7 | partitions within M5, top within M7 | probe_tile sign-off 7, compactor sign-off 8, aim_slice sign-off 4 (superseded) | met; top not rerun |
| SLVT | at most 28% of cells | 12.8% of the slice (top 22.6%, tile 3.1%, compactor 15.5%) | `make targets` on route 16 (superseded) | not rerun |
| Static IR drop | 3% a rail summed over the levels | 1.396% on VDD (top 1.028% + compactor 0.368%), 1.320% on VSS; the new compactor alone 0.334% (compactor sign-off 8) | `make targets`, aim_slice sign-off 4, compactor sign-off 5 (superseded) | not rerun |
| Clock skew across the levels | far ends of a partition's port paths within 50 ps of its port registers | worst +38.1 ps (fast corner, u_tile1), +37.2 ps slow (u_compactor) | `make targets` on route 16 (superseded) | not rerun |
| Partition port budgets | every port group met inside, at the top and flat | every group met: worst setup +3.5 ps (top and flat, `build_key[11]` to the lower copy), worst hold +0.1 ps flat (`in_off_tdata[377]`) | `make budget-slack` on route 16 (superseded) | not rerun |
| Coverage | 90% of lines and branches | passes | CI (sign-off `coverage`) at commit b1472b9 | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 15 of 20 with the extra top-level bench; 25 of 30 with the locked testbench alone | CI (sign-off `mutants`) at commit b1472b9 | met, not at a release |
| Reset to known control outputs | no unknown control output after reset | passes on every level's RTL and the routed partitions (the compactor on route 18); the routed top on route 16 of both steppings | `make reset-x`, `make reset-x-routed-compactor`; route 16 (superseded) | met; top not rerun |
| Scan chains | every chain shifts | tile 3,817 flops on 4 chains, compactor 13,709 on 4 (route 18); the top 37,585 on 24 in both steppings on route 16 | `make scan-flush-compactor` on ECO 6, `make scan-flush-LEVEL` on the superseded layouts | met; top not rerun |
| Flat timing of the slice | setup and hold met, both modes, slow and fast | function mode +3.5 ps setup (slow), +0.1 ps hold (fast); shift mode +23.3 ps hold (slow), +0.1 ps (fast) | `make flat-timing` on route 16 (superseded) | not rerun |
| Stepping B | results on the notch edge at 550 ps, ingest at 450 ps | whole sign-off: every check passes under its own budgets and frozen table, setup +5.7 ps, hold +10.2 ps; SIGNOFF OPEN on the throughput goal alone | aim_slice_b sign-off 1 (stepping-B ECO 4, superseded) | not rerun |
| Stepping-B ECO size | at most 12% of top cells and 2% of each partition's added or moved; new flops on existing clock leaves and chains; clock tree untouched | 1,158 of 54,429 top cells moved (2.13%), 148 resized, none in either partition, no flop added, 491 clock cells and 493 clock nets unchanged | `make eco-changes`, aim_slice_b eco 4 (superseded) | not rerun |
| Flat timing of stepping B | setup and hold met, both modes, slow and fast | function mode +5.3 ps setup (slow), +0.3 ps hold (fast); shift mode +23.3 ps hold (slow), +0.3 ps (fast) | `make flat-timing-aim_slice_b` on stepping-B ECO 4 (superseded) | not rerun |
| Hand-off views | GDS, LEF, Liberty (3 corners), netlist, SPEF, SDC a mode, each level and stepping | all written; GDS, constraints and models read back; the slice's models within 1.1 ps (setup) and 0.9 ps (hold) of the layout at every corner | `make handoff` (hand-off 2) (superseded) | not rerun |
| Release | `signoff run --release` for each level and stepping | not run at this commit; release 1 (superseded) gave SIGNOFF PASS for both partitions and SIGNOFF FAIL for both steppings on throughput alone | release runs 1 | open |

The synthesized size is over the planned 117,000 cells because every level
came out larger than its estimate (synthesis note); the specification's
cell counts were corrected to the synthesized levels.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the top level
(the last two also over the extra top-level bench), the unit tests (among
them the dealer's, the dealer window's and the query-end and query-write
benches) with the
compactor's stalled-beat bad cases, the four-state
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
| `make close-aim_slice` | The top's closing ECO on the repaired database: registers at both ends of the paths within 20 ps of setup take their SLVT twins, unless hold would fall under 5 ps |
| `make eco-aim_slice_b` | The stepping-B ECO on the closed stepping-A top, which it builds first when it is missing |
| `make signoff-aim_slice_b` | The ECO, the whole sign-off of stepping B and `make own-checks-aim_slice_b` |
| `make own-checks-aim_slice_b` | The ECO's added and moved cells, new flops and clock tree (`make eco-changes`, bad case `make eco-changes-bad`), the result pin table (`make pin-table`), and the scan flush, reset check and flat timing of stepping B |
| `make eco-compactor` | The compactor's timing ECO on its routed layout (then `abstract-eco-compactor` and `install-eco-compactor`) |
| `make signoff` | Every level to GDS as signed off (the compactor through its ECO, the top through its routed repair and closing ECO), the whole sign-off run of each (partitions first), then `make own-checks` |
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
