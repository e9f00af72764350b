Closure of stepping A from a clean build
=========================================

Every level was built again from an empty ``build/`` on a new machine of
the same kind, from the committed RTL (row credits included) and scripts,
with the partitions first: ``make signed-probe_tile``, ``make
signed-compactor`` and ``make repair-aim_slice`` at their default thread
counts (three for the partitions, two for the compactor's ECO, four for
the top). This record gives the runs that decided something, in order:
the probe tile as before, two causes in the row-credit compactor, and the
routed repair of the top that closes its setup and slew.

Figures from the flow are its own extraction (``rcx_patterns.rules``);
sign-off figures are marked. Paths through the staging and tile memories,
power and IR drop rest on the memories' typical-only views, so they are
estimates.

Probe tile (route 9, sign-off 6)
--------------------------------

The tile's scripts are those of route 8. Its whole sign-off
(``signoff run signoff/probe_tile.toml -j 4 --record``) ended in::

    SIGNOFF PASS probe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.042438 hold_slack_ns=0.00852 ...

the same slack as sign-off 5, so the flow repeats on this machine.

Compactor, lane gates (route 16, ECO 3, sign-off 4)
---------------------------------------------------

The row-credit netlist (59,301 cells after synthesis) went through the
committed flow. Global routing ended with 664 tracks of overflow and the
router with none. Before its ECO it missed setup by 48.5 ps (TNS -4.3 ns),
against 21.5 ps for route 15, and the ECO's three rounds ended at -8.5,
-7.9 and -6.5 ps. Its whole sign-off (compactor sign-off 4, stopped after
the power check) failed on two ends::

    fail setup/func/SS: -0.005791 ns (at least 0), out_val_tready to u_values.g_out[6].u_gate.u_icg/ENA; 2 of 30003 endpoints miss

The path, from sign-off's report::

    clock network delay at the reference register          285.5
    input external delay                           660.0   945.5
    out_val_tready (in)                                    948.7
    input166/Y (BUFx6f_ASAP7_75t_SL)                       969.5
    _070443_/Y (OR2x6_ASAP7_75t_SL)                       1013.0
    rebuffer13782/Y (BUFx12f_ASAP7_75t_SL)                1048.0
    u_values.g_out[6].u_gate.u_icg/ENA                    1050.3
    clock at the gate (high in the tree)                  1105.5
    setup of the SLVT gate                                 -31.1
    slack                                                   -5.8

Cause: the lane gate is clocked 180 ps ahead of the port budgets'
reference register, so its enable from the port has about 100 ps, and the
port sits 135 um from the gates. The lanes that the gates clock stood 8 to
20 ps ahead of the reference (``u_values.out_data_inverted[390]`` at
277.6 ps, mean 285.5 ps), and their outputs met their budgets by 48.8 ps
or more at sign-off.

Fix: the ECO puts a ``BUFx2_ASAP7_75t_R`` ahead of each lane gate's clock
pin (``FLW-0505``), which moves the gate and its lane the buffer's delay
later, closer to the reference. On route 16 the ECO then ended at +6.2 ps
(flow) and hold +10.7 ps, where it had ended at -6.6 ps (ECO 4, a trial in
its own work folder).

Compactor, result outputs (route 17, ECO 5, sign-off 5)
-------------------------------------------------------

