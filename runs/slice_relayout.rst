Layout of the slice on the mended seen-set and survivor stage
=============================================================

The seen-set's wrap at a load (runs, "Epoch wrap at a load with EPOCH_INIT
at 65,535") changed the probe tile, and the survivor stage's takes across
staging words (runs, "Rate with every key surviving") changed the
compactor. The top's RTL did not change. We laid out every level again
from the committed scripts, on an empty build folder, at four layout
threads.

Probe tile
----------

``make signed-probe_tile`` (probe_tile route 10) and ``make
signoff-probe_tile`` (probe tile sign-off 8, 13 minutes at four jobs)::

    figures: bench_elements_per_cycle=7.969 bench_latency_cycles=14 bench_empty_elements_per_cycle=8 synth_cells=15395 ... power_mw=39.654 period_ns=1 setup_slack_ns=0.03466 hold_slack_ns=0.007481 ...
    SIGNOFF PASS probe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its IR drop is 0.210% and its mutant score 86.7%. ``make
scan-flush-probe_tile`` passes (3,817 flops on 4 chains).

Compactor
---------

See "Compactor on the survivor stage that takes across staging words":
compactor sign-off 9, SIGNOFF PASS, +1.7 ps setup and +8.9 ps hold, with
the repair's price of area stored from the floorplan. ``make
scan-flush-compactor`` passes (13,709 flops on 4 chains).

Top level
---------

The top's first placement on the new views, at the committed target
density of 0.60, met timing (+6.7 ps at placement, +17.2 ps after the
tree) but left 24,916 tracks of overflow on the global route (place 63),
against 4,136 for the same netlist on the views of the compactor's first
run. The overflow sat at the north end of the west strip, beside the
compactor's order, credit and pipe-0 pins, and at the compactor's east
edge, where the survivors of pipes 4 to 7 enter (picture below, left).
Detailed routing fell from 12,091 violations to 372 after ten rounds and
rose again to 561, and we stopped it. With the repair's price stored from
the top's floorplan as well (place 62) the overflow was 32,799 and the
router stalled near 600, so the top reads the price only from its routed
repair on.

At a target density of 0.55 (place 64) the same netlist left 5,445 tracks
of overflow, and detailed routing ended clean after nine rounds (route
21)::

    12091 5408 3529 2156 1423 71 7 7 0 0 0 0

.. image:: aim_slice_congestion_63.png
.. image:: aim_slice_congestion_64.png

============================= ========== ========== ========= ==========
Run                           Placement  After tree Overflow  Router
============================= ========== ========== ========= ==========
place 62 (0.60, price 20)     -12.3 ps   +9.5 ps    32,799    stopped at
                                                              about 600
place 63 (0.60)               +6.7 ps    +17.2 ps   24,916    stopped at
                                                              561
place 64, route 21 (0.55)     -56.2 ps   +20.5 ps   5,445     0
============================= ========== ========== ========= ==========

The routed repair (``make repair-aim_slice``) and the closing ECO (``make
close-aim_slice``) then ran as committed. The flow's figures, function
mode at the slow corner::

    Before the repair, function mode:   worst slack max -5.1   tns max -32.9
    [INFO FLW-0164] Setup round 3: 17 cells new or resized, 34 nets routed again, setup -2.0 ps.
    [INFO FLW-0162] 1 cells changed threshold voltage.
    [INFO FLW-0170] 454 ends within 20 ps of setup; 460 registers at their ends, 395 swapped to SLVT, 11 of them returned for hold.
    After the swap, function mode:      worst slack max 3.0    tns max 0.0
    [INFO FLW-0172] 0 buffers on 0 paths into partitions resized, 0 nets routed again.

The closing ECO's partition-input step found no path within its 15 ps
and changed nothing. ``signoff run signoff/aim_slice.toml --only
slack,electrical -j 4`` on route 21 close::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed, 683 s
    figures: period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.004563

Own checks on route 21 close, with the SPEF of that run:

================================== ============================================
Check                              Result
================================== ============================================
``make flat-timing``               function slow +9.8 ps setup, fast +4.6 ps
                                   hold; shift slow +14.1 ps, fast +4.6 ps
                                   hold; PASS in all four
``make budget-slack``              every group met inside, at the top and
                                   flat; worst compactor setup +1.7 ps
                                   (``out_off_tready``), top +10.5 ps, flat
                                   +9.8 ps
