Spread of the top's ideal-clock synthesis slack
===============================================

Design review finding 56 asked why the dealer's worst slack after
synthesis differed between two runs: -139.2 ps in the run record "Dealer,
a key bus for each tile pair and a three-beat window" and -207.5 ps in
the review's run. Each synthesis of the top takes 15 to 23 s at four
threads. The runs were made in a checkout of commit 57d2a43 with a build
folder of its own; the partitions' slow timing views, where used, were
copies of the present build's (same checksums). Runs on the record's RTL
used the files of commit 8344f39. "Estimate" is synthesis' own layout
estimate of the clock, which counts the buffers that layout adds on nets
of high fan-out; "worst slack" is the logged figure with ideal clocks and
wires by fan-out. Every run has 9,714 registers.

===== ========== ============ ==== ====== ======== ========= ==========================================
Run   RTL        Partitions   Seed Cells  Worst    Estimate  Worst path (ideal clocks)
                                          slack
===== ========== ============ ==== ====== ======== ========= ==========================================
A     present    views        0    42,374 -275.5   +3 ps     ``new_rank_flat[1]`` to ``new_lists[1]``
B     present    views        0    42,374 -275.5   +3 ps     the same netlist as A, byte for byte
C     present    views, one   0    42,374 -275.5   +3 ps     the same netlist as A
                 thread
D     present    black boxes  0    42,060 -207.5   -14 ps    ``u_rows.beat_start[1]`` to
                                                             ``new_length_flat[1]``
E     8344f39    black boxes  0    42,217 -139.2   -14 ps    ``u_rows.beat_start[1]`` to
                                                             ``new_length_flat[9]``
F     8344f39    views        0    42,502 -231.1   -42 ps    ``new_cont[4]`` to ``new_first[7]``
===== ========== ============ ==== ====== ======== ========= ==========================================

Run A's netlist is the present build's. The present RTL differs from
8344f39 in the command unit's stream-stop change (design review finding
40), outside the dealer; D and E reproduce the review's and the record's
figures exactly. With black boxes the worst path by the estimate is a
feedthrough from a compactor pin to a result port (-13.8 ps), since the
boxes' pins are timed at fixed fractions of the period; with the views
that path meets (+18.9 ps) and the dealer is the limit. On the dealer
alone the estimate agrees within 0.1 ps between D and E (-12.5 and
-12.4 ps) while the ideal-clock figure moves by 68 ps. In run A, 330 ps
of the worst path's 1,216 ps lies on nets of fan-out 16 or more, which
layout buffers.

With only the synthesis seed changed (seeds 1 to 4 beside seed 0 above):

======================== =================================== ======
RTL, partitions          Worst slack, seeds 0 to 4            Spread
======================== =================================== ======
present, black boxes     -180.4 to -289.3 ps                  109 ps
present, views           -267.4 to -432.3 ps                  165 ps
8344f39, black boxes     -139.2 to -405.8 ps                  267 ps
======================== =================================== ======

So synthesis is repeatable for the same inputs, the two figures of the
finding came from different inputs, and the ideal-clock figure spreads
by 100 to 270 ps with any change that redraws the cells, far beyond the
60 ps that the dealer's record allowed. The estimate and the routed
slack judge the dealer. Not checked: whether the synthesis program
installed now is the same build as at the record's run (it reports the
same version, and both figures come back exactly), and the record's
later figure at commit 78b1301, whose partition views were not kept.