At the top, 32 of route 15's 74 pins over the slew limit (sign-off
``--only``) were 16 of the compactor's own result pins and the 16
repeaters on them, at 0.32 to 0.40 ns (``u_compactor/out_val_tdata[195]``
0.399 ns in the flow's extraction). The compactor's output
buffers are ``BUFx2`` and stand by the value and offset registers: the
buffer of ``out_val_tdata[195]`` stands at (122, 125) um and its pin at
(236, 171) um, 160 um of wire inside the partition. The compactor's SDC
gives its outputs 4 fF and no transition limit of their own, so nothing
in its flow saw the top's load.

Fix: the compactor's SDC holds the result outputs to 0.2 ns of transition
(``set_max_transition 200``), which leaves the top's load its share of the
slice's 0.32 ns. The compactor was built again from synthesis (route 17):
overflow 664 tracks, no router violation, 23,264 um2 of cells at
placement (51% of the core). Its ECO::

    Before the ECO, function mode:
    worst slack max -54.6
    [INFO FLW-0504] 8 lane gates of the value register swapped to SLVT.
    [INFO FLW-0505] 8 lane gates of the value register clocked through BUFx2_ASAP7_75t_R.
    [INFO FLW-0501] Round 1: 1026 cells new or resized, 1515 nets routed again, setup -18.6 ps.
    [INFO FLW-0501] Round 2: 7241 cells new or resized, 6505 nets routed again, setup 0.1 ps.
    After the ECO, function mode:
    worst slack max -0.6
    After the ECO, hold with scan_en free:
    worst slack min 11.0

The whole sign-off (compactor sign-off 5, ``-j 4 --record``)::

    SIGNOFF PASS compactor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=59301 die_area_um2=46492 ... cell_area_um2=11788 ... setup_slack_ns=0.004536 hold_slack_ns=0.010425 ...

The floorplan check finds 51.1% utilization at placement against the
specification's 46% within 5 points; the row credits added about
1,950 um2 of cells after the outline was sized, and the outline stands at
its locked goal. That miss is listed in ``signoff/pending``.

Top level, pre-route margins (route 14)
---------------------------------------

Route 14 tried to prevent the slew misses before routing: slew and load
margins of 20% for the design repairs (``SLEW_MARGIN``, ``CAP_MARGIN``) and
a design repair after the tree's timing repair. Global routing overflowed
16,225 tracks against route 15's 10,694, and sign-off ``--only
routing,slack,electrical`` (``build/signoff/aim_slice_q1``) gave::

    fail setup/func/SS: -0.15877 ns, u_command.build_key[254]$_SDFF_PP0_/QN to u_repeater_south.deal_key[254]$_DFF_P_/D; 38 of 20651 endpoints miss
    fail slew/func/SS: 67 pins over; worst rebuffer31805/A 0.6449 ns (at most 0.32)

The worst path runs through buffers that the post-tree repair added, a
``BUFx2`` among them driving 55 fF. A design repair of the whole routed
top on its extracted wires (the first form of the routed repair) found
1,586 long wires, inserted 3,447 buffers in 3,130 nets, and the router
still had 36,092 violations after seven passes; it was stopped. The
margins and the post-tree repair were taken out again.

Top level, baseline (route 15)
------------------------------

The committed scripts as they were, on compactor ECO 3: overflow 10,694
tracks, no router violation. Sign-off ``--only`` (``aim_slice_q0``)::

    fail setup/func/SS: -0.12882 ns, u_command.build_key[196]$_SDFF_PP0_/QN to u_repeater_south.deal_key[196]$_DFF_P_/D; 33 of 20651 endpoints miss
    fail slew/func/SS: 74 pins over; worst max_length19308/A 0.5889 ns (at most 0.32)

Route 13 had passed setup (+9.3 ps) with 49 slew pins on the old
compactor, so the lower copy's feed is sensitive to the partition's
abstract. Its path::

    u_command.build_key[196]$_SDFF_PP0_/QN                  511.6
    load_slew19238/Y (BUFx8_ASAP7_75t_R)       42.2 fF      619.9
    max_length19824/Y (BUFx5_ASAP7_75t_R)                   779.6
    rebuffer9189/Y (BUFx2_ASAP7_75t_L)         21.0 fF      861.4
    load_slew32820/Y (BUFx2_ASAP7_75t_R)       21.2 fF     1002.0
    load_slew32821/Y (BUFx2_ASAP7_75t_R)       40.9 fF     1189.2
    u_repeater_south.deal_key[196]$_DFF_P_/D               1393.0

Cause: the repairs at placement and after the tree size these buffers on
estimated wires, drawn straight over the compactor, while the routes turn
round it through the channels. Some buffers then drive five times their
planned load, and the one repair that would see the routes (after global
routing) is off, because it buffered against crosstalk and overflowed.
The slew misses are the far loads of the same nets (a ``BUFx24`` at
(38.6, 84.0) um drove 67.6 fF to a load at (292.8, 84.0) um across the
compactor) and the compactor's result pins above.

Top level, routed repair (route 16, repairs 1 to 3)
---------------------------------------------------

The routed repair (``flow/aim_slice/repair.tcl``, the make stage
``repair-aim_slice``) now works on the routed database in three steps,
each routed with every untouched cell locked and extracted again:

#. Rounds of setup repair by sizing and buffering with cell moves skipped,
   and hold repair, while setup misses (at most three).
#. A wide rule (three times the least width on M4 to M7) for every net
   with a cell pin over its slew or load limit and every output's net that
   still misses setup. The result repeaters are dont_touch for stepping B,
   and a wire rule changes no cell.
#. A design repair held to the nets still over a limit, every other net
   dont_touch, with 20% of each limit in hand.

The threshold-voltage swap on the paths that still miss stays last.
Route 16 is route 15's scripts on compactor ECO 5 (overflow 9,887 tracks,
no router violation). Its three repairs:

