Top level, trial global routes of both steppings
================================================

Each placement of the top in the placement record was routed globally in
trial, stepping A with its results on the south edge and stepping B with
them on the notch's vertical edge, on M2 to M7 with a layer adjustment of
0.25 and overflow allowed. Overflow is the router's last count of tracks
over capacity. Timing on the routed wires is the slow corner with the
global route's parasitics and ideal clocks, and rests on the partitions'
views, so it is an estimate.

.. image:: aim_slice_place.png

The placement of run 16 (stepping A). The grey fill is the top's own
logic: the ingest, dealer, command unit and register bank in the west
strip, and the repeater stage in the channel under the upper tiles. The
partitions show their memories.

What the congestion map showed
------------------------------

Run 3 (the first pass's floorplan) could not route stepping B at all: the
router found no access to 34 result pins on M6, from ``out_off_tdata[159]``
up. The grid's M5 and M6 straps ran into the core margin beside the notch
and ended on those pins. The margin is now kept free of straps.

In run 7 the map was read in bins of 20 um. Nearly all overflow lay in
three places: the channel above the compactor, the 12 um channel between
the compactor and the notch, and the strip below the notch. The nets in
the crowded gcells were, by weight, the dealt data from the repeater to
the tiles, the results (stepping A), the dealer's and the command unit's
buses into the repeater, and the configuration to the tiles.

* The compactor's 1,158 result pins take every M4 track of 69 um of its
  east edge. The stepping-B pins were in pairs on M4 and M6, so half the
  results had to change layer in the channel, across the dealt data going
  down to the lower tiles. From run 8 the compactor stands 12 um above the
  south edge, which lifts its lowest result pin 1 um above the notch
  corner, and every stepping-B pin lies on M4 level with its own pin on the
  compactor. Each result is then a straight 12 um wire.
* With the repeater stage at the notch corner, the dealer's bus (555 bits)
  and the command unit's build keys (521) ran east along the channel above
  the compactor, and the dealt data came back west to the upper tiles along
  the same stretch: about 1,630 wires across one cut, beside the pin rows
  of both upper tiles. Fenced in the channel between the upper tiles'
  middles (run 11), the stage splits that load, and overflow halved.
* Fencing the stage in the channel beside u_tile1 instead (run 9) put the
  dealt data for the lower tiles down that channel, and overflow rose.
* A fence along the whole channel above the compactor (run 12) halved the
  overflow again (stepping B 25,712 tracks, 136 gcell edges short), but the
  placer drew the stage west toward the dealer (half its flops west of
  x = 131 um), and the dealt data to u_tile3 missed by 634 ps at placement.
  A fence from u_tile0's middle to the notch (run 13) was worse than run 11
  on both counts (63,835 tracks, -432 ps). Run 11 is kept.

Figures
-------

============================== ========== ========== ========== ==========
Figure                         Run 7 (A)  Run 7 (B)  Run 11 (A) Run 11 (B)
============================== ========== ========== ========== ==========
Overflow (tracks)              308,415    238,651    155,602    57,012
Die area above capacity        13.5%      12.0%      8.5%       4.2%
Tightest gcell (% of capacity) 2,492      519        1,601      165
Wire length (um)               2,259,969  2,053,269  1,854,523  1,502,448
Worst setup slack (ps)         -820.9     -832.7     -745.6     -725.6
Total negative slack (ps)      -807,166   -852,798   -326,057   -218,293
============================== ========== ========== ========== ==========

In run 11 (B) the 57,012 tracks of overflow lie on 37,406 gcell edges, of
which 1,069 lack free tracks. The tightest gcell, at (100.3, 206.3) um,
asks for 165% of its capacity. The router's congestion table after its
last pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              930864        230722           24.79%             6 /  0 / 13706
    M3             1167788        391927           33.56%             0 /  4 / 301
    M4              868992        270873           31.17%             4 /  0 / 10466
    M5              747155        220693           29.54%             0 /  3 / 302
    M6             2172357        586305           26.99%             4 /  0 / 12762
    M7             2181163        593792           27.22%             0 /  4 / 18252
    Total          8068319       2294312           28.44%            14 / 11 / 55789

Nearly all of it is on M2, M4, M6 and M7, and hardly any on M3 and M5,
which cannot cross a partition.

What is left
------------

* Stepping B overflows where the dealer's and the command unit's buses
  enter the channel under u_tile0's pin row, and along the lower tiles' pin
  rows in the strip below the notch. Selecting between build keys and dealt
  keys before the channel, in the dealer's output stage, would take the 521
  build-key wires out of the channel.
* Stepping A keeps its hot spot at the notch corner (1,601%), where the
  results turn south from the compactor's east edge. At most about 720 of
  them can turn on M6 over the compactor, and the rest share the 12 um
  channel with the dealt data for the lower tiles. This follows from the
  result pins that stepping B needs, and the floorplan cannot remove it.
* Timing on the routed wires is 400 ps worse than at placement. The
  repair buffers of the long nets to u_tile3 lie on detours around the
  crowded channels, and the worst path (repeater to ``u_tile3/deal_key``,
  -725.6 ps in B) has 12 buffers with 20 to 35 fF each.

Run 15, with the probe tile's new abstract (102.6 x 113.7 um) and no other
change, routed much as run 11 did, and so did run 16, with the top
synthesized again from the present RTL:

============================== ========== ========== ========== ==========
Figure                         Run 15 (A) Run 15 (B) Run 16 (A) Run 16 (B)
============================== ========== ========== ========== ==========
Overflow (tracks)              160,579    61,047     160,398    67,417
Die area above capacity        8.9%       4.7%       9.1%       4.6%
Tightest gcell (% of capacity) 1,612      161        1,439      164
Wire length (um)               1,808,735  1,506,164  1,815,527  1,497,025
Worst setup slack (ps)         -660.0     -645.9     -733.1     -750.7
Total negative slack (ps)      -335,489   -240,375   -323,760   -229,549
============================== ========== ========== ========== ==========

The picture above is of run 16.

Not run: repair after the global route, the clock tree, detailed routing
and a trial of stepping B's own placement as an ECO on a routed stepping A.
