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
* In stepping A every result reaches the south edge through a chain of
  buffers. The buffer at the port is kept and set at the row end beside its
  new pin, and the rest of the chain is removed.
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

The ECO writes its database before the final extraction, because the
extraction drops the router's patches. It then writes the top's SPEF, the
worst result paths and the list of what it changed.

The ECO is a make stage on the routed stepping-A database, whose RTL,
constraints and scripts stay as they are. ``make eco-aim_slice_b`` runs
the ECO, the flow's final report and GDS merge on its ``eco`` variant, and
the floorplan check on the result. Where the closed stepping-A database
is missing, as in a clean checkout, make first builds both partitions as
signed off and then the stepping-A top through its routed repair and
closing ECO. A database without wires (a placement) is routed globally
first, and the detailed route is left out, so that the ECO can be tried
before stepping A is routed (``make eco-trial``).

Stepping B changes no RTL and no test. The result ports keep their names
and function, only their places and budgets change, and the new budgets
are a constraint file of their own. The ECO adds no logic beyond buffers,
so there is no patch to apply to a copy of the RTL or the testbench.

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
the wires on M1 to M7. The exceptions are what the ECO changed: the result
pins and their nets, the moved port buffers, the removed chain buffers and,
on a routed start, the nets that it routed again.

Those are cells and nets that the stepping-A repair and router named, and a
rebuild names them afresh. The ECO therefore writes the exceptions from the
database that it started from into ``build/aim_slice_b/frozen.toml``, and
the configuration includes that file beside the limits. We chose the
include for these reasons:

* Sign-off adds up included files, so the committed configuration keeps the
  frozen table's start, kept items and layers, and only the list of names
  comes from the build.
* The names cannot be given by pattern. The port buffers share their
  prefix with every other repair buffer, and a pattern that matched them
  would excuse those too.
* A configuration written whole into the build folder would put the
  budgets and exceptions, which are reviewed, outside the repository.
* A missing list stops sign-off with a configuration error, and the check
  fails on an entry that matches no change, so a list from another build
  cannot pass.

``make signoff-aim_slice_b`` runs the ECO, the whole sign-off of stepping B
and then the project's own checks of stepping B.

Own checks
----------

Sign-off's frozen check shows that nothing outside the list changed. It
does not count the changes against the specification's shares, and it does
not follow new flops into the clock tree and the scan chains.
``checks/eco_changes.py`` compares the final DEFs of both steppings, with
the cells' LEF views, and measures:

* cells added or moved at the top, as a share of the top level's cells in
  stepping A,
* cells added or moved in each partition, as a share of its own cells.
  Stepping B places the partitions' own layouts, so a partition changes
  only where its instance moved,
* every new flop is clocked from a clock leaf of stepping A, with the same
  driver,
* every new flop sits between two elements that were linked in a scan
  chain of stepping A, counting through buffers and inverters,
* the cells that drive clock nets keep their master and place, and every
  clock net keeps its connections and wires, except for the sinks of new
  flops.

Fill, decap and tap cells are not counted. A miss fails the check unless
``signoff/pending`` lists it. The other checks of stepping A run on the
ECO's netlist as well.

==================================== ===========================================
Target                               What it runs
==================================== ===========================================
``make eco-changes``                 The comparison above
``make eco-changes-bad``             The comparison on a small bad ECO, which
                                     must fail each item, and on a missing DEF
``make pin-table``                   The pin table below, written again from
                                     both final DEFs and compared with the
                                     document
``make pin-table-bad``               The same with two rows of the table swapped
``make scan-flush-aim_slice_b``      The scan flush of every chain
``make reset-x-routed-aim_slice_b``  The four-state reset check
``make flat-timing-aim_slice_b``     Flat timing with the ECO's SPEF and the
                                     stepping-B constraints
==================================== ===========================================

On stepping-B ECO 3 (run record "Top level, stepping-B ECO 3 as a make
stage"), the comparison passes:

=========================== ============= ================= =======
Item                        Limit         Stepping-B ECO 3  Verdict
=========================== ============= ================= =======
Top cells added or moved    12%           1,174 of 52,130   pass
                                          (2.25%)
probe_tile cells            2%            0 of 20,683       pass
compactor cells             2%            0 of 64,330       pass
Memories moved              none          0 of 14           pass
Flops added                 on a leaf and 0                 pass
                            in a chain
Clock tree cells            unchanged     488, unchanged    pass
Clock nets                  unchanged     490, unchanged    pass
=========================== ============= ================= =======

The reset check passes on the ECO's netlist. Flat timing misses as in
stepping A, and is listed in ``signoff/pending``. The scan flush of the top
needs about 30 GB and was not run on stepping B.

Pin order of the results
------------------------

Both edges keep the order of the compactor's east edge from south to north
(floorplan note, section "Pin order of the results"). The tables below are
written by ``flow/aim_slice_b/pin_table.py`` from the final DEFs of both
steppings (``make doc-stepping-b-pins``), and ``make pin-table`` fails
where the document no longer matches them. The script stops where the
pins along an edge leave the team's order.

.. include:: stepping_b_pins.rst