============================ ========== ========== ===========
Figure                       Repair 1   Repair 2   Repair 3
============================ ========== ========== ===========
Setup before (ps, flow)      -150.9     -150.9     -150.9
After the setup rounds       -10.1      -10.1      -10.1
Pins over, before the rule   56         56         85 (300 ps)
Pins over, three widths      4          17         12
Pins over, six widths        4          n/a        n/a
After the design repair      n/a        0          0
Final setup (ps, flow)       -13.1      +0.3       +0.3
Sign-off ``--only``, setup   n/a        +3.5 ps    +3.5 ps
Sign-off ``--only``, slew    n/a        1 pin      none
============================ ========== ========== ===========

Repair 1 had no design repair; the wide rule at six widths cured none of
the last four pins, and four outputs missed by up to 13.1 ps: their
repeater drove 64 fF of wire to the south edge (``out_val_tdata[454]``,
196 ps of wire). Repair 2 added the late outputs to the wide rule and the
held design repair; sign-off (``aim_slice_q16``) passed setup and read
one pin at 0.3206 ns, which the flow's extraction had read under the
limit. Repair 3 holds every cell pin to 300 ps in the repair; sign-off
``--only routing,slack,electrical`` (``aim_slice_q17``)::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.5157e+06 period_ns=1 setup_slack_ns=0.003451 hold_slack_ns=0.0102

and electrical passed all 13 of its items (the run failed only on the
pending row for the slew, which is now removed). Every detailed route of
the repair ended with no violation.

Stepping B on route 16 (stepping-B ECO 4)
-----------------------------------------

``make eco-aim_slice_b`` on repair 3, first as it stood: the result paths
met their budgets (+64.7 ps to the outputs, +185.5 ps from the readys in
the flow), and sign-off ``--only routing,slack,electrical,frozen``
(``aim_slice_b_q1``) passed electrical and frozen but found two new
faults:

* 11 shorts and about 100 spacing and end-of-line faults on M3 and M4
  within 0.15 um of the notch's edge, between the new pins' wires and
  stepping A's wires, which run up to one spacing off the edge in the
  channel beside the notch;
* setup -7.4 ps on 3 ends from ``in_off_tvalid`` to the offset stream's
  slice register, since stepping B raises the ingest input delay from 400
  to 450 ps and stepping A met it by 42.6 ps.

Fixes in the ECO (``flow/aim_slice_b/eco.tcl``), one run each:

=============================================== ================================================
Try                                             Sign-off ``--only`` on the ECO
=============================================== ================================================
Nets with wires within 1 um of the edge along   routing: the notch faults gone; 3 corner-spacing
the pins routed again (92); ingest cells within faults and 2 shorts in the west, beside the
15 ps sized and buffered                        resized ingest cells; frozen: 308 cells moved by
                                                legalization (``aim_slice_b_q2``)
Ingest cells swapped to their threshold twins   frozen: 46 to 115 wire changes a layer in the
only, before the route                          west, since the incremental global route took
                                                the swapped cells' nets as touched (``q3``)
Swap after the route, by a setup repair         slack -0.35 ps on 1 end; the frozen list named
limited to threshold swaps on placement         61 swapped cells, which the check counts as no
estimates                                       change (``q4``); on the global routes' estimate
                                                the same repair swapped none
Every combinational cell on the ingest paths    routing, slack, electrical, frozen pass
within 25 ps, after the route, to its SLVT twin (``aim_slice_b_q6``)
=============================================== ================================================

