Blairmore-AIM floorplan
=======================

The slice is an L. The memory controller of the slice fills a notch in the
northeast corner of the bounding box. The four probe tiles and the
compactor are hardened partitions placed at the top level. The top's own
logic (ingest, dealer, command unit and register bank) lives in a strip
along the west edge, and its repeater stage in the channel above the
compactor.

With the partitions' present sizes (probe tile 102.6 x 113.7 um,
compactor 236 x 197 um) the bounding box is 518.2 x 332.74 um and the notch
is 222.2 x 202.04 um, from the notch corner at (296, 130.7) um to the box's
corner, or 26% of the box. These figures follow from the rules below and change with the
partitions' sizes.

Top level
---------

Outline
~~~~~~~

We give the outline to the layout as a polygon die (``DIE_AREA`` with six
points) and an equal polygon core 1.08 um (four rows) inside it. The
database and DEF keep the polygon, rows are made only inside it, and the
power grid stops at its edges. The global router works on the bounding box,
though, and routed through the notch in a first trial, so the notch is also
covered by a routing obstruction on every layer and a placement blockage.

Derivation of the sizes
~~~~~~~~~~~~~~~~~~~~~~~

The partitions' sizes come from their own floorplans, which hold the
utilization targets (probe tile 54%, compactor 46%). The layout reads them
from the partitions' abstracts and works out the outline, the partition
places and the logic regions from these rules:

* Every gap between two partitions, and between u_tile1 and the notch, is
  a 12 um channel. The tiles stand 5 um from the die edges they face.
* The compactor sits in the southwest corner. The lower tiles sit east of
  it across a channel, 12 um apart, and the notch's vertical edge lines up
  with u_tile2's west edge.
* The strip below the notch is a full channel (12 um), because the dealt
  data of both lower tiles and their survivors reach their pins there.
* The compactor is raised until its lowest result pin stands at least 1 um
  above the notch corner, and stands 5 to 12 um above the south edge, on
  whole M4 tracks. Every stepping-B result then leaves the compactor level
  with its own pin on the notch's vertical edge.
* The upper tiles sit above the compactor across a channel, u_tile1 one
  channel short of the notch and u_tile0 one channel west of u_tile1.
* The west strip is 48 um wide beside the compactor and widens by what the
  upper tiles leave (66.8 um beside u_tile0).

With the present sizes this gives:

* width: 48 + 236 + 12 + 102.6 + 12 + 102.6 + 5 = 518.2 um
* notch corner: x = 48 + 236 + 12 = 296 um, y = 5 + 113.7 + 12 = 130.7 um
* compactor: lowest result pin 127.01 um above its origin, so
  y = 130.7 + 1 - 127.01 = 4.69, raised to 5 um and to whole M4 tracks,
  5.04 um
* height: 5.04 + 197 + 12 + 113.7 + 5 = 332.74 um

The L covers 127,533 um2. The partitions take 93,154 um2, which leaves
34,378 um2 for the top's logic, halos and wires.

The west strip is sized from the top's own logic. Its first placement
(runs, "Top level, placement with logic regions") gave 6,583 um2 of cells
after repair: ingest 1,424, dealer 3,242, command unit 331, register bank
and port 281, repeater stage 331, and 971 of port buffers and taps. The
ingest, dealer, command unit and register bank come to 4,761 um2 before
repair. Their region spans the middle 60% of the compactor's and the upper
tiles' heights (198.4 um), and at the placement density of 60% it needs
4,761 / 0.60 / 198.4 = 40.0 um of rows. Repair adds about a tenth, and the
core margin and the partitions' halo take 2.16 um, so the strip is 48 um.

Partition placement
~~~~~~~~~~~~~~~~~~~

=========== ====================== ========= ============= ============
Instance    Lower-left corner (um) Size (um) Orientation   Pins face
=========== ====================== ========= ============= ============
u_compactor (48, 5.04)             236 x 197 R0            north, east
u_tile0     (66.8, 214.04)         102.6 x   R0            south
                                   113.7
u_tile1     (181.4, 214.04)        102.6 x   MY            west
                                   113.7
u_tile2     (296, 5)               102.6 x   MX            east
                                   113.7
u_tile3     (410.6, 5)             102.6 x   R180          west
                                   113.7
=========== ====================== ========= ============= ============

