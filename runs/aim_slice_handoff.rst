aim_slice hand-off 1
====================

We ran ``make handoff`` with its databases named on the command line:
aim_slice route 7 after its routed repair and the netlist and extraction
of aim_slice sign-off 1 for stepping A, stepping-B ECO 2 and its sign-off
run for stepping B, and the partitions' abstracts, netlists and
extractions that aim_slice sign-off 1 read. Every level got its GDS,
abstract, three timing models, netlist, three SPEF files and the resolved
constraints of both modes, and every read-back check passed. The
resolved function-mode constraints of both steppings read back with
-34.2 ps of setup at the slow corner, the worst slack of aim_slice
sign-off 1.

Abstract
--------

The first abstract, written with ``-bloat_occupied_layers`` as the
partitions' are, blocked every layer over the whole bounding box, M8 and
M9 included. The slice has nothing on M8 and M9 but the notch's
obstruction, so the chip's grid could not have reached the M7 supply pins.
Deleting the notch's obstructions above M7 first gave the same file. The
abstract is now written with ``-edge_detail 2``: M1 to M7 are blocked over
the box, M8 and M9 over the notch only, and the layout's shapes are kept
within 2 um of the edges.

Timing models
-------------

The models were timed in an empty top against the signed-off netlist and
extraction, group by group, with no outside delay. The first tries
were wrong in the check, not in the models:

====================================== ============== =============
Model session at the slow corner       Worst setup    Worst hold
                                       difference     difference
====================================== ============== =============
Ideal clock, no derate                 435.2 ps       399.6 ps
Propagated clock, no derate            41.0 ps        28.8 ps
Propagated clock, sign-off's derate    14.1 ps        3.8 ps
Same, inputs at a 20 ps transition     7.8 ps         0.8 ps
====================================== ============== =============

The model gives the clock tree's delay as clock tree path arcs, which
count only with a propagated clock, and it holds no derate, so the
reader applies sign-off's 5%. The 14.1 ps was setup on the ingest data,
with a BUFx4 driving each input. The model lumps the input's wire into its
pin capacitance (15.5 fF on ``in_val_tdata[0]``), which slows the driver
more than the wire does in the layout, so the model was pessimistic there.
With a fixed transition at the inputs the worst difference fell to
7.8 ps, and the check now times the groups so.

We set the margins at 15 ps for setup and 8 ps for hold, half the setup
uncertainty and the whole hold uncertainty, after the first comparison.
The final check of both steppings at all three corners is in the
integration notes.

Not checked
-----------

* The GDS files were read back only for their top cell and its size, not
  compared with the netlists.
* The partitions' abstracts and models were not loaded into an empty top.
  The top level's own flow and sign-off read them.
* No chip-level tool placed the abstract, routed to its pins or connected
  a grid to its straps.
