Dealer, a key bus for each tile pair and a three-beat window
=============================================================

With the query ends fixed, the bench run ``workload`` read 7.680 elements
a cycle at ``DISPATCH_DEPTH`` 4 against the goal of 7.92. The dealer's
bandwidth record ("Dealer, dealt bandwidth above the input rate") found the
single key bus to be the limit, since a lane held for a full queue blocked
the same bus lane for every tile. It recommended a bus for each tile pair
and a three-beat window, and we built both in the RTL in two steps.

Changes
-------

* A key bus for each pair. The dealer drives ``deal_key`` (1,024 bits),
  ``deal_first`` and ``deal_last`` (16 bits), with pipes 0 to 3 in the low
  half. A held lane blocks a new lane at its position only when both pipes
  lie in the same pair. The command unit merges the build keys into both
  halves, and each repeater copy takes its own half. The tiles and their
  pins are unchanged.
* A three-beat window. A middle segment takes the lanes of a later segment
  that could not share the held register, and a fourth lane store entry a
  bus lane holds its keys. The grant order and the sharing rule are in the
  specification ("Window"). A lane of the new segment waits while the
  middle segment holds a lane of its pair at its position, which reads the
  same on the workload as letting it go when that lane waits (7.969 both).
* The new register is freed on the shift's own condition, that the held
  and middle segments can share a register or the new segment can join the
  middle one, rather than on the OR of the new segment's two moves.

A new assertion, ``a_entry_roles``, checks that the four roles of a bus
lane's entries stay apart. It failed at once (cycle 1,648, lane 5) when a
scratch edit gave the skid role the held entry, and passed again on the
design.

Bench
-----

All runs are ``tests/run_bench.sh`` at seed 1, and the workload at seeds 2
and 3 from a scratch copy of the script with the seed taken from the
environment (not committed). Every commit passed all twelve runs, and the
last one also passed them with ``RANDOM_START=1``.

================================ ======= ====== ====== =========
Figure                           Before  Pair   Pair   Goal
                                         bus    bus,
                                                window
================================ ======= ====== ====== =========
``elements_per_cycle``, seed 1   7.680   7.939  7.969  7.92
``elements_per_cycle``, seed 2   7.633   7.904  7.953
``elements_per_cycle``, seed 3   7.668   7.912  7.970
``empty_elements_per_cycle``     8.000   8.000  8.000  7.92
``latency_cycles``               14      14     14     14 at most
Long list, keys a cycle          1.014   1.014  1.022
================================ ======= ====== ====== =========

The pair bus alone passes the goal at seed 1 and misses it at seeds 2 and
3. With the window every seed passes.

Synthesis
---------

``make synth-aim_slice`` with the partitions as black boxes, slacks with
ideal clocks and wires by fan-out, as the synthesis prints them. The
grant endpoints were read from a scratch copy of the synthesis script with
reports added for the dealer's output and window registers.
The columns are all on the same offset window (the query ends' latest
fix), the pair bus alone from a scratch tree.

============================= ========== ========== ==========
Figure                        Before     Pair bus   Pair bus,
                                                    window
============================= ========== ========== ==========
Cells                         34,083     37,326     42,217
Registers                     8,610      9,138      9,714
Area (um2)                    4,937.6    5,387.6    6,082.6
Worst slack (ps)              -98.3      -98.9      -139.2
Total negative slack (ps)     -21,628    -36,611    -45,472
Clock missed by, layout       13         13         14
estimate (ps)
``deal_valid`` (ps)           -25.7      -65.6      -31.7
``deal_key`` (ps)             -61.1      -66.3      -76.1
Lane store roles (ps)         -85.7      -97.2      -119.8
============================= ========== ========== ==========

The worst path of all three is the dealer's list work into the new
register (``new_rank_flat`` to ``new_length_flat`` before and with the pair
bus, ``u_rows.beat_start`` to ``new_length_flat`` with the window). The
window's shift reaches the lane store's roles 22.6 ps later than the pair
bus alone. Before the shift was simplified the same window read -177.2 ps
and -65,460 ps, missing the clock by 53 ps in the layout estimate. Slacks
of the same logic move by up to 60 ps between runs (the grant to
``deal_valid`` reads -25.7 and -56.5 ps on two offset windows that leave
the grant alone), so the figures above say only that the window keeps the
grant's share of the cycle.

Sign-off's function checks
--------------------------

``signoff run signoff/aim_slice.toml --only lock,design,bench,coverage,mutants
-j 4`` on the window and the query ends' record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 105 s
    FAIL  mutants      1 of 2 items passed, 957 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The draw and its five survivors are those of the query ends' fix
("Idle input cycles at query ends"). The control draw passes at 15 of 20.

Not checked
-----------

* The dealer's unit testbench builds with the wider ports but reads every
  pipe's keys and first and last flags from the low half, so lists dealt to
  pipes 4 to 7 read the other pair's lanes. It stops at the first of them
  (row 5, cycle 43) and checks nothing after it.
* Neither change was placed or routed. The two buses keep 512 key wires a
  leg to each copy, as before, and the window's 576 more flops stand in the
  dealer's region.
* The window was synthesized with one rule for the new segment's lanes
  against the middle one, and the bench was run with both.
