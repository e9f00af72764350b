Stepping-B sign-off, hand-off 2 and the release runs
====================================================

These runs take the layouts of the closure record (probe_tile route 9,
compactor route 17 with ECO 5, aim_slice route 16 with routed repair 3)
and stepping-B ECO 4 on that top through the checks that were still
missing: the whole sign-off of stepping B, the project's own checks of
both steppings, the hand-off views and the release runs. No layout was
changed; ``make signoff`` at the end of this record built them all again
from an empty folder and got the same databases. The scripts are those
of the commit that adds this record.

Whole sign-off of stepping B (aim_slice_b sign-off 1)
-----------------------------------------------------

``signoff run signoff/aim_slice_b.toml -j 8 --record``, about 2 h 30 min,
with the partitions' release runs, flat timing, the scan flushes and the
hand-off of stepping A beside it (the machine's memory peaked at about
39 GB). Its lines as printed, in order::

    PASS  lock, placement, size, structure, design, grid
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 304 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  corners, equiv, crossings, bench, macros, coverage, power, rtl
    PASS  routing      6 of 6 items passed, 734 s
    PASS  gatesim      24 of 24 items passed, 846 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  frozen       20 of 20 items passed, 1234 s
    PASS  lvs          7 of 7 items passed, 2008 s
    PASS  mutants      2 of 2 items passed, 2513 s
    PASS  drc          3 of 3 items passed, 4804 s
            note: the deck ran on 354 of the die's 1768 windows; --seed draws others
            note: 268487 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  exceptions, clocks, constrained, sdc (9,086 s), levels
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN aim_slice_b (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.005659 hold_slack_ns=0.0102 ... power_mw=249.48 ...

Stepping B passes every check under stepping A's limits, its own budgets
(ingest input delay 450 ps, results output delay 550 ps) and its frozen
table, which lets 1,162 placement changes and 1,158 pin changes through
and holds the clock tree, the partitions and the memories. The one open
item is the throughput goal, which stepping B takes unchanged from
stepping A's RTL; it is listed in signoff/pending under
``aim_slice_b:goals:bench_elements_per_cycle`` with the same cause as
stepping A's row. The run wrote stepping B's figures into
runs/signoff.csv for the first time.

Flat timing of stepping B
-------------------------

``make flat-timing-aim_slice_b`` stopped at once on a missing file: its
rule still named the ECO's own SPEF through a helper that the rules no
longer define. It now reads the sign-off run's extraction of the ECO's
layout at each corner, as stepping A's reads its own. All four sessions
pass:

================== ============ ============ =====================================================
Mode, corner       Setup (ps)   Hold (ps)    Worst path
================== ============ ============ =====================================================
function, slow     +5.3         +23.3        ``u_dealer.u_rows.held_offset`` to ``new_length_flat``
function, fast     +198.7       +0.3         ``in_off_tdata[160]`` to the offset skid register (hold)
shift, slow        +709.0       +23.3
shift, fast        +862.0       +0.3
================== ============ ============ =====================================================

Its pending row (from stepping-B ECO 3: -23.6 ps setup, -6.7 ps hold) is
removed.

Scan flush in the four-state simulator
--------------------------------------

The scan flush built its bench in Verilator, which for the top took
about 30 GB and an hour to build, so it could not run beside a sign-off
run. The bench now runs in the four-state simulator, with the bench's
parameters in a module of its own, and its flops start unknown instead
of random, so the flush has to clear unknowns as well. With two threads:

============== ========= ========================================= ===========
Level          Flops     Chains                                    Time
============== ========= ========================================= ===========
probe_tile     3,817     954, 954, 954, 955                        47 s
compactor      13,709    3,427, 3,427, 3,427, 3,428                622 s
aim_slice      37,585    24; 956 or 957 through a tile, 3,429 or   2,967 s
                         3,430 through the compactor, 2,829 on the
                         top's core_clk chains, 81 on reg_clk
aim_slice_b    37,585    as stepping A                             3,055 s
============== ========= ========================================= ===========

Every chain passes, and every flop of each netlist stands on exactly one
chain. The tile's chain lengths and inversions equal the Verilator run's
line for line. ``make scan-flush-bad`` still fails as expected on the
tile's netlist with two scan inputs crossed and with one cut. The
compactor took 622 s in all, against 3,159 s of build and simulation in
Verilator, and the simulator used under 1 GB.

Four-state reset check of the routed top
----------------------------------------

``make reset-x-routed-aim_slice`` and ``make reset-x-routed-aim_slice_b``
(the top's netlist after routed repair 3, or stepping-B ECO 4, with both
partitions' routed netlists): both pass, with 75 ``core_clk`` and 12
``reg_clk`` samples checked and none unknown.

Hand-off 2
----------

``make handoff`` on the same databases (the defaults of the hand-off
rules now name them): every level got its GDS, abstract, three timing
models, netlist, three SPEF files and the resolved constraints of both
modes. The read-back checks, as printed:

=============================== ============================================
Check                           Result
=============================== ============================================
GDS of each level               PASS (probe_tile, compactor, aim_slice,
                                aim_slice_b)
Constraints, function mode      PASS; setup read back: tile +42.4 ps,
                                compactor +4.1 ps, aim_slice +3.5 ps
Constraints, shift mode         PASS at every level
Model of stepping A             PASS at slow (setup 1.1 ps, hold 0.7 ps
                                apart), typical and fast (0.7 ps, 0.4 ps)
Model of stepping B             PASS at slow (1.0 ps, 0.7 ps), typical
                                (0.8 ps, 0.9 ps) and fast (0.5 ps, 0.4 ps)
Expected failures               ``make handoff-check-bad``: all four bad
                                inputs rejected with the checks' verdicts
=============================== ============================================

On route 7 the models and the layout had been up to 7.8 ps of setup
apart (aim_slice hand-off 1); the cause of the smaller difference on
route 16 was not traced.

Release runs
------------

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``,
so that the whole runs' folders that the budget and hand-off rules read
stay as they were:

* probe_tile (``-j 2``): ``SIGNOFF PASS probe_tile: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, +42.4 ps setup,
  +8.5 ps hold, record within its figures.
* compactor (``-j 2``): ``SIGNOFF PASS compactor: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, +4.5 ps setup,
  +10.4 ps hold, record within its figures.
* aim_slice (``-j 8``, alone but for the stepping-B hand-off, about
  2 h 15 min): DRC, LVS, slack, mutants and every other check pass as in
  aim_slice sign-off 4; then::

      FAIL  goals        3 of 4 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF FAIL aim_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

  The one failed item is the throughput goal, which the release bars do
  not excuse under its pending row.

* aim_slice_b (``-j 8``, beside the first stages of ``make signoff``
  below, about 2 h 48 min; the constraint checks ended 82 minutes after
  DRC): every check passes as in aim_slice_b sign-off 1, the
  frozen table (20 of 20) and the port budgets of stepping B among them,
  with the same figures (setup +5.7 ps, hold +10.2 ps, 7,801 um2 of the
  top's cells, 249.48 mW); then::

      PASS  levels       2 of 2 items passed, 0 s
      FAIL  goals        3 of 4 items passed, 0 s
              fail bench_elements_per_cycle: 7.607 (at least 7.92) [open: ...]
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF FAIL aim_slice_b (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

  As at stepping A, the one failed item is the throughput goal.

make signoff from an empty build folder
---------------------------------------

``make signoff`` ran as one command in a fresh clone of commit e759d2a
with an empty ``build/`` of its own, on the same machine, from 15:10. It
synthesised every level, built every layout with the committed scripts
(the compactor through its ECO, the top through its routed repair) and
ran the whole sign-off of each level with the thread counts that the
Makefile now fixes. While stepping B's release run above still held the
memory, the make process was held (stopped and continued by its process
id) after the top's synthesis, and went on at 17:58 when that run ended.

Every database that it built is the one that the sign-off runs of this
record and of the closure record judged:

============================ ============================================
Level                        Compared with the stage-by-stage build
============================ ============================================
synthesis, all three levels  netlists equal byte for byte
probe_tile                   placed and routed DEF equal byte for byte;
                             GDS equal by ``strmcmp`` (the files differ
                             only in their time stamps)
compactor (after ECO 5)      as the tile
aim_slice (after repair 3)   as the tile
aim_slice_b (ECO 4)          DEF and frozen table equal byte for byte, GDS
                             equal by ``strmcmp`` (``make
                             eco-aim_slice_b`` in the clone, run by hand
                             beside the top's sign-off)
============================ ============================================

Its sign-off runs, as printed:

* probe_tile (``-j 4``): ``SIGNOFF PASS probe_tile: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, setup
  +42.4 ps, hold +8.5 ps.
* compactor (``-j 4``): ``SIGNOFF PASS compactor: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, setup +4.5 ps,
  hold +10.4 ps.
* aim_slice (``-j 8``, 18:04 to 20:48): every check passes as in
  aim_slice sign-off 4, with the same slack (setup +3.5 ps, hold
  +10.2 ps); then::

      OPEN  goals        3 of 4 items passed, 0 s
      SIGNOFF OPEN aim_slice (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

  The open item is the throughput goal under its pending row.

The project's own checks that do not read a sign-off run's folder were
run on the clone's layouts beside the top's sign-off, each by its own
make target: the floorplan check (tile and top pass, the compactor's
utilization open under its listed row), the four-state reset check of
every level's RTL, of the routed partitions and of the routed top of both
steppings, ``make eco-changes`` and ``make pin-table`` (both pass), and
the scan flush of every level and stepping (every chain passes: probe_tile 3,817 flops on 4 chains in 34 s of
build and simulation, compactor 13,709 on 4 in 629 s, aim_slice and
aim_slice_b 37,585 on 24 in 2,901 s and 2,965 s).

The rest of make signoff in the same build folder
-------------------------------------------------

The command itself was stopped after the top's run (above), at stepping
B's ECO, since the top's two whole runs cannot run side by side in the
machine's memory and the command as one takes about eight hours. The
steps of its recipe that were left were then run one by one, each by
its own make target or by the sign-off command line of the
``signoff-aim_slice_b`` rule, in the same clone and the same ``build/``,
after the clone was brought to commit 92a3649 (it differs from e759d2a
in the run records and the README alone). From 21:27:

* ``make eco-aim_slice_b`` (21:27 to 21:30): the stopped command had
  already removed the frozen table, so the ECO ran again. Its DEF and
  frozen table are equal byte for byte to those of the stage-by-stage
  build, its GDS equal by ``strmcmp``; its own lines are the ones of
  stepping-B ECO 4 (worst result paths 63.5 ps to the outputs and
  185.3 ps from the readys after the ECO, 148 cells on ingest paths
  swapped to SLVT, worst ingest path +14.2 ps).
* ``signoff run signoff/aim_slice_b.toml -j 8`` (21:30 to 00:20, the
  machine's memory at most 31.4 GB with the own checks below beside it).
  Its lines, the passing ones grouped in their printed order::

      PASS  lock, placement, size, structure, design, grid, equiv
      PASS  parasitics, electrical, slack, corners, crossings, macros
      PASS  coverage, power, routing, bench, gatesim, ir
      PASS  frozen       20 of 20 items passed, 1397 s
      PASS  rtl, lvs, mutants
      PASS  drc          3 of 3 items passed, 5342 s
      PASS  clocks, exceptions, constrained, sdc, levels
      OPEN  goals        3 of 4 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF OPEN aim_slice_b (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

  Setup +5.7 ps, hold +10.2 ps, 0 router violations, cell area
  7,801 um2, as in aim_slice_b sign-off 1 and its release run. The open
  item is the throughput goal (7.607 elements a cycle) under its pending
  row.
* ``make own-checks`` (21:29 to 22:42, exit status 0), beside the run
  above, since its checks read only the folders of the partitions' and
  the top's finished runs:

  ================================ ===========================================================
  Check                            Result as printed
  ================================ ===========================================================
  scan flush, probe_tile           3,817 of 3,817 flops on 4 chains, PASS, 48 s
  scan flush, compactor            13,709 of 13,709 on 4 chains, PASS, 736 s
  scan flush, aim_slice            37,585 of 37,585 on 24 chains, PASS, 3,297 s
  four-state reset                 RTL of all three levels, routed partitions, routed top: PASS
  flat timing, function, slow      +3.5 ps setup, +23.3 ps hold, PASS
  flat timing, function, fast      +147.5 ps, +0.1 ps, PASS
  flat timing, shift, slow         +709.0 ps, +23.3 ps, PASS
  flat timing, shift, fast         +862.0 ps, +0.1 ps, PASS
  floorplan                        probe_tile and aim_slice PASS; compactor FAIL on its
                                   utilization, open under its listed row
  make targets                     TARGETS PASS: SLVT 12.8% of the slice; IR 1.396% (VDD)
                                   and 1.320% (VSS) summed over the levels; clock arrival
                                   at the partitions' ports within +38.1 ps of 50 ps
  ================================ ===========================================================

* ``make own-checks-aim_slice_b``, as two make commands: ``make
  eco-changes pin-table scan-flush-aim_slice_b`` beside the run (21:30
  to 22:24) and ``make reset-x-routed-aim_slice_b
  flat-timing-aim_slice_b`` after it (00:27 to 00:28), both exit status
  0:

  ================================ ===========================================================
  Check                            Result as printed
  ================================ ===========================================================
  eco-changes                      ECO CHECK PASS: 0 added and 1,158 moved of 54,429 top
                                   cells (2.13%, at most 12%); 0 of each partition's cells;
                                   no macro moved; no flop added; 491 clock cells and 493
                                   clock nets unchanged
  pin-table                        the table in the documents equals the one written from
                                   the ECO's DEF
  scan flush, aim_slice_b          37,585 of 37,585 on 24 chains, PASS, 3,227 s
  four-state reset, routed         PASS
  flat timing, function, slow      +5.3 ps setup, +23.3 ps hold, PASS
  flat timing, function, fast      +198.7 ps, +0.3 ps, PASS
  flat timing, shift, slow         +709.0 ps, +23.3 ps, PASS
  flat timing, shift, fast         +862.0 ps, +0.3 ps, PASS
  ================================ ===========================================================

So every step of ``make signoff`` has now run from one empty build
folder, with the same verdicts as the stage-by-stage runs: SIGNOFF PASS
for both partitions, SIGNOFF OPEN for both steppings of the top on the
throughput goal alone, and every own check passing except the
compactor's utilization, which is listed.

Not run
-------

* ``make signoff`` as one command to its end. It needs about eight hours,
  of which the top's two whole runs, which cannot run side by side in the
  machine's memory, take five; its remaining steps were run by their own
  targets as above.
* The release runs (``--release``) were made on the stage-by-stage build,
  not on the clone's; the databases are equal as shown above.
