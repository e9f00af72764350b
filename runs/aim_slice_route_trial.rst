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

The placement of run 19 (stepping A). The grey fill is the top's own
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

The picture above is of run 19.

Runs 17 to 19, the registered status and the single key bus
-----------------------------------------------------------

The RTL then took the changes that the runs above asked for. The tiles'
``stat_busy`` and ``stat_fail`` and the compactor's ``stat_survivors`` are
registered where they arrive, the seeds and epoch pass the repeater stage,
and the choice between build keys and dealt keys moved into the command
unit beside the dealer. The constraints give the reset inputs a zero input
delay, so the placement check now passes and every figure below is read
from the normal placed database (``3_place.odb``). The top was synthesized
again (31,473 cells, 7,818 flops) and placed on the present abstracts of
both partitions. Synthesis reports -384 ps before repair, on
``u_dealer.new_first`` to ``u_dealer.new_nonempty``, where the run before
reported -137 ps on ``u_dealer.u_rows.boundary``.

Run 17 is that netlist on the layout of run 16. Overflow did not fall,
because the key multiplexer landed in the repeater's region. Every cell
that feeds only repeater registers went with the repeater, so the 512
multiplexers stood in the channel and both 512-bit sources still ran
into it::

    u_repeater.deal_key[0]$_DFF_P_ <- _44233_ OAI22x1_ASAP7_75t_R 131.7 203.3 repeater
    OAI22x1_ASAP7_75t_R repeater 475
    OAI22x1_ASAP7_75t_L repeater 37

In run 18 the repeater's region keeps only buffers and inverters in front
of its registers, and every gate goes with the dealer. The region fell
from 1,450 cells to 828. Overflow fell by a third in A and by more than
half in B, where only 112 gcell edges are left short of tracks.

Run 18 then put the new status registers in the dealer's region with the
rest of the command unit, so the whole wire from u_tile3 fell before them
(-326.2 ps on ``u_tile3/stat_fail`` in B, with 22 buffers along the south
edge and up the west strip). In run 19 a register that samples a
partition's output directly is in no region, 12 of them, and the placer
moves each along its wire. The status paths from u_tile3 met in B and
improved to -165.6 ps in A.

============================== ========== ========== ========== ========== ========== ==========
Figure                         Run 17 (A) Run 17 (B) Run 18 (A) Run 18 (B) Run 19 (A) Run 19 (B)
============================== ========== ========== ========== ========== ========== ==========
Placement, worst (ps)          -331.2     -439.3     -393.0     -326.2     -418.6     -168.1
Placement, TNS (ps)            -87,219    -37,772    -56,816    -34,810    -56,119    -39,123
Buffers added by repair        3,796      3,336      3,889      3,058      3,872      2,037
Dealer to dealer (ps)          -137.4     -142.4     -116.6     -102.9     -109.6     -92.3
Overflow (tracks)              164,850    63,718     113,799    27,495     114,479    28,350
Gcell edges short of tracks    25,614     2,439      17,879     112        18,382     381
Die area above capacity        9.2%       5.1%       7.3%       3.5%       7.3%       2.5%
Tightest gcell (% of capacity) 1,638      228        1,436      150        1,398      152
Wire length (um)               1,852,795  1,488,973  1,687,441  1,371,433  1,683,764  1,296,007
Worst setup slack, routed (ps) -733.9     -679.2     -729.4     -592.0     -816.3     -516.0
Total negative slack (ps)      -436,185   -237,218   -369,057   -224,091   -325,189   -150,808
============================== ========== ========== ========== ========== ========== ==========

Placement slack is that of function (``scan_en`` low). Against run 16 the
overflow of B fell from 67,417 to 28,350 tracks and the total slack on
the routed wires from -229,549 to -150,808 ps. Stepping A keeps its hot
spot at the notch corner (1,398%), which the result pins cause, as above.
In run 19 (B) the tightest gcell is at (100.3, 199.5) um, where the
dealer's bus enters the channel under u_tile0::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              889415        207640           23.35%             5 /  0 / 6848
    M4              832106        247905           29.79%             4 /  0 / 5495
    M6             2050511        488847           23.84%             4 /  0 / 6065
    M7             2059133        483811           23.50%             0 /  4 / 8103
    Total          7667975       1972660           25.73%            13 / 11 / 27277

The worst paths of run 19 at placement:

============================================= ========== ==========
Paths                                         A (ps)     B (ps)
============================================= ========== ==========
Repeater to ``u_tile3/deal_first``, deal_key  -418.6     -58.1
Repeater to ``u_tile2/deal_key``              -335.6
``u_tile3/scan_out`` to ``scan_out``          -257.3     -124.6
``u_tile3/stat_busy`` to the status register  -165.6     met
Status register to ``u_command.loaded``                  -168.1
Dealer to dealer                              -109.6     -92.3
``scan_in`` to u_tile3                        -115.2     -63.2
============================================= ========== ==========

All modes, with ``scan_en`` free as the layout flow reads the constraints,
B also misses by 534.4 ps from the ``scan_en`` port to ``u_tile3/scan_en``
at the core clock's period.

* The repeater's paths to the lower tiles run 300 to 380 um in one cycle
  against the tile's own clock insertion (214.4 ps), and their repair
  buffers zig-zag between the channel and the strip below the notch. On
  the routed wires the worst (``u_repeater.deal_key[285]`` to u_tile3,
  -816.3 ps in A) has 20 buffers, and the repeater's register (x1) drives
  21 fF. A second register stage for the lower tiles, at the notch corner,
  needs an RTL change.
* In B the placer set ``u_command.fail_seen[3]`` beside u_tile3 instead
  of midway, so the wire that came before it now comes after it, into the
  AND5 that feeds ``u_command.loaded`` (9 buffers, 937 ps).
* The dealer's own paths are RTL, as in run 11.
* The scan ports to and from u_tile3 and ``scan_en`` are timed at 1 GHz in
  the layout flow's reading of the constraints.

The equivalence check proved the synthesized netlist equal to the RTL,
and the placed netlist of run 19 (A) equal to the synthesized one, with
``scan_en`` held low and the five partitions compared at their pins.

Not run: the equivalence of the stepping-B placement, repair after the
global route, the clock tree, detailed routing, hold at the fast corner,
the early sign-off run and a trial of stepping B's own placement as an ECO
on a routed stepping A. Every figure rests on the partitions' abstracts and
is an estimate.
