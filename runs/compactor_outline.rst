Compactor outline for 46% of the netlist with row credits
=========================================================

The compactor's layout on its frozen die (236 x 197 um) read 51.06% in the
floorplan check (compactor route 17), 0.06 points over the five allowed
around the specification's 46%, because the row credits added about
1,950 um2 of cells after the die was sized (runs, "Compactor utilization
and the west strip, three attempts each"). The die-area goal of the
compactor now admits 48,500 um2, so we sized the outline again from the
synthesized netlist with the row credits (21,365 um2).

Outline
-------

We kept the width and added rows. A wider compactor moves the upper tiles
east by the same amount and widens the west strip beside u_tile0, which is
already a listed miss. The die is 236 x 202.5 um (47,790 um2), and the
core of 233.84 x 200.34 um (742 rows, 46,848 um2) holds the netlist at
45.6%. The staging memories keep their rule: the west column's gap between
west_1 and west_2 grows from 6.7 to 12.2 um, and the east edge gains
5.5 um above the results, whose pins keep their places from the south
edge. The lowest result pin is therefore where it was, and the top puts the
compactor at the same place and raises the upper tiles by 5.5 um. The top's
box grows from 518.2 x 332.74 to 518.2 x 338.24 um (175,276 um2 against
the goal of 185,000).

All runs below started from the netlists of commit 76216c3 (the RTL and
constraints of the signed-off layouts) with the scripts of that commit and
only the new ``DIE_AREA`` and ``CORE_AREA``, in a build folder of their
own, at the flow's thread counts (three for the compactor's layout, two
for its ECO, four for the top). Setup is function mode at the slow
corner, in ps, and hold is taken with scan_en free.

Compactor
---------

======================== ============ ========= ======== ===================
Run                      Stage        Setup     Hold     Utilization
======================== ============ ========= ======== ===================
compactor route 17       signed off   +4.5      +10.4    51.06% (fails)
compactor place 21       placement    +38.0     n/a      49.6% (passes)
compactor route 18       detail route -75.5     +2.0     router: 0
                                                         violations
compactor eco 6          ECO          0.0       +9.4     3 rounds, 11,779
                                                         cells new or
                                                         resized
compactor sign-off 6     sign-off     +9.6      +9.5     SIGNOFF FAIL on
                                                         record alone
compactor sign-off 7     sign-off     +9.6      +9.5     SIGNOFF PASS
======================== ============ ========= ======== ===================

``make place-compactor`` then ``make signed-compactor`` (route, the timing
ECO, its abstracts and their install), and ``signoff run
signoff/compactor.toml -j 4``. The floorplan check on the placed DEF
prints::

    utilization 49.6% (target 46% within 5 points)
    memories fakeram7_64x256: 8
    FLOORPLAN CHECK PASS compactor

Placement slack is 9.7 ps below that of the frozen die (+47.7), within
the spread between earlier placements of the same netlist.

Sign-off 6 failed only its record check, since the die and core areas
moved by more than 2% from those recorded for compactor sign-off 5. We
wrote the new areas with ``--only placement,record --record`` and ran the
whole sign-off again on the same layout (sign-off 7)::

    slack setup/func/SS 0.009589 ns (at least 0), surv_key[279] to g_stage[4].u_stage.comb_data[23]$_DFFE_PP_/D
    ir drop/VDD 0.334 % (at most 1), 2.34 mV at clkbuf_leaf_83_core_clk (36.882, 201.15)
    PASS  drc          3 of 3 items passed, 2732 s
    SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is 5.1 ps better and the drop 0.034 points lower than on the frozen
die (compactor sign-off 5: +4.5 ps, 0.368%).

.. image:: compactor_route_18.png

Top level with the new compactor
--------------------------------

The top was taken through placement, the trial global route and then
routing with its routed repair, on the compactor's views of eco 6 and
the probe tile's of probe_tile sign-off 6 (``make place-aim_slice``,
``make trial-route-aim_slice``, ``make repair-aim_slice``).

============================ ============ ========= ======== ==========
Run                          Stage        Setup     Hold     Overflow
                                                             (tracks)
============================ ============ ========= ======== ==========
aim_slice route 16 trial     trial route  -274.4    n/a      7,959
aim_slice place 58           placement    -44.1     n/a      n/a
aim_slice place 58 trial     trial route  -97.7     +8.3     7,184
aim_slice route 17 repair    routed       -53.8     +9.5     router: 0
                             repair                          violations
aim_slice route 17 repair    sign-off     -11.4     +9.4     n/a
                             --only
============================ ============ ========= ======== ==========

The trial route of place 58 ends at 7,184 tracks of overflow against
7,959 for route 16's placement on the same command at four threads. The
tightest spot lies over the compactor's south-east corner, where the
stepping-A results run west::

    [INFO GRT-9038] Overflow: 7184 tracks on 5232 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (251.9, 8.0) (254.2, 10.3) um: 133% of what detailed routing can fill; 1.2% of the die is above 100%.

.. image:: aim_slice_congestion_58.png

The map shares route 16's hot spots: the results' channel east of the
compactor and the mouth of the upper copy's channel. The floorplan check
passes on place 58. ``signoff run signoff/aim_slice.toml --only
slack,electrical -j 4`` on route 17 after its repair::

    fail setup/func/SS: -0.011367 ns (at least 0), u_command.build_key[349]$_SDFF_PP0_/QN to u_repeater_south.deal_key[349]$_DFF_P_/D; 1 of 20651 endpoints miss
    fail output_setup/func/SS: -0.011046 ns (at least 0), u_compactor/out_val_tdata[412] to out_val_tdata[412]; 1 of 1215 endpoints miss
    figures: period_ns=1 setup_slack_ns=-0.011367 hold_slack_ns=0.009388

Electrical passes. The two misses are one endpoint each, on the key bus
to the lower copy and on a result output. The top is not closed on this
outline: its key bus is being changed, and the top is laid out and signed
off again with it.

Not run
-------

* No whole sign-off of the top or of stepping B on the new outline.
* The probe tile was not laid out again; its layout of probe_tile sign-off
  6 was used.
* Figures of the compactor rest on its memories' typical-only view and
  are estimates.