All four tiles share one abstract, whose signal pins are on its east edge,
the survivors at its south end. The tiles of each pair face each other
across the 12 um channel between them, where their repeater copy stands, so
a key bit's pins stand at the same height on both sides of the channel and
the copy's register for it drives two short wires. The placement script
finds the partitions by their block masters and gives each the allowed
orientation (R0, MX, MY or R180) that turns its pins toward its pair and its
survivors toward the compactor: the upper tiles' survivors face down to the
compactor's north edge, and the lower tiles' face up, level with the
compactor's east survivor pins. The placer moves each partition by up to
0.03 um onto the track grid.

Logic regions
~~~~~~~~~~~~~

The top's logic is fenced into three regions during placement. The placer had spread the
dealer over every channel of the L, and its own paths lost about 1 ns to
wire.

============== =================================== =============================
Region         Box (um)                            Holds
============== =================================== =============================
dealer         (1.08, 83.84) to (46.92, 282.26)    ingest, dealer, command unit,
                                                   register bank
repeater       (170.48, 214.04) to (180.32,        the upper tiles' repeater copy
               327.74)
repeater_south (399.68, 5.0) to (409.52, 118.7)    the lower tiles' repeater copy
============== =================================== =============================

Each repeater copy stands in the channel between the tiles that it serves.
Until this arrangement the tiles' pins were on their south edges, the upper
copy stood in the channel above the compactor and the lower copy between the
lower tiles, whose pins faced the strip below the notch. The lower tiles'
dealt data then ran lengthwise in that 12 um strip to pins packed into 19 um
groups, and detailed routing of route 7 left 3,946 violations there and at
the notch corner. The trials that decided the present arrangement are in the
runs ("Top level, tiles facing across their channels").

A register belongs to the unit in its name, and every other cell to the
registers that it feeds. A cell that feeds both the repeater stage and
other logic goes with the other logic, so that no dealer path crosses the
channel twice in one cycle. In front of the repeater's registers only
buffers and inverters stay in its region, and every gate goes with the
dealer. The choice between build keys and dealt keys is then made beside
the dealer, so each of the dealer's two key buses enters its copy's channel
without a second bus for the build keys.
Buffers that the placement's repair puts inside a region join it, because
detailed placement would move them out.

The regions are removed once placement is done, ahead of the clock tree.
The tree builder keeps its own buffers out of a region, so in the first
trees the dealer's leaf buffers stood outside the west strip, up to 45 um
from their registers, with 276 ps of clock slew there and 166 ps of skew.
Without the regions the tree of placement 44 has 45 ps of skew, and hold
repair needs 1,672 buffers instead of 11,830.

The registers that sample a partition's output directly (the tiles'
``stat_busy`` and ``stat_fail``, the compactor's ``stat_survivors``) are in
no region. They split a wire across the die into two cycles, and inside the
dealer's region all of that wire fell before them.

The data flow follows from these places:

* Ingest values and offsets enter on the west edge at the height of the
  channel between the compactor and the upper tiles.
* The dealer has a 512-bit key bus for each tile pair. The upper pair's
  bus runs east to the upper copy between the upper tiles, and the lower
  pair's over the compactor and u_tile2 to the lower copy between the lower
  tiles. Each copy's outputs cross its channel to both tiles' pins.
* Survivors of the upper tiles leave the foot of their channel and enter
  the compactor from the north. Those of the lower tiles leave the head of
  theirs, cross u_tile2 on M6 and enter the compactor from the east.

Channel keep-outs
~~~~~~~~~~~~~~~~~

The repair at placement buffers the dealer's buses to the copies and the
results, and each buffer is legalized into the nearest row. Over a
partition that was the channel above the compactor or the channel east of
it, so the buses crowded into the mouths of the copies' channels. Two soft
placement blockages keep the repair out of them until the clock tree:

================= ======================================
Keep-out          Box (um)
================= ======================================
upper_channel     (49.08, 202.04) to (296, 214.04)
east_channel      (284, 98.7) to (296, 202.04)
================= ======================================

They are removed with the regions ahead of the clock tree, so that the tree
and the hold repair can use those rows.

Channels
~~~~~~~~

============================================ =========== ==================
Gap                                          Width (um)  Holds
============================================ =========== ==================
West strip, beside the compactor             48          ingest, dealer,
                                                         command unit,
                                                         register bank
West strip, beside u_tile0                   66.8
Compactor to upper tiles                     12          upper survivors
Compactor to u_tile2 and to the notch        12          result repeaters,
                                                         lower results
u_tile1 to the notch                         12
Lower tiles to the notch                     12
u_tile0 to u_tile1, u_tile2 to u_tile3       12          repeater copies,
                                                         dealt data
