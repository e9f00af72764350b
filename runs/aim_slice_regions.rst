Top level, placement with logic regions
=======================================

The top was synthesized again (31,891 cells, 7,659 flops, worst slack
-165 ps at synthesis with the partitions' slow-corner views) and placed
with the partitions' present abstracts (probe tile 109 x 121 um,
compactor 236 x 197 um). Every run below went through detailed placement
of both steppings, with the stepping-B constraints (``STEPPING=B``) on
aim_slice_b. Slack is setup at the slow corner with ideal clocks and
placement parasitics. Figures that rest on the partitions' views are
estimates.

Every run stopped at the placement check, on the reset inputs that the
constraints leave unbounded, so all figures were read from the kept
``3_5_place_dp-failed.odb``::

    Warning: There are 3 unconstrained endpoints.
      u_core_reset_reg_sync.u_sync.first_stage$_DFF_P_/D
      u_core_reset_sync.u_sync.first_stage$_DFF_P_/D
      u_reg_reset_sync.u_sync.first_stage$_DFF_P_/D
    [ERROR FLW-0401] 1 placement checks failed.

Run 3, the first pass's floorplan
---------------------------------

With the first pass's rules the new compactor gave a 496 x 342 um die.
The worst paths were inside the dealer, 30 cells deep with long repair
chains::

    Startpoint: u_dealer.u_rows.beat_start[3]$_DFFE_PP_
    Endpoint: u_dealer.new_taken[4]$_DFFE_PP_
      4   39.29  111.62   60.60 1381.49 v rebuffer11682/Y (BUFx3_ASAP7_75t_SL)
      2    3.89   35.18  171.74 1553.24 v _51594_/Y (AO22x2_ASAP7_75t_SL)
                               -1184.54   slack (VIOLATED)

The same endpoints missed by about 130 ps at synthesis, so about 1 ns was
wire. The placer had spread the dealer's 3,232 flops over the whole L
(10% to 90% of them between x = 8 and 255 um and y = 33 and 285 um),
because the channels gave it rows everywhere and the dealer talks to the
ingest on the west edge, to the compactor and through the repeater stage
to every tile. The top's own cells came to 6,583 um2 after repair: ingest
1,424, dealer 3,242, command 331, register bank and port 281, repeater
331, and 971 of port buffers and taps.

Fixes
-----

* Run 4. The west strip was widened to 48 um, and the ingest and dealer
  were fenced in it around the mouth of the channel above the compactor,
  the repeater stage beside the notch corner. A cell goes with the unit of
  the registers that it feeds. Repair buffers that stand inside a fence
  join it, or detailed placement pushes them out.
* Run 5. In run 4 a gate that fed both the dealer and the repeater went
  with the repeater, so a dealer path crossed the channel twice in one
  cycle (-985 ps). Such cells now go with the dealer.
* Run 6. The scan pins of each partition's chains moved above the
  partition on the north edge. They had stood at its west end, so the
  chains of u_tile3 crossed the die (-757 ps on ``scan_in[15]``). A fence
  for the command unit at the north end of the strip made its paths to the
  repeater and the tiles worse, and was dropped in run 7.
* Run 10. The command unit and the register bank joined the dealer's fence.
  Left free, the placer put them in the gap between the upper tiles, and
  their nets to the dealer crowded that gap.

Figures
-------

========================= ============ ============ ============ ============
Figure                    Run 3 (A)    Run 3 (B)    Run 11 (A)   Run 11 (B)
========================= ============ ============ ============ ============
Worst setup slack (ps)    -1,184.5     -1,620.2     -335.5       -301.2
Total negative slack (ps) -1,569,617   -2,803,902   -35,117      -31,234
Function, worst (ps)      -1,184.5     -1,620.2     -335.5       -284.4
Worst hold, ideal (ps)    +4.1         +4.5         +2.9         +2.8
Buffers added by repair   4,609        n/a          3,315        2,683
Dealer to dealer (ps)     -1,184.5                  -73.1
========================= ============ ============ ============ ============

The worst groups of paths at placement in run 11 (A, function), each with
its count of failing endpoints:

============================================= ======= ==========
Paths                                         Ends    Worst (ps)
============================================= ======= ==========
``u_tile3/stat_busy`` to the command unit     3       -321.6
``u_tile3/scan_out`` to ``scan_out``          4       -160.1
Repeater to ``u_tile3/deal_key``              63      -148.1
Command to ``u_tile3/cfg_*``                  42      -142.6
Compactor to ``out_val_tdata`` (A only)       148     -114.1
``u_compactor/stat_survivors`` to the bank    9       -102.7
Dealer to dealer                              655     -73.1
============================================= ======= ==========

Every group that is left crosses the die to or from u_tile3, or is logic
that the layout cannot shorten:

* Each path into or out of a tile carries the tile's own clock insertion
  (222.5 ps) against the top's ideal clock. These figures move once the
  top has a clock tree balanced to the partitions.
* ``stat_busy`` and ``stat_fail`` feed the command unit's logic straight
  from the tile's pins, and ``stat_survivors`` feeds a 32-bit adder in the
  register bank. Each needs a register at the top's input.
* The dealer's own paths now miss by 73 ps at most. Their deepest
  (``u_dealer.epoch`` to ``u_dealer.new_nonempty``) has about 25 gates and
  0.9 ns of logic within 30 um, so the rest of that miss needs a pipeline
  stage in the RTL rather than a shorter wire.

Runs 15 and 16, the tiles' new abstracts and the latest RTL
-----------------------------------------------------------

During this work the probe tile's abstract shrank to 102.6 x 113.7 um.
The outline followed by itself (518.2 x 332.74 um, compactor at 5.04 um)
and both steppings were placed again with no other change (run 15). Run 16
is the same layout of the top synthesized again from the present RTL, with
the command unit's new port opening (31,953 cells, 7,662 flops, -150 ps at
synthesis).

========================= ============ ============ ============ ============
Figure                    Run 15 (A)   Run 15 (B)   Run 16 (A)   Run 16 (B)
========================= ============ ============ ============ ============
Worst setup slack (ps)    -416.0       -339.9       -243.9       -224.6
Total negative slack (ps) -30,300      -30,767      -85,870      -39,495
Function, worst (ps)      -416.0       -339.9       -237.3       -224.6
Function, TNS (ps)        -29,712      -30,272      -43,309      -39,056
Worst hold, ideal (ps)    +7.2         +8.5         +4.1         +2.6
Buffers added by repair   3,353        3,050        3,449        3,182
Dealer to dealer (ps)     -81.3        -103.7       -106.3       -88.7
========================= ============ ============ ============ ============

The worst groups in run 16 are those of run 11 in another order:

============================================= ========== ==========
Paths                                         A (ps)     B (ps)
============================================= ========== ==========
Command to ``u_tile3/cfg_*``                  -237.3     -210.4
``u_tile3/scan_out`` to ``scan_out``          -215.1     -205.9
``u_tile3/stat_busy`` to the command unit     -114.0     -224.6
Repeater to ``u_tile3/deal_key``              -112.2     -162.7
``scan_in`` to u_tile3                        -124.2     -105.3
Dealer to dealer                              -106.3     -88.7
Compactor to ``out_val_tdata`` (A only)       -67.8
============================================= ========== ==========

Between the two steppings, which differ only in the result pins, single
groups move by up to 110 ps, so one placement of each is not enough to
rank small changes.

Not checked: the clock tree, hold at the fast corner, the early sign-off run
and the equivalence of the placed netlist.
