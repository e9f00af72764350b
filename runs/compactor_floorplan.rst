Compactor, staging memories facing the packer
=============================================

The first compactor floorplan (four columns of two memories along the
south, A and B facing one channel, C and D another, B and C back to back)
placed, but its trial global route did not converge::

    [INFO GRT-9038] Overflow: 81309 tracks on 50074 gcell edges, 34053 edges short of tracks.
    [WARNING GRT-9012] 25% of the die asks for more than detailed routing can fill, up to 500% near (134.5, 55.9) um.
    [ERROR GRT-0116] Global routing finished with congestion.

We stopped it at the 15th extra iteration. Two kinds of overflow showed in
the congestion report:

* Horizontal overflow over columns B and C, where nothing but M5 can pass.
  The nets there joined cells at x 63 to cells at x 141, both by the south
  edge (for example ``_027681_``, from an AO32 at (63.1, 2.7) to a buffer
  at (143.7, 1.9)). The back-to-back columns were a wall between the two
  halves of the pipes.
* The channel between C and D, which held the logic of pipes 4 to 7 and
  the pins of four memories, at up to 500%.

Placement 2 opened corridors between B and C, between the rows and along
the south edge, and lowered the density to 0.50. Overflow fell to 37,389
tracks, still in the corridors: the packer sat in the north-east, and the
read data of the west memories crossed the whole block to reach it.

Placement 3 turned every memory toward the middle, where the packer is:
four on the west edge facing east, two back to back in the middle of the
south edge, two on the lower east edge facing west. Its grid check failed,
because the west column filled the whole height, so no rows joined its M5
straps to the rest of the grid::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 4 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Placement 4 makes the die 236 x 197 um so that a few rows pass between
the second and third memories of the west column. Its trial route
overflowed by 533 tracks, 219 after repair.

Placement 5 gives the pipes the places that bound the route from their
survivor pins to their memory near 240 um. Pipe 3 had sat at the bottom of
the west column, 360 um from its pins at the north-east corner::

    surv_key[231] (in)                                    672.20
    load_slew13244/Y (BUFx3_ASAP7_75t_R)      fanout 4    963.45
    g_stage[3].u_stage.comb_data[39]$_DFF_P_/D           1003.08
    slack (VIOLATED)                                      -101.60

.. image:: compactor_place_5.png

========= ===================== ============ ========== ========== ====== ================
Placement Floorplan             Netlist      WNS (fn)   TNS (fn)   Hold   Overflow
========= ===================== ============ ========== ========== ====== ================
1         columns back to back  54,609       -199.1     -125,541   +22.5  81,309 (stopped)
2         corridors, 0.50       54,609       -87.5      -5,753     -9.1   37,389 (failed)
3         facing the middle     46,050       n/a        n/a        n/a    (grid check)
4         rows through west     46,050       -114.8     -21,056    +16.5  533 / 219
5         pipes by distance     50,276       -117.1     -7,970     +22.5  385 / 141
========= ===================== ============ ========== ========== ====== ================

Slack is functional at placement with ideal clocks, in ps. Overflow is in
tracks, before and after the route's repair. The netlist changed three
times, so the slack columns do not compare one floorplan with another.

The present netlist misses by 199 ps in synthesis already, and the worst
paths at placement are the same logic: the row-end pointers
(``g_rowend[3].u_rowend.consumed[0]`` to ``g_rowend[4].u_rowend.consumed[1]``,
-107 ps) and the offset packer (``u_offsets.use_next`` to
``u_offsets.consumed[15]``, -94 ps), and ``g_stage[3].u_stage.valid_q`` to
``u_values.head_done`` (-117 ps). After the stock tree every register to
output port path also misses, by up to 413 ps on ``credit_stage[26]``,
because the tree's 300 ps of latency is counted against the output delay,
as in the probe tile.

Not run: a tuned clock tree, detailed routing, IR drop.
