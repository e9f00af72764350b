Row credits for rows alternating 0 and 1 key
============================================

The bench run ``empty`` sends 8,000 rows that alternate between 0 and 1
key, 80% of the keys hits, and measured ``empty_elements_per_cycle`` 4.000
on the frozen RTL against the goal of 7.92. This is a fault that the bench
finds, so the RTL was changed after freeze. ``DISPATCH_DEPTH`` stays 4, and
no port of the probe tile or the compactor changed width.

Cause
-----

At 7.92 keys a cycle the dealer must start 15.84 rows a cycle, and each
pipe must finish 0.99 rows with a key. Four limits stood in the way, each
found once the one before it was lifted:

* Row credits. 128 credits over a loop of 16 cycles from grant to returned
  credit carry 8 rows a cycle, which is 4.00 keys.
* Row-end credits. They came back only when the value packer had taken the
  row, 19 cycles after the grant, so 16 of them carried 0.84 rows a pipe.
* The staging read. The staging memory has one port and a write returns
  the old word, so every staging write cost the pipe a take. A pipe needs
  0.99 rows a cycle and finishes at most one, so it could not win the
  cycle back.
* The value packer's window. The oldest beat left one cycle after its last
  lanes were decided, and the window moved a cycle after that. On this
  case a pipe one row behind then held the other pipes out of the
  two-beat window.

A scratch trace bound into the dealer, the offset packer, the survivor
stages and the value packer (not part of the design) counted, in cycles
1,750 to 2,000 of the run, 270 of 273 pipe-cycles in which a pipe had a
row and survivors but took none with the row two beats or more past the
oldest unsent beat, after the staging change.

Fix
---

* ``ROW_CREDITS`` is 256, and the order queue holds 256 slots.
* The row-end credit returns when the offset packer retires the row, from
  its ``consumed`` register. The offset packer hands each placed row its
  count, so the count table entry is free at retirement. ``credit_row``
  stays on the ``retired`` register, which keeps the retire decision off
  the credit pins.
* Each pipe keeps a copy of its head staging word, and the port reads the
  next word ahead. A head in lane 0 of the word being written is saved from
  the combining register.
* The value packer's pipes decide against the window after a beat that
  leaves in the same cycle.

The dealer now asserts that no row or row-end credit count passes its
reset value, the row-end queue's overflow check counts against the rows
that the offset packer has read, and the order queue's check stays at
``ROW_CREDITS`` + 16 slots.

Scratch runs and result
-----------------------

Each line is the bench on a version of the RTL: ``empty`` and ``workload``
from ``tests/run_bench.sh``. The first two are the frozen RTL and a copy
with only the package changed. The others are the commits of this change
in turn, and two versions of the staging read that were dropped.

========================================== ========= ========= ==========================
Version                                    empty     workload  What binds
========================================== ========= ========= ==========================
Frozen RTL                                 4.000     7.607     Row credits
``ROW_CREDITS`` 256                        5.725               Row-end credits
Row-end credits at retirement              5.745     7.607     Staging read, window
Copy loaded only in a write cycle          6.465               Head in a word not read
                                                               (dropped)
Copy with read-ahead and lane-0 save       6.882     7.607     Window
Copy as the only memory path               7.619     7.607     A cycle more per word
                                                               read (dropped)
Window after a leaving beat (this change)  8.000     7.607     Nothing found
========================================== ========= ========= ==========================

In the last version the trace showed no cycle in which the dealer waited
for a credit, and no cycle in which the offset packer was held for
placed-row room. All twelve bench runs pass, with ``latency_cycles`` 14 as
before. The compactor's unit runs ``alternate`` and ``alternate_full``
(the same rows dealt like the top, at 80% and 100% hits) give 8.000 and
fail under 7.92. On the frozen RTL they give 4.558.

The CI part of the sign-off (``--only lock,design,bench,coverage,mutants
-j 3``, build/signoff/rows_ci) passed::

    PASS  bench        16 of 16 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 1000 s
    figures: bench_elements_per_cycle=7.607 bench_latency_cycles=14 bench_empty_elements_per_cycle=8

Its mutants were caught 26 of 30 and 15 of 20. One survivor is new: the
read-ahead of pipe 3's staging never issued. The ``empty`` run stays at
8.000 with no read-ahead in any pipe, but the unit run ``alternate`` falls
to 7.824 with the mutant and to 7.692 with no read-ahead at all, and fails.
The lock check was not applicable in the worktree, which has no lock to
compare. ``make ci-unit``, ``make unit-compactor-bad`` (three broken copies
rejected), ``make ci-reset-x`` (RTL of every level, and the bad case
rejected) and ``make early-compactor early-aim_slice`` on the synthesized
netlists passed.

Cost
----

Synthesis with the project's script at the slow corner, on the frozen RTL
and on this change, with the partitions as black boxes at the top:

=================== ========= ========= =========== ==========================
Netlist             Cells     Registers Area (um2)  Worst slack (synthesis)
=================== ========= ========= =========== ==========================
compactor, frozen   49,514    10,515    19,402      -199.3 ps
compactor, now      59,309    13,709    21,055      -163.7 ps
aim_slice, frozen   34,691    8,607     4,966       -101.2 ps
aim_slice, now      34,836    8,608     4,983       -120.5 ps
=================== ========= ========= =========== ==========================

The compactor's registers grow by 3,194: 2,048 in the staging copies, 512
in the order queue, and 634 in the copies' word tags and selects and the
counts that travel with the rows. The compactor stays under the sign-off's size bar of 60,000 cells by
691. The top's worst path is the dealer's grant, from
``u_dealer.new_rank_flat`` to ``u_dealer.new_length_flat``, as on the
frozen RTL, now 19 ps longer with the 9-bit row credit compare on it.

Compactor place 14 placed this netlist with ``make place-compactor
LAYOUT_CORES=3`` on the frozen floorplan (236 x 197 um, core 45,518 um2).
The placement hook's setup repair inserted 975 buffers and removed 1,314::

    Design area 23154 um^2 51% utilization.
    Function, scan_en low:
    worst slack max 44.5
    tns max 0.0

==================================== ================== ================
Figure                               Place 13 (frozen)  Place 14
==================================== ================== ================
Setup WNS, function                  +62.6 ps           +44.5 ps
Setup WNS, flow mode                 -138.0 ps          -134.0 ps
Hold WNS (fast, ideal clocks)        -3.2 ps            -3.3 ps
Standard cells (without taps)        57,210             67,667
SLVT cells                           5,796              6,884 (10.2%)
Cell area with memories              21,204 um2         23,154 um2
Utilization (floorplan check)        46.5%              50.8%
==================================== ================== ================

The project's floorplan check passes on place 14 (50.8% against 46% within
5 points, four chains of 3,427 to 3,428 elements). The memories have a
typical view only, so the slack figures are estimates.

Not run
-------

* No clock tree, routing, sign-off or new abstract of the compactor. The
  top still places route 13's netlist and views. Place 14 leaves 0.2
  points to the floorplan check's limit, which judges the placed layout.
  The frozen RTL grew by 828 um2 from place 13 to route 15, and the same
  growth would put the routed layout at about 52.7%.
* The top level was synthesized but not placed, so its grant path is a
  synthesis estimate only.
