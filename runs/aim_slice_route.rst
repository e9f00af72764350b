Top level, first clock tree and routing
========================================

Placement 26 of stepping A (setup -11.9 ps) went on through the clock tree,
global routing and detailed routing, in three runs that each started from
the stage that changed. None reached a routed database: detailed routing
stopped with 206,708 violations and nets left open, so there is no GDS of
the top and no sign-off run of it. Every figure rests on the partitions'
abstracts and is an estimate.

Clock tree
----------

The tree builder of route 1 ran with its defaults, which spend skew on
setup. It delayed the dealer's registers by up to 918 ps and left 680 ps
of skew and a clock slew of 185 ps at a register. Route 2 bounds the skew
at 5% of the period and builds the tree from the partitions' clock buffers::

    route 1   CTS-0901  Latency 238.6 - 918.1 ps, skew 679.5 ps, largest slew at a register 184.5 ps
    route 2   CTS-0912  The tree of core_clk has a skew of 237.4 ps, and routing may add 31.6 ps.
              CTS-0928  By the timer the registers of core_clk lie 327.5 ps apart

============================== ========== ==========
After the tree and its repair  Route 1    Route 2
============================== ========== ==========
Setup, slow (ps)               -151.2     -111.3
Setup TNS (ps)                 -35,822    -16,850
Hold, fast (ps)                -294.9     +1.9
Clock buffers                  697        599
============================== ========== ==========

The skew limit was not met. The clock enters at the notch corner, and the
dealer's 8,000 registers lie 300 um west of it in the strip, where buffers
can stand only in the channels. The partitions' clock pins must lead their
registers by their own insertion (about 215 ps for a tile, 230 ps for the
compactor), which the builder balances against as well.

Global routing
--------------

In route 2 the repair after global routing also buffered against
crosstalk on the long wires over the partitions. Utilization rose from
59% to 72%, and legalization failed (DPL-0036, 206,651 sites short). Route
3 skips that repair, since setup is repaired once the tree is built::

    [INFO GRT-9038] Overflow: 195741 tracks on 120008 gcell edges, 53722 edges short of tracks.
    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 1327%
      near (296.4, 131.1) um.

    Layer         Resource        Demand        Usage (%)
    M2              883428        280746           31.78%
    M3             1120284        475354           42.43%
    M4              832106        331870           39.88%
    M5              716526        284975           39.77%
    M6             2050511        842009           41.06%
    M7             2059133        840106           40.80%

The layers are 40% used over the die, so the overflow is where the wires
meet, not a shortage of tracks. In bins of 40 um, half the overflow lies
between x = 280 and 320 um and y = 80 and 160 um: the notch corner, the
channel between the compactor and ``u_tile2``, and the strip below the
notch. Through that corner pass the results turning south in stepping A,
the survivors of the lower tiles into the compactor's east edge, the key
bus to the lower repeater copy, and that copy's lanes to ``u_tile2``. The
router counted 3,973 nets that must cross the edge of the area from
(283.3, 118.0) to (372.8, 152.8) um against 2,459 tracks.

Detailed routing
----------------

Detailed routing of route 3 ended after its first round::

    [WARNING DRT-9910] 206708 violations are left after 1 rounds; this layout does not close.
    [INFO DRT-9984] Why: 66774 nets met in far more places than rounds can part.
    Error: detail_route.tcl, 79 Design has unrouted nets.

Trial global routes of placement 26
-----------------------------------

The trial route of each stepping, by the same script as runs 7 to 19,
shows that the lower repeater copy in the strip below the notch costs
routing. Placement timing improved by 400 ps, and the overflow doubled in
stepping A and grew threefold in stepping B. On the routed wires the long
legs detour round the crowded corner and miss by as much as before.

============================== ========== ========== ========== ==========
Trial global route             Run 19 (A) Run 19 (B) Run 26 (A) Run 26 (B)
============================== ========== ========== ========== ==========
Placement setup (ps)           -418.6     -168.1     -11.9      +31.2
Overflow (tracks)              114,479    28,350     228,487    98,844
Tightest gcell (% of capacity) 1,398      152        1,127      315
Die area above capacity        7.3%       2.5%       10.7%      6.1%
Setup on routed wires (ps)     -816.3     -516.0     -678.7     -658.2
============================== ========== ========== ========== ==========

Placement 31 leaves the lower copy free of a region. Its trial routes:

============================== ========== ==========
Trial global route             Run 31 (A) Run 31 (B)
============================== ========== ==========
Placement setup (ps)           +16.1      +31.8
Overflow (tracks)              176,632    46,783
Gcell edges short of tracks    27,857     203
Tightest gcell (% of capacity) 1,234      163
Die area above capacity        10.2%      4.6%
Setup on routed wires (ps)     -676.1     -617.0
============================== ========== ==========

In stepping B the tightest gcell moved back to the channel under
``u_tile0`` (143.6, 197.2 um), where run 19 had it. In stepping A the notch
corner stays at 1,234%. On the routed wires the worst paths are still the
long legs into the lower copy (``u_dealer.deal_key[410]`` to
``u_repeater_south.deal_key[410]``, -676.1 ps in A), whose buffers lie on
detours round the corner.

