Compactor utilization and the west strip, three attempts each
=============================================================

Two floorplan targets stay missed on the signed-off layouts: the
compactor's utilization (46%, which the floorplan check allows within 5
points) and the top's channels (12 um), which the west strip exceeds.
This record gives, for each, the cause read from the layout and three
attempts with their figures. Apart from the signed-off floorplan, which is
one of the west strip's attempts, none was taken into the signed-off
layouts, for the reasons given at the end of each part. The new trials
(compactor place 18 to 20, aim_slice place 57 and the trial route of
route 16's placement) started from the netlists and partition views of
the signed-off layouts (compactor route 17 and ECO 5, probe_tile sign-off
6, aim_slice route 16), with the scripts of commit f44fccd in a build
folder of their own, and changed only what their rows name; place 19's
constraint reached the compactor's synthesis too.
Figures at placement rest on ideal clocks and placement parasitics, and
those of the compactor on its memories' typical-only view: they are
estimates.

Compactor utilization
---------------------

Cause
~~~~~

The floorplan check counts standard cells, taps and memories on the
placed DEF over the core of ``CORE_AREA`` (233.84 x 194.84 um, 45,561
um2). The compactor's outline (236 x 197 um) is the locked goal of 46,500
um2 on ``die_area_um2``, sized for 46% from the netlist of the RTL freeze,
which read 46.5% at placement (compactor place 13). The row credits then
added about 1,950 um2 of cells (compactor place 14, 50.8%), and the layout
of compactor route 17 reads 51.06% (printed 51.1%), 0.06 points over the
check's limit.

The stages of that layout, read from the flow's databases (cells, taps and
memories, without fill and decap):

=============================== ========== ========== ====================================
Stage                           Area (um2) Share (%)  What it added
=============================== ========== ========== ====================================
Synthesized netlist             21,364.7   46.89      12,448.8 of it the eight memories
Floorplan                       22,371.8   49.10      +1,007.1: the scan swap to SDFH
                                                      (about 1,000) and the setup
                                                      repair
Taps                            22,482.9   49.35      +111.2
Global placement                23,171.1   50.86      +688.2: 1,846 port buffers (161.5)
                                                      and the timing-driven repair (544.9),
                                                      less the netlist's buffers removed
Placement repair and legalizing 23,264.4   51.06      +93.3
=============================== ========== ========== ====================================

At 46% these cells need a core of 50,574 um2, so a die of about 51,600
um2 with the same margins, 11% over the locked goal. No change of the flow
can close five points: the scan swap alone takes 2.2 of them, and the
memories 27.3.

Attempts
~~~~~~~~

Each trial ran ``make place-compactor`` with the flow's own thread count
(three) from the signed-off netlist, and ``checks/floorplan.tcl`` on the
placed DEF. Slack is at placement, in ps.

==================== ============================================== ========== ======== ======== ========
Run                  Change                                         Area (um2) Check    Function Flow
                                                                                         setup    mode
==================== ============================================== ========== ======== ======== ========
compactor route 17   the signed-off layout's placement              23,264.4   51.06%   +47.7    -134.3
compactor place 18   ``REMOVE_ABC_BUFFERS = 1``: the floorplan's     23,173.1   50.86%   +32.6    -137.1
                     setup repair is left out
compactor place 19   ``scan_en`` bounded by the shift period in the 23,188.1   50.89%   +8.5     +8.5
                     flow's mode, as at the top
compactor place 20   ``DONT_BUFFER_PORTS = 1``: no port buffers     23,248.0   51.03%   +2.7     -126.5
==================== ============================================== ========== ======== ======== ========

* Place 18. The floorplan's setup repair runs with no wires and ideal
  clocks. Its sizing step resized 18,482 cells (8,439 up) and left the
  worst slack where it was (-404.9 ps, on the ``SE`` pin of a clock gate,
  which ``scan_en`` drives); its buffering step then made the whole gain.
  Left out, the floorplan adds the scan swap and removes the netlist's
  147 buffers, and placement ends 91 um2 smaller, with 15 ps less in hand on the functional paths.
* Place 19. The flow times ``scan_en`` at 1 GHz with its 670 ps budget.
  On the signed-off placement the flow mode missed by up to 134.3 ps
  (TNS -412 ns), the worst path from ``scan_en`` through ten inverters
  and buffers of the repairs to the ``SE`` pin of
  ``g_stage[7].u_stage.copy_data[11]``, while the function mode met.
  Bounded, the flow mode's misses vanish, so all of them came from
  ``scan_en``. Sign-off holds
  ``scan_en`` constant in both modes. Bounded by the shift period
  (``set_max_delay 10000 -from [get_ports scan_en]`` in the flow's mode,
  as the top's constraints do), the flow mode meets at placement. The
  constraint reaches synthesis too, whose netlist grew by 277 cells and
  16 um2 (worst slack -235.7 ps against -163.7). Placement ends 76 um2
  smaller, with 39 ps less in hand on the functional paths. Both changes
  together (place 18 and 19 in one run) gave 23,177.8 um2 (50.87%) and
  -2.2 ps.
* Place 20. The port buffers (1,846 BUFx3, 161.5 um2) are left out. The
  placement's repairs buffer the same nets again (4,567 buffers against
  4,664), and the area falls by 16 um2 only.

