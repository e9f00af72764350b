Compactor, rebuild from the frozen RTL to sign-off
==================================================

The signed-off compactor so far was route 13 with its timing ECO, built
from the netlist before the register arrays were recoded in commit
6b3b537. We took the current RTL from place 13 through the committed flow
with ``make signed-compactor LAYOUT_CORES=4``: clock tree, routing and
finish (compactor route 15), the timing ECO with its abstract and timing
views (compactor ECO 2), and their install into ``build/compactor``. The
whole sign-off run on the result (compactor sign-off 3) ended in SIGNOFF
PASS. ``make signoff`` runs the same target for the compactor, with three
layout threads unless told otherwise.

Route 14 is already the name of the quarter-lane gate trial in
"Compactor, register slice on the result streams", so this route is
numbered 15.

Starting point
--------------

Synthesis of the RTL was run again into a scratch folder and gave the same
bytes as the netlist that place 13 was built from (49,514 cells, 10,515
registers). The floorplan, placement, constraint and hook scripts are
unchanged since place 13, so the flow started from its placement. Only
the checkout's file times made make want to redo synthesis and placement,
and the build's files were touched in stage order to avoid that.

Clock tree
----------

The tree has 785 SLVT buffers and a latency of 254.6 to 279.7 ps (skew
25.0 ps, largest register slew 47.1 ps). The repair after the tree
inserted 4,334 hold buffers and the repair at global routing 1,099 more.

The hook's own report times ``scan_en`` at the functional period and ends
at -106.0 ps (TNS -342 ns), from ``scan_en`` to the lane gates' SE pins.
Sign-off times that path only in the shift mode. In function mode
(``scan_en`` held low, placement estimates) the tree stage ends at
-49.4 ps (TNS -0.77 ns) and +10.0 ps hold, on the value register's lane
gates, as place 13 predicted::

    out_val_tready (in)                                       946.4
    input144/Y (BUFx6f_ASAP7_75t_SL)                          967.0
    _055594_/Y (OR2x6_ASAP7_75t_SL)  fanout 9               1048.2
    u_values.g_out[7].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)   1056.0
    clock network delay at the gate                           103.9
    library setup time                                        -67.4
    slack (VIOLATED)                                          -49.4

The gate is clocked 180 ps ahead of the port budgets' reference register
(283.4 ps), and the RVT gate asks 67 ps of setup.

Routing
-------

Global routing ended with 195 tracks of overflow, 179 after its repair,
and the router finished with no violation. On the ECO's
first extraction the routed layout misses setup by 21.5 ps on 66
endpoints (TNS -0.52 ns) in function mode and meets hold by +10.4 ps with
``scan_en`` free. The worst ends are ``u_offsets.place_sum[12][10]``
(-21.5 ps) and the lane gates ``g_out[6]`` and ``g_out[7]`` (-21.5 and
-21.4 ps).

Timing ECO
----------

The ECO ran unchanged. Its lines::

    Before the ECO, function mode:
    worst slack max -21.5
    tns max -515.7
    Before the ECO, hold with scan_en free:
    worst slack min 10.4
    [INFO FLW-0504] 8 lane gates of the value register swapped to SLVT.
    [INFO FLW-0501] Round 1: 331 cells new or resized, 360 nets routed again, setup 8.7 ps.
    After the ECO, function mode:
    worst slack max 8.7
    tns max 0.0
    After the ECO, hold with scan_en free:
    worst slack min 10.4

The setup repair resized 234 cells (95 up, 11 down, 128 to another
threshold), and the hold repair resized 7 and added 84 buffers. With the
eight lane gates, 135 of the 331 cells changed only their threshold
voltage. The router ended with no violation.

The first build ran the ECO and its abstracts on four threads, although
the ECO's count is meant to be fixed at two. A ``LAYOUT_CORES`` on make's
command line wins over a plain target-specific value and is passed on to
the sub-makes. The ECO's count is now set with ``override``, and the
whole target was run again. The ECO then ran on two threads, and its list
of changed cells and its figures were the same as on four.

Sign-off
--------

``signoff run signoff/compactor.toml -j 4`` took 31 minutes and ended in::

    SIGNOFF PASS compactor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Its slack and clock lines::

    pass setup/func/SS         0.012873 ns, out_val_tready to u_values.g_out[6].u_gate.u_icg/ENA
    pass output_setup/func/SS  0.039805 ns, u_offsets.out_keep_inverted[3]$_DFFE_PP_/QN to scan_out[2]
    pass hold/func/FF          0.010034 ns, g_stage[3].u_stage.comb_data[186]$_DFFE_PP_/QN to g_stage[3].u_stage.comb_data[190]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk 0.01909 ns (at most 0.05), u_values.out_data_inverted[131]$_DFF_P_/CLK at 0.2212, mean 0.2403

The record check compared the run with the compactor's rows of
``runs/signoff.csv`` (those of compactor sign-off 1) and passed all 17
items. The lock check had nothing to compare in this checkout, so the
locked limits were not compared in this run.

Results
-------

Figures of route 13 and ECO 1 are from "Compactor, register slice on the
result streams" and "Compactor, timing ECO and whole sign-off run". Paths
through the staging memories, power and IR drop rest on the memories'
typical-only view, so they are estimates.

=========================================== ================= =================
Figure                                      Route 13, ECO 1   Route 15, ECO 2
=========================================== ================= =================
Netlist cells after synthesis               49,665            49,514
Tree latency, flow                          263 to 285 ps     255 to 280 ps
Global route overflow, before/after repair  233 / 219         195 / 179
Setup before the ECO, its own extraction    -47.1 ps          -21.5 ps
Setup after the ECO, its own extraction     +1.9 ps           +8.7 ps
Cells resized by the ECO's setup repair     472               234
Cells resized and buffers added for hold    46 and 127        7 and 84
Nets routed again by the ECO                681               360
Setup, sign-off, slow corner, function      +6.6 ps           +12.9 ps
Worst output, sign-off, slow corner         +34.7 ps          +39.8 ps
Hold, sign-off, fast corner                 +10.2 ps          +10.0 ps
Port skew, slow corner                      20.0 ps           19.1 ps
Clock latency, slow / skew                  246 ps / 38.2 ps  240 ps / 36.7 ps
Clock pin slew, typical                     32.9 ps           34.9 ps
Power, workload run, typical                66.4 mW           66.0 mW
Static IR drop, worst rail                  0.40%             0.31%
Placed cells (no fill, decap, tap)          64,330            67,415
SLVT share of those cells                   10.1%             13.0%
Cell and macro area                         21,768 um2        21,928 um2
Utilization                                 48.1%             48.4%
Router violations, judged DRC markers       0, 0              0, 0
Verdict                                     PASS (sign-off 2) PASS (sign-off 3)
=========================================== ================= =================

The worst output of ECO 1 was ``out_val_tdata[41]``. In this run it is
``scan_out[2]``, so every result port has at least 39.8 ps.

Not run
-------

* The project's own checks on the new netlist: the scan flush, the
  four-state reset check of the routed compactor, flat timing and the
  targets check of the slice.
* The top level was not placed or timed against the new abstract and
  timing views.
* ``make eco-compactor-bad`` was not run on the new ECO result.
* No run with ``--record``, so ``runs/signoff.csv`` still holds the figures
  of compactor sign-off 1.
* The clock tree and routing ran on four threads only, not on the three
  that ``make signoff`` uses by default.
* The route before the ECO was not run through sign-off. Its figures are
  those of the ECO's own extraction.