``make check-floorplan-final``     PASS at every level (tile 55.6%,
                                   compactor 49.6%)
``make reset-x-routed-aim_slice``  RESET X PASS
================================== ============================================

The whole sign-off on route 21 close (aim_slice sign-off 6, ``signoff run
signoff/aim_slice.toml -j 12 --record``, 3 h 46 min, most of it in the
constraint audit), started with the partitions' runs of probe tile
sign-off 8 and compactor sign-off 9 in ``build/signoff``::

    PASS  drc          3 of 3 items passed, 4152 s
    PASS  constrained  19 of 19 items passed, 13511 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_elements_per_cycle=7.969 bench_latency_cycles=14 bench_empty_elements_per_cycle=8 synth_cells=42369 ... power_mw=252.16 period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.004563 ...
    SIGNOFF PASS aim_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its drop check read 1.05% on VDD and 0.99% on VSS for the top level with
the partitions' currents. The mutant check caught 26 of 30 and 15 of 20.
Eight of its nine survivors are those whose reasons the verification note
gives ("Mutation check"); the ninth, the seen-set's load-clear flag, now
shows after a short load at ``EPOCH_INIT`` 65,535, and the extra bench's
new ``epoch_load`` run catches it (CI at commit 7fd1774: 26 of 30, 16 of
20). ``make targets`` on it::

    PASS  slvt/slice  37,741 SLVT of 228,701 cells (16.5%; LVT 25,249, RVT 165,711), at most 28%; ...
    PASS  ir/VDD  top 1.046% + compactor 0.336% = 1.382%, at most 3%
    PASS  ir/VSS  top 0.989% + compactor 0.431% = 1.420%, at most 3%
    PASS  skew/FF/u_tile1  711 far ends of its port paths arrive 254.4 to 272.1 ps against its port registers' 229.1 ps; worst +43.1 ps ..., at most 50 ps
    TARGETS PASS

Stepping B
----------

``make eco-aim_slice_b`` on route 21 close (stepping-B ECO 7)::

    [INFO FLW-0309] Worst result paths at placement: 61.1 ps to the outputs, 172.7 ps from the readys.
    [INFO FLW-0313] 55 cells on ingest paths within 25 ps of setup, 32 swapped to SLVT.
    [INFO FLW-0310] Worst result paths after the ECO: 66.0 ps to the outputs, 166.9 ps from the readys.

``signoff run signoff/aim_slice_b.toml --only frozen,slack,electrical -j
4`` passes all three (+10.5 ps setup, +4.6 ps hold, 20 of 20 frozen
items). ``make eco-changes`` passes: 1,158 of 62,752 top cells moved
(1.85%), 32 resized, 4 removed, none in either partition, no flop added,
443 clock cells and 445 clock nets unchanged. ``make
flat-timing-aim_slice_b`` passes (function slow +9.8 ps setup, fast
+4.6 ps hold). The result pins of the offset stream on the notch edge
came out 0.816 um lower than on ECO 6, so the pin table in the documents
was written again (``make doc-stepping-b-pins``), and ``make pin-table``
passes on it.

``make reset-x-routed-aim_slice_b`` passes. Stepping B's whole sign-off
(``signoff run signoff/aim_slice_b.toml -j 4 --record``) was started
beside stepping A's and stopped by hand after 7 minutes, when the two
runs and the top's scan flush left 9 GB of the machine's 47 GB free and
the run could not have ended within the session (aim_slice_b sign-off
3).