Compactor to the south edge                  12
Tiles to the other die edges                 5
============================================ =========== ==================

Rows stop 1.08 um short of every partition, so no top-level cell lies in a
partition's halo. Taps stand every 25 um along every row.

Pin placement
~~~~~~~~~~~~~

Pins are placed by script, most in pairs every 0.128 um: the first of a
pair on the lower layer and the second on the upper one (M4 and M6 on
vertical edges, M5 and M7 on horizontal edges), so each layer keeps two
tracks between pins. Every pin lies inside the die against its edge.

================================== =========================== ===================
Pins                               Edge                        Span (um)
================================== =========================== ===================
in_off_*, then in_val_* (1,158)    west                        y 171.0 to 245.0
out_off_*, then out_val_* (1,158)  south (stepping A)          x 208.8 to 320.0
out_off_*, then out_val_* (1,158)  notch vertical (stepping B) y 132.1 to 194.8
reg_*, resets, scan_en, own chains north                       x 2.0 to 7.5
Chains 0 to 19                     north                       x 79.8 to 291.9
core_clk                           notch lower edge            x 300.0
================================== =========================== ===================

Ingest is centred on the channel above the compactor. The stepping-A
results end 30 um east of the channel beside the compactor and run west
from there under the compactor, a pair every 0.192 um. The register port, both resets,
``scan_en`` and the top's own chains (20 to 23) sit at the west end of the
north edge. Each partition chain's ``scan_in`` and ``scan_out``
stand above the chain's own pins on the partition, and the chains of the
lower tiles, which lie beyond the notch, at the east end of the north edge.
At the west end, the chains of u_tile3 had crossed the die. The core clock
enters 4 um east of the notch corner, near the middle of the L, so its
insertion delay to the five partitions is about equal. It stands between
two pairs of M7 straps, which shut in a pin closer to the corner.

Pin order of the results
~~~~~~~~~~~~~~~~~~~~~~~~

Both steppings use one order, that of the compactor's east edge from south
to north:

#. ``out_off_tdata[0]`` to ``out_off_tdata[511]``
#. ``out_off_tkeep[0]`` to ``out_off_tkeep[63]``
#. ``out_off_tlast``, ``out_off_tvalid``, ``out_off_tready``
#. ``out_val_tdata[0]`` to ``out_val_tdata[511]``
#. ``out_val_tkeep[0]`` to ``out_val_tkeep[63]``
#. ``out_val_tlast``, ``out_val_tvalid``, ``out_val_tready``

In stepping A the order runs from east to west along the south edge, in
pairs on M5 and M7, because the higher a result's pin on the compactor, the
further west it turns down. In stepping B every pin is on M4, level with its own
pin on the compactor's east edge, so each result crosses the 12 um channel
as one straight wire. Because both follow the compactor's order, the result
wires leave the compactor without crossing, in either stepping. The ingest
pins keep the same order for ``in_off_*`` and ``in_val_*`` from south to
north.

Result repeaters
~~~~~~~~~~~~~~~~

Each result output has one BUFx12f repeater, fixed in the channel beside its
own pin on the compactor's east edge and left alone by every repair. The
results leave the compactor's east edge over 63 um, which no channel can
carry south. From the repeater the higher results go west on M6 over the
compactor and down on M7, and the lowest ones down the channel, so in
stepping A none of them turns at the notch corner. In stepping B the ECO
moves each repeater to the row end beside its new pin on the notch's edge.

The repair had strung up to a dozen buffers along each result in the
channel below the notch corner, where they met the lower tiles' dealt data
and survivors. With the repeaters and the ports under the compactor, the
tightest gcell of stepping A's trial route fell from 1,457% to 165% of
what detailed routing can fill (placements 38 and 39). On the trial
route's wires the worst result path misses by 70 ps (placement 42), 20 ps
of it where the router detours round the crowded M6 tracks above the
compactor's east edge.

Wire estimates
~~~~~~~~~~~~~~

The platform's wire value for signals is that of M2 and M3. The top's nets
between its units cross the partitions on M6 and M7 and run along the
channels on M4 and M5, so the top's estimates take the average of M4 to
M7. With the platform's value the repair put chains of up to 14 small
buffers on the dealt keys to the lower copy, which lost 700 ps on the trial
route's wires. With the top's own value placement meets setup (+6.2 ps,
placement 44) and the trial route's wires miss by 204 ps.

Power grid
~~~~~~~~~~

