Top level, static IR drop over the partitions
=============================================

The top's grid is an M6 and M7 mesh at a 10.8 um pitch, fed from its M7
straps, which are the block's supply pins. Each partition brings its supply
as M5 straps over its whole height (every 5.4 um in the compactor, every
2.7 um in the probe tile), and the top joins them from M6. On route 7 the
top's sign-off (aim_slice sign-off 1) measured a static drop of 2.36% on
VDD and 2.76% on VSS against the top's share of 2%, worst over
``u_compactor``, and the drop summed over the levels (``make targets``) was
3.16% on VSS against 3%. Route 5 had passed.

Cause
-----

Route 5 and route 7 share the grid. The compactor's abstract is the same
file in route 13's and ECO 1's views, the partitions stand at the same
places, and ``flow/aim_slice/pdn.tcl`` is unchanged since before route 5.
What changed is the current. Sign-off counts a hardened partition at the
power of its own whole run on the same GDS, and route 7 is the first top
that had such runs for both partitions::

    each probe_tile counts with the 39.79 mW of its own run
    each compactor counts with the 66.43 mW of its own run

Route 13's GDS matches no stored run. Route 5's IR folder no longer exists,
so its figures per instance cannot be read back, but the same check on route
7 with the partitions' runs kept out of reach (aim_slice ir 3) counts
24.7 mW instead of 250.3 mW and passes at 0.38% and 1.34%, with the worst
node on a top-level buffer below ``u_tile2``.

With the partitions' current in, every partition's worst node lies at the
middle of its supply pins: ``u_compactor`` at y = 103.45 um (its pins run
from 1.07 to 195.77 um above its origin at 5.04), the upper tiles at
270.87 um and the lower tiles at 61.87 um. The solver feeds a macro's
current into one node at the centre of each of its pin shapes, and from
there the current runs along the 0.12 um M5 strap (3.86 ohm/um) to the
nearest via up to M6. The current file shows a VSS pin of the compactor
splitting its 2.1 mA between the vias 2.44 um below and 8.36 um above::

    M5,162.7750,101.0130,M5,162.8040,103.4550,1.544e-03
    M5,162.7750,111.8130,M5,162.8040,103.4550,5.437e-04

The partitions' M5 straps are joined at every crossing with the top's M6
straps (792 vias a net over the compactor), so only every 10.8 um along
each strap. The M6 phase is set from the die, and the pins' middles fell
1.8 to 4.1 um from the nearest M6 strap of their net:

=========== ============= ============= ============= =============
Partition   VDD, route 7  VSS, route 7  VDD, new grid VSS, new grid
=========== ============= ============= ============= =============
u_compactor 1.84 um       2.47 um       0.32 um       0.31 um
u_tile0, 1  3.54 um       2.91 um       0.32 um       0.31 um
u_tile2, 3  3.44 um       4.09 um       0.32 um       0.33 um
=========== ============= ============= ============= =============

The distances are from the middle of the pins to the centre of the nearest
M6 strap of the same net.

Fix
---

Each partition now has a macro grid of its own with M6 straps at the top's
width (0.544 um), spacing and pitch, phased from the partition's own VDD
pins so that a VSS and VDD pair straddles their middle, with vias from M5
to M6 and from M6 to the top's M7 straps (V6 at the 78 nm cut pitch). The
phase is found from the instance in the database, so it follows a moved or
flipped partition. The top's M6 straps stop at the partition's 1.08 um
halo. The strap count over the compactor goes from 18 to 19 a net.

The grid generator now drops 7 vias (PDN-0195), at the compactor's top
edge, where route 7's grid dropped 96 between M5 and the VSS strap at
y = 3.78 um along the lower tiles. That strap is now cut at the tiles'
halos. The worst top-level cell of ir 3, a buffer in the rows below
``u_tile2`` (``rebuffer13541``, 9.4 mV on VSS in route 7's sign-off),
drops 0.09 mV with the new grid; why it gained that much was not traced.

Runs
----

* aim_slice ir 1: route 7's routed DEF with its grid taken off and the new
  ``pdn.tcl`` and ``post_pdn.tcl`` run on it, then ``signoff run
  signoff/aim_slice.toml --only ir`` (6 minutes). Both rails pass.
* aim_slice grid route 1: the whole top flow from the floorplan with the
  new grid. Placement came out different from route 7's (HPWL 1,322,851
  against 1,320,778 um), global routing ended at 63,206 tracks of overflow,
  and the router stopped at 13,184 violations with nets unrouted (DRT-9976),
  so the flow did not write a routed database. The violations lie in the
  places where route 7 had them (the top of the channel between the lower
  tiles and the notch corner), in about the same proportion near and away
  from the partitions' edges.
