Top closing ECO on the pair-bus layout
======================================

After the routed repair, route 20 (the final RTL, the compactor of
236 x 202.5 um) still missed setup at sign-off on six registers of the
dealer's list work and of the key buses::

    fail setup/func/SS: -0.002569 ns (at least 0), u_dealer.u_rows.beat_start[0]$_DFFE_PP_/QN to u_dealer.new_length_flat[2]$_DFFE_PP_/D; 6 of 22871 endpoints miss, by 0.01031 ns in all

The worst path runs through 42 cells from the row-start register to the
new list length, every one of them SLVT already, and the capture clock
arrives 53 ps before the launch clock. The repair's last step, a setup
repair limited to threshold swaps, changed no cell: it works on the cells
that drive a path, so the registers at its ends keep the threshold that
synthesis and the tree gave them. The capture register of the worst path
was LVT (``SDFHx1_ASAP7_75t_L``) and those of the other five RVT.

We timed the routed layout in OpenSTA on sign-off's own SPEF and
constraints at the slow corner, with the six capture registers swapped
to their SLVT twins, which have the same outline and pins. The worst end
went from -2.57 to +0.48 ps, and the next one was an RVT register
(``u_dealer.skid_entry[7][0]``) that the flow's extraction put 6.5 ps
short.

Closing ECO
-----------

``make close-aim_slice`` runs ``flow/aim_slice/close.tcl`` on the
repaired database. It extracts the layout as the repair does, and each
register at either end of a path with less than 20 ps of setup slack in
the function mode takes its SLVT twin. A register whose pins then have
less than 5 ps of hold slack, and less than before, goes back to its old
cell. No cell moves and no wire changes, so the flow's finish and GDS
merge follow directly. The stepping-B ECO now starts from this database.

::

    Before the swap, function mode: worst slack max -37.8, tns max -141.0
    Before the swap, hold with scan_en free: worst slack min 9.8
    [INFO FLW-0170] 403 ends within 20 ps of setup; 392 registers at their ends, 320 swapped to SLVT, 18 of them returned for hold.
    After the swap, function mode: worst slack max -37.8, tns max -94.1
    After the swap, hold with scan_en free: worst slack min 5.0

The flow's worst ends are result outputs (``out_val_tdata[355]``), whose
budget in the flow's constraints is tighter than in sign-off's port
table. Sign-off has them at +49.8 ps, so they were left alone.

Sign-off's timing and electrical checks (``signoff run
signoff/aim_slice.toml --only slack,electrical -j 4``) then pass::

    PASS  electrical   13 of 13 items passed, 510 s
    PASS  slack        36 of 36 items passed, 510 s
    figures: period_ns=1 setup_slack_ns=0.002003 hold_slack_ns=0.004327

The worst setup end is now the result ready into the compactor
(``out_val_tready`` to ``u_compactor/out_val_tready``, +2.0 ps), and the
worst hold end a scan input at the fast corner, launched by one of the
swapped registers (``u_dealer.held_entry[1][1]`` to
``u_ingest.u_val_slice.main_data[3]``, +4.3 ps, against +9.3 ps before).

============================ ============ ========= ========= ========
Run                          Stage        Setup     TNS       Hold
============================ ============ ========= ========= ========
aim_slice route 20 repair    sign-off     -2.6      -10.3     +9.3
                             --only
aim_slice route 20 close     flow         -37.8     -94.1     +5.0
aim_slice route 20 close     sign-off     +2.0      0         +4.3
                             --only
aim_slice_b eco 5            sign-off     +2.1      0         +4.3
                             --only
============================ ============ ========= ========= ========

Stepping B
----------

``make eco-aim_slice_b`` on the closed database moved 1,158 port
buffers, routed 34 nets beside the new pins again and swapped 169 cells
on ingest paths to SLVT::

    [INFO FLW-0310] Worst result paths after the ECO: 62.1 ps to the outputs, 187.5 ps from the readys.
    [INFO FLW-0315] Worst ingest path after the swap: 21.200073 ps.

