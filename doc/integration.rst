Blairmore-AIM integration notes
===============================

The chip places ``aim_slice`` eight times, one slice for each LPDDR5X
interface, with the slice's memory controller in the notch of its L. Two
steppings ship. Stepping A has its result streams on the south edge.
Stepping B, made from stepping A's routed database by an ECO, has them on
the notch's vertical edge, facing the controller. Everything else about
the two is the same, and every view of either names its cell ``aim_slice``,
so the chip takes one stepping's files.

Both steppings and both partitions pass their whole sign-off (SIGNOFF
PASS), and both steppings pass their release runs on the locked
testbench (aim_slice release 3, aim_slice_b release 2). One ``make
signoff`` run over every level, after which the design counts as signed
off, has not been made. The views below come from stepping A's route 21 after
its routed repair and closing ECO (aim_slice sign-off 6), and from
stepping-B ECO 7 on it (aim_slice_b sign-off 5). Both also pass the
project's flat timing.
Every timing figure here rests on the partitions' timing views, whose
memories have typical views only, so every timing figure is an estimate.
The outline, pins and straps are exact.

Views
-----

``make handoff`` writes the views of every level to ``build/handoff/LEVEL``
and then runs the read-back checks below. The levels are ``probe_tile``,
``compactor``, ``aim_slice`` (stepping A) and ``aim_slice_b`` (stepping B).
The figures in this note come from these runs:

* stepping A: aim_slice route 21 close (the routed repair and the
  closing ECO), with the netlist and extraction of sign-off's timing and
  electrical run on it
* stepping B: stepping-B ECO 7 on that database, with the netlist and
  extraction of sign-off's frozen, timing and electrical run on it
* the partitions: the views, netlists and extractions that both top
  runs read (probe_tile sign-off 8, compactor sign-off 9 on its route 20
  and timing ECO 8)

============================ ===================================================
File                         Contents
============================ ===================================================
``LEVEL.gds``                Layout, the partitions' cells included at the top
``LEVEL.lef``                Abstract: pins, supply straps and obstructions
``LEVEL_CORNER.lib``         Timing model, one a corner (slow, typical, fast)
``LEVEL.v``                  Routed netlist as sign-off wrote it
``LEVEL_CORNER.spef``        Sign-off's extraction, one a corner
``LEVEL_MODE.sdc``           Constraints of the function and the shift mode
============================ ===================================================

The corners are those of the kit's libraries: slow is SS at 0.63 V and
100 C, typical TT at 0.70 V and 25 C, fast FF at 0.77 V and 0 C. The kit
has one extraction deck, so the three SPEF files of a level are the same
extraction.

The slice's abstract and timing models are written from its routed
database with the router's own commands, one session a corner, because
with several corners loaded the fast model takes the slow delays. The
partitions' are the abstracts that the top level was built and signed off
with. A rebuilt layout is handed off by naming its databases on make's
command line (``HANDOFF_ODB_aim_slice``, ``HANDOFF_SIGNOFF_aim_slice`` and
the others in the hand-off rules).

Constraints
~~~~~~~~~~~

The project's constraints call a helper of the sign-off installation,
which integration does not have, to find the clock's mean arrival that
the port budgets count from. OpenSTA therefore reads each level's
constraints in each mode on the signed-off netlist and slow extraction,
with the clock tree built, and writes them out resolved. In the written
file each budget names the register at the mean arrival as its reference
pin, so the file stands alone, and it reads back only against the
hand-off netlist of the same level.

Timing models
~~~~~~~~~~~~~

The models are written with ``scan_en`` free, as in the layout flow, so
they hold the function arcs and the shift arcs together. They carry the
clock tree's delay as clock tree paths on ``core_clk`` and ``reg_clk``, so
a reader must propagate the clocks to the slice to count it. The clock
ports were given no driving cell when the models were written, because it
would be counted into every arc.

The models hold no on-chip derate. Sign-off derates every cell and net by
5% (0.95 early, 1.05 late), and the chip must apply its own derate to the
slice's cell to match. Without it the slow model read the result outputs
41 ps optimistic in setup and 28 ps in hold (aim_slice hand-off 1).

Each input's pin capacitance in the models lumps the wire behind the pin
(15.5 fF on ``in_val_tdata[0]``). A chip driver then looks slower than on
the real wire, which at the slow corner made the ingest data 6 to 14 ps
pessimistic in setup with a BUFx4 driving each input.

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff-check`` runs these, and ``make handoff-check-bad`` shows
each of them failing on a bad input (a constraint file that sources a
helper, an abstract whose ``VSS`` pin is a signal, and the fast model
timed against the slow layout).

