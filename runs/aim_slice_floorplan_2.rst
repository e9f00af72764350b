Top level, tiles facing across their channels
=============================================

Route 7 began detailed routing with 53,102 tracks of global-route
overflow and left 3,946 violations. Its congestion map puts almost all of
it in one place: the strip below the notch and the mouth of the channel
between the lower tiles, where the lower copy's key bus and lanes rise out
of the channel and run lengthwise to pins that all sit on the lower tiles'
north edges, packed into two 19 um groups of 256 keys each. The rest is at
the notch corner, where the results come down.

.. image:: aim_slice_congestion_7.png

Overflow of route 7's global route in 2 um cells (yellow to red at the
peak of 163 tracks), partitions in blue.

We judged each cause at placement and on the trial global route
(``make place-aim_slice trial-route-aim_slice``, four threads, layer
adjustment 0.25), with the partitions' views of probe_tile sign-off 4 and
compactor sign-off 2. The tile's pin changes were tried on a copy of its
abstract with only the pins moved, before the tile itself was laid out
again.

Trials
------

========= ================================================= ======== ======== =========
Placement Change                                            Setup    TNS      Overflow
========= ================================================= ======== ======== =========
47        route 7's floorplan (trial route of placement 47) -53.7    -58      69,440
48        lower tiles R0 facing a 12 um channel along the   +13.2    0        171,739
          south edge, their copy there
49        route 7's floorplan, tile pins spread evenly      -68.7    n/a      40,696
          over the south edge
50        tile pins on the east edge, each pair facing      +3.0     n/a      19,279
          across its channel, copies there
51        50, placement hook with the cell list, survivors  -104.4   -635     8,733
          at the end toward the compactor
52        51, every tile facing west, copies in front of    -89.2    -190     23,988
          the western tile
53        51, stepping-A result ports 40 um further west    -50.8    -4,976   16,291
54        51, dealer region 40 um lower                     -65.2    -77      12,709
55        51, soft keep-outs over the channels above and    -37.0    -301     4,931
          east of the compactor
56        55, BUFx12f result repeaters                      -27.3    -205     4,872
========= ================================================= ======== ======== =========

Setup and TNS are in ps at placement (function mode), overflow in tracks
after the trial route's last iteration.

* With the lower tiles facing a channel along the south edge (48), the
  dealer's bus to their copy has to cross under the compactor, and its
  buffers were legalized into the 5 um gap there.
* Spreading the pins over the whole south edge (49) helps the pin groups
  but leaves the lengthwise run in the strip.
* With the pins on one vertical edge and the two tiles of a pair facing
  each other (50), a key bit's two pins stand at the same height on either
  side of the channel, and the copy's register between them drives two
  wires of a few microns. The strip below the notch carries almost
  nothing.
* Placement 50 showed 3,332 HB1xp67 hold buffers strung along the long
  wires, with slews up to 0.73 ns on the trial route. The setup repair in
  the placement hook ran in a session that had no cell list, so it used
  cells that the flow forbids. With the list (51) and the survivors of
  each tile at the end nearer the compactor, the overflow halved again.
* The remaining crowding was the mouth of the upper copy's channel and the
  channel east of the compactor. The nets there were the dealer's bus,
  buffered in the channel above the compactor because each buffer over a
  partition is legalized into the nearest row. Keep-outs over both
  channels until the clock tree (55) removed the first hot spot.
* The worst place left is the channel east of the compactor between 120
  and 200 um, where the 1,158 results leave their repeaters. Stronger
  repeaters (56) changed it little.

Routes
------

Routes 8 and 9 took placements 51 and 56 through the whole flow (tree,
global route with its repair iterations, detailed route) with the copied
abstract. Routes 10 to 12 use the tile itself, laid out again with its
pins on the east edge (probe_tile route 8, sign-off 5), the rebuilt
compactor (compactor route 15 with ECO 2) and the top's new grid over the
partitions ("Top level, IR drop over the partitions"), on eight threads.

======== ==================================== ========== ========== ====== ========
Route    Change                               Overflow   Violations Setup  Hold
======== ==================================== ========== ========== ====== ========
7        route 7's floorplan                  53,102     3,946      -34.2  -1.4
8        placement 51, copied abstract        14,119     3          n/a    n/a
9        placement 56, copied abstract        6,694      3          n/a    n/a
10       placement 56 with the tile's layout  6,314      3          -68.0  +4.7
11       10, notch keep-out two tracks off    8,636      2          n/a    n/a
12       11, without the polygon's own        6,472      0          -46.2  +3.7
         routing blockage at the notch
======== ==================================== ========== ========== ====== ========

Overflow is that of the flow's global route after its last iteration, in
tracks. Setup and hold are in ps with extracted wires after the routed
repair, at the slow and fast corners: for route 7 and route 10 from
sign-off (route 10 with ``--only slack,electrical``), for route 12 from the
repair's own report. Detailed routing of routes 10 to 12 took under three
minutes.

The last violations of routes 8 to 11 were all at ``core_clk``'s M7 pin on
the notch's lower edge (299.93 to 300.04 um, 130.70 um), with "an
obstruction takes the tracks"::

    Violations left: 1 Lef58SpacingEndOfLine on M7, 1 Short on M7.
      2 at ( 299.93 130.70 ) - ( 300.04 130.70 ): an obstruction takes the tracks

Moving the notch's routing blockages two tracks off the die's edges (11)
did not cure it, because the polygon die brings a blockage of every layer
of its own, flush with the notch's edges. With that one taken off the
routing layers (12), the router ends with none.

.. image:: aim_slice_congestion_12.png

Overflow of route 12's global route, on the scale of the map above. What
is left is the channel east of the compactor between 120 and 200 um, where
the results leave their repeaters and the lower tiles' survivors come in.

Sign-off ``--only slack,electrical`` on route 10 gave::

    fail setup/func/SS: -0.067975 ns (at least 0), u_command.build_key[511]$_SDFF_PP0_/QN
         to u_repeater_south.deal_key[511]$_DFF_P_/D; 8 of 20649 endpoints miss
    fail output_setup/func/SS: -0.008278 ns, u_compactor/out_val_tdata[506] to out_val_tdata[506]
    fail slew/func/SS: 103 pins over; worst load_slew19887/A 0.4603 ns (at most 0.32)

The setup misses are the dealer's bus to the lower copy, which crosses the
compactor and u_tile2 with no place for a buffer between, and the slew
misses are on its buffers. The routed repair changes threshold voltages
only, and gained nothing on route 12 (-46.2 ps before and after). Now that
the route is clean, the repair may size, buffer and reroute, which is the
next step, with the lower feed placed on its own path.

What was not checked: routes 8 and 9 use the tile's old layout behind the
moved pins, and their timing, GDS and sign-off were not run.
