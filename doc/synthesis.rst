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

The depth table below was taken at the first synthesis, which set
``DISPATCH_DEPTH``. The present counts, at depth 4, are those of the
synthesis that aim_slice route 21 started from, the top with the
partitions' timing views. The worst slack is with ideal clocks and wires
by fan-out, before any repair. Synthesis closes its layout estimate,
which counts the buffers that layout adds on nets of high fan-out, and
not this figure: the top's layout estimate meets the clock by 3 ps,
and with only the synthesis seed changed the ideal-clock figure moves
by 100 to 270 ps (design review, finding 56).

============ ======== ========= ====== ===== ====== ===========
Level        Cells    Registers SLVT   LVT   RVT    Worst slack
============ ======== ========= ====== ===== ====== ===========
probe_tile   15,401   3,817     1.8%   3.1%  95.1%  -56 ps
compactor    59,252   13,709    7.7%   8.2%  84.1%  -149 ps
aim_slice    42,374   9,714     19.5%  11.8% 68.7%  -275 ps
============ ======== ========= ====== ===== ====== ===========

The whole slice is 4 x 15,401 + 59,252 + 42,374 = 163,230 cells, against
the estimate of 117,000. The tile is under its estimate of 21,000, the
compactor is 3.0 times its 20,000 and the top level 3.3 times its 13,000.
Both stay within 1.5 times the specification's planned sizes (60,000 and
39,000), which the sign-off size check allows. The compactor's size is
mostly its value packer's crossbar from eight staging memories into the
output lanes and its offset packer, which retires sixteen order slots a
cycle. SLVT is 8.5% of the whole slice.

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
