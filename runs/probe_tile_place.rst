Probe tile, first placement
===========================

The first synthesized tile (20,801 cells, 4,223 flops) was placed on the
109 x 121 um floorplan through detailed placement, at the slow corner
(SS, 0.63 V, 100 C) with the constraints' 5% derates and 30 ps of setup
uncertainty, ideal clocks and placement parasitics.

.. image:: probe_tile_place_2.png

First run: a macro outside the core
-----------------------------------

The placement check stopped the first run::

    Placement check: g_pipe\[0\].u_pipe.g_table\[0\].u_table.u_macro leaves the core
    Placement check: g_pipe\[0\].u_pipe.u_seen_set.u_regfile.u_macro leaves the core
    [ERROR FLW-0401] 4 placement checks failed.

The macro script aligned the upper tables and the seen-sets with the top of
the core (119.88 um, 440 rows). The placer moves a macro's origin to the
nearest point of the 48 nm M4 grid, which lifted them to 77.904 um and so
put their tops 24 nm above the core. The script now aligns the tops with
the highest grid point inside the core. Every other check (constraints,
supplies, legality) had passed.

Second run
----------

All placement checks passed, and the early sign-off run on the placed DEF
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passing.

======================================= ============= ==============
Figure                                  Flow SDC      scan_en low
======================================= ============= ==============
Worst setup slack (ps)                  -20.7         +35.1
Total negative slack (ps)               -1,906        0
Worst hold slack, ideal clocks (ps)     +18.0
Utilization, floorplan / placed         54% / 55%
Global placement overflow               0.099
Widest net of the scan_en tree (pins)   32
======================================= ============= ==============

The flow's constraints leave scan_en free at the functional period with
670 ps of input delay, so its paths to the SE pins are timed at 1 GHz::

    scan_en (in)                                      673.32
    rebuffer3240/Y (BUFx8_ASAP7_75t_SL)   fanout 32   827.72
    u_engine.table1_valid[205]$_SDFFE_PP0P_/SE        886.39
    library setup time                              -104.26
    slack (VIOLATED)                                 -20.66

Sign-off holds scan_en low in function and times shift at 100 MHz, so these
misses do not count there. The worst functional path is the queue read of
pipe 1 into the first hash half (read_pointer to stage7_partial0, 35 ps of
slack, three full adders after the queue's output mux).

Not run: clock tree, routing, IR drop. The memories have a typical view
only, so the figures that involve them are estimates.