* Each level's constraints in both modes must hold no ``source`` or other
  call outside the file and read back onto the level's netlist and slow
  extraction with no warning.
* The slice's abstract and model of each corner load into an empty top
  that instantiates ``aim_slice`` (written from the hand-off netlist's
  ports), link, and time. Every pin of the abstract must have a port in
  the model and a net in the top, both supplies must be M7 straps of use
  POWER and GROUND, the notch must be blocked on M1 to M9, and M8 and M9
  must be open over the L.
* Each GDS must hold its level's cell alone, as large as its abstract.
* Each port group's worst setup and hold slack with the model in the empty
  top must match the signed-off netlist with its extraction, at the same
  corner, within 15 ps for setup and 8 ps for hold. Both sessions time the
  groups against their own clock at the slice's clock pin, with no outside
  delay, a 20 ps transition at every input, 4 fF on every output, the
  clocks propagated and sign-off's derates. The margins are half the setup
  uncertainty and the whole hold uncertainty, so the chip's uncertainty
  covers a model's error.

Every check passed on both steppings at all three corners (hand-off 4,
on route 21 close and stepping-B ECO 7). The largest differences were
1.2 ps of setup at the slow corner and 1.1 ps of hold at the typical
one (stepping A), well inside the margins
(table "Timing models against the layout" below).

Outline and keep-outs
---------------------

The kit's technology LEF has no overlap layer, so the abstract cannot give
the L as its outline. Its size is the bounding box, and the L is given by
its obstructions:

* M1 to M7 are blocked over the whole box, the notch included. Within
  2 um of the edges the abstract keeps the layout's own shapes, so that
  pins can be reached.
* M8 and M9 are blocked over the notch only. The chip's grid crosses the
  slice on them and meets the supply straps from M8.

In the layout the notch is blocked on every layer, one minimum spacing off
the die's edges, and no cell or wire of the slice lies in it. A chip tool
that checks placement by the LEF size will find the controller overlapping
the slice in the notch, which is intended. The notch's obstruction on M1
to M7 also covers wires that the chip would run inside the notch.

Pins
----

Every pin lies inside the die against its edge. Most stand in pairs every
0.128 um, the first of a pair on the lower layer (M4 on vertical edges,
M5 on horizontal ones) and the second on the upper (M6 or M7). In stepping
B every result pin is on M4, level with its own pin on the compactor. The
results keep the compactor's order in both steppings (floorplan note,
section "Pin order of the results"), and the stepping-B note lists each
edge in order.

Supplies
--------

Every M7 strap of the slice is a pin of ``VDD`` or ``VSS``, and the slice
takes its supply from nowhere else. The straps run the height of the L,
those under the notch up to its lower edge. The M6 mesh under them and the
partitions' M5 straps are the slice's own.

The specification's 3% of static drop a rail is shared out as 1% inside
each partition and 2% at the top level, from the M7 pins down. With ideal
supplies at its pins the slice drops 1.396% on VDD and 1.320% on VSS
summed over the levels (``make targets`` on route 16, of the earlier
RTL), which leaves about 1.6% of the 3% for the chip's grid down to the M7
pins. On route 21 the sum is 1.382% on VDD and 1.420% on VSS (``make
targets`` on aim_slice sign-off 6), which leaves about 1.6% again. These are estimates, since the
memories' power comes from their typical views.

Clocks and resets
-----------------

``core_clk`` enters on M7 at the notch's lower edge, 4 um east of the notch
corner, so that its insertion delay to the five partitions is about
equal. ``reg_clk`` enters on M5 at the west end of the north edge. The
clock tree paths of the models give the insertion delay at each corner
(table "Clock insertion delay" below). At the slow corner ``core_clk``
reaches the slice's registers 305 to 377 ps after its pin in stepping A.

=========== ============== =========== ======================================
Clock       Function       Scan shift  Requirement
=========== ============== =========== ======================================
core_clk    1.0 GHz        100 MHz     30 ps setup and 8 ps hold uncertainty
reg_clk     200 MHz        100 MHz     asynchronous to core_clk
=========== ============== =========== ======================================

The slice was closed with an ideal clock at its clock pins, no driving cell
and no source latency. The port budgets count from the mean arrival of the
clock at the slice's registers, not from its clock pin. The chip's clock
tree must therefore deliver the clock to the slice's registers at the same
time as to the registers at the far end of each port path, which a tree
builder does when it balances against the models' clock tree paths.

