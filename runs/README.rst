Runs
====

One row a run. Slack is setup at the slow corner in ps (function, scan_en
low, where the record gives both), hold with ideal clocks until a clock
tree exists. Overflow is that of global routing in tracks (after the
route's repair, where a trial route followed the placement), or of global
placement where marked GP. Area is the placed standard cells and macros in
um2. For the partitions, slack is taken at placement even where the run went
on to a trial clock tree and global route.

=========================== ============ ========== ========== ====== ========== ===== ======= ===================================
Run                         Stage        WNS        TNS        Hold   Overflow   DRC   Area    Record
=========================== ============ ========== ========== ====== ========== ===== ======= ===================================
probe_tile place 1          placement    n/a        n/a        n/a    n/a        n/a   n/a     probe_tile_place.rst (stopped)
probe_tile place 2          global route +35.1      0          +18.0  264        n/a   7,024   probe_tile_place.rst, probe_tile_route_trial.rst
probe_tile place 3          placement    n/a        n/a        n/a    n/a        n/a   n/a     probe_tile_route_trial.rst (stopped)
probe_tile place 4          global route +48.6      0          -9.7   24         n/a   6,772   probe_tile_route_trial.rst
probe_tile place 5          global route +17.2      0          +16.2  22         n/a   6,814   probe_tile_route_trial.rst
probe_tile place 6          global route -0.9       -0.9       +18.4  12         n/a   6,780   probe_tile_route_trial.rst
probe_tile route 1          detail route +16.0      0          +9.2   12         0     7,071   probe_tile_route.rst
probe_tile route 2          detail route +48.1      0          +8.7   20         0     6,488   probe_tile_route.rst
compactor place 1           global route -199.1     -125,541   +22.5  81,309     n/a   21,467  compactor_place.rst, compactor_floorplan.rst
compactor place 2           global route -87.5      -5,753     -9.1   37,389     n/a   20,193  compactor_floorplan.rst
compactor place 3           placement    n/a        n/a        n/a    n/a        n/a   n/a     compactor_floorplan.rst (stopped)
compactor place 4           global route -114.8     -21,056    +16.5  219        n/a   20,765  compactor_floorplan.rst
compactor place 5           global route -117.1     -7,970     +22.5  141        n/a   21,129  compactor_floorplan.rst
compactor route 1           detail route -181.4     -30,659    +6.3   76         0     21,991  compactor_route.rst
compactor route 2           detail route -92.1      -12,613    +0.7   217        0     n/a     compactor_route.rst
compactor route 3           detail route -51.7      -2,982     +2.8   210        0     21,954  compactor_route.rst
aim_slice place 1           placement    -1,664.5   -4,702,057 +10.3  0.100 GP   n/a   106,217 aim_slice_place.rst
aim_slice trial route 1     global route n/a        n/a        n/a    180,440    n/a   106,217 aim_slice_place.rst
aim_slice_b place 1         placement    -2,625.4   -7,825,812 +10.5  0.100 GP   n/a   106,347 aim_slice_place.rst
aim_slice_b trial route 1   global route n/a        n/a        n/a    255,437    n/a   106,347 aim_slice_place.rst
aim_slice place 2           placement    -1,415.2   -4,619,776 +1.0   0.100 GP   n/a   106,184 aim_slice_place.rst
aim_slice trial route 2     global route n/a        n/a        n/a    130,976    n/a   106,184 aim_slice_place.rst
aim_slice_b place 2         placement    -1,635.6   -4,345,953 +1.0   0.100 GP   n/a   106,101 aim_slice_place.rst
aim_slice_b trial route 2   global route n/a        n/a        n/a    154,432    n/a   106,101 aim_slice_place.rst
=========================== ============ ========== ========== ====== ========== ===== ======= ===================================