======== ========= ========== =========== ===================================
Layer    Width     Pitch      Direction   Serves
======== ========= ========== =========== ===================================
M1, M2   0.018     0.54       rails       cells in the strip and channels
M5       0.12      2.16       vertical    cells, cut at every partition
M6       0.544     10.8       horizontal  mesh, own phase over partitions
M7       0.544     10.8       vertical    mesh, and the block's supply pins
======== ========= ========== =========== ===================================

Every M7 strap is a pin of VDD or VSS, so the grid is fed from above over
the whole L. The partitions' supplies are their M5 straps, which the top
joins from M6 by a macro grid for each partition. Over a partition the M6
straps keep the top's width and pitch, but their phase is set from the
partition's own pins, so that a VDD and VSS pair crosses the middle of its
M5 straps. The IR solver feeds a partition's whole current into the middle
of each of its supply pins, and where the die's phase left that point up to
5.4 um of M5 from the nearest via, the top's drop over the partitions went
past its share. Cuts between M6 and M7 are spread to a 78 nm pitch, because
the default via arrays break the V6 spacing rule.
The top's signals cross partitions on M6 and M7 only, and the straps take
about 11% of the tracks on those layers.

The grid generator fills the core's bounding box and stops only at
obstructions, so straps could end in the core margin beside the notch,
where they shut in the stepping-B result pins. That margin is blocked for
the grid generator alone and opened again after it.

IR drop
~~~~~~~

Each rail may drop 3%. We give 1% to each partition, from its M5 straps
down to its rails, and 2% to the top, from the M7 pins down to the
partitions' M5 straps and to the rails of the top's own cells. The top's
share is the locked ``ir_drop_pct`` of the top level. Sign-off measures each
level against its share, and the sum over the levels is checked with the
other targets of the whole slice at the end of this note.

Floorplan check
~~~~~~~~~~~~~~~

A script run by OpenROAD on each level's placed DEF and flow settings
holds the layout to this note and to the scan plan. It fails on any of:

* a partition's utilization more than 5 points from its target (probe tile
  54%, compactor 46%), or a memory count other than 4 + 2 a tile and 8 in
  the compactor
* a memory oriented other than R0 or MY, or a partition other than R0, MX,
  MY or R180
* a gap over 12 um on any side of a partition, except the west strip,
  which may be 48 um beside the compactor and wider beside the upper tiles
  by what they leave of the compactor's width
* a cell in the notch or in a partition's 1.08 um halo, a partition outside
  the die or in the notch, or the notch open to routing on any layer
* a top-level pin off its edge: ingest west, results south (or the notch's
  vertical edge in stepping B), register port, scan and resets north, and
  core_clk over 5 um from the notch corner
* a probe tile signal pin off the tile's east edge
* a partition's dealt-data or survivor pins facing away from their feed, or
  the compactor's result pins off its east edge
* a routing limit in the flow settings other than M5 for a partition and M7
  for the top, a pin above that limit, or top supply pins off M7
* a chain that does not end at its own ``scan_out``, mixes clocks, or
  passes the wrong partition, and any scan flop left off a chain (four
  chains in each partition, 24 at the top: 0 to 15 through the tiles, 16 to
  19 through the compactor, 20 to 22 on core_clk and 23 on reg_clk)

A missing file or DEF section is a failure too. The case in
``tests/cases/floorplan_bad`` has one fault of each top-level kind, and the
check must reject it. A second case there is the placed probe tile with one
pin moved to the south edge and a table turned R180, which the check must
also reject. Both steppings' placements are checked.

Probe tile
----------

Size
~~~~

We size the tile from its synthesized netlist, counting what the
utilization target counts: standard cells after the scan swap, taps and
memories.

================================================ ============ ============
Item (um2)                                       First        Present
================================================ ============ ============
Cells of the netlist (20,801, then 15,302)       3,088        2,353
Flops grown to SDFH, 0.073 um2 each (4,223,      308          278
then 3,817)
Taps                                             45           46
4 fakeram_256x64 and 2 fakeregfile_128x64        3,371        3,371
Total                                            6,812        6,048
================================================ ============ ============

At 54% the present netlist needs a core of 11,200 um2. We keep the
architecture's aspect of 1.11, which gives 100.44 x 111.51 um on the site
and row grid, and a margin of four rows (1.08 um) on every side makes the
die 102.6 x 113.7 um. The first netlist had asked for 109 x 121 um, on
which the present one reads 48.8%, outside the floorplan check's five
points. The size is derived again whenever the netlist moves the
utilization that far. The present netlist is that of the RTL freeze
(commit 6b3b537), so this size stands.