Stepping B's whole sign-off on ECO 7 (aim_slice_b sign-off 4, ``signoff
run signoff/aim_slice_b.toml -j 12 --record``, 4 h 8 min, the constraint
audit most of it, beside the scan flushes and the partitions' release
runs) passed every check but the mutant check::

    FAIL  mutants      1 of 2 items passed, 1716 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  frozen       20 of 20 items passed, 1755 s
    PASS  drc          3 of 3 items passed, 4970 s
    PASS  constrained  19 of 19 items passed, 14876 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_elements_per_cycle=7.969 ... power_mw=251.22 period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.004563 ...
    SIGNOFF FAIL aim_slice_b (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

Stepping B's configuration did not list the extra top-level bench, which
stepping A's does, so its mutant check ran the locked bench alone, which
catches 25 of the 30 (as at aim_slice sign-off 6). Its ten survivors are
those of stepping A's draw: the verification note gives the reason for
each, and the extra bench catches the offset window's held row taken as
valid and the seen-set's load-clear flag. The configuration now lists
the same extra bench as stepping A's, and its mutant check alone
(``signoff run signoff/aim_slice_b.toml --only mutants -j 12``, own
output folder, 487 s) then passes::

    PASS  mutants      2 of 2 items passed, 487 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

It caught 26 of 30 and 16 of 20, as stepping A's check in CI does. The
run's figures went into the record (``runs/signoff.csv``) in place of
those of the earlier stepping-B layout.

aim_slice_b sign-off 5 (``signoff run signoff/aim_slice_b.toml -j 12
--record``, commit 93924a3, with the new locked testbench and the
extra bench, 3 h 47 min, alone on the machine but for ``--only`` runs and
the partitions' release runs beside its constraint audit) on the same
layout, route 21 close and ECO 7::

    PASS  bench        16 of 16 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  frozen       20 of 20 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 1678 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 4522 s
    PASS  constrained  19 of 19 items passed, 13632 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_elements_per_cycle=7.969 ... power_mw=251.22 period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.004563 ...
    SIGNOFF PASS aim_slice_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Stepping B is signed off: +10.5 ps setup, +4.6 ps hold, power 251.2 mW,
static IR drop 1.046% at the top level, coverage 98.4% of lines and
97.7% of branches, mutants 26 of 30 and 16 of 20 (the locked bench alone
25 of 30 and 16 of 20). The recorded figures are the same as sign-off
4's, so ``runs/signoff.csv`` did not change.

Hand-off 4 (``make handoff`` on route 21 close and stepping-B ECO 7, with
the extraction of the ``--only`` runs above) writes every view and passes
every read-back check. The models are within 1.2 ps of setup and 1.1 ps
of hold of the layout at every corner::

    WORST slow setup 1.2 ps against 15 ps
    WORST typical hold 1.1 ps against 8 ps
    HANDOFF MODEL PASS fast

``make doc-integration`` wrote the integration note's tables again.

Scan flushes and partition release runs
---------------------------------------

The top's scan flush ran past its 3,600 s limit twice beside the sign-off
runs, and took 2,743 to 3,297 s on earlier layouts on a quieter machine.
The limit, which only stops a run that hangs, is now 7,200 s
(``SCAN_TIMEOUT``, commit d6b611f). Both flushes then ran side by side,
beside stepping B's whole sign-off and the partitions' release runs:

================================== ============================================
Run                                Result
================================== ============================================
``make scan-flush-aim_slice``      route 21 close with probe tile route 10 and
                                   compactor ECO 8: 38,691 of 38,691 flops on
                                   24 chains, SCAN FLUSH PASS, 4,281 s
``make scan-flush-aim_slice_b``    stepping-B ECO 7 with the same partitions:
                                   the same 24 chains and lengths, SCAN FLUSH
                                   PASS, 4,320 s
================================== ============================================

Probe tile release 3 (``signoff run signoff/probe_tile.toml -j 3
--release``, own output folder) on route 10::

    PASS  mutants      2 of 2 items passed, 1650 s
    figures: ... power_mw=39.654 period_ns=1 setup_slack_ns=0.03466 hold_slack_ns=0.007481 ...
    SIGNOFF PASS probe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Compactor release 3 (``signoff run signoff/compactor.toml -j 4
--release``, own output folder, 68 minutes) on ECO 8::

    PASS  mutants      2 of 2 items passed, 4076 s
    figures: ... power_mw=68.918 period_ns=1 setup_slack_ns=0.001669 hold_slack_ns=0.00894 ...
    SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partitions' mutant checks caught 26 of 30 and 18 of 20 (tile) and 27
of 30 and 17 of 20 (compactor), the same draws as their sign-offs 8 and
9. The tile's configuration now lists the top's extra bench (its
``epoch`` and ``epoch_load`` runs). Probe tile sign-off 9 (``signoff run
signoff/probe_tile.toml -j 4``, own output folder, commit 0508696) on
route 10::

    PASS  mutants      2 of 2 items passed, 1278 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS probe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It caught 27 of 30 and 18 of 20: the extra bench catches the seen-set's
load-clear flag stuck at 0.

With the new locked testbench (its ``epoch`` run now with short loads at
``EPOCH_INIT`` 65,535), both partitions' release runs were made again at
commit dbb5992, each with its own output folder, beside stepping B's
constraint audit. Probe tile release 4 (``signoff run
signoff/probe_tile.toml --release -j 4``) on route 10::

    PASS  mutants      2 of 2 items passed, 1186 s
    SIGNOFF PASS probe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It catches 27 of 30 and 18 of 20 with the locked testbench alone: the
seen-set's load-clear flag stuck at 0 (tile 11) is now caught by the
``epoch`` run. Compactor release 4 (``signoff run signoff/compactor.toml
--release -j 4``, 60 minutes) on ECO 8::

    PASS  drc          3 of 3 items passed, 3436 s
    PASS  mutants      2 of 2 items passed, 3594 s
    figures: ... power_mw=68.918 period_ns=1 setup_slack_ns=0.001669 hold_slack_ns=0.00894 ...
    SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It catches 27 of 30 and 17 of 20, as release 3. Its control survivor 107
(a row-end queue's query tag loaded when no row goes to the head) fails
the compactor's unit test and the extra bench's ``lanes`` runs, so the
compactor's configuration now lists those runs as its extra bench. Its
mutant check with them (``signoff run signoff/compactor.toml --only
mutants -j 3``, own output folder, 674 s) catches 27 of 30 and 18 of
20. Their survivors and what was learnt of each are in the verification
note ("Survivors at the partitions").

Compactor sign-off 10 is the whole run with that configuration
(``signoff run signoff/compactor.toml -j 2``, own output folder, commit
8ff69cc, 16:15 to 18:14, beside stepping A's release run) on ECO 8::

    PASS  drc          3 of 3 items passed, 6764 s
    PASS  mutants      2 of 2 items passed, 7181 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    figures: ... power_mw=68.918 period_ns=1 setup_slack_ns=0.001669 hold_slack_ns=0.00894 ...
    SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check catches 27 of 30 and 18 of 20, with survivors 12, 14
and 17 over all modules and 104 and 108 in control logic. The other
figures equal sign-off 9's.

Mutant check with the locked testbench alone
--------------------------------------------

The locked top-level testbench's ``epoch`` run now also sends thirteen
short loads at ``EPOCH_INIT`` 65,535, each followed by a query at a range
of delays after ``LOADED``. Its mutant check alone was run on a scratch
checkout of this commit whose stepping-B configuration lists no extra
bench (``signoff run signoff/aim_slice_b.toml --only mutants -j 12``, own
output folder; the same draw as aim_slice sign-off 6 and aim_slice_b
sign-off 4)::

    FAIL  mutants      1 of 2 items passed, 458 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

It catches 25 of 30 and 16 of 20. Against sign-off 4's locked-bench run,
the seen-set's load-clear flag (control mutant 91, ``clear_done`` stuck
at 1 in ``u_tile2`` pipe 0) is now caught by the ``epoch`` run, and
mutant 21 (the offset skid's data enable inverted) fails the ``empty``
run where it hung before. The draw over all modules keeps its five
survivors: the seen-set idle view without stage 7, pipe 3's rank
compare, the offset window's held row 15 taken as valid, ``EPOCH_INIT``
bit 15 to the south repeater and the staging credit bit 3 of pipe 0. A
release run of the top counts the locked testbench alone and so misses
the bar of 85% over all modules (83.3%) while it meets the control bar
(80% against 70%).

Stepping A's configuration with its extra bench and the new locked
testbench (``signoff run signoff/aim_slice.toml --only
lock,design,bench,coverage,mutants -j 8``, own output folder, beside
stepping B's whole run)::

    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 154 s
            note: lines: 98.4% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 605 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    figures: bench_elements_per_cycle=7.969 bench_latency_cycles=14 bench_empty_elements_per_cycle=8

The same RTL passes the new locked testbench in all its runs, with the
same bench figures, and the mutant check catches 26 of 30 and 16 of 20.
aim_slice sign-off 6 ran the locked testbench before its epoch run
gained the short loads; no whole run of stepping A has used the new one.

Release run of stepping A
-------------------------

aim_slice release 2 (``signoff run signoff/aim_slice.toml --release -j
12``, own output folder, commit 8ff69cc, 16:00 to 19:38) is the first
whole run of stepping A with the new locked testbench, on route 21 close.
It counts the locked testbench alone::

    PASS  coverage     3 of 3 items passed, 135 s
    FAIL  mutants      1 of 2 items passed, 1459 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see .../mutants/mutants.csv
    PASS  lvs          7 of 7 items passed, 2115 s
    PASS  drc          3 of 3 items passed, 3729 s
    PASS  constrained  19 of 19 items passed, 13021 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_elements_per_cycle=7.969 bench_latency_cycles=14 bench_empty_elements_per_cycle=8 ... power_mw=252.16 period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.004563 ...
    SIGNOFF FAIL aim_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Every check but the mutant check passes, with the figures of aim_slice
sign-off 6 (+10.5 ps setup, +4.6 ps hold, 252.16 mW, bench 7.969, 14 and
8.000). The mutant check catches 25 of 30 and 16 of 20, the draw and
survivors of the locked-bench run above, so the release misses the bar
over all modules (83.3% against 85%) and meets the control bar (80%
against 70%). Of the five survivors over all modules, the extra bench
catches the offset window's held row 15 taken as valid, and the other
four change no output (verification note, "Mutation check"). On that
testbench the top's release stayed short of the bar; the locked
testbench that followed catches the held row (section "Locked testbench
with invalid-lane data").

Layouts rebuilt from an empty build folder
------------------------------------------

``make eco-aim_slice_b`` ran in a fresh clone of commit 8ff69cc with an
empty ``build/`` of its own (16:40 to 17:18, at the lowest scheduling
priority beside stepping A's release run and compactor sign-off 10). It
synthesised every level and built every layout with the committed
scripts: the probe tile, the compactor through its ECO, the top through
its routed repair and closing ECO, and the stepping-B ECO, whose
floorplan checks passed. Compared with the stage-by-stage build that the
sign-off runs judged:

============================ ============================================
Files                        Compared with the stage-by-stage build
============================ ============================================
Synthesis, all three levels  netlists equal byte for byte
probe_tile (route 10)        final DEF equal byte for byte, GDS equal by
                             ``strmcmp``
compactor (ECO 8)            as the tile
aim_slice (route 21 close)   as the tile
aim_slice_b (ECO 7)          final DEF and frozen table equal byte for
                             byte, GDS equal by ``strmcmp``
============================ ============================================

``make signoff`` would go on to run the four whole sign-offs and the own
checks on these same files. As one command it takes about ten hours
here, since each top run takes nearly four and the command runs them
one after the other, so it was not run.

Locked testbench with invalid-lane data
---------------------------------------

The locked top-level testbench now fills the invalid lanes of a query's
beats, the empty ``tlast`` beat among them, with data that would change
the results if it were read: an invalid offset lane holds a position
inside the query's values (in 12 of 20 lanes inside the query's last
value beat, in 5 of 20 anywhere in the query), an invalid value lane a
set key (2 of 4) or a key of the same query (1 of 4), and the rest random
data as before. These come from a generator of their own (``+seed`` plus
505), so every other draw of a run is as it was. Commit e934334 copies it
into ``tb/``; nothing else changed, and every run below is on the
layouts that the earlier sections signed off (route 21 close, stepping-B
ECO 7, probe tile route 10, compactor ECO 8).

CI (``.ci/run`` with an empty ``HOME``, clean clone of e934334, 21:15 to
21:38) passes. Its top-level checks run stepping A's configuration with
the extra bench::

    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 620 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    figures: bench_elements_per_cycle=7.969 bench_latency_cycles=14 bench_empty_elements_per_cycle=8

The top's mutant check with the locked testbench alone ran on a scratch
checkout whose stepping-B configuration lists no extra bench
(``signoff run signoff/aim_slice_b.toml --only mutants -j 12``, own
output folder, the same draw as before, 490 s)::

    PASS  mutants      2 of 2 items passed, 490 s

It catches 26 of 30 and 16 of 20. Mutant 14 of the draw over all
modules, the offset window's held row 15 taken as valid (``row_valid[15]``
stuck at 1 in ``row_within``), which ends a row at row 15 of the held
offset beat whatever its ``tkeep``, is now caught by the ``review`` run.
The other survivors are those of the earlier draws (0, 6, 17 and 19 over
all modules, 93, 99, 105 and 109 in control logic), none of which the
extra bench catches either; the verification note gives the reason for
each.

aim_slice_b release 2 (``signoff run signoff/aim_slice_b.toml --release
-j 12``, own output folder, commit e934334, 21:26 to 01:14, 3 h 48 min)
on ECO 7::

    PASS  bench        16 of 16 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  frozen       20 of 20 items passed, 1384 s
    PASS  mutants      2 of 2 items passed, 1522 s
    PASS  lvs          7 of 7 items passed, 2321 s
    PASS  drc          3 of 3 items passed, 4283 s
    PASS  constrained  19 of 19 items passed, 13670 s
    PASS  sdc          23 of 23 items passed, 13672 s
            note: the design's flow.sdc names constraints/aim_slice.sdc, which the main [[mode]] does not list
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_elements_per_cycle=7.969 bench_latency_cycles=14 bench_empty_elements_per_cycle=8 ... power_mw=251.22 period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.004563 ...
    SIGNOFF PASS aim_slice_b: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals aim_slice_b sign-off 5's, and the mutant check
catches 26 of 30 and 16 of 20. The note on the SDC check was in sign-off
5 too: the design description, which both steppings share, names
stepping A's constraints as the layout flow's, and stepping B's
constraints source that file with ``STEPPING`` set to B.

aim_slice release 3 (``signoff run signoff/aim_slice.toml --release -j
6``, own output folder, commit e934334, 22:18 to 02:23, 4 h 5 min) on
route 21 close::

    PASS  bench        16 of 16 items passed, 956 s
    PASS  coverage     3 of 3 items passed, 1414 s
    PASS  lvs          7 of 7 items passed, 2355 s
    PASS  mutants      2 of 2 items passed, 6759 s
    PASS  drc          3 of 3 items passed, 8690 s
    PASS  constrained  19 of 19 items passed, 14721 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_elements_per_cycle=7.969 bench_latency_cycles=14 bench_empty_elements_per_cycle=8 ... power_mw=252.16 period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.004563 ...
    SIGNOFF PASS aim_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals aim_slice release 2's and sign-off 6's, coverage is
98.4% of lines and 97.7% of branches, and the mutant check catches 26 of
30 and 16 of 20 with the survivors of stepping B's run. Both steppings'
releases now pass.

The two top runs ran side by side: stepping B's at twelve jobs, and
stepping A's at six, started 52 minutes later once B's run had passed
its heaviest checks. With both in their constraint audits the machine's
47 GB held about 36 GB; a 16 GB swap file, added to the machine for
these runs, held up to 9.4 GB while the partitions' releases also ran.
Stepping A's checks took longer than in release 2 (mutants 6,759 s
against 1,459 s, DRC 8,690 s against 3,729 s) at half the jobs beside
the other run, and its audit 14,721 s against 13,021 s.

The partitions are tested where they stand, by the top's bench, so
their release runs were made again on the same testbench, each with its
own output folder at commit e934334, beside the top's release runs.
Probe tile release 5 (``signoff run signoff/probe_tile.toml --release -j
3``, 00:54 to 01:20) on route 10::

    PASS  mutants      2 of 2 items passed, 1550 s
    figures: ... power_mw=39.654 period_ns=1 setup_slack_ns=0.03466 hold_slack_ns=0.007481 ...
    SIGNOFF PASS probe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Compactor release 5 (``signoff run signoff/compactor.toml --release -j
4``, 00:54 to 01:54) on ECO 8::

    PASS  drc          3 of 3 items passed, 3385 s
    PASS  mutants      2 of 2 items passed, 3589 s
    figures: ... power_mw=68.918 period_ns=1 setup_slack_ns=0.001669 hold_slack_ns=0.00894 ...
    SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both give release 4's figures and catch what it caught: the tile 27 of 30
and 18 of 20 (survivors 4, 16 and 19; 104 and 105 in control logic), the
compactor 27 of 30 and 17 of 20 (survivors 12, 14 and 17; 104, 107 and
108). The compactor's control survivor 107 still needs the extra bench's
``lanes`` runs (compactor sign-off 10).

Not run
-------

* ``make signoff`` as one command. A whole run of the top takes about
  four hours, and the command runs the two steppings' one after the
  other, so it would take about ten hours here.
* Why the top's first placement on the new compactor views crowded the
  west strip and the compactor's east edge, where the views of the
  compactor's first run did not. Read so far: the two runs' compactor
  abstracts are the same file, byte for byte, and the new slow timing
  view is no harder on any port group (mean setup of the survivor keys
  -22.7 ps against -2.2 ps, of ``order_slot`` 6.3 against 24.8 ps; mean
  clock-to-output of the offset data 740.5 against 764.1 ps, of the value
  data 790.9 against 790.6 ps), so the compactor's views alone do not
  explain it. The probe tile's views and the top's netlist, which also
  changed, were not compared.