Its frozen, timing and electrical checks (``--only
frozen,slack,electrical -j 2``) pass, with setup +2.1 ps and hold
+4.3 ps. The ECO's own size check (``make eco-changes``) and the pin
table (``make pin-table``) pass::

    PASS  share/top  0 added and 1158 moved of 63179 cells = 1158 (1.83%, at most 12%); 5 removed, 169 resized
    PASS  share/probe_tile  0 of 19785 cells added or moved (0.00%, at most 2%) in 4 instances; 0 removed, 0 resized inside
    PASS  share/compactor  0 of 82115 cells added or moved (0.00%, at most 2%) in 1 instance; 0 removed, 0 resized inside
    PASS  clock/cells  536 cells drive clock nets; none changed
    ECO CHECK PASS

Its first whole sign-off (aim_slice_b sign-off 2) was started beside the
top's, with four jobs, and was ended by the memory limit 14 minutes in:
the two runs' own processes hold about 12 GB each, and a netlist
simulation's compile took 8.6 GB more. The kernel ended stepping B's run,
whose processes had been marked to go first, and the top's went on.

Whole sign-off of the closed top (aim_slice sign-off 5)
-------------------------------------------------------

``signoff run signoff/aim_slice.toml -j 8 --record`` on route 20 close
took 3 h 11 min, most of it in the constraint audit, which traces each of
the 2,336 ports before and after the exceptions. Every check passed but
one::

    PASS  slack        36 of 36 items passed, 403 s
    PASS  routing      6 of 6 items passed, 1056 s
    PASS  lvs          7 of 7 items passed, 1513 s
    PASS  mutants      2 of 2 items passed, 3886 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 4512 s
    PASS  constrained  19 of 19 items passed, 11463 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail probe_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL aim_slice (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' GDS files are those that probe_tile sign-off 7 and
compactor sign-off 8 judged (same SHA-256), but those runs were linked
into ``build/signoff`` 23 minutes after this run had started, so the run
cannot have found them where it looked first. The same check alone then
passed (``--only levels``: 2 of 2 items). Without the partitions' runs the power check
also counted the top's own cells alone (24.2 mW against about 250 mW
with the partitions' runs), and static IR drop read 0.347% on VDD, so
those two figures stand for the top's cells only. The record that this
run wrote was not kept for the same reason.

The project's own checks on the same layout (the sign-off run's netlist
and extraction) gave:

================================== ============================================
Check                              Result
================================== ============================================
``make scan-flush-aim_slice``      38,691 flops on 24 chains shift, 2,743 s
``make reset-x-routed-aim_slice``  pass
``make check-floorplan-final``     pass (the west strip under its pending row)
``make targets``                   pass: SLVT 14.1% of the slice (top 24.2%);
                                   port skew worst +26.6 ps slow
                                   (``u_compactor``), +35.9 ps fast
                                   (``u_tile1``); IR drop from this run is
                                   the top's cells alone
``make flat-timing``               FAIL in function mode at the slow corner:
                                   -5.6 ps, TNS -12.5 ps
``make budget-slack``              the same path, group ``out_tready``: +2.0 ps
                                   at the top, -5.6 ps flat
================================== ============================================

Flat timing failed on the stepping-A result ready::

    FIGURE func slow setup_wns_ps -5.6 setup_tns_ps -12.5 hold_wns_ps 12.8 hold_tns_ps 0.0
    WORST setup -5.6 out_val_tready -> u_compactor/u_values.g_out[4].u_gate.u_icg/ENA
    WORST setup -3.3 out_val_tready -> u_compactor/u_values.g_out[6].u_gate.u_icg/ENA

At the top the same path meets by 2.0 ps at the compactor's pin, so the
compactor's timing view of that pin is 7.6 ps more optimistic than its
own extraction behind it. The top's part of the path runs from the south
edge to the compactor's pin through one BUFx2 and three BUFx3, 209 ps in
all. Stepping B brings the ready from the notch and passed.

Partition inputs (route 20 close 2)
-----------------------------------

The closing ECO now also takes every path into a partition's input with
less than 15 ps of setup slack in the flow, and gives each buffer on it
the drive of the same threshold that leaves the path the most slack.
Only those buffers are legalized, with every other cell locked, and only
their nets are routed again. On route 20 it found the ready alone::

    Partition input u_compactor/out_val_tready: 43.0 ps after sizing.
    [INFO FLW-0172] 4 buffers on 1 paths into partitions resized, 5 nets routed again.

