Runs
====

One row a run. Slack is setup at the slow corner in ps (function, scan_en
low, where the record gives both), hold with ideal clocks until a clock
tree exists. Overflow is that of global routing, or of global placement
where marked GP. Area is the placed standard cells and macros in um2.

=========================== ============ ========== ========== ====== ========== ===== ======= ===================================
Run                         Stage        WNS        TNS        Hold   Overflow   DRC   Area    Record
=========================== ============ ========== ========== ====== ========== ===== ======= ===================================
probe_tile place 1          placement    n/a        n/a        n/a    n/a        n/a   n/a     probe_tile_place.rst (stopped)
probe_tile place 2          placement    +35.1      0          +18.0  0.099 GP   n/a   7,024   probe_tile_place.rst
compactor place 1           placement    -199.1     -125,541   +22.5  0.099 GP   n/a   21,467  compactor_place.rst
aim_slice place 1           placement    -1,664.5   -4,702,057 +10.3  0.100 GP   n/a   106,217 aim_slice_place.rst
aim_slice trial route 1     global route n/a        n/a        n/a    180,440    n/a   106,217 aim_slice_place.rst
aim_slice_b place 1         placement    -2,625.4   -7,825,812 +10.5  0.100 GP   n/a   106,347 aim_slice_place.rst
aim_slice_b trial route 1   global route n/a        n/a        n/a    255,437    n/a   106,347 aim_slice_place.rst
aim_slice place 2           placement    -1,415.2   -4,619,776 +1.0   0.100 GP   n/a   106,184 aim_slice_place.rst
aim_slice trial route 2     global route n/a        n/a        n/a    130,976    n/a   106,184 aim_slice_place.rst
aim_slice_b place 2         placement    -1,635.6   -4,345,953 +1.0   0.100 GP   n/a   106,101 aim_slice_place.rst
aim_slice_b trial route 2   global route n/a        n/a        n/a    154,432    n/a   106,101 aim_slice_place.rst
=========================== ============ ========== ========== ====== ========== ===== ======= ===================================
