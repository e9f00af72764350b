Probe tile, first routed layout
===============================

Placement 6 (18,205 cells) went on through the clock tree, routing and fill
with both corners loaded (slow for setup, fast for hold) and a hold margin
of 10 ps.

.. image:: probe_tile_route_1.png

Port budgets after the tree
---------------------------

The trial routes had failed every path from a register to an output port
by 110 to 160 ps, because the tree's 270 ps of insertion delay was charged
against the 670 ps output delay. The constraints measure port delays from
the mean clock arrival once ``::clock_tree_built`` is set, so the flow now
skips its own repair after the tree and, in a hook, sets that variable,
reads the constraints again and repairs timing then. The register-to-port
paths met after that, and the worst paths are inside the pipes::

    g_pipe[1].u_pipe.table_address[0]$_DFF_P_/D     1192.25  1176.27   15.99 (MET)
    u_engine.table1_valid[203]$_SDFFE_PP0P_/SI       154.32   163.53    9.21 (MET)

Results
-------

Timing below is from the flow's own extraction of the routed layout, read
with both corners in one session.

============================================ ============
Figure                                       Value
============================================ ============
Setup, function (scan_en low), WNS / TNS     +16.0 / 0 ps
Setup, flow constraints (scan_en at 1 GHz)   -15.4 / -220 ps
Hold, fast corner                            +9.2 ps
Clock tree latency and skew                  260 to 278 ps, 17.8 ps
Hold buffers                                 2,253
Router violations                            0
Antenna violations                           0
Wire length                                  219,839 um
Utilization after routing                    56%
Static IR drop, VDD, fed at every M5 strap   0.70% (4.4 mV)
============================================ ============

The IR figure uses the flow's default activity (50 mW), not the workload.
The worst drop is at (35, 93) um, among the dense cells in front of pipe
0's tables. The flow's final report, fed otherwise, gave 1.00%, right at
the partition's share, so the grid is to be looked at again with the
workload's power.

Sign-off
--------

The whole sign-off run on this layout passed every physical and timing
check: placement, grid, macros, structure, electrical, parasitics,
corners, slack, clocks, routing, drc and lvs::

    PASS  slack        36 of 36 items passed, 64 s
    PASS  routing      6 of 6 items passed, 74 s
    PASS  drc          3 of 3 items passed, 169 s
    figures: ... setup_slack_ns=0.032056 hold_slack_ns=0.008767

Sign-off's own extraction gives 32 ps of setup slack against the flow's
16 ps, and 8.8 ps of hold. The run failed elsewhere:

* bench, coverage, mutants, gatesim, power and ir: the bench does not
  build, because the tile's sign-off configuration gives no model for
  ``fakeram7_64x256``, which a file in the design's list instantiates. So
  the IR drop was not measured.
* rtl: 402 of 3,809 registers differ from the RTL and four of the queue's
  read pointers have no partner. The RTL of the dispatch queue changed
  after this layout's netlist was synthesized, so the layout has to be
  built again from the present netlist.
* record: no row for the tile in the sign-off record yet.

The memories have a typical view only, so every figure that involves them
is an estimate.

Route 2 on the present netlist
------------------------------

The tile was built again from its present netlist (15,308 cells, which
reads 48% on the floorplan) with no change to the layout scripts. Sign-off
passed placement, electrical, routing and slack on it:

============================================ ============
Figure                                       Value
============================================ ============
Setup, sign-off (function and shift)         +48.1 ps
Hold, sign-off                               +8.7 ps
Setup at placement, function                 +29.6 ps
Global route overflow, before / after repair 30 / 20
Router violations                            0
Clock tree latency and skew                  247 to 259 ps, 12.2 ps
Hold buffers                                 1,898
Wire length                                  175,860 um
Utilization after routing                    51%
============================================ ============

.. image:: probe_tile_route_2.png

IR drop and route 3
-------------------

Sign-off could not measure the IR drop, since its bench does not build, so
we measured it on route 2 as sign-off feeds a partition, at every M5
strap, with the flow's power estimate (47 mW)::

    Worstcase IR drop: 6.52e-03 V
    Percentage drop  : 1.03 %

The worst point was at (37, 67) um, on the rails among the dense cells in
front of pipe 0's tables, 2 to 3 um from the nearest VDD strap. Route 3
halves the M5 strap pitch to 2.7 um, and the drop falls to 0.40%.

============================================ ============ ============
Figure                                       Route 2      Route 3
============================================ ============ ============
Static IR drop, VDD                          1.03%        0.40%
Setup, sign-off                              +48.1 ps     +45.8 ps
Hold, sign-off                               +8.7 ps      +9.5 ps
Global route overflow, after repair          20           25
Router violations                            0            0
Hold buffers                                 1,898        1,812
Wire length                                  175,860 um   177,208 um
============================================ ============ ============

Sign-off passed placement, grid, electrical, routing and slack on route 3.

.. image:: probe_tile_route_3.png

Route 4 on a resized die
------------------------

The floorplan check in CI failed route 3's placement::

    utilization 48.8% (target 54% within 5 points)
    FAULT utilization 48.8% is off the target 54%

The netlist had shrunk from 20,801 cells to 15,302 since the die was
sized. Route 4 sizes it again for 54% (102.6 x 113.7 um, see the floorplan
note) and keeps the pin order on the narrower south edge.

============================================ ============ ============
Figure                                       Route 3      Route 4
============================================ ============ ============
Die (um)                                     109 x 121    102.6 x 113.7
Utilization, floorplan / after routing       48% / 51%    54% / 58%
Setup at placement, function                 +30.0 ps     +8.3 ps
Setup, sign-off                              +45.8 ps     +48.3 ps
Hold, sign-off                               +9.5 ps      +8.2 ps
Global route overflow, after repair          25           64
Router violations                            0            0
Static IR drop, VDD                          0.40%        0.77%
Hold buffers                                 1,812        2,040
============================================ ============ ============

Sign-off passed placement, grid, electrical, routing and slack on route 4,
and the floorplan check passes (55.7% placed).

.. image:: probe_tile_route_4.png

The abstract and the timing views in ``build/probe_tile/abstract`` come
from route 4.