Memories
~~~~~~~~

Every signal pin is on the east edge, and the memories block M2 and M4,
the horizontal routing layers. A memory between the pins and the logic
that they feed is therefore a wall for every wire from the pins. We place
all six memories in the west half and leave the rest of the tile open to
the east edge:

* Each pipe's two tables face each other across one channel, pipe 0's in
  the south half and pipe 1's in the north half. The west column is
  mirrored (MY) so that its pins face east, and the east column (R0) faces
  west.
* Each seen-set stands back to back with its pipe's east table and faces
  east (MY), pipe 0's at the south edge and pipe 1's at the north edge.
* The band between the pipes' tables stays open across the whole tile. The
  channel reaches the rest of the tile through it.

The logic of both pipes, the input registers, the dispatch queues and the
build engine fill the east part of the tile, in front of the seen-sets'
pins and of the band. Every deal_key bit feeds the dispatch queues of both
pipes and the build engine, so the keys need no pipe's side.

Positions are derived from the core (1.08 to 101.52 um in x, 1.08 to
112.62 um in y). Macro origins are taken down to the 48 nm grid of M4.

================================ ================= ===================== ======
Memory                           x (um)            y (um)                Orient
================================ ================= ===================== ======
Pipe 0, table 0                  1.08 to 17.80     1.10 to 43.10         MY
Pipe 0, table 1                  28.80 to 45.52    1.10 to 43.10         R0
Pipe 0, seen-set                 47.74 to 56.10    1.10 to 34.70         MY
Pipe 1, table 0                  1.08 to 17.80     70.56 to 112.56       MY
Pipe 1, table 1                  28.80 to 45.52    70.56 to 112.56       R0
Pipe 1, seen-set                 47.74 to 56.10    78.96 to 112.56       MY
================================ ================= ===================== ======

* Channel between the tables: 11 um. A first channel of 20 um drew the
  pipes' logic into it, and the band between the tables overflowed in
  global routing (1,345 tracks). At 14 um it overflowed by 283 tracks and
  at 11 um by 1. The channel then holds the table pins' wires and little
  logic.
* Band between the pipes' tables: 112.56 - 84 - 1.10 = 27.46 um.
* Gap between an east table and its seen-set: 2.224 um. At 2.16 and 2.2 um
  the router could not reach one or all of the seen-sets' pins beside
  their supply bars (4 and 876 violations). At 2.224 um their pin edge
  stands at the same offset from the M3 and M5 tracks as the west tables'
  pins.
* East area, from the seen-sets' halo to the core's edge: 101.52 - 56.10 -
  2 = 43.4 um wide over the whole height.

The M5 straps (2.7 um pitch, from x 1.38 um) cross every memory: six or
seven pairs each table and three each seen-set, which tap the memories' M4
supply bars.

The placement script finds the memories by master name and takes them in
name order, which is pipe order, table 0 before table 1.

Pins
~~~~

Every signal pin is on the east edge, on M4. The pins follow one order
from the south, one every 0.1275 um from y = 2 um, each on the nearest M4
track, so neighbours are two or three tracks apart. The tiles of each pair
face each other across the channel between them: u_tile0 is placed R0 and
u_tile1 MY, u_tile2 MX and u_tile3 R180. MY and R180 turn the pin edge to
the west, and MX and R180 reverse the order in y, so the lower tiles'
survivors stand at their north end.

================================================ ==================
Pins, from the south                             y (um)
================================================ ==================
surv_valid[0], surv_hit[0], surv_last[0],        1.98 to 10.43
surv_key[63:0]
surv_valid[1], surv_hit[1], surv_last[1],        10.52 to 18.97
surv_key[127:64]
scan_en, scan_in[0], scan_out[0], core_rst_n,    19.07 to 20.75
stat_busy, stat_fail, stat_keys
deal_valid, deal_first, deal_last, deal_clear    20.89 to 25.07
deal_key[255:0]                                  25.21 to 57.71
scan_in[1], scan_out[1]                          57.85 to 58.00
build_start, build_valid, cfg_epoch_init,        58.09 to 69.32
cfg_seed0
core_clk                                         69.47
cfg_seed1                                        69.56 to 77.63
scan_in[2], scan_out[2]                          77.72 to 77.87
deal_key[511:256]                                78.01 to 110.51
scan_in[3], scan_out[3]                          110.65 to 110.75
================================================ ==================

Within a group the bits run in ascending order from south to north.

