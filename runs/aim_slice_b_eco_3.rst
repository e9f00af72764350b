Top level, stepping-B ECO 3 as a make stage
===========================================

Stepping-B ECO 3 is the first run of the ECO as a make stage. We copied the
repaired database of aim_slice route 7, its final DEF and GDS, and the
signed-off layouts and views of both partitions into the build folder, and
ran ``make eco-aim_slice_b`` with the ECO on four threads. The ECO, the
final report and the GDS merge took about two minutes. The ECO's log gives
the same figures as ECO 2::

    [INFO FLW-0311] Worst result paths before the ECO: -137.7 ps to the outputs, -14.2 ps from the readys.
    [INFO FLW-0306] 1158 port buffers move, 7 chain buffers are removed.
    [INFO FLW-0308] 1976 fillers removed from the channel beside the notch.
    [INFO FLW-0307] 16 cells added by repair, 2332 nets touched.
    [INFO FLW-0312] 53116 nets held while the touched nets are routed.
    [WARNING DRT-9910] 7082 violations are left after 2 rounds; this layout does not close.
    [INFO FLW-0310] Worst result paths after the ECO: 34.3 ps to the outputs, 174.1 ps from the readys.

The final DEF is the same as that of ECO 2, byte for byte, although the ECO
now writes its database before the final extraction. The frozen exceptions
that it wrote into the build folder hold the same 3,501 names as the list
that had been committed. The final report stopped on the extraction's
faults (RCX-0577, 1,129 faults), and the GDS was merged from the final DEF,
as on ECO 2.

Frozen check with the generated list
------------------------------------

``signoff run signoff/aim_slice_b.toml --only frozen``, with the list
included from the build folder, passed all 20 items::

    PASS  frozen       20 of 20 items passed, 145 s
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=16 cells_removed=7 cells_resized=0 cells_moved=1158 nets_rerouted=2339

Own checks
----------

``make eco-changes`` compares the final DEFs of route 7 and ECO 3::

    PASS  share/top  16 added and 1158 moved of 52130 cells = 1174 (2.25%, at most 12%); 7 removed, 0 resized
    PASS  share/probe_tile  0 of 20683 cells added or moved (0.00%, at most 2%) in 4 instances; 0 removed, 0 resized inside
    PASS  share/compactor  0 of 64330 cells added or moved (0.00%, at most 2%) in 1 instance; 0 removed, 0 resized inside
    PASS  flops/clock  no flop added
    PASS  flops/scan  no flop added
    PASS  clock/cells  488 cells drive clock nets; none changed
    PASS  clock/nets  490 clock nets; none changed
    ECO CHECK PASS

The same comparison of route 7 with ECO 2's final DEF gives the same
lines. Its bad case (``make eco-changes-bad``) failed six items, one of each
kind, and the missing DEF, and its good case passed. ``make pin-table``
passes on both final DEFs, and ``make pin-table-bad`` rejects the table with
two rows swapped.

``make reset-x-routed-aim_slice_b`` passes (``checked 75 core_clk and 12
reg_clk samples, 0 unknown``). Flat timing of stepping B reads the SPEF
that the ECO extracted, and misses where stepping A misses, except that the
result paths now meet their budget. Both ran in the same build, with the
partitions' final netlists and SPEF:

=============================== ========================= =========================
Flat timing                     Route 7 (stepping A)      ECO 3 (stepping B)
=============================== ========================= =========================
Function, slow, setup (ps)      -31.8 (TNS -842.8)        -23.6 (TNS -150.4)
Worst setup path                compactor result register u_repeater_south
                                to out_val_tdata          .tile_build_valid[3] to
                                                          u_tile2
Function, fast, hold (ps)       -7.5 (TNS -12.9)          -6.7 (TNS -11.2)
Worst hold path                 scan_in[1] to             scan_in[1] to
                                u_scan_stage              u_scan_stage
Shift, slow                     pass                      pass
Shift, fast, hold (ps)          -7.5                      -6.7
=============================== ========================= =========================

Not run
-------

* The scan flush of stepping B (``make scan-flush-aim_slice_b``), which
  needs about 30 GB for the top.
* The whole sign-off of stepping B. Only the frozen check ran on ECO 3.
  ECO 2's other runs stand (aim_slice_b:slack, electrical and routing in
  the pending list).
* A sorting of the 7,082 violations that the ECO's detailed route left, as
  on ECO 2, into those of stepping A and its own.
