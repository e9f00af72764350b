Top level, stepping-B ECO in trial on the placed stepping A
===========================================================

This is a trial on a placed database. The routed stepping-A top does not
exist yet, so we ran the ECO (``make eco-trial``) on a copy of the placed
stepping-A top of run 19 (``3_place.odb``, copied to ``build/eco_trial``).
That database has no wires, so the ECO first routes it globally with the
trial route's settings as a stand-in for stepping A's routing, and then
does everything but the detailed route. Timing is the slow corner with
ideal clocks and global-route parasitics, against the stepping-B
constraints, and rests on the partitions' views, so every figure is an
estimate. The probe tile's view was rewritten after run 19 was placed,
and the trial read the newer one. No result path passes through a tile.

What the ECO did
----------------

The stepping-A results run from the compactor's east edge down the channel
beside u_tile2 to the south edge, through chains of one to seven buffers
(3,163 in all, the port buffers and those of placement repair). Against
the stepping-B budgets the worst of them missed by 341 ps::

    [INFO FLW-0311] Worst result paths before the ECO: -341.0 ps to the outputs, -203.2 ps from the readys.
    [INFO FLW-0306] 1158 port buffers move, 2005 chain buffers are removed.
    [INFO FLW-0307] 4 cells added by repair, 2320 nets touched.
    [WARNING GRT-9014] 12 gcell edges have more wires than free tracks. Detailed routing has to find their way.
    [INFO FLW-0310] Worst result paths after the ECO: 51.8 ps to the outputs, 173.8 ps from the readys.

Every result pin moved to x = 295.958 um on M4, from y = 132.060 um
(``out_off_tdata[0]``) to y = 194.796 um (``out_val_tready``), each on
the M4 track nearest to its own pin on the compactor. These are the
stepping-B floorplan's places: the pins of the stepping-B placement of
run 19 stand at the same coordinates. The buffer at each port moved beside
its new pin, by 3.5 um at most from the row end where it was set, and
``repair_design`` added one buffer at four compactor pins
(``out_val_tdata[13]``, ``[187]``, ``[191]`` and ``[348]``) for slew. The
worst result path is now the compactor's own clock to output and one
buffer::

    u_compactor/out_val_tdata[25] (compactor)   603.30  321.83
    rebuffer6932/Y (BUFx2_ASAP7_75t_SL)           45.79  367.61
    out_val_tdata[25] (out)                        0.54  368.16
    output external delay                      -550.00  420.00
    slack (MET)                                          51.84

The moved pins and buffers are listed in ``pin_moves.txt`` and the
touched nets in ``touched_nets.txt`` of the trial's folder.

Fix made on the way
-------------------

The first run repaired setup with every cell and net outside the result
paths held by ``dont_touch``. The result paths already met, so the repair
spent itself on misses elsewhere. It could not change those paths and
resized all 1,162 free buffers down instead, which took the die's TNS
from -59,594 to -106,501 ps. Setup repair now runs only if a result path
misses. That first run also had no cells barred, and the ECO now bars the
same cells as the top's layout.

A try of the routed start's timing on the compactor's routed database
showed that the layout tool's extraction reaches the timer only with
``-for_timing``. Without it the timer warned that the wires had no
parasitics and timed them as zero. The ECO now gives the option.

Figures
-------

Overflow after the ECO comes from a full global route of the ECO's result
in a separate session, with the same settings, because the incremental
route reports only the gcells that it touched.

=============================================== ================= =================
Figure                                          Before (stand-in) After the ECO
=============================================== ================= =================
Worst path to a result output (ps)              -341.0            +51.8
Worst path from ``out_*_tready`` (ps)           -203.2            +173.8
Buffers on the result paths                     3,163             1,162
Global route overflow (tracks)                  101,792           23,837
Gcell edges short of tracks                     14,027            90
Tightest gcell (% of capacity)                  1,385             153
Die area above capacity                         7.2%              3.4%
=============================================== ================= =================

The tightest gcell before the ECO was at (297.5, 131.1) um, at the notch
corner where the results left the compactor's channel for the south edge.
After it, the tightest is at (111.7, 197.2) um, where the dealer's bus
enters the channel under u_tile0. That is close to the stepping-B
placement of run 19 (28,350 tracks, 152%), so the results' route to the
south edge was nearly all of the difference between the two steppings.

Hold on the shortened result paths, read in a separate session at the
fast corner with placement parasitics and ideal clocks, is +75.2 ps to
the outputs (``out_val_tkeep[39]``) and +70.7 ps from the readys.

The top level has 56,045 placed cells besides the partitions. The ECO
moved 1,158 (2.1%), added 4 and removed 2,005, within the 12% that the
specification allows.

Checks run on the trial
-----------------------

* The floorplan check passes on the ECO's DEF with the results on the
  notch edge.
* The sign-off's frozen check, in a copy of the stepping-B configuration
  whose start is the placed stepping-A DEF and whose layout is the ECO's
  DEF, passes every item: ports, logic, clock tree, placement (3,163
  listed changes), outline, pins (1,158 listed) and the wire layers, which
  neither DEF has.
* ``signoff run signoff/aim_slice_b.toml --early`` on the ECO's DEF passes
  lock, placement, constrained, exceptions and sdc.
* The flow's finish on the trial's result stops in the final report, whose
  extraction refuses a layout without wires (RCX-0577). The GDS merge of
  the same DEF ran.

Held nets
---------

On a routed database the detailed route must not move other wires. We
tried this on a copy of the compactor's routed database, with the wires
of 20 nets removed and routed again. A plain detailed route changed the
wires of 68 other nets. With every other net held as special wiring while
the 20 were routed, no other net changed, and the route ended with no
violations. The ECO holds nets so.

A second try on the same copy ran the ECO's own steps for a routed start
on 20 buffers moved 6 um: 764 fillers removed where they landed, the
buffers legalized with every other cell locked, their 40 nets rerouted
with the other 70,735 held, and fillers placed again. Against the routed
compactor's DEF, no other cell moved and no other net's wires changed,
and the detailed route ended with no violations. The sign-off's frozen
check on that pair, with the 20 buffers and 40 nets listed and M1 to M5
kept, passed all 16 items (``cells_moved=20 nets_rerouted=40``). Its
first run failed the item ``listed`` on the 764 removed fillers, which the
check does not count as changes, so the ECO no longer lists fillers.

Not run
-------

* The detailed route, the hold of other nets on the top, the router's
  pin access (the DRT-1231 stop met elsewhere) and the frozen check of the
  wire layers, none of which a placed database can show.
* Timing with the clock tree and sign-off timing. The budgets count from
  ideal clocks here.
* The 1,158 new pins touch the notch's routing obstruction at x = 296 um
  in run 19's database (PPL-0217 on each). The floorplan now stands that
  obstruction one minimum spacing off the die's edges, because the router
  counted violations between it and stepping B's pins, so a start database
  from the present floorplan gives the moved pins that clearance. This
  trial did not show it.
