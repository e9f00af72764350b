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

Top level, trial route and routing
-----------------------------------

We took the top through placement and the trial global route with each
step, on the compactor's new outline (compactor eco 6) and the probe
tile's views of probe_tile sign-off 6, with the layout scripts of the
compactor's outline, in a build folder of their own (``make
place-aim_slice``, ``make trial-route-aim_slice``, four threads). The
window's layout then went through routing and the routed repair (``make
repair-aim_slice``) and ``signoff run signoff/aim_slice.toml --only
slack,electrical -j 4``. Setup is function mode at the slow corner, in ps.

============================ ============ ========= ======== ==========
Run                          Stage        Setup     Hold     Overflow
                                                             (tracks)
============================ ============ ========= ======== ==========
aim_slice route 16 trial     trial route  -274.4    n/a      7,959
aim_slice place 58 trial     trial route  -97.7     +8.3     7,184
(one bus, new compactor)
aim_slice place 59           placement    -225.3    -3.4     n/a
(pair bus)
aim_slice place 59 trial     trial route  -530.6    +6.8     13,249
aim_slice place 60           placement    -25.4     n/a      n/a
(pair bus, window)
aim_slice place 60 trial     trial route  -250.4    +6.5     4,634
aim_slice route 19           detail route -26.0     +6.7     5,092,
                                                             router: 0
                                                             violations
aim_slice route 19 repair    sign-off     -6.3      +9.1     n/a
                             --only
============================ ============ ========= ======== ==========

The pair bus alone placed badly. Its worst paths were the build keys to
the lower copy (``u_command.build_key[443]`` to
``u_repeater_south.deal_key[443]``, -225.3 ps at placement), and on the
trial route the overflow moved from the channels to the south edge under
the compactor (4,935 tracks against 334), the compactor's east channel
(3,649 against 948) and the strip below the notch (2,979 against 177).
The lower copy's key bus crosses all three: on the trial route, the nets
driven by the gates that merge the build keys into the bus number 429,
688 and 385 in those places (269, 692 and 411 with one bus).

.. image:: aim_slice_congestion_59.png

The window's placement of the same floorplan came out well: 4,634 tracks
at the trial route, 42% under route 16's placement, with the same hot
spots at a third of their weight (south edge 1,818, strip below the notch
1,042, east channel 455)::

    [INFO GRT-9038] Overflow: 4634 tracks on 4172 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (240.5, 8.0) (242.8, 10.3) um: 138% of what detailed routing can fill; 1.5% of the die is above 100%.

.. image:: aim_slice_congestion_60.png

Two placements of nearly the same netlist thus differ threefold, so the
figure of one trial route does not judge the floorplan. The worst paths on
the window's trial route are the epoch's start value from the lower copy
into u_tile2 and u_tile3 (-250.4 ps), and after routing and the repair
the build keys to the lower copy again::

    fail setup/func/SS: -0.006315 ns (at least 0), u_command.build_key[247]$_SDFF_PP0_/QN to u_repeater_south.deal_key[247]$_DFF_P_/D; 1 of 22871 endpoints miss, by 0.006315 ns in all
    figures: period_ns=1 setup_slack_ns=-0.006315 hold_slack_ns=0.009103

Electrical passes. The same path missed by 11.4 ps with one bus on the new
compactor (aim_slice route 17), and met by 3.5 ps on the signed-off route
16: it is the longest leg of the slice, about 400 um from the command unit
to the lower copy in one cycle.

The dealer's unit testbench was first built with the wider ports alone
and read every pipe from the low half, so it stopped at the first list
dealt to pipes 4 to 7. It now reads each pipe from its own pair's bus,
follows every key from its value lane to its bus lane and pipe, and checks
that a pair with free queues keeps using the bus lanes that the other pair
holds (``tests/unit/run_aim_dealer.sh``, seeds 1 to 24 pass)::

    held lanes: bus 1 used on a lane held for pipes 0 to 3 in 10 of 10 rounds with pipe 0 full, 10 of 10 with pipes 0 to 3 full
    FIGURE elements_per_cycle 7.935
    PASS aim_dealer_tb

The final RTL, with the command unit's status fix (design review finding
40), was taken the same way at commit 78b1301 (aim_slice place 61 and
route 20). Its synthesis reads 41,891 cells and misses the clock by 91 ps
in the layout estimate, against 14 ps for the window's run above, on a
three-line change outside the dealer. Placement reads +18.2 ps, the trial
route 8,074 tracks and -176.1 ps (tightest spot again over the compactor's
south-east corner, 121%), and the router leaves no violation after the
routed repair. Sign-off's timing and electrical checks::

    fail setup/func/SS: -0.002569 ns (at least 0), u_dealer.u_rows.beat_start[0]$_DFFE_PP_/QN to u_dealer.new_length_flat[2]$_DFFE_PP_/D; 6 of 22871 endpoints miss, by 0.01031 ns in all
    figures: period_ns=1 setup_slack_ns=-0.002569 hold_slack_ns=0.00934
    PASS  electrical   13 of 13 items passed, 542 s

The miss has moved from the build keys to the dealer's list work, the
worst path of synthesis. The two placements of one floorplan read 4,634
and 8,074 tracks on the trial route, so that figure moves with the
netlist by more than the changes between floorplans that earlier records
judged by it.

Partitions on the new RTL
-------------------------

Neither partition's RTL or layout changed, but their sign-off runs the
top-level testbench through the level above, whose figures moved. We
wrote the bench's new figures into the sign-off record (``--only
bench,record --record``) and ran both whole sign-offs at commit b1472b9,
on the layouts of probe_tile sign-off 6 and compactor ECO 6::

    figures: bench_elements_per_cycle=7.969 ... setup_slack_ns=0.042438 hold_slack_ns=0.00852
    SIGNOFF PASS probe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_elements_per_cycle=7.969 ... setup_slack_ns=0.009589 hold_slack_ns=0.009543
    SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are probe_tile sign-off 7 and compactor sign-off 8. On the
compactor's new layout ``make scan-flush-compactor`` (13,709 flops on 4
chains) and ``make reset-x-routed-compactor`` pass as well.

Not checked
-----------

* No whole sign-off of the top or of stepping B with either step.
* The window was synthesized with one rule for the new segment's lanes
  against the middle one, and the bench was run with both.