The last form (stepping-B ECO 4)::

    [INFO FLW-0313] 197 cells on ingest paths within 25 ps of setup, 148 swapped to SLVT.
    [INFO FLW-0315] Worst ingest path after the swap: 14.227050 ps.
    [INFO FLW-0310] Worst result paths after the ECO: 63.5 ps to the outputs, 185.3 ps from the readys.

and its sign-off ``--only``::

    PASS  frozen       20 of 20 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.2129e+06 period_ns=1 setup_slack_ns=0.005659 hold_slack_ns=0.0102

(slack passed its 36 items; the run failed only on the pending row for
stepping B's slack, which is now removed). ``make eco-changes``: 0 cells
added and 1,158 moved of 54,429 top cells (2.13%, at most 12%), 4 removed
and 148 resized, none in either partition, no flop added, 491 clock cells
and 493 clock nets unchanged. The pin table of both result edges was
written again from the new layouts: the offset stream's notch-edge pins
follow the row-credit compactor's own pins, 6.192 um further north; the
value stream's are unchanged.

Whole sign-off of the top (aim_slice sign-offs 3 and 4)
-------------------------------------------------------

The first whole run of route 16 with repair 3 (aim_slice sign-off 3,
``-j 7``) was ended by the machine's memory limit after 66 minutes, while
the stepping-B ECO and its ``--only`` runs ran beside it; it had passed
every check up to and including LVS and mutants. The second (aim_slice
sign-off 4, ``-j 8 --record``) ran with nothing heavy beside it. Its lines
as printed, in order::

    PASS  lock, placement, size, structure, design, grid, crossings
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   13 of 13 items passed, 364 s
    PASS  slack        36 of 36 items passed, 371 s
    PASS  corners, coverage, macros
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  gatesim      24 of 24 items passed, 1072 s
    PASS  power, rtl
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  lvs          7 of 7 items passed, 1859 s
    PASS  mutants      2 of 2 items passed, 2591 s
    PASS  drc          3 of 3 items passed, 4538 s
            note: the deck ran on 354 of the die's 1768 windows; --seed draws others
            note: 269327 markers lie in 15 rules that stock blocks break too, and are not judged

Then::

    SIGNOFF OPEN aim_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=34831 ... cell_area_um2=7801.8 wire_length_um=1.5157e+06 power_mw=250.56 period_ns=1 setup_slack_ns=0.003451 hold_slack_ns=0.0102 ...

The one open item is the throughput goal (7.607 against 7.92), under its
pending row.

Own checks on the new layouts
-----------------------------

* ``make flat-timing`` (route 16, sign-off's extraction of each level):
  PASS in all four sessions; function mode +3.5 ps setup at the slow
  corner (``build_key[11]`` to the lower copy) and +0.1 ps hold at the
  fast corner; shift mode +23.3 ps hold (slow) and +0.1 ps (fast).
* ``make budget-slack``: every group met inside both partitions, at the
  top and flat; worst setup +3.5 ps, worst hold +0.1 ps flat
  (``in_off_tdata[377]`` to the offset stream's skid register).
* ``make check-floorplan-final``: the tile (55.6%) and the top pass; the
  compactor misses its utilization (51.1%) and is listed.
* ``make scan-flush-compactor``: 13,709 flops on 4 chains flush (build
  2,606 s, simulation 553 s, one thread); the tile's 3,817 flops on 4
  chains flush.
* ``make targets`` on route 16 with the three sign-off runs: PASS; SLVT
  12.8% of the slice, IR drop summed over the levels 1.396% (VDD) and
  1.320% (VSS), worst skew across the levels +38.1 ps (fast, u_tile1).
* ``make eco-changes`` and ``make pin-table`` on stepping-B ECO 4: pass
  (pin table written again, see above).

What was not run
----------------

* The scan flush of the top (about 30 GB) and the four-state reset check
  of the routed top: neither fitted beside the sign-off runs in memory.
  The first scan flush of the compactor was killed by the memory limit
  beside the top's sign-off and passed when run again alone.
* The whole sign-off of stepping B, flat timing of stepping B, ``make
  handoff`` and the release runs.
