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

![Routed top level (aim_slice route 21)](runs/aim_slice_route_21.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the floorplan in
[doc/floorplan.rst](doc/floorplan.rst).

## Status

**Every level passes its whole sign-off.** Both partitions, the top level
of stepping A and stepping B's top level give SIGNOFF PASS on the mended
RTL, on layouts that the committed scripts rebuild byte for byte from an
empty build folder. The design counts as signed off once one `make
signoff` run passes at every level; that run, about ten hours here, has
not been made (below). The release runs of every level and both
steppings pass on the present locked testbench, whose invalid lanes
carry data that would change the results if read (probe_tile and
compactor release 5, aim_slice release 3, aim_slice_b release 2).

* probe_tile: SIGNOFF PASS (probe tile sign-off 8, +34.7 ps setup,
  +7.5 ps hold), on the seen-set that serves an epoch wrap by the load's
  clear; sign-off 9 (with the extra bench in its mutant check) and
  release 5 (27 of 30, 18 of 20) pass too.
* compactor, 236 x 202.5 um: SIGNOFF PASS (compactor sign-off 9, +1.7 ps,
  +8.9 ps, route 20 after ECO 8), on the survivor stage that takes across
  staging words; release 5 (27 of 30, 17 of 20) passes too. Its
  configuration now lists the extra bench's `lanes`
  runs, which catch one more control mutant: compactor sign-off 10, the
  whole run with them, passes with 27 of 30 and 18 of 20.
* aim_slice, stepping A, route 21 after the routed repair and the closing
  ECO: SIGNOFF PASS (aim_slice sign-off 6, route 21 close, +10.5 ps
  setup, +4.6 ps hold, 29 checks, `-j 12 --record`, 3 h 46 min). `make
  targets` passes on it (SLVT 16.5%, IR drop 1.382% on VDD and 1.420% on
  VSS summed over the levels, port skew +43.1 ps worst). It ran the
  locked testbench before its `epoch` run gained short loads at
  `EPOCH_INIT` 65,535. Its release run on the present locked testbench
  (aim_slice release 3, `--release -j 6`) gives SIGNOFF PASS with the
  same figures and mutants 26 of 30 and 16 of 20.
* Stepping B, ECO 7 on route 21 close: SIGNOFF PASS (aim_slice_b sign-off
  5, whole, `-j 12 --record`, 3 h 47 min, with the extra bench and the
  locked testbench before its invalid-lane data): 30 checks, among them frozen, timing (+10.5 ps,
  +4.6 ps), DRC, LVS, levels and mutants (26 of 30, 16 of 20); power
  251.2 mW. The ECO's size check (1.85% of the top's cells moved), the
  pin table, flat timing, the four-state reset check and the scan flush
  pass. Its release run on the present locked testbench (aim_slice_b
  release 2, `--release -j 12`) gives SIGNOFF PASS with the same figures.
* Hand-off 4 (`make handoff` on route 21 close and stepping-B ECO 7)
  writes every view and passes every read-back check. The slice's models
  are within 1.2 ps of setup and 1.1 ps of hold of the layout.

Open: `make signoff` as one run. `make eco-aim_slice_b` from an empty
`build/` rebuilds every netlist, DEF and GDS that the sign-off runs
judged, equal to them; the command as one would add the four whole
sign-offs and the own checks, about ten hours here, since each top run
takes nearly four and the command runs them one after the other (a whole
top run peaks at about 33 GB of the machine's 47 GB). Timed with the reference register's early clock arrival and the
common-path credit, as the layout flow and the flat timing do, the
compactor's result outputs miss their partition budget by 0.8 to 1.0 ps;
sign-off times that budget from the late arrival and passes it (see the
targets table).

Two RTL faults were mended after freeze, each with a unit test that failed
before the mend and passes after it, and every level was laid out again
(runs, "Layout of the slice on the mended seen-set and survivor stage"):

* With `EPOCH_INIT` at 65,535 a short load followed at once by a query
  lost survivors, because the tile ran the epoch wrap's clear after the
  load's own clear, past the dealer's hold. The load's clear now serves
  the wrap (`tests/unit/run_epoch_load.sh`: 435 of 1,248 runs failed
  before, none after).
* With every key surviving the block took 5.66 keys a cycle on rows of
  three keys and 5.87 on rows of 1 to 4, because a row cut by a staging
  word needed a second take. The survivor stage now offers up to four
  survivors across the word's end (`tests/unit/run_survivor_rate.sh`:
  7.973 and 7.975).

The compactor's and the top's repairs run at a higher price of area
against period (tools note, section "Repair settings"), and the top
places at a target density of 0.55, since at 0.60 its routing stalled on
the new compactor's views. Every ECO stage of the flow still runs in the
build, and none was left out: the closing ECO's step for partition
inputs found no path within its margin on route 21.

