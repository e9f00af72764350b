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

![Routed top level with the pair key buses (aim_slice route 20)](runs/aim_slice_route_20.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the floorplan in
[doc/floorplan.rst](doc/floorplan.rst).

## Status

**The slice is not signed off.** Both partitions are, and the top level
passed every check of its whole sign-off on the closing ECO but one,
which failed on how the run was set up:

* probe_tile: SIGNOFF PASS (probe_tile sign-off 7, +42.4 ps setup,
  +8.5 ps hold), and its release run passes (probe_tile release 2).
* compactor, 236 x 202.5 um: SIGNOFF PASS (compactor sign-off 8,
  +9.6 ps, +9.5 ps, route 18 after ECO 6), and its release run passes
  (compactor release 2).
* aim_slice, stepping A, on route 20 after the routed repair and the
  closing ECO's register swap (aim_slice sign-off 5): 28 checks pass,
  DRC, LVS, routing, mutants and the constraint audit among them, with
  +2.0 ps setup and +4.3 ps hold. It ended in SIGNOFF FAIL on `levels`
  alone, because the partitions' own sign-off runs were linked into
  `build/signoff` after the run had started. The same check passes alone
  with them in place.
* The project's flat timing of that layout missed by 5.6 ps, from
  `out_val_tready` to the compactor's lane gates: sign-off reads the
  path at the compactor's pin through its timing view (+2.0 ps), which
  is 7.6 ps more optimistic there than the flat path. The closing ECO now
  also resizes the four buffers on the path (route 20 close 2, this
  README's layout). On it sign-off's timing and electrical checks pass
  (+2.1 ps, +4.3 ps) and flat timing passes in both modes at both
  corners (+2.0 ps setup, +4.3 ps hold). A sign-off run of every check
  but the constraint audit and the RTL's mutants and coverage passes on
  it too: 23 checks, DRC, LVS, routing, power (250.3 mW), IR drop and
  `levels` among them.
* Stepping B: ECO 6 on route 20 close 2 passes sign-off's frozen, timing
  and electrical checks (+2.1 ps, +4.3 ps), the ECO's size check (1.83%
  of the top's cells moved), the pin table, flat timing and the
  four-state reset check, and its scan flush passed on ECO 5 (38,691
  flops on 24 chains). Its first whole sign-off on this RTL (aim_slice_b
  sign-off 2, on ECO 5) was ended by the machine's memory beside stepping
  A's, and none has run since.
* Hand-off 3 (`make handoff` on route 20 close 2 and stepping-B ECO 6)
  writes every view and passes every read-back check. The slice's models
  are within 1.2 ps of setup and 0.7 ps of hold of the layout.

Open, in this order: the whole sign-off of both steppings on route 20
close 2, `make signoff` from an empty `build/` and the release runs of
both steppings. A release run of the top will miss its mutant bar,
because it counts the locked testbench alone, which catches 83.3% of the
30 mutants against 85% (aim_slice sign-off 5).

Since the whole sign-offs of commit e759d2a the dealer was redesigned for
throughput:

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
  (design review findings 39 to 56). Findings on the command unit, the
  interface note and the specification's wording of the window's rule
  (55) were fixed. The short queries (39) and the spread of the dealer's
  synthesis slack (56) stay open.
* The compactor's outline was sized again for 46% of its netlist with
  the row credits, and the floorplan check reads 49.6% (runs, "Compactor
  outline for 46% of the netlist with row credits").

The top on this RTL was placed, trial-routed, routed clean and repaired
twice before the closing ECO (runs, "Dealer, a key bus for each tile pair
and a three-beat window", and "Top closing ECO on the pair-bus layout").
After the routed repair six registers of the dealer's list work missed by
up to 2.6 ps. Their registers kept the threshold that synthesis gave them,
because the repair's threshold swap changes only the cells that drive a
path, and the closing ECO gives the registers at both ends of the late
paths their SLVT twins.

The whole sign-offs before this RTL, of the top (aim_slice sign-off 4,
route 16) and of stepping B (aim_slice_b sign-off 1), ran on the RTL and
floorplan of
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
Route 20 close 2 and stepping-B ECO 6 were built by this README's RTL and
scripts (commit 4a2c343). aim_slice sign-off 5 and the own checks that
name it ran on route 20 close, built by the scripts of commit 60a727b,
whose closing ECO had no partition-input step. The partitions' sign-offs
ran at commit b1472b9, on the same RTL and layouts, and their release runs
at commit 8949e68. Rows that name route 16, stepping-B ECO 4 or release 1
come from the superseded layouts of commit e759d2a. The runs are named in
[runs/README.rst](runs/README.rst). Figures that rest on the memories'
typical-only views, or on the partitions' views at the top level, are
estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, probe tile | 1.0 GHz | +42.4 ps setup, +8.5 ps hold; SIGNOFF PASS | probe_tile sign-off 7, release 2 | met |
| Core clock, compactor | 1.0 GHz | +9.6 ps setup, +9.5 ps hold; SIGNOFF PASS | compactor sign-off 8 (route 18, ECO 6), release 2 | met |
| Core clock, top level, routed | 1.0 GHz | +2.0 ps setup, +4.3 ps hold, every timing and electrical check passes; the whole run SIGNOFF FAIL on `levels` alone. Route 20 close 2: +2.1 ps, +4.3 ps (`--only slack,electrical`) | aim_slice sign-off 5 (route 20 close); route 20 close 2 | met at the top; whole run open |
| Routing, top level | no overflow, no violations | sign-off routing passes, no router violation | aim_slice sign-off 5; route 20 close 2 (23 checks) | met |
| DRC and LVS, top level | no class of error beyond a stock block's, LVS clean | pass (the deck on 354 of 1,768 windows) | aim_slice sign-off 5; route 20 close 2 (23 checks) | met |
| Slew, top level | 0.32 ns at the slow corner | no pin over (sign-off electrical) | aim_slice sign-off 5, route 20 close 2 | met |
| Throughput | at least 7.92 elements a cycle on queries of 800 rows of 1 to `DISPATCH_DEPTH` keys | 7.969 at `DISPATCH_DEPTH` 4 (7.953 and 7.970 at seeds 2 and 3) | bench `workload`; aim_slice sign-off 5 | met |
| Latency, empty queue | at most 14 cycles | 14 | bench `latency` | met |
| Rows alternating 0 and 1 key | at least 7.92 keys a cycle on one query of 8,000 rows | 8.00 | bench `empty`; aim_slice sign-off 5 (goal) | met |
| Size | about 117,000 cells | 162,395 after synthesis (4 x 15,302 + 59,301 + 41,886) | synthesis in the sign-off runs | over |
| Utilization | tile 54%, compactor 46%, within 5 points | tile 55.6%, compactor 49.6% at placement (45.6% of the synthesized netlist on the core) | floorplan check on probe_tile sign-off 6 and compactor place 21 | met |
| Channels | at most 12 um | 12 um between blocks; west strip 48 to 66.8 um; three floorplans tried (12, 48 and 32 um strips), the 48 um one kept | aim_slice place 3, 31, 57 and 61 | open |
| Edges | ingest west, results south, register port and scan north | as targeted, floorplan check passes | `make check-floorplan-final` on aim_slice place 61 | met |
| Layers | partitions M5, top M7 | partitions within M5, top within M7 | probe_tile sign-off 7, compactor sign-off 8, aim_slice sign-off 5 | met |
| SLVT | at most 28% of cells | 14.1% of the slice (top 24.2%, tile 3.1%, compactor 16.9%) | `make targets` on route 20 close 2 | met |
| Static IR drop | 3% a rail summed over the levels | 1.360% on VDD (top 1.026% + compactor 0.334%), 1.322% on VSS | `make targets` on route 20 close 2 (23 checks) | met |
| Clock skew across the levels | far ends of a partition's port paths within 50 ps of its port registers | worst +35.9 ps (fast corner, u_tile1), +26.6 ps slow (u_compactor) | `make targets` on route 20 close 2 | met |
| Partition port budgets | every port group met inside, at the top and flat | every group met inside and at the top; flat, `out_tready` -5.6 ps on route 20 close, the path that route 20 close 2 mends (flat timing +2.0 ps) | `make budget-slack` on aim_slice sign-off 5 | open (not rerun on close 2) |
| Coverage | 90% of lines and branches | 98.4% of lines, 97.8% of branches | aim_slice sign-off 5 | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 15 of 20 with the extra top-level bench; 25 of 30 (83.3%) with the locked testbench alone | aim_slice sign-off 5 | met, not at a release |
| Reset to known control outputs | no unknown control output after reset | passes on every level's RTL, the routed partitions and the routed top of both steppings | `make reset-x`, `make reset-x-routed-LEVEL` on route 20 close 2 and stepping-B ECO 6 | met |
| Scan chains | every chain shifts | tile 3,817 flops on 4 chains, compactor 13,709 on 4, the top 38,691 on 24 | `make scan-flush-LEVEL` on ECO 6 of the compactor, route 20 close 2 and stepping-B ECO 5 | met |
| Flat timing of the slice | setup and hold met, both modes, slow and fast | route 20 close 2: function mode +2.0 ps setup (slow), +4.3 ps hold (fast); shift mode +12.8 ps hold (slow), +4.3 ps (fast). Route 20 close: -5.6 ps setup | `make flat-timing` on the `--only` runs of route 20 close 2 and on aim_slice sign-off 5 | met on close 2 |
| Stepping B | results on the notch edge at 550 ps, ingest at 450 ps | ECO 6: frozen, timing and electrical checks pass, +2.1 ps setup, +4.3 ps hold; no whole sign-off on this RTL | aim_slice_b eco 6 (`--only`) | open |
| Stepping-B ECO size | at most 12% of top cells and 2% of each partition's added or moved; new flops on existing clock leaves and chains; clock tree untouched | 1,158 of 63,179 top cells moved (1.83%), 169 resized, 5 removed, none in either partition, no flop added, 536 clock cells and 538 clock nets unchanged | `make eco-changes`, aim_slice_b eco 6 | met |
| Flat timing of stepping B | setup and hold met, both modes, slow and fast | function mode +2.0 ps setup (slow), +4.3 ps hold (fast); shift mode +12.8 ps hold (slow), +4.3 ps (fast) | `make flat-timing-aim_slice_b`, aim_slice_b eco 6 | met |
| Hand-off views | GDS, LEF, Liberty (3 corners), netlist, SPEF, SDC a mode, each level and stepping | all written; GDS, constraints and models read back; the slice's models within 1.2 ps (setup) and 0.7 ps (hold) of the layout at every corner | `make handoff` (hand-off 3) on route 20 close 2 and stepping-B ECO 6 | met; the layouts still lack their whole sign-off |
| Release | `signoff run --release` for each level and stepping | SIGNOFF PASS for both partitions; not run for either stepping, whose runs will miss the mutant bar | probe_tile release 2, compactor release 2 | open |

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
