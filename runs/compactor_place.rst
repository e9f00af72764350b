Compactor, first placement
==========================

The first synthesized compactor (54,609 cells, 10,336 flops) was placed on
the 258 x 180 um floorplan through detailed placement, at the slow corner
with the constraints' derates and uncertainty, ideal clocks and placement
parasitics. All placement checks passed, and the early sign-off run on the
placed DEF passed lock, placement (taps), exceptions, constrained and sdc.

.. image:: compactor_place_1.png

======================================= ============= ==============
Figure                                  Flow SDC      scan_en low
======================================= ============= ==============
Worst setup slack (ps)                  -201.9        -199.1
Total negative slack (ps)               -927,570      -125,541
Worst hold slack, ideal clocks (ps)     +22.5
Utilization, floorplan / placed         46% / 47%
Global placement overflow               0.099
Widest net of the scan_en tree (pins)   64
======================================= ============= ==============

The netlist already missed by 285 ps in synthesis, and the misses are in
the logic, not the wires. The worst functional paths fall into three
groups:

* The packer's row-end pointers: ``g_rowend[2].u_rowend.read_pointer[4]``
  to ``g_rowend[6].u_rowend.read_pointer[4]``, 29 levels of logic
  (-199 ps), a chain of XORs that counts across the pipes before each
  pointer moves.
* Unregistered survivor inputs: ``surv_hit[4]`` reaches
  ``g_stage[4].u_stage.count[8]`` through five gates after 670 ps of input
  delay (-187 ps).
* The reset: ``core_rst_n`` fans out straight from the port to the packers
  (``u_values.beat_base[15]``, -187 ps).

The architecture takes every partition input into a register first and
gives 670 ps of the period to the top level, so the last two groups need a
register at the port in the RTL. The first needs the retire count split or
pipelined. No layout change can recover 200 ps on these paths, so the
floorplan was left as it is.

The packer fills the band north of the memories and most of the east
strip, and the channel between columns C and D is full, while the channel
between A and B holds few cells. This should be looked at again with a
netlist that meets timing.

Not run: clock tree, routing, IR drop. The staging memories have a typical
view only, so the figures that involve them are estimates.