Placement 34 is stepping A on the present scripts, with the notch blockage
one spacing off the die's edges. It reads -37.4 ps at placement (TNS -66
ps), and its trial route overflows by 192,125 tracks with the notch corner
at 1,481%. The same route with M6 and M7 derated by 10% instead of 25% gave
111,037 tracks, but the corner stayed at 1,466%, so the corner is short of
room rather than of track capacity, and the derating was left as it was.

Two changes were tried on placement 26 and dropped:

* Stepping A's result pins all west of the channel, under the compactor
  (run 29), so that the results would leave over the compactor on M6. The
  trial overflow rose to 286,357 tracks, with the corner at 1,466%.
* The lower copy in the channel between ``u_tile2`` and ``u_tile3``
  (run 30, stepping B), so that its lanes would part to both pin rows. The
  trial overflow was 106,965 tracks, and placement setup -68.1 ps.

Stepping B routed from its own placement
----------------------------------------

With no routed stepping A to start the ECO from, stepping B was taken
through the whole flow from its own placement (``make final-aim_slice_b``,
placement 33 on four threads, with the notch blockage one spacing off the
die's edges). This is a trial of the top's routing and of the sign-off
checks on a top, not the stepping-B product, which the ECO makes from a
routed stepping A.

============================== ============
Figure                         B, route 1
============================== ============
Placement setup (ps)           +33.0
Clock tree skew, builder (ps)  204.5
Registers apart, timer (ps)    296.6
After the tree: setup (ps)     -87.3
After the tree: TNS (ps)       -2,863
After the tree: hold (ps)      -144.2
Global route overflow (tracks) 52,461
Router violations              6,018
Extraction faults (shorts)     905
============================== ============

Detailed routing came to 6,018 violations, 2,318 of them between the pins
on the notch's edges and the notch itself, which the router counts as an
obstruction (DRT-9950) and no wire mends. The flow's final report then
stopped on the extraction's 905 faults (RCX-0577), and the GDS was merged
from the final DEF. The hold misses after the tree are on scan inputs in
the dealer (``u_dealer.u_rows.held_offset[1][29]/SI``, -144.2 ps): the
hold repair placed 11,442 buffers and stopped at its buffer limit,
because the tree leaves about 200 ps of skew.

Sign-off's checks on the stepping-B trial route
------------------------------------------------

The sign-off command ran on that GDS and DEF with ``signoff/aim_slice_b.toml``
and ``--only size,structure,crossings,placement,macros,grid,routing,antenna,
power,ir,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(``build/signoff/aim_slice_b_33``). drc, lvs, gate simulation and the
equivalence checks were left out, because a top with 6,018 router
violations would only add to the list, and the frozen check has no routed
stepping A to start from::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    FAIL  structure    5 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   1 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        28 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed
    FAIL  routing      4 of 43 items passed

* structure: the 106 tkeep bits beyond the first of each lane and
  ``reg_addr[1:0]``, which the interface leaves unread. They are listed
  under ``[[allow]]`` since, and that run had the configuration before it.
* slack: setup -387.5 ps from ``u_repeater_south.deal_key[45]`` to
  ``u_tile3`` (210 of 20,649 endpoints), hold -107.1 ps at the slow corner
  and -65.9 ps at the fast one on scan inputs in the dealer, and a minimum
  period miss of 22.0 ps at ``u_compactor/core_clk``.
* electrical: 446 pins over the slew limit at the slow corner, the worst
  on the lower copy's key bus (0.60 ns against 0.32), and 8 over the
  capacitance limit.
* routing: the router's violations, the notch and the shorts above.
* ir: a static drop of 1.04% on VDD and 0.98% on VSS at the top, against
  its 2%, with ideal supplies over the 48 pin shapes of each rail on M7.
  With the probe tile's 0.19% the two levels add to 1.23% of the 3%.

The four-state reset check passed on the trial's netlist with both
partitions' routed netlists (``make reset-x-routed-aim_slice`` with
``RESET_X_TOP_NETLIST`` set to it): no control output is unknown once the
resets have settled.

The scan flush passed on the same netlists (``make scan-flush-aim_slice``
with ``SCAN_NETLISTS_aim_slice`` set to them, 30 minutes to build and 29 to
run). Every partition chain is two flops longer than the partition's own,
for the top's scan-stage registers::

    chain 0 length 956 inversion even PASS         (u_tile0, 954 in the tile)
    chain 16 length 2630 inversion even PASS       (u_compactor, 2,628)
    chain 20 length 2828 inversion even PASS       (the top's core_clk chains)
    chain 23 length 81 inversion odd PASS          (the top's reg_clk chain)
    flops on chains 34390 of 34390 PASS
    SCAN FLUSH PASS: 24 chains, 0 failures

The clocks, sdc, constrained and exceptions checks had not ended after 50
minutes of their timing sessions, and the run was stopped, so they are not
judged.

What is left
------------

* The top does not route. The notch corner and the strip below the notch
  carry more wires than their tracks, in both steppings.
* With one placement of the compactor's result pins, stepping A turns
  1,158 results south at the corner that stepping B crosses straight.
* The clock tree's skew (237 ps by the builder) is above its 50 ps bound.
* The stepping-B trial route reached a GDS with 6,018 router violations
  and 905 shorts, and sign-off's checks of the top ran on it with drc,
  lvs, gate simulation and the equivalence checks left out (see below).
* Not run: a routed stepping A, the ECO on it, and the flat timing of the
  top, which needs an extracted top.