Scan chains
~~~~~~~~~~~

The scan flops are cut by y into four bands of equal count, chain 0 the
southmost, so each chain's band holds its own pins. Each chain runs west
from the east edge along the south half of its band and back east along
its north half, and begins and ends at the flops nearest its pins.

Compactor
---------

Size
~~~~

===================================================== ============
Item                                                  Area (um2)
===================================================== ============
54,609 cells of the first netlist                     7,450
10,336 flops grown to SDFH                            753
Taps                                                  150
8 fakeram7_64x256                                     12,449
Total                                                 20,800
===================================================== ============

At 46% this needs a core of 45,217 um2. The height is set by the four
staging memories on the west edge (4 x 46.8 um), with a gap of about
6.5 um between the second and third for rows of cells, so the core is
194.7 um tall (721 rows) and 233.8 um wide, and the die with its margins
is 236 x 197 um (45.7%). The first netlist was over the partition's cell
limit of 40,000. The present one (47,481 cells, 9,989 flops) reads 46% on
this die at placement. The netlist of the RTL freeze (commit 6b3b537,
49,514 cells) reads 46.5% at placement (compactor place 13), so this size
stands. The row credits, added after the freeze, brought the placement to
50.8% (compactor place 14) and the signed-off layout to 51.06% (compactor
route 17), just over the floorplan check's five points. The outline stays
at its locked goal of 46,500 um2, and the miss is listed. At 46% the
present cells would need a die of about 51,600 um2; three changes of the
flow read 50.86 to 51.03% (runs, "Compactor utilization and the west
strip, three attempts each").

Memories
~~~~~~~~

The packer reads all eight staging memories, and these reads are the
widest wiring of the slice, so every memory faces the middle of the
compactor, where the packer is placed. Only M5 crosses a memory, so no
memory may stand between two parts of the logic that talk east and west.
A first floorplan with four columns of two, back to back in pairs, walled
the packer off from half the pipes, and global routing overflowed by
81,309 tracks.

================ ======================================== ============ =====
Place            Position                                 Orientation  Pipe
================ ======================================== ============ =====
west_0           west edge, top                           MY           1
west_1           west edge, second                        MY           2
west_2           west edge, third                         MY           4
west_3           west edge, bottom                        MY           0
south_west       middle of the south edge                 R0           5
south_east       back to back with south_west             MY           6
east_upper       east edge, second from the bottom        R0           3
east_lower       east edge, bottom                        R0           7
================ ======================================== ============ =====

The pipes take the places that keep the longest route from their survivor
pins to their memory shortest, about 240 um: pipe 3 comes from the
north-east corner and takes east_upper, and pipe 0 runs down the free west
side to west_3. The rows between west_1 and west_2 carry rails that join
the M5 straps over the west column to the rest of the grid.

Pins
~~~~

=============================================== ====== =============
Pins                                            Edge   Span (um)
=============================================== ====== =============
surv_* of pipe 0                                north  x 36 to 43
order_*, credit_*                               north  x 44.5 to 56.5
core_rst_n, scan_en, stat_survivors             north  x 57 to 59
scan_in[0], scan_out[0]                         north  x 60 to 61
scan_in[1], scan_out[1]                         north  x 88 to 89
surv_* of pipe 1                                north  x 97 to 104
surv_* of pipe 2                                north  x 126 to 133
scan_in[2], scan_out[2]                         north  x 147 to 148
scan_in[3], scan_out[3]                         north  x 206 to 207
surv_* of pipe 3                                north  x 218 to 225
core_clk                                        north  x 232 to 233
surv_* of pipes 4 to 7                          east   y 98 to 125
out_off_*                                       east   y 127 to 161
out_val_*                                       east   y 162 to 196
=============================================== ====== =============

The survivor pins of pipes 1 to 3 stand under those of the upper tiles
when the tiles' west edges are at x 0 and 121 of the compactor, and the
channel above the compactor takes up any other offset. No pin stands
over the west column of memories, which only M5 crosses: pins there had
made the tightest spot of global routing, so pipe 0 and the pins toward
the dealer start just east of it. Pipes 6 and 7 stand along the lower half
of the east edge, so all east pins are in its upper half, and the results
end at the top, next to the notch. The results take every M4 track there
(``PLACE_PINS_ARGS`` of one track), in the order of the top's result edges.

Port margin
~~~~~~~~~~~

For its global placement only, the compactor gives every port 100 ps less
than its budget. After the tree, registers far from the ports are clocked
about 40 ps after the mean arrival from which the budgets count, and with
ideal clocks the placer had pulled the result registers 130 um into the
packer. The stages after global placement read the constraints unchanged.

Both partitions
---------------

Result repeaters
~~~~~~~~~~~~~~~~

Each result output has one BUFx12f repeater, fixed in the channel beside its
own pin on the compactor's east edge and left alone by every repair. The
results leave the compactor's east edge over 63 um, which no channel can
carry south. From the repeater the higher results go west on M6 over the
compactor and down on M7, and the lowest ones down the channel, so in
stepping A none of them turns at the notch corner. In stepping B the ECO
moves each repeater to the row end beside its new pin on the notch's edge.

The repair had strung up to a dozen buffers along each result in the
channel below the notch corner, where they met the lower tiles' dealt data
and survivors. With the repeaters and the ports under the compactor, the
tightest gcell of stepping A's trial route fell from 1,457% to 165% of
what detailed routing can fill (placements 38 and 39). On the trial
route's wires the worst result path misses by 70 ps (placement 42), 20 ps
of it where the router detours round the crowded M6 tracks above the
compactor's east edge.

Wire estimates
~~~~~~~~~~~~~~

The platform's wire value for signals is that of M2 and M3. The top's nets
between its units cross the partitions on M6 and M7 and run along the
channels on M4 and M5, so the top's estimates take the average of M4 to
M7. With the platform's value the repair put chains of up to 14 small
buffers on the dealt keys to the lower copy, which lost 700 ps on the trial
route's wires. With the top's own value placement meets setup (+6.2 ps,
placement 44) and the trial route's wires miss by 204 ps.

Power grid
~~~~~~~~~~

======== ========= =========== ========== ==================================
Layer    Width     Pitch       Direction  Serves
======== ========= =========== ========== ==================================
M1, M2   0.018     0.54        rails      cells
M5       0.12      2.7 (tile)  vertical   cells and memories; supply pins
                   5.4 (comp.)
======== ========= =========== ========== ==================================

Every M5 strap is a pin of VDD or VSS, so the top can join the partition
from M6 anywhere, over the memories too. The straps pass over the
memories, whose obstructions stop at M4, and join their M4 supply bars.

The drop inside a partition may be 1% of the supply. Fed at every M5 strap,
with the flow's power estimate (47 mW for the tile, 81 mW for the
compactor), the routed layouts drop 0.40% (tile) and 0.45% (compactor). At
a pitch of 5.4 um the tile's rails had dropped 1.03% among the dense cells
in front of pipe 0's tables, so its straps are twice as close. Sign-off has
not yet measured the drop with the workload's power.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

