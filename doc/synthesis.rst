Synthesis
=========

Each level is synthesized alone and flat at the slow corner (SS, 0.63 V,
100 C), with its own constraints. The probe tile and the compactor take
their memories as black boxes with the kit's Liberty views. The top level
takes both partitions as black boxes, so its count is its own logic only.
The commands and settings are described in ``tools/README.rst``, and
``make synth-LEVEL`` runs one level.

Rules
-----

* Every register of the RTL is kept under its own name, also where it is
  constant or equal to another from reset. This costs a few percent of
  cells, and lets the sign-off comparison with the RTL pair the registers.
* A register holds its own value, never its complement.
* Only flip-flops that have a scan twin are used (``DFFHQN`` for ``SDFH``),
  so that the layout can swap them after the floorplan. Latches, the
  low-edge and asynchronous flops and every clock gate but the wrapper's
  ``ICGx1`` are barred.
* LVT, RVT and SLVT cells are mixed by timing. SLVT is limited to 28% of
  the cells by the specification.

Cell counts
-----------

The counts below were taken on the RTL of the commit that added this note, at
``DISPATCH_DEPTH`` 8. The timing columns are the synthesis estimate with
wires and buffers of the layout, and the worst setup slack with ideal
clocks and wires by fan-out, before any repair.

============ ======== ========= ====== ===== ===== ========== ===========
Level        Cells    Registers SLVT   LVT   RVT   Estimate   Worst slack
============ ======== ========= ====== ===== ===== ========== ===========
probe_tile   18,211   4,351     2.7%   3.2%  94.0% +5 ps      -104 ps
compactor    46,511   10,035    6.7%   8.4%  84.8% -90 ps     -249 ps
aim_slice    32,471   7,557     12.9%  14.5% 72.6% -194 ps    -423 ps
============ ======== ========= ====== ===== ===== ========== ===========

The whole slice is four tiles, the compactor and the top's own logic:
4 x 18,211 + 46,511 + 32,471 = 151,826 cells, against the estimate of
117,000. The tile is near its estimate of 21,000. The compactor is 2.3 times
its estimate of 20,000 and the top 2.5 times its 13,000. Both lie within
1.5 times the specification's planned sizes (60,000 and 39,000), which the
sign-off size check allows.

At the first synthesis the probe tile had 20,807 cells and the compactor
54,617. The compactor has since been cut, and the tile's hash replaced.

SLVT is 6.1% of the whole slice. The top level uses the most, because its
dealer still misses the clock and synthesis spends SLVT on the late paths.

Dispatch queue depth
--------------------

``DISPATCH_DEPTH`` sizes the tile's dispatch queues and the dealer's
occupancy copies. We synthesized the tile and the top level at each depth
with the same RTL and constraints, the package changed only in a copy.
The compactor does not depend on the depth.

======= ========== ========= ==========================
Depth   probe_tile aim_slice Whole slice (with 46,511)
======= ========== ========= ==========================
4       15,308     32,048    139,791
5       15,922     32,301    142,500
6       16,560     32,426    145,177
8       18,211     32,471    151,826
10      19,974     32,091    158,498
12      21,551     31,826    164,541
16      24,592     32,219    177,098
======= ========== ========= ==========================

The top level's count moves by a few percent between depths because its
dealer misses the clock, so synthesis builds each depth differently.

Every depth from 4 to 16 gives more than 117,000 cells, so the value
nearest the estimate is 4. Each entry of the queue costs about 780 cells a
tile (3,100 for the slice). Note that the choice rests on the compactor and
the top level, which together are 46,000 cells over their estimates, while
the four tiles are 11,000 under theirs. If the two came down to their
estimates, the depth nearest 117,000 would be 12 (4 x 21,551 + 20,000 +
13,000 = 119,204).