The dealer redesign before these (a key bus for each tile pair and a
three-beat window) stays as described in the runs. Queries of one or two
value beats still lose 1 to 3 cycles at their ends (design review
finding 39, open). The spread of the dealer's synthesis slack between
runs (finding 56) comes from the runs' inputs and from the ideal-clock
figure itself, which moves by 100 to 270 ps with the synthesis seed;
synthesis is repeatable ([runs/synthesis_spread.rst](runs/synthesis_spread.rst)). Open items are listed in [signoff/pending](signoff/pending):
the west strip's width (three floorplans tried) and the short queries'
idle cycles, which the query-end unit test reports as expected misses.
The locked testbench alone catches 26 of the 30 mutants drawn over all
modules and 16 of the 20 in control logic, which meets both bars; the
extra top-level testbench (`tests/unit/aim_slice_extra_tb.sv`), which
the sign-off's coverage and mutant checks also run, adds none in this
draw.

The table gives each target against the latest run that measured it. The
layouts and the runs on them were built from the RTL and scripts of
commit b0dd958. Later commits changed no RTL or layout script: the scan
flushes ran with the time limit of commit d6b611f, probe tile sign-off 9
with the tile's extra bench at commit 0508696, stepping B's sign-off 5
with the locked testbench's short epoch loads at commit 93924a3,
compactor sign-off 10 and the rebuild from an empty folder at commit
8ff69cc, and the release runs of every level (probe_tile and compactor
release 5, aim_slice release 3, aim_slice_b release 2) with the locked
testbench's invalid-lane data at commit e934334. Commit d764f28 added the
extra bench's `reset_load` run, a core reset that meets the build engine
inside a beat (run record `runs/reset_during_build.rst`); no whole
sign-off has run with it. With it, CI's coverage and mutant checks on the
top at d764f28 give the same figures as before (98.4% and 97.7% by the
locked testbench; 26 of 30 and 16 of 20), and probe_tile's (`signoff run
--only coverage,mutants -j 4`) pass with 27 of 30 and 18 of 20. The runs are named in
[runs/README.rst](runs/README.rst). Figures that rest on the memories'
typical-only views, or on the partitions' views at the top level, are
estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, probe tile | 1.0 GHz | +34.7 ps setup, +7.5 ps hold; SIGNOFF PASS | probe_tile sign-off 8 | met |
| Core clock, compactor | 1.0 GHz | +1.7 ps setup, +8.9 ps hold; SIGNOFF PASS | compactor sign-off 9 (route 20, ECO 8) | met |
| Core clock, top level, routed | 1.0 GHz | +10.5 ps setup, +4.6 ps hold; SIGNOFF PASS | aim_slice sign-off 6 (route 21 close) | met |
| Routing, top level | no overflow, no violations | sign-off routing passes, no router violation | aim_slice sign-off 6 | met |
| DRC and LVS, top level | no class of error beyond a stock block's, LVS clean | pass | aim_slice sign-off 6 | met |
| Slew, top level | 0.32 ns at the slow corner | no pin over (sign-off electrical) | aim_slice sign-off 6 | met |
| Throughput | at least 7.92 elements a cycle on queries of 800 rows of 1 to `DISPATCH_DEPTH` keys | 7.969 at `DISPATCH_DEPTH` 4; with every key surviving 7.973 on rows of three keys and 7.975 on rows of 1 to 4 | bench `workload`, aim_slice sign-off 6; `tests/unit/run_survivor_rate.sh` | met |
| Latency, empty queue | at most 14 cycles | 14 | bench `latency`, aim_slice sign-off 6 | met |
| Rows alternating 0 and 1 key | at least 7.92 keys a cycle on one query of 8,000 rows | 8.00 | bench `empty`, aim_slice sign-off 6 | met |
| Size | about 117,000 cells | 163,230 after synthesis (4 x 15,401 + 59,252 + 42,374) | synthesis that route 21 started from | over |
| Utilization | tile 54%, compactor 46%, within 5 points | tile 55.6%, compactor 49.6% at placement | `make check-floorplan-final` on route 21's build | met |
| Channels | at most 12 um | 12 um between blocks; west strip 48 to 66.8 um; three floorplans tried (12, 48 and 32 um strips), the 48 um one kept | aim_slice place 3, 31, 57 and 61 | open |
| Edges | ingest west, results south, register port and scan north | as targeted, floorplan check passes | `make check-floorplan-final` on aim_slice place 64 (route 21) | met |
| Layers | partitions M5, top M7 | partitions within M5, top within M7 | probe_tile sign-off 8, compactor sign-off 9, aim_slice sign-off 6 | met |
| SLVT | at most 28% of cells | 16.5% of the slice (top 25.5%, tile 4.6%, compactor 21.3%) | `make targets` on aim_slice sign-off 6 | met |
| Static IR drop | 3% a rail summed over the levels | 1.382% on VDD (top 1.046% + compactor 0.336%), 1.420% on VSS (top 0.989% + compactor 0.431%) | `make targets` on aim_slice sign-off 6 | met |
| Clock skew across the levels | far ends of a partition's port paths within 50 ps of its port registers | worst +43.1 ps (fast corner, u_tile1), +24.5 ps slow (u_compactor) | `make targets` on aim_slice sign-off 6 | met |
| Partition port budgets | every port group met inside, at the top and flat | every group met as sign-off times them; worst compactor +1.7 ps inside, top +10.5 ps, flat +9.8 ps; results +51.5 ps at the top, +29.6 ps flat. Timed with the reference register's early arrival and the common-path credit, as the flow and the flat timing do, the compactor's results miss their partition budget by 0.8 to 1.0 ps (sign-off and `make budget-slack` take the late arrival, 30.5 ps easier) | `make budget-slack` on route 21 close (`--only slack,electrical` run); compactor ECO 8 outputs read both ways (run record "Compactor on the survivor stage that takes across staging words") | met at sign-off; compactor results 1 ps short the flow's way |
| Coverage | 90% of lines and branches | 98.4% of lines, 97.7% of branches with the locked testbench alone; the check passes | aim_slice_b release 2 (aim_slice_b sign-off 5 and aim_slice sign-off 6 the same) | met |
| Mutants | 26 of 30, 14 of 20 | top: 26 of 30 and 16 of 20 with the locked testbench alone, the extra top-level bench adding none in this draw; tile 27 of 30 and 18 of 20 with the locked testbench alone; compactor 27 of 30 and 17 of 20 with the locked testbench alone, 27 of 30 and 18 of 20 with the extra bench's `lanes` runs; the survivors are listed in the verification note | aim_slice release 3; aim_slice_b release 2; probe_tile release 5; compactor release 5 and sign-off 10 | met |
| Reset to known control outputs | no unknown control output after reset | passes on every level's RTL, the routed partitions and the routed top of both steppings | `make reset-x`, `make reset-x-routed-LEVEL` on route 21 close and stepping-B ECO 7 | met |
| Scan chains | every chain shifts | tile 3,817 flops on 4 chains, compactor 13,709 on 4, top 38,691 on 24 in both steppings (4,281 s and 4,320 s, under the flush's 7,200 s limit) | `make scan-flush-LEVEL` on probe_tile sign-off 8, compactor ECO 8, route 21 close and stepping-B ECO 7 (check at commit d6b611f) | met |
| Flat timing of the slice | setup and hold met, both modes, slow and fast | function mode +9.8 ps setup (slow), +4.6 ps hold (fast); shift mode +14.1 ps hold (slow), +4.6 ps (fast) | `make flat-timing` on route 21 close | met |
| Stepping B | results on the notch edge at 550 ps, ingest at 450 ps | ECO 7: +10.5 ps setup, +4.6 ps hold; SIGNOFF PASS, 30 checks, mutants 26 of 30 and 16 of 20 | aim_slice_b sign-off 5 | met |
| Stepping-B ECO size | at most 12% of top cells and 2% of each partition's added or moved; new flops on existing clock leaves and chains; clock tree untouched | 1,158 of 62,752 top cells moved (1.85%), 32 resized, 4 removed, none in either partition, no flop added, 443 clock cells and 445 clock nets unchanged | `make eco-changes`, aim_slice_b eco 7 | met |
| Flat timing of stepping B | setup and hold met, both modes, slow and fast | function mode +9.8 ps setup (slow), +4.6 ps hold (fast); shift mode +14.1 ps hold (slow), +4.6 ps (fast) | `make flat-timing-aim_slice_b`, aim_slice_b eco 7 | met |
| Hand-off views | GDS, LEF, Liberty (3 corners), netlist, SPEF, SDC a mode, each level and stepping | all written; GDS, constraints and models read back; the slice's models within 1.2 ps (setup) and 1.1 ps (hold) of the layout at every corner | `make handoff` (hand-off 4) on route 21 close and stepping-B ECO 7 | met |
| Release | `signoff run --release` for each level and stepping | SIGNOFF PASS at every level and in both steppings, on the locked testbench with its invalid-lane data | probe_tile release 5, compactor release 5, aim_slice release 3, aim_slice_b release 2 | met |

The synthesized size is over the planned 117,000 cells because every level
came out larger than its estimate (synthesis note); the specification's
cell counts were corrected to the synthesized levels.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the top level
(the last two also over the extra top-level bench), the unit tests (among
them the dealer's, the dealer window's, the query-end and query-write,
the epoch-load and the survivor-rate benches, and the extra top-level
bench's run of a core reset during a build) with the compactor's
stalled-beat bad cases and the query-end bench's bad case, the four-state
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
