Blairmore-AIM stepping B
========================

In stepping B the slice's memory controller takes the results straight
into its write queue. Both result streams (``out_off_*`` and ``out_val_*``)
leave on the notch's vertical edge, facing the controller, instead of the
south edge. The output delay on the results rises to 550 ps and the input
delay on ingest to 450 ps. Both steppings ship, so stepping A stays as it
is and stepping B is made from it as an ECO on its routed database.

The clock tree and the places of the partitions and memories are frozen.
Up to 12% of the top level's cells, and 2% of each partition's, may be
added or moved. The ECO changes only the top level.

The ECO
-------

The ECO is ``flow/aim_slice_b/eco.tcl``. It reads the routed stepping-A
top and the stepping-B constraints, and takes these steps:

* Each result pin is placed on M4 against the notch's vertical edge, on the
  M4 track nearest to its own pin on the compactor's east edge, as in the
  stepping-B floorplan. The compactor and the notch corner are found in
  the database, not taken from the floorplan's settings.
* In stepping A every result reaches the south edge through a chain of one
  to seven buffers. The buffer at the port is kept and set at the row end
  beside its new pin, and the rest of the chain is removed.
* The moved buffers are legalized with every other cell locked, and the
  fillers in the channel beside the notch are removed first to give them
  room.
* Design rules and timing are repaired with every cell and net outside the
  result paths held as they are. Setup repair runs only if a result path
  misses, because on the rest of the die it trades slack on paths that the
  ECO must not change.
* The touched nets lose their wires and are routed again in one
  incremental global route and a detailed route. The detailed router would
  move other nets' wires to make way, so every other net is held as
  special wiring during the route and gets its own wires back afterwards.
  Fillers are then placed in the gaps.

The ECO writes ``5_route.odb`` and its constraints into the ``eco``
variant of the stepping-B layout, and the flow's final report and GDS merge
run on that variant. ``make eco-aim_slice_b`` runs all of this and the
floorplan check on the result. A database without wires (a placement) is routed
globally first, and the detailed route is left out, so that the ECO can be
tried before stepping A is routed (``make eco-trial``).

The result wire in stepping B crosses the 12 um channel between the
compactor and the notch. From the compactor's output registers to the port
the path has 1000 - 550 - 30 = 420 ps. The compactor's own budget takes
310 ps of it (partition port budgets note, section "Compactor"), which
leaves 110 ps for the wire and the port buffer.

Constraints
-----------

``constraints/aim_slice_b.sdc`` reads the stepping-A constraints with
``STEPPING`` set to B. Only two budgets differ:

================================== ========== ==========
Ports                              Stepping A Stepping B
================================== ========== ==========
``in_*`` data, keep, last, valid   400 ps     450 ps
``out_*`` data, keep, last, valid  450 ps     550 ps
``in_*_tready``                    400 ps     400 ps
``out_*_tready``                   450 ps     450 ps
================================== ========== ==========

Sign-off
--------

``signoff/aim_slice_b.toml`` includes the same locked limits as stepping A
and adds stepping B's own port budgets. Its frozen table compares the
stepping-B layout with stepping A's final DEF and keeps the ports, the
logic, the clock tree, the placement, the outline, every pin's shape and
the wires on M1 to M7. The exceptions are what the ECO changed, which it
lists itself in ``signoff/aim_slice_b.frozen.toml``: the result pins and
their nets, the moved port buffers, the removed chain buffers and, on a
routed start, the nets that it routed again. The file is written
again by every ECO run, and the sign-off's own check fails on an entry that
matches no change, so a list left over from another database cannot pass.

Pin order of the results
------------------------

Both edges keep the order of the compactor's east edge from south to north
(floorplan note, section "Pin order of the results"). The tables below
give each edge in order. In stepping A the pins stand in pairs every
0.128 um, the first of a pair on M5 and the second on M7. In stepping B
every pin is on M4, level with its own pin on the compactor, so the two
streams are separated by the gap between the compactor's offset and value
pins.

.. include:: stepping_b_pins.rst