* aim_slice route 7 again: the same flow with route 7's grid, run as a
  control, gave route 7 exactly (HPWL 1,320,778 um, 53,102 tracks, 3,946
  violations).
* aim_slice grid route 2: route 7's placement and clock tree with the new
  grid put on it, then global and detailed routing: 47,177 tracks of
  overflow and 3,250 violations. On the same placement the new grid
  routes better than route 7's, so we take the miss of grid route 1 to come
  from its placement, to which this top's routing is known to be sensitive
  (routes 6 and 7).
* aim_slice ir 2: sign-off's IR check on grid route 2, whose grid the
  router's own grid generator made.
* aim_slice ir 3: route 7 as signed off, with both partitions' runs out of
  reach of the check.
* aim_slice ir 4: ``--only ir,parasitics`` on grid route 2, for the
  extracted wires that ``make targets`` reads.
* ``--only grid`` on grid route 2 passes 7 of 7 items, and the floorplan
  check passes on grid route 1's placement. Of grid route 2's router
  violations, 580 involve a supply net (552 on route 7) and none lies
  between supply shapes alone.

Sign-off's lines on grid route 2 (aim_slice ir 2)::

    FAIL  ir           2 of 3 items passed, 321 s
            fail pending/*: nothing fails under the pending row aim_slice:ir: remove the row
            note: static, with ideal supplies: VDD over its 49 pin shapes on M7; VSS over its 51 pin shapes on M7

The rows ``aim_slice:ir`` and ``targets`` stay in ``signoff/pending``
with route 7's figures, since route 7 is still the top's signed-off layout,
and go once the top is routed again with this grid.

Figures
-------

============================= ============= ============= =============
Figure                        Route 7       ir 1          ir 2 and 4
============================= ============= ============= =============
Power counted (mW)            250.3         250.3         250.3
Top, VDD                      2.36%         1.01%         1.01%
Top, VSS                      2.76%         0.94%         0.94%
Worst VDD node (mV)           16.5          7.06          7.06
Worst VSS node (mV)           19.3          6.61          6.61
Worst tile, VDD (mV)          16.1          5.86          5.86
Worst tile, VSS (mV)          16.7          5.42          5.42
Summed with compactor, VDD    2.75%         1.40%         1.40%
Summed with compactor, VSS    3.16%         1.34%         1.34%
============================= ============= ============= =============

Route 7's figures are from aim_slice sign-off 1 and ``make targets``. The
sums for ir 1 add the compactor's own 0.390% and 0.399% (compactor sign-off
2) by hand. Those of ir 4, a run of ``--only ir,parasitics`` on grid route
2, are from ``make targets`` with ``TARGETS_TOP_RUN`` set to it::

    PASS  ir/VDD  top 1.008% + compactor 0.390% = 1.399%, at most 3%
    PASS  ir/VSS  top 0.944% + compactor 0.399% = 1.343%, at most 3%
    FAIL  input/clocks  build/signoff/ir_4 has no figure period_core_clk_ns

The clock item fails because a run with ``--only`` gives no clock figures.
The SLVT items pass as on route 7. Every figure rests on the partitions'
own runs and the memories' typical-only views, so they are estimates.

Not checked
-----------

The new grid has not been through a whole sign-off run of the top: the
kit's DRC and LVS of the new straps and vias, and the routing check, wait
for the next routed top. Grid route 2 is not repaired or filled, and its timing was not
judged. The whole flow with the new grid (grid route 1) did not route, so
the next top needs a routed result from its own floorplan before this
grid can be said to route there.
