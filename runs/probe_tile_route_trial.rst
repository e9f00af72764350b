Probe tile, density, chain ends and trial global route
======================================================

After the first placement we ran the stock clock tree and a global route on
the tile to see its congestion and the paths that the tree changes. Each
placement below is followed by such a trial route. The tree and the route
were not tuned, so only their overflow and the kind of path that fails are
taken from them.

.. image:: probe_tile_place_6.png

Congestion at the pins
----------------------

The trial route after placement 2 overflowed by 264 tracks (202 on M4, 62
on M2), all within 20 um of the south edge between x 20 and 70, where the
deal_key pins are::

    [INFO GRT-9010] 247 gcell edges exceed the adjusted capacity by 264 tracks; all have free tracks.
    M4              254313        117643           46.26%             2 /  0 / 202

At a placement density of 0.60 the port buffers and input registers of the
512 key bits crowded the edge while the north of the tile stayed half
empty. At 0.50 the overflow fell to 42 tracks, and to 12 to 24 after the
route's own repair.

Scan chain ends
---------------

The worst path of every trial route ran from a flop to ``scan_out``::

    [INFO LPN-0116] The worst path runs from deal_key_q\[467\]$_DFF_P_/CLK to scan_out[0], with slack -141.487.

The last flop of a chain drives the scan output in function too, and the
stitching had ended chain 0 at the far end of its band. Three changes
followed:

* Placement 3 stitched after the final global placement, when the pins are
  placed, and ended each chain at the flop nearest its ``scan_out``. A loop
  variable reused in that change stopped the stitching after chain 0, and
  the placement check caught it (6,528 unconstrained SE and SI pins).
* Placement 4 fixed the loop, but stitching after the last global
  placement left the placer blind to the chains and to the scan_en loads:
  with the flow's constraints (scan_en free at 1 GHz) the worst slack fell
  from -20.7 to -97.4 ps and the total to -140 ns. Placement 5 stitches
  before the final global placement instead, once the pins are placed.
* The flop nearest the pin was an input register of deal_key, whose
  output fans out to both pipes. Placement 6 prefers a flop that drives
  two pins or fewer.

The remaining misses after the tree are of another kind. Every path from a
register to an output port now fails by 110 to 160 ps, because the tree's
270 ps of latency is counted against the 670 ps output delay. The port
budgets are meant to follow the tree (the constraints measure them from the
mean clock arrival once the tree is built), which the flow does not yet do
after its tree. This is left for the clock tree stage.

Figures
-------

========= ====================== ========== ========== ====== ========== ======================
Placement Change                 WNS (fn)   TNS (fn)   Hold   Overflow   Worst after the tree
========= ====================== ========== ========== ====== ========== ======================
2         first                  +35.1      0          +18.0  264        -141 to scan_out[0]
4         density 0.50, stitch   +48.6      0          -9.7   42 / 24    -119 to scan_out[1]
          after placement
5         stitch before final    +17.2      0          +16.2  82 / 22    -163 to scan_out[0]
          placement
6         lightly loaded chain   -0.9       -0.9       +18.4  59 / 12    -150 to scan_out[0]
          end, new netlist
========= ====================== ========== ========== ====== ========== ======================

Slack is functional (scan_en low) at placement with ideal clocks, in ps.
Overflow is in tracks, before and after the route's repair. Placement 6
used a new netlist (18,205 cells, 4,351 flops), which reads 52% on the
floorplan. The differences of 20 to 50 ps in functional slack between
placements 2, 4, 5 and 6 are within what a new global placement moves.

Not run: a tuned clock tree, detailed routing, IR drop.