Both resets are asynchronous, active low and synchronized inside by two
flip-flops in every domain that they reset (interface note, section
"Clocks and resets"):

* ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles, and
  ``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Either may be asserted
  at any time and released in any order.
* Each reset input reaches its synchronizers within one core period
  (1000 ps, clock latency not counted), and has no hold check.
* The result streams' receiver must be reset with the core, since a core
  reset cuts a result packet short. The ingest readies stay low for at
  least 6 ``core_clk`` cycles after ``core_rst_n`` rises.

Scan
----

=============== ====== ================== ===========================
Chains          Count  Shift clock        Through
=============== ====== ================== ===========================
0 to 15         16     core_clk           u_tile0 to u_tile3, four each
16 to 19        4      core_clk           u_compactor
20 to 22        3      core_clk           top level
23              1      reg_clk            top level
=============== ====== ================== ===========================

Both clocks shift at 100 MHz. ``scan_en`` is 1 in shift and 0 in
function. It must change only while both clocks run at the shift period,
and its input delay is 200 ps against both clocks. ``scan_in`` and
``scan_out`` have 400 ps against their chain's clock. Each partition chain
passes one top-level register on the way in and one on the way out, so
it is two bits longer at the ports than inside the partition.

Port budgets
------------

The budgets are the specification's for stepping A and its stepping-B
changes (stepping-B note, section "Constraints"). The table "Port budgets"
below is read from the hand-off constraints of each stepping, with the
registers whose clock arrival the budgets count from. Every minimum delay
is 0 ps. Against these budgets, sign-off on the named runs found:

* stepping A: the results meet their 450 ps by 51.5 ps at the top level
  and ``out_*_tready`` by 17.1 ps against the compactor's view, and the
  ingest data meets its 400 ps by 60.9 ps (``make budget-slack`` on route
  21 close, with the extraction of sign-off's timing and electrical run).
  Flat, the results meet theirs by 29.6 ps, the ready by 16.1 ps and the
  ingest by 60.3 ps
* stepping B: the result paths meet 550 ps by 66.0 ps and the readies by
  166.9 ps (the ECO's own timing report, stepping-B ECO 7), and its
  sign-off timing check passes every port budget

An output budget counts from a reference register's clock arrival, and
timers read that arrival in two ways. OpenSTA, which the sign-off checks
and ``make budget-slack`` at the partition and top levels run, takes the
reference's late arrival for a setup check and gives no credit for the
clock path it shares with the launching register. The layout flow's
timer and the flat timing take the early arrival and add that credit
back, which is about 30 ps harder on the compactor's results. Timed that
way, the compactor's result outputs miss their partition budget by 0.8
to 1.0 ps at the slow corner (compactor ECO 8, sign-off's extraction),
where sign-off passes them at +29.6 ps; flat, the same paths meet the
slice's result budget by 29.6 ps (run record "Compactor on the survivor
stage that takes across staging words", section "Port budgets in the
flow and in sign-off").

Stepping differences
--------------------

================================ ======================= ==========================
Item                             Stepping A              Stepping B
================================ ======================= ==========================
Result pins                      south edge, M5 and M7   notch vertical edge, M4
Output delay on results          450 ps                  550 ps
Input delay on ingest            400 ps                  450 ps
Clock tree, partitions, memories the same                the same
Folder                           ``aim_slice``           ``aim_slice_b``
================================ ======================= ==========================

Estimates
---------

The memories in the partitions have only typical timing views, which the
partitions' constraints derate twice (10%) at the slow and fast corners.
The partitions' timing views, and through them the slice's timing models
at every corner, the insertion delays and the budget slacks, rest on
them, and are estimates. The outline, pins, straps and obstructions are
read from the layout and are exact.

Open items
----------

* The drop in the chip's grid down to the slice's M7 pins must stay within
  the 1.6% that the slice leaves of the 3% a rail (see "Supplies").
* The compactor's result outputs miss their partition budget by 0.8 to
  1.0 ps when the reference clock is read early with the common-path
  credit (see "Port budgets"); the slice's flat timing meets them.
* The notch's obstruction on M1 to M7 in the abstract also blocks the
  chip's wires inside the notch, where stepping B's result pins face the
  controller. The controller must meet those pins from the notch edge.

Tables
------

``make doc-integration`` writes these from the hand-off views and the
read-back checks.

.. include:: integration_views.rst