The BUFx2 became a BUFx6f and the BUFx3 a BUFx6f and two BUFx12f. The
router ended with no violation. Run a second time, the stage wrote the
same DEF.

========================= ============================== ============================
Check                     Route 20 close                 Route 20 close 2
========================= ============================== ============================
Flow, ready at the pin    +1.0 ps                        +43.0 ps
Sign-off, setup           +2.0 ps (the ready)            +2.1 ps (the dealer's list
                                                         length)
Sign-off, hold            +4.3 ps                        +4.3 ps
Flat, function, slow      -5.6 ps                        +2.0 ps
Flat, both modes, fast    +4.3 ps hold                   +4.3 ps hold
========================= ============================== ============================

Stepping-B ECO 6 on route 20 close 2 moved the same 1,158 port buffers
and swapped the same 169 ingest cells. Its sign-off frozen, timing and
electrical checks pass (+2.1 ps, +4.3 ps), and so do ``make
eco-changes`` (1.83% of the top's cells moved) and ``make
flat-timing-aim_slice_b`` (+2.0 ps setup, +4.3 ps hold).

Hand-off 3
----------

``make handoff`` on route 20 close 2 and stepping-B ECO 6, with the
netlists and extractions of their ``--only`` sign-off runs and the
partitions' of probe_tile sign-off 7 and compactor sign-off 8. Every
level got its views, and every read-back check passed::

    HANDOFF GDS PASS aim_slice
    HANDOFF SDC PASS aim_slice_func.sdc
    WORST slow setup 1.2 ps against 15 ps
    WORST slow hold 0.5 ps against 8 ps
    HANDOFF MODEL PASS slow

The models of stepping A are within 1.2 ps of setup and 0.7 ps of hold of
the layout at every corner, those of stepping B within 1.1 ps and 0.6 ps.
``make handoff-check-bad`` rejected all four bad inputs. The box is now
518.2 x 338.24 um, 5.5 um taller than the hand-off of route 16, because
the compactor's outline grew.

Sign-off of route 20 close 2 without the constraint audit
---------------------------------------------------------

``signoff run signoff/aim_slice.toml --only lock,design,bench,gatesim,
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,
ir,drc,lvs,corners,parasitics,slack,electrical,levels,goals -j 8``, with
the partitions' runs in place from the start. It leaves out the
constraint audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``),
which took 3 h at sign-off 5, and the RTL's mutants and coverage, which
passed there on the same RTL. Every check that ran passed::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed, 2084 s
    PASS  drc          3 of 3 items passed, 4353 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=8984.3 wire_length_um=1.5867e+06 power_mw=250.32 period_ns=1 setup_slack_ns=0.002084 hold_slack_ns=0.004327
    SIGNOFF PARTIAL aim_slice (not signed off): 23 passed; not run: coverage, mutants, frozen, antenna, clocks, sdc, constrained, exceptions, rebuilt, faults, record

With the partitions' runs found, power reads 250.3 mW and static IR drop
1.026% on VDD at the top. ``make targets`` on this run passes: IR drop
1.360% on VDD and 1.322% on VSS summed with the compactor's, SLVT 14.1%
of the slice, port skew as on route 20 close. ``make
scan-flush-aim_slice`` and ``make reset-x-routed-aim_slice`` pass on
this netlist too (38,691 flops on 24 chains).

Not checked
-----------

* No whole sign-off of route 20 close 2 (its constraint audit, mutants
  and coverage were not run on it) or of stepping-B ECO 6, and none of
  stepping B at all since sign-off 2 was ended by the memory limit.
* The ECO's register threshold is the flow's slack, whose extraction
  differs from sign-off's by up to 5 ps on the dealer's paths. The
  sign-off margin left is 2.1 ps.
* Flat timing judges the partitions' views only against the top. The
  7.6 ps by which the compactor's view of its ready was optimistic was
  not traced to its cause.
* The swap adds the leakage of 302 SLVT registers. Power is read at the
  typical corner by sign-off's power check.