Both corners are loaded from placement on: the slow one for setup, the
fast one for hold, with a hold margin of 10 ps. The constraints measure
port delays from the mean clock arrival once the tree is built, so the
flow's own repair after the tree is skipped. A hook marks the tree as
built, reads the constraints again and repairs timing then. Read as at
placement, they would charge the tree's 270 to 300 ps of insertion delay to
every path through a port.

Scan
~~~~

After the floorplan every DFFHQN flop becomes the SDFH of the same drive,
which keeps its name and, like it, has only QN. Each partition has four
chains on ``core_clk``. Once the pins are placed and a first global
placement has run, the flops are cut into four bands of equal count from
west to east, chain k in the k-th band, and each band is stitched as a U,
out from the pin edge along its west half and back along its east half.
The flop nearest ``scan_in[k]`` starts the chain, and the flop nearest
``scan_out[k]`` ends it, preferring one that drives no more than two pins,
since it drives the port in function too. ``scan_en`` goes to every SE pin, and the placement's design
repair builds its buffer tree. No chain ends on a synchronizer's first
stage, and the chains invert, since SDFH has only QN. The same scripts take
the clock and the chains' bit numbers, so the top uses them for its own
three ``core_clk`` chains and its ``reg_clk`` chain.

At the top the flops of each clock gate stay together in a chain, in the
order in which the gates' flops first appear along the U. The tree builder
balances gated leaves against free ones within tens of ps, and a chain
that changes leaf at almost every flop needed a hold buffer at most of
them. Kept together, the hold repair after the tree of placement 46 needs
1,015 buffers, against 1,672 for the same floorplan stitched by location
alone (placement 44).

Whole slice
-----------

Target check
~~~~~~~~~~~~

Sign-off judges each level alone, so three of the specification's targets
are checked by ``checks/targets.py`` (``make targets``) on the signed-off
layouts of all three levels:

