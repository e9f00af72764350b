Top level, result repeaters and a routed stepping A
=====================================================

Stepping A did not route on the floorplan of placement 34 (aim_slice
route 3: 206,708 violations at the notch corner). We traced every net of
the trial route through the corner and the channel below it back to the
registers and partition pins that it joins. Three groups filled them:

* the results, split by repair into up to a dozen buffers each, all placed
  in the channel between the compactor and ``u_tile2`` (1,345 of the 3,874
  nets in that channel were pieces of ``out_off_tdata`` alone)
* the lower tiles' repeater copy, which the placer had spread over the
  channel above the compactor, the results' channel and the strip below
  the notch, with its key bus and lanes crossing the corner
* the dealer's keys to that copy, carried by chains of up to 14 small
  buffers, because placement priced the top's wires at the platform's M2
  and M3 value

.. image:: aim_slice_route_7.png

The picture is the placement of route 7, with the three logic regions
shaded: the west strip, the upper copy above the compactor and the lower
copy between the lower tiles.

Placements 35 to 47 tried one cause at a time, each judged at placement
and on the trial global route (build folders of worktrees of the same
scripts, four threads each, the partitions of probe_tile route 4 and
compactor route 13).

Changes
-------

* Each result output has one BUFx8 repeater, fixed in the channel beside
  its own pin on the compactor's east edge and dont_touch
  (``flow/aim_slice/result_repeaters.tcl``, before the placement's repair).
* Stepping A's result ports lie on the south edge from 30 um east of that
  channel westward, a pair every 0.192 um, in the order of the compactor's
  east edge from north to south, so the higher results turn down over the
  compactor on M7 after a westward leg on M6.
* The top's wire estimates take the average of M4 to M7
  (``flow/aim_slice/wire_rc.tcl``).
* The lower tiles' copy is fenced in the channel between the lower tiles.
* The regions are removed ahead of the clock tree
  (``flow/aim_slice/pre_cts.tcl``), and the top's chains keep each clock
  gate's flops together.

Placement and trial routes
--------------------------

========= ============================================= ======== ======== ======== ========
Placement Change against the one before                 Setup    TNS      Overflow Tightest
========= ============================================= ======== ======== ======== ========
38        present scripts (placement 34's), new netlist -153.2   -348     180,116  1,457%
35        copy in the lower channel, ports west         -168.8   -39,743  359,299  1,218%
36        copy in the lower channel only                -9.4     -23      303,665  1,434%
37        ports west only                               -76.7    -16,116  243,035  1,440%
39        repeaters, ports west at 0.256 um             -85.5    -19,447  94,840   165%
40        39 and copy in the lower channel              -85.5    -13,604  128,962  220%
41        39 at 0.192 um                                -49.7    -10,012  98,581   183%
42        41 ending 30 um east of the channel           -45.2    -598     92,366   173%
43        42 and copy in the strip below the notch      -142.1   -350     141,948  713%
44        42 and wire estimates on M4 to M7             +6.2     0        91,103   163%
45        44, copy in the lower channel, chains by gate +6.2     0        141,109  301%
46        44 and chains by gate                         +6.2     0        95,699   163%
47        46 and copy between the lower tiles           -53.7    -58      69,440   160%
========= ============================================= ======== ======== ======== ========

Setup and TNS are in ps at placement, overflow is in tracks after the
trial route's last iteration, and the tightest gcell is given as a share of
what detailed routing can fill. The repeaters took the notch corner from
1,457% to 165%. On the trial route's wires the worst result path of
placement 42 missed by 69.8 ps, and the dealer's keys to the lower copy by
734.8 ps, which the wire estimates of placement 44 brought to 204.2 ps.

Clock tree
----------

============================== =========== =========== ===========
Placement 44 or 46, tree       44, regions 44, none    46, none
============================== =========== =========== ===========
Skew, builder (ps)             166.3       45.3        39.2
Registers apart, timer (ps)    243.4       95.8        85.0
Hold buffers                   11,830      1,672       1,015
Setup after repair (ps)        -74.7       +9.0        +20.5
Hold after repair (ps)         -69.5       +10.0       +10.0
============================== =========== =========== ===========

With the regions kept, the tree builder placed the dealer's leaf buffers
outside the west strip. One leaf at (47.8, 204.3) um drove 61 registers at
x 3 to 12 um, y 158 to 179 um, with 276 ps of slew at them::

    clknet_leaf_2__09291_ driver clkbuf_leaf_2__09291_ BUFx16f_ASAP7_75t_SL at 47.806 204.255
    clknet_leaf_2__09291_ sinks 61 x 3.013..12.214 y 158.36..179.139

Hold repair then stopped at its buffer limit. Grouping the chains by
clock gate took 650 of the remaining hold buffers away.

Routes 4 and 5
--------------

Placements 46 (route 4) and 47 (route 5) went through the flow to a GDS
with ``make final-aim_slice``:

============================== ========== ==========
Figure                         Route 4    Route 5
============================== ========== ==========
Setup after the tree (ps)      +20.5      +17.1
Hold after the tree (ps)       +10.0      +10.0
Global route overflow (tracks) 77,686     49,591
Router violations              9,087      2,669
============================== ========== ==========

The router stopped early in both (DRT-9910, the count falling too slowly).
In route 5 most violations lie at the top of the channel between the lower
tiles, where the copy's lanes rise into the strip below the notch (1,126
in the 20 um bin at (380, 120) um, 565 at (380, 100) um), and 111 at the
notch corner. Two lie between ``core_clk`` and the notch (DRT-9950),
against 2,318 in the stepping-B trial of route 1.

Routed repair
-------------

A repair of route 5 that sized, buffered and routed again every path that
missed resized 1,771 cells and rerouted 2,123 nets, and the router's
violations rose to 22,122. The repair kept in ``flow/aim_slice/repair.tcl``
only swaps threshold voltages on the cells of the failing paths, which
keeps every place and wire::

    Before the repair, function mode:  worst slack max -155.1   tns max -4915.9
    [INFO FLW-0163] 115 ends miss setup; 1344 cells on their paths may change threshold voltage.
    After the repair, function mode:   worst slack max -61.7    tns max -3195.6
    [INFO FLW-0162] 82 cells changed threshold voltage.

Stepping-B ECO on the repaired route 5
---------------------------------------

``make eco-aim_slice_b`` moved the 1,158 result pins and their repeaters to
the notch's vertical edge and routed their 2,316 nets again with the other
53,724 held::

    [INFO FLW-0311] Worst result paths before the ECO: -164.7 ps to the outputs, -13.5 ps from the readys.
    [INFO FLW-0310] Worst result paths after the ECO: -8.2 ps to the outputs, 138.1 ps from the readys.

Routes 6 and 7, with the compactor's timing ECO
------------------------------------------------

The compactor's timing ECO (compactor ECO 1) changed its timing views but
not its abstract's pins or size. Synthesized against the new views, the
top has 34,323 cells instead of 34,240, and the floorplan of placement 47
(route 6) routed far worse: the copy's lanes crowded the mouth of the
channel between the lower tiles. Route 7 ends the copy's region 20 um
below the tiles' pin edge.

============================== ========== ==========
Figure                         Route 6    Route 7
============================== ========== ==========
Placement setup (ps)           -26.9      -8.9
Setup after the tree (ps)      +20.8      +18.2
Hold after the tree (ps)       +10.0      +10.0
Hold buffers                   1,135      793
Global route overflow (tracks) 77,359     53,102
Router violations              16,772     3,946
Setup before repair (ps)       -261.1     -36.3
Setup after repair (ps)        -36.8      -35.3
============================== ========== ==========

Route 7 is the layout in ``build/aim_slice`` (placement 48, its clock
tree, route and repair). Its repair found 30 ends that miss setup and
swapped one cell. The stepping-B ECO on it (stepping-B ECO 2) met the
result budgets::

    [INFO FLW-0311] Worst result paths before the ECO: -137.7 ps to the outputs, -14.2 ps from the readys.
    [INFO FLW-0306] 1158 port buffers move, 7 chain buffers are removed.
    [INFO FLW-0307] 16 cells added by repair, 2332 nets touched.
    [INFO FLW-0312] 53116 nets held while the touched nets are routed.
    [INFO FLW-0310] Worst result paths after the ECO: 34.3 ps to the outputs, 174.1 ps from the readys.

Sign-off checks on route 7
--------------------------

Sign-off ran with ``--only`` on route 7 and on stepping-B ECO 2
(``build/signoff/aim_slice_r7``, ``build/signoff/aim_slice_b_e2``). A run
of the clock, constraint and exception checks on route 5 did not finish:
their timing audit had not ended after 60 minutes at the top's patience of
3, so those four checks stopped with an error, and they were left out on
route 7. drc, lvs, gate simulation, the equivalence checks and the bench
were not run on the top, so there is no whole sign-off run of the top::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 344 pins over; worst rebuffer3405/A 0.7163 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.034225 ns, u_repeater_south.tile_build_valid[3]$_DFF_P_/QN to u_tile2/build_valid[3]; 11 of 20649 endpoints miss
          fail hold/func/FF: -0.001413 ns, scan_in[1] to u_scan_stage.partition_scan_in[1]$_DFF_P_/D; 1 of 20644 endpoints miss
    PASS  corners      11 of 11 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.3633 % (at most 2), 16.5 mV at u_compactor (165.696, 103.46)
          fail drop/VSS: 2.7573 % (at most 2), 19.3 mV at u_compactor (165.504, 103.452)
    OPEN  routing      4 of 41 items passed

On route 5, with the views of compactor route 13, the drop had passed.
Why the compactor's ECO views raise it to 2.4% has not been traced. In
stepping B the frozen check passes 20 of its 21 items, the twenty-first
being the pending row, which is removed. The flat timing script stops on
route 7 at first, because a full adder's unused sum output
(``_44062_/SN``) is on no net, and the script looked for a net behind every
unannotated driver. An output pin on no net is now passed over. Flat
timing of route 7 with both partitions' final netlists and SPEF
(``build/flat/final``)::

    FIGURE func slow setup_wns_ps -31.8 setup_tns_ps -842.8 hold_wns_ps 26.4 hold_tns_ps 0.0
    WORST setup -31.8 u_compactor/u_values.out_data_inverted[431]$_DFF_P_/QN -> out_val_tdata[431]
    FIGURE func fast setup_wns_ps 97.1 setup_tns_ps 0.0 hold_wns_ps -7.5 hold_tns_ps -12.9
    WORST hold -7.5 scan_in[1] -> u_scan_stage.partition_scan_in[1]$_DFF_P_/D
    FIGURE shift slow setup_wns_ps 716.5 setup_tns_ps 0.0 hold_wns_ps 26.4 hold_tns_ps 0.0
    FIGURE shift fast setup_wns_ps 866.1 setup_tns_ps 0.0 hold_wns_ps -7.5 hold_tns_ps -12.9

Flat, the stepping-A results miss by 31.8 ps where the partitions' views
had them meeting, and hold at the scan inputs misses by 7.5 ps. The
four-state reset check passes on route 7's netlist (``make
reset-x-routed-aim_slice`` with the repaired netlist, the compactor's
netlist of route 13).

Stepping B's run gives the same setup miss (-34.2 ps, 8 ends), -0.8 ps of
hold at ``scan_in[1]`` and 227 pins over the slew limit, and every result
path meets its stepping-B budget.
