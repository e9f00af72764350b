Top level, first placement and trial global route
==================================================

The first synthesized top level (32,951 cells, 6,866 flops, partitions as
black boxes) was placed through detailed placement twice: with the
stepping-A result pins on the south edge (aim_slice) and with the
stepping-B pins on the notch's vertical edge (aim_slice_b). Both used the
partitions' own abstracts and slow-corner timing views written from their
placed layouts (probe tile 109 x 121 um, compactor 258 x 180 um), the L of
518 x 325 um that the floorplan rules give for those sizes, the slow corner
(SS, 0.63 V, 100 C) with the constraints' derates and uncertainty, ideal
clocks and placement parasitics. A trial global route then ran on each
placed database. Figures that rest on the partitions' views are estimates:
their clocks are ideal and their memories have a typical view only.

.. image:: aim_slice_place_2.png

The stepping-A placement. The partitions are the empty boxes, and the
top's cells fill the west strip, every channel and the 40 um gap beside
u_tile1.

What stopped the flow
---------------------

Both runs stopped at the placement check after detailed placement, so the
placed databases were kept as ``3_5_place_dp-failed.odb`` and everything
below was read from them::

    Warning: There are 3 unconstrained endpoints.
      u_core_reset_reg_sync.u_sync.first_stage$_DFF_P_/D
      u_core_reset_sync.u_sync.first_stage$_DFF_P_/D
      u_reg_reset_sync.u_sync.first_stage$_DFF_P_/D
    Placement check: constraints leave endpoints or registers untimed
    [ERROR FLW-0401] 1 placement checks failed.

The reset inputs reach the synchronizers' first stages with no delay
bound, so the top's constraints need the one-period bound that the limits
give for reset inputs. Supplies, partition orientations and legality
passed, and check_power_grid found every shape of VDD and VSS connected.

Timing
------

================================= ============= =============
Figure                            aim_slice     aim_slice_b
================================= ============= =============
Worst setup slack (ps)            -1,664.5      -2,625.4
Total negative slack (ps)         -4,702,057    -7,825,812
Worst hold slack, ideal (ps)      +10.3         +10.5
Worst result output (ps)          -158.1        -106.5
Buffers added by repair           7,624         10,116
Top-level cell area (um2)         7,021         7,151
================================= ============= =============

Every one of the worst paths starts and ends in the ingest and the dealer::

    Startpoint: u_ingest.u_val_slice.main_data[517]   Endpoint: u_dealer.new_key[0][53]     -1664.51
    Startpoint: u_dealer.previous_copy[4][4]         Endpoint: u_ingest.u_off_slice.main_data[148]  -1403.63

The first has 60 stages of logic and slew buffers. Synthesis had already
missed the same endpoints by 734 ps with no wires, so about half of the
miss is the dealer's depth and half the spread of its cells. The top's
logic is 2.5 times the 13,000 cells that the floorplan was sized for, and
its 7,000 um2 of cells fill the 12 um channels all round the L, so the
dealer's cells lie far apart.

The result outputs miss by 158 ps (A) and 106 ps (B), both against the
stepping-A budget of 450 ps. The compactor's output pin gives 320 ps from
the clock into 37 fF of top-level wire, because the pin is driven by the
register itself. The stepping-B budget of 550 ps was not applied.

Trial global route
------------------

=============================== ============= =============
Figure                          aim_slice     aim_slice_b
=============================== ============= =============
Overflow (tracks)               180,440       255,437
Die area above capacity         14%           17%
Tightest gcell (% of capacity)  569           1,433
Wire length (um)                2,163,719     2,421,493
=============================== ============= =============

Both overflow along the channel above the compactor, the channel beside it
and the strip below the notch, where the deal bus (about 560 wires to each
tile), the survivors and the results share 12 um of width. The stepping-B
pins add a hot spot at the notch corner, where the 1,158 result wires turn
north. The tightest gcell in both lies across the notch's edge, where the
routing obstruction leaves it almost no capacity.

Causes and next steps
---------------------

* The compactor is 258 um wide. The floorplan rules meet the 12 um channel
  target only for a width of 212 to 230 um, and the floorplan check fails
  on the 40 um gap between u_tile1 and the notch. The compactor needs
  reshaping (about 230 x 202 um at its present area).
* The dealer must be pipelined further. No placement can recover a path
  that misses by 734 ps before any wire.
* The compactor's result pins need a strong driver inside the partition,
  so that the top sees a clock-to-output near that of its other ports.
* The top's constraints need a bound on the reset inputs.

Second run, with the dealer's first pipelining
----------------------------------------------

The dealer was then split into more stages in the RTL (synthesis: 32,471
cells, 7,557 flops, worst slack -423 ps from -734 ps), and both layouts ran
again with no other change. The picture above is from this run.

================================= ============= =============
Figure                            aim_slice     aim_slice_b
================================= ============= =============
Worst setup slack (ps)            -1,415.2      -1,635.6
Total negative slack (ps)         -4,619,776    -4,345,953
Worst hold slack, ideal (ps)      +1.0          +1.0
Buffers added by repair           7,096         6,584
Trial route overflow (tracks)     130,976       154,432
Die area above capacity           10.8%         10.6%
Tightest gcell (% of capacity)    328           770
================================= ============= =============

The worst paths still run from the ingest's offset register into the
dealer (``u_ingest.u_off_slice.main_data[37]`` to ``u_dealer.entry[2][110]``),
and the miss at placement is still about 1 ns more than at synthesis, which
is the spread of the dealer over the channels. Overflow fell by a quarter
with the smaller logic, and the stepping-B pins still add about 18% to it.
The floorplan check on this placement fails only on the 40 um gap beside
u_tile1; the 24 chains (three of 2,492 flops on core_clk, one of 81 on
reg_clk) and the partitions' own checks pass.

Not yet run: the clock tree, detailed routing, the IR-drop analysis and the
early sign-off run on the top.