* SLVT share. Cells are counted by the threshold at the end of their
  master's name (``_SL``, ``_L``, ``_R``) in each level's final DEF, which
  must be the DEF that the level's sign-off run read. Fill, decap and tap
  cells are left out, because they hold no logic and their number follows
  the empty row space, and so are the memories and partitions. The counts
  then equal sign-off's ``placed_cells`` at every level. Each level and the
  whole slice (the top, four tiles and the compactor) must stay at or
  below 28%.
* Static IR drop. The drops of the levels add, so on each rail the top's
  drop plus the larger of the two partitions' drops must be at most 3%.
  The figures are the ``drop/VDD`` and ``drop/VSS`` items of each level's
  sign-off run, which also holds each level to its own share.
* Clock insertion and skew. An OpenSTA session for each corner
  (``checks/clock_arrival.tcl``) reads the top's routed netlist with
  sign-off's parasitics, the partitions' timing views and the function
  mode constraints with propagated clocks. It records the late arrival of
  the rising ``core_clk`` edge at every register of the top and at each
  partition's clock pin, and the register at the far end of every path
  through a partition's ports. A partition's port registers are taken at
  its pin arrival plus the mean port-register arrival of its own sign-off
  run.

The specification gives no figure for insertion delay or for skew between
the levels. Every port budget counts from the mean clock arrival at the
partition's port registers, so we hold each register at the far end of a
partition's port paths, in the top or in another partition, to the bound
that sign-off applies to a level's own port registers: 5% of the period
or 30 ps of that mean, whichever is larger (50 ps at 1.0 GHz). Insertion
delay is reported but not judged.

The check prints one line per item and ends with ``TARGETS PASS`` or
``TARGETS FAIL``. A missing run, DEF or arrival file, or a figure that it
cannot read, fails it. ``make targets-bad`` runs it on
``tests/cases/targets_bad``, which has one fault of each kind, and again
without the slow corner's arrivals, and must see both fail with the
check's own verdict.

Results
~~~~~~~

The figures come from aim_slice route 7 (its ``sign-off --only`` run),
probe_tile sign-off 3 and compactor sign-off 2. The drop and the clock
arrivals are estimates, because they rest on the memories' typical-only
views and on the partitions' views at the top level.

=================== ========== ========== =======
Level               Cells      SLVT       Share
=================== ========== ========== =======
probe_tile          20,683     1,291      6.2%
compactor           64,330     6,500      10.1%
aim_slice, own      52,130     10,361     19.9%
Whole slice         199,192    22,025     11.1%
=================== ========== ========== =======

The synthesized slice had 6.4% SLVT, against 11.1% in the routed layouts.
A further 28,383 SLVT decap and fill cells stand in the slice's rows and
are not counted.

===== ======== ============================ ======== =====
Rail  Top      Worst partition              Sum      Limit
===== ======== ============================ ======== =====
VDD   2.363%   0.390% (compactor)           2.754%   3%
VSS   2.757%   0.399% (compactor)           3.156%   3%
===== ======== ============================ ======== =====

The slice misses the limit on VSS by 0.16 points. The top alone is over
its 2% share on both rails, with the worst drop over ``u_compactor`` at
(165.5, 103.5) um, and VDD stays within 3% only because the partitions
drop so little. The miss belongs to the slice, not to any one level's
sign-off.

================================= ================ ================
``core_clk`` arrival (ps)         SS               FF
================================= ================ ================
Registers of the top (8,526)      377.6 to 430.4   242.1 to 274.0
u_tile0 pin, port registers       140.1, 387.1     94.4, 227.6
u_tile1 pin, port registers       137.8, 384.8     88.2, 221.3
u_tile2 pin, port registers       144.0, 390.9     94.7, 227.9
u_tile3 pin, port registers       159.6, 406.6     109.1, 242.3
u_compactor pin, port registers   142.2, 388.5     91.9, 252.7
Worst far-end register offset     +35.1 (u_tile2)  +42.3 (u_tile2)
================================= ================ ================

Every far-end register is within 50 ps of its partition's port registers
at both corners. The margin is smallest at the fast corner, where the
lower repeater copy's ``deal_first`` registers are clocked 42.3 ps after
u_tile2's port registers. A tile's own tree speeds up more at the fast
corner than the top's (133.2 ps inside a tile against 246.9 ps, 0.54
times, while the top's registers take about 0.64 times their slow
arrival), so the top's registers fall behind the tiles' port registers.
Shift mode, the typical corner and stepping B were not checked.