Result
~~~~~~

The best figure is 50.86% (place 18). Places 18 and 19 would each bring
the check 0.1 point inside its 5-point limit, and every attempt stays
about 5 points from the target of 46%. The changes move the placed area
by 16 to 91 um2, as much as other flow changes of equal function did
before (place 14 read 50.8%, route 17 51.06% after the result outputs'
transition limit), so 0.1 point is within the flow's own spread. None
was taken: taking one means the compactor's layout and sign-off again and
then the whole runs of both top-level steppings (about 7 h of sign-off),
for 0.2 points that leave the target missed. Reaching 46% needs the
compactor's outline at about 51,600 um2, over its locked goal, and with it
a new floorplan of the top. The row ``floorplan-compactor`` in
``signoff/pending`` lists the miss with these figures.

West strip
----------

Cause
~~~~~

The top's own logic (ingest, dealer, command unit and register bank) is
2.6 times its estimate in cells (synthesis note, "Cell counts"). On route 16's
placement 5,527 um2 of cells stand in the dealer's region (45.84 x 198.42
um over the middle 60% of the compactor's and the upper tiles' heights),
60.8% of it. A 12 um strip over the whole west edge has rows for about
2,000 um2 at that density, a third of the logic.

Attempts
~~~~~~~~

==================== ============================================ ========= ========== ========== ==========
Run                  Floorplan                                    Strip     Setup at   Setup at   Overflow
                                                                  (um)      placement  trial      (tracks)
                                                                                       route
==================== ============================================ ========= ========== ========== ==========
aim_slice place 3    the first floorplan: a 12 um strip, the      12        -1,184.5   n/a        n/a
                     top's logic free in every channel
aim_slice route 16   48 um strip, the dealer's region over the    48, 66.8  -41.0      -274.4     7,959
                     middle 60% of the height (signed off)
aim_slice place 57   32 um strip, the dealer's region over the    32, 50.8  +5.9       -137.9     13,910
                     whole height
==================== ============================================ ========= ========== ========== ==========

Setup is in ps, function mode, stepping A. Route 16's row is its
placement taken through the same trial route as place 57 (``make
trial-route-aim_slice``, four threads), so the two compare; its global
route in the flow, with the repairs of that stage, ended at 9,887 tracks
and then routed clean. Place 3 is recorded in "Top level, placement with
logic regions".

* Place 3. The placer spread the dealer's 3,232 flops over the whole L
  (10% to 90% of them between x = 8 and 255 um), and its paths lost about
  1 ns to wire.
* Route 16. The fence holds the ingest, dealer, command unit and
  register bank to 45.84 x 198.42 um beside the mouth of the channel above
  the compactor. Signed off with every check but the throughput goal
  passing.
* Place 57. ``STRIP = 32.0`` and ``DEALER_REACH = 1.0`` in
  ``flow/aim_slice/outline.py``; the die is 502.2 x 332.74 um and the
  region 29.84 x 322.70 um. Timing is better at placement and on the
  trial route: the die is 16 um narrower, and the worst path in both runs
  is the dealt key bus to the lower copy, whose cells may now stand
  lower. The overflow is 75% higher. Both maps share the results' channel
  east of the compactor. Place 57 adds the north edge above the upper
  tiles, around the mouth of the upper copy's channel: in a 65 x 16 um
  box there, the trial route carries the upper copy's outputs in both runs
  (1,173 and 1,208 nets), and in place 57 twice the nets from the command
  unit (169 against 84) and from logic that no unit names (301 against
  144), since the region now reaches that edge.

.. image:: aim_slice_congestion_16.png

Overflow of route 16's placement on the trial route, in 2 um cells
(yellow to red at the peak of 108 tracks), partitions in blue.

.. image:: aim_slice_congestion_57.png

Overflow of place 57 on the trial route (peak 145 tracks).

Result
~~~~~~

The best figure is the signed-off 48 um beside the compactor and 66.8 um
beside u_tile0. Place 57 narrows the strip to 32 and 50.8 um but would
start detailed routing with 13,910 tracks of overflow, against the 9,887
from which route 16 routed clean, and still misses 12 um. The row
``channels-aim_slice`` in ``signoff/pending`` lists the miss.

Not run
-------

* No attempt went beyond placement (compactor) or the trial route (top):
  no clock tree, detailed routing or sign-off.
* Place 57 was run for stepping A only.
