Runs
====

One row a run. Slack is setup at the slow corner in ps (function, scan_en
low, where the record gives both), hold with ideal clocks until a clock
tree exists. Overflow is that of global routing in tracks (after the
route's repair, where a trial route followed the placement), or of global
placement where marked GP. Area is the placed standard cells and macros in
um2. For the partitions, slack is taken at placement even where the run went
on to a trial clock tree and global route. DRC is the router's violation count, and for the
top's sign-off row the deck's markers on its sample of windows.

=========================== ============ ========== ========== ====== ========== ======= ======= ===================================
Run                         Stage        WNS        TNS        Hold   Overflow   DRC     Area    Record
=========================== ============ ========== ========== ====== ========== ======= ======= ===================================
probe_tile place 1          placement    n/a        n/a        n/a    n/a        n/a     n/a     probe_tile_place.rst (stopped)
probe_tile place 2          global route +35.1      0          +18.0  264        n/a     7,024   probe_tile_place.rst, probe_tile_route_trial.rst
probe_tile place 3          placement    n/a        n/a        n/a    n/a        n/a     n/a     probe_tile_route_trial.rst (stopped)
probe_tile place 4          global route +48.6      0          -9.7   24         n/a     6,772   probe_tile_route_trial.rst
probe_tile place 5          global route +17.2      0          +16.2  22         n/a     6,814   probe_tile_route_trial.rst
probe_tile place 6          global route -0.9       -0.9       +18.4  12         n/a     6,780   probe_tile_route_trial.rst
probe_tile route 1          detail route +16.0      0          +9.2   12         0       7,071   probe_tile_route.rst
probe_tile route 2          detail route +48.1      0          +8.7   20         0       6,488   probe_tile_route.rst
probe_tile route 3          detail route +45.8      0          +9.5   25         0       6,462   probe_tile_route.rst
probe_tile route 4          detail route +48.3      0          +8.2   64         0       6,513   probe_tile_route.rst
compactor place 1           global route -199.1     -125,541   +22.5  81,309     n/a     21,467  compactor_place.rst, compactor_floorplan.rst
compactor place 2           global route -87.5      -5,753     -9.1   37,389     n/a     20,193  compactor_floorplan.rst
compactor place 3           placement    n/a        n/a        n/a    n/a        n/a     n/a     compactor_floorplan.rst (stopped)
compactor place 4           global route -114.8     -21,056    +16.5  219        n/a     20,765  compactor_floorplan.rst
compactor place 5           global route -117.1     -7,970     +22.5  141        n/a     21,129  compactor_floorplan.rst
compactor route 1           detail route -181.4     -30,659    +6.3   76         0       21,991  compactor_route.rst
compactor route 2           detail route -92.1      -12,613    +0.7   217        0       n/a     compactor_route.rst
compactor route 3           detail route -51.7      -2,982     +2.8   210        0       21,954  compactor_route.rst
compactor route 4           detail route -58.4      -2,144     +3.6   202        0       21,803  compactor_route.rst
compactor route 5           detail route -41.5      -394       +9.1   n/a        0       21,681  compactor_timing.rst
compactor route 6           detail route -96.0      -10,010    +2.9   n/a        0       22,145  compactor_timing.rst
compactor route 7           detail route -49.3      -1,091     +8.9   277        0       21,492  compactor_timing.rst
aim_slice place 1           placement    -1,664.5   -4,702,057 +10.3  0.100 GP   n/a     106,217 aim_slice_place.rst
aim_slice trial route 1     global route n/a        n/a        n/a    180,440    n/a     106,217 aim_slice_place.rst
aim_slice_b place 1         placement    -2,625.4   -7,825,812 +10.5  0.100 GP   n/a     106,347 aim_slice_place.rst
aim_slice_b trial route 1   global route n/a        n/a        n/a    255,437    n/a     106,347 aim_slice_place.rst
aim_slice place 2           placement    -1,415.2   -4,619,776 +1.0   0.100 GP   n/a     106,184 aim_slice_place.rst
aim_slice trial route 2     global route n/a        n/a        n/a    130,976    n/a     106,184 aim_slice_place.rst
aim_slice_b place 2         placement    -1,635.6   -4,345,953 +1.0   0.100 GP   n/a     106,101 aim_slice_place.rst
aim_slice_b trial route 2   global route n/a        n/a        n/a    154,432    n/a     106,101 aim_slice_place.rst
aim_slice place 3           placement    -1,184.5   -1,569,617 +4.1   n/a        n/a     106,068 aim_slice_regions.rst
aim_slice trial route 3     global route n/a        n/a        n/a    217,326    n/a     106,068 aim_slice_route_trial.rst
aim_slice_b place 3         placement    -1,620.2   -2,803,902 +4.5   n/a        n/a     n/a     aim_slice_regions.rst
aim_slice_b trial route 3   global route n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_route_trial.rst (failed)
aim_slice place 4           placement    -985.0     -1,177,927 +9.8   n/a        n/a     n/a     aim_slice_regions.rst
aim_slice_b place 4         placement    -1,117.7   -1,336,000 +10.4  n/a        n/a     n/a     aim_slice_regions.rst
aim_slice place 5           placement    -757.2     -217,153   +9.9   n/a        n/a     n/a     aim_slice_regions.rst
aim_slice_b place 5         placement    -778.3     -244,709   +9.9   n/a        n/a     n/a     aim_slice_regions.rst
aim_slice place 6           placement    -695.7     -217,388   +7.5   n/a        n/a     n/a     aim_slice_regions.rst
aim_slice_b place 6         placement    -503.0     -264,395   +5.5   n/a        n/a     n/a     aim_slice_regions.rst
aim_slice place 7           global route -589.4     -178,878   +10.5  308,415    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 7         global route -422.6     -180,912   +9.7   238,651    n/a     n/a     aim_slice_route_trial.rst
aim_slice place 8           global route -501.5     -156,299   +11.4  251,400    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 8         global route -494.0     -98,954    +11.2  121,557    n/a     n/a     aim_slice_route_trial.rst
aim_slice place 9           global route -353.7     -196,755   +11.2  367,643    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 9         global route -394.7     -254,350   +12.4  218,965    n/a     n/a     aim_slice_route_trial.rst
aim_slice place 10          global route -345.3     -43,169    +5.1   261,408    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 10        global route -265.4     -34,151    +2.3   116,698    n/a     n/a     aim_slice_route_trial.rst
aim_slice place 11          global route -335.5     -34,777    +2.9   155,602    n/a     105,920 aim_slice_regions.rst, aim_slice_route_trial.rst
aim_slice_b place 11        global route -284.4     -23,056    +2.8   57,012     n/a     105,747 aim_slice_regions.rst, aim_slice_route_trial.rst
aim_slice place 12          global route -557.2     -105,714   n/a    129,114    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 12        global route -634.0     -118,971   n/a    25,712     n/a     n/a     aim_slice_route_trial.rst
aim_slice place 13          global route -532.9     -44,517    +9.9   176,590    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 13        global route -432.4     -51,284    +2.9   63,835     n/a     n/a     aim_slice_route_trial.rst
aim_slice place 15          global route -416.0     -29,712    +7.2   160,579    n/a     99,830  aim_slice_regions.rst, aim_slice_route_trial.rst
aim_slice_b place 15        global route -339.9     -30,272    +8.5   61,047     n/a     99,689  aim_slice_regions.rst, aim_slice_route_trial.rst
aim_slice place 16          global route -237.3     -43,309    +4.1   160,398    n/a     99,844  aim_slice_regions.rst, aim_slice_route_trial.rst
aim_slice_b place 16        global route -224.6     -39,056    +2.6   67,417     n/a     99,679  aim_slice_regions.rst, aim_slice_route_trial.rst
aim_slice place 17          global route -331.2     -87,219    +4.6   164,850    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 17        global route -439.3     -37,772    +3.0   63,718     n/a     n/a     aim_slice_route_trial.rst
aim_slice place 18          global route -393.0     -56,816    +6.5   113,799    n/a     n/a     aim_slice_route_trial.rst
aim_slice_b place 18        global route -326.2     -34,810    +4.2   27,495     n/a     n/a     aim_slice_route_trial.rst
aim_slice place 19          global route -418.6     -56,119    +9.5   114,479    n/a     99,844  aim_slice_route_trial.rst
aim_slice_b place 19        global route -168.1     -39,123    +2.7   28,350     n/a     99,562  aim_slice_route_trial.rst
aim_slice place 20          placement    -453.7     -48,668    n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice_b place 20        placement    -357.5     -44,340    n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice place 21          placement    -390.3     n/a        n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice_b place 21        placement    -772.1     n/a        n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice place 22          placement    -254.1     -6,973     n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice_b place 22        placement    -276.3     -3,108     n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice place 23          placement    -112.9     -434       n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice_b place 23        placement    -85.7      -540       n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice place 24          placement    -103.7     -644       n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice_b place 24        placement    -156.8     -363       n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice place 25          placement    -144.7     -207       n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice_b place 25        placement    -156.8     -363       n/a    n/a        n/a     n/a     aim_slice_timing.rst
aim_slice place 26          global route -11.9      -122       -3.0   207,620    n/a     100,262 aim_slice_timing.rst, aim_slice_route.rst
aim_slice_b place 26        global route +31.2      0          -1.4   98,844     n/a     100,076 aim_slice_timing.rst, aim_slice_route.rst
aim_slice route 1           clock tree   -151.2     -35,822    -294.9 n/a        n/a     n/a     aim_slice_route.rst
aim_slice route 2           global route -111.3     -16,850    +1.9   n/a        n/a     n/a     aim_slice_route.rst (failed)
aim_slice route 3           detail route n/a        n/a        n/a    195,741    206,708 n/a     aim_slice_route.rst (failed)
aim_slice place 29          global route -2.8       n/a        n/a    286,357    n/a     n/a     aim_slice_route.rst
aim_slice_b place 30        global route -68.1      n/a        n/a    106,965    n/a     n/a     aim_slice_route.rst
aim_slice place 31          global route +16.1      0          -2.8   176,632    n/a     100,186 aim_slice_timing.rst, aim_slice_route.rst
aim_slice_b place 31        global route +31.8      0          -2.8   46,783     n/a     99,966  aim_slice_timing.rst, aim_slice_route.rst
compactor route 8           detail route -87.7      -6,540     +4.5   367        0       21,939  compactor_slice.rst
compactor route 9           detail route -53.0      -11,590    +6.8   294        0       22,115  compactor_slice.rst
compactor route 10          detail route -93.7      -9,622     +0.6   323        0       21,973  compactor_slice.rst
compactor route 11          detail route -24.6      -1,002     +3.4   336        0       22,065  compactor_slice.rst
compactor route 12          detail route -38.3      -6,926     +7.3   355        0       22,114  compactor_slice.rst
compactor route 13          detail route -20.6      -626       +6.3   219        0       21,866  compactor_slice.rst
compactor route 14          detail route -40.3      -928       +7.9   286        0       21,869  compactor_slice.rst
probe_tile sign-off 1       sign-off     +48.3      0          +8.2   n/a        0       6,470   probe_tile_signoff.rst
aim_slice_b eco trial 1     global route -735.4     -227,616   n/a    23,837     n/a     n/a     aim_slice_b_eco.rst
aim_slice_b place 33        placement    +33.0      0          -3.0   n/a        n/a     99,972  aim_slice_route.rst
aim_slice_b route 1         detail route -387.5     -15,670    -107.1 52,461     6,018   n/a     aim_slice_route.rst
aim_slice place 34          global route -37.4      -66        -2.9   192,125    n/a     100,182 aim_slice_route.rst
probe_tile sign-off 3       sign-off     +48.3      0          +8.2   n/a        0       6,470   probe_tile_signoff.rst (SIGNOFF PASS)
compactor eco 1             detail route +6.6       0          +10.2  n/a        0       21,768  compactor_signoff.rst
compactor sign-off 1        sign-off     +6.6       0          +10.2  n/a        0       21,768  compactor_signoff.rst (record row)
compactor sign-off 2        sign-off     +6.6       0          +10.2  n/a        0       21,768  compactor_signoff.rst (SIGNOFF PASS)
aim_slice place 35          global route -168.8     -39,743    n/a    359,299    n/a     n/a     aim_slice_route_2.rst
aim_slice place 36          global route -9.4       -23        n/a    303,665    n/a     n/a     aim_slice_route_2.rst
aim_slice place 37          global route -76.7      -16,116    n/a    243,035    n/a     n/a     aim_slice_route_2.rst
aim_slice place 38          global route -153.2     -348       n/a    180,116    n/a     n/a     aim_slice_route_2.rst
aim_slice place 39          global route -85.5      -19,447    n/a    94,840     n/a     n/a     aim_slice_route_2.rst
aim_slice place 40          global route -85.5      -13,604    n/a    128,962    n/a     n/a     aim_slice_route_2.rst
aim_slice place 41          global route -49.7      -10,012    n/a    98,581     n/a     n/a     aim_slice_route_2.rst
aim_slice place 42          global route -45.2      -598       n/a    92,366     n/a     n/a     aim_slice_route_2.rst
aim_slice place 43          global route -142.1     -350       n/a    141,948    n/a     n/a     aim_slice_route_2.rst
aim_slice place 44          clock tree   +9.0       0          +10.0  91,103     n/a     n/a     aim_slice_route_2.rst
aim_slice place 45          global route +6.2       0          n/a    141,109    n/a     n/a     aim_slice_route_2.rst
aim_slice place 46          global route +6.2       0          n/a    95,699     n/a     n/a     aim_slice_route_2.rst
aim_slice place 47          global route -53.7      -58        n/a    69,440     n/a     n/a     aim_slice_route_2.rst
aim_slice route 4           detail route +20.5      0          +10.0  77,686     9,087   n/a     aim_slice_route_2.rst
aim_slice route 5           detail route -148.5     -3,911     -2.5   49,591     2,669   n/a     aim_slice_route_2.rst (sign-off --only)
aim_slice repair 1          detail route -61.7      -3,196     -3.1   n/a        2,669   n/a     aim_slice_route_2.rst
aim_slice_b eco 1           detail route n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_route_2.rst
aim_slice route 6           detail route -261.1     -11,043    -1.0   77,359     16,772  n/a     aim_slice_route_2.rst
aim_slice route 7           detail route -34.2      -117       -1.4   53,102     3,946   n/a     aim_slice_route_2.rst (sign-off --only)
aim_slice_b eco 2           detail route n/a        n/a        n/a    n/a        3,946   n/a     aim_slice_route_2.rst
compactor place 11          placement    -162.3     -11,176    -4.2   n/a        n/a     21,154  compactor_place_2.rst
compactor place 12          placement    +61.5      0          -3.1   n/a        n/a     21,194  compactor_place_2.rst
compactor place 13          placement    +62.6      0          -3.2   n/a        n/a     21,204  compactor_place_2.rst
compactor place 14          placement    +44.5      0          -3.3   n/a        n/a     23,154  rows_credits.rst
compactor route 15          detail route -21.5      -516       +10.4  179        0       22,032  compactor_rebuild.rst
compactor eco 2             detail route +12.9      0          +10.0  n/a        0       21,928  compactor_rebuild.rst
compactor sign-off 3        sign-off     +12.9      0          +10.0  n/a        0       21,928  compactor_rebuild.rst (SIGNOFF PASS)
probe_tile sign-off 4       sign-off     +48.3      0          +8.2   n/a        0       6,470   probe_tile_signoff.rst (SIGNOFF PASS)
aim_slice sign-off 1        sign-off     -34.2      -117       -1.4   n/a        834     n/a     aim_slice_signoff.rst (SIGNOFF FAIL: drc, lvs)
aim_slice_b eco 3           detail route -23.6      -132       n/a    n/a        7,082   n/a     aim_slice_b_eco_3.rst
aim_slice hand-off 1        hand-off     -34.2      n/a        n/a    n/a        n/a     n/a     aim_slice_handoff.rst
aim_slice ir 1              sign-off     n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_ir.rst (route 7, new grid, --only ir)
aim_slice grid route 1      detail route +19.9      0          +10.0  63,206     13,184  n/a     aim_slice_ir.rst (stopped, nets unrouted)
aim_slice route 7 again     detail route +18.2      0          +10.0  53,102     3,946   n/a     aim_slice_ir.rst (control)
aim_slice grid route 2      detail route n/a        n/a        n/a    47,177     3,250   n/a     aim_slice_ir.rst (route 7's tree, new grid)
aim_slice ir 2              sign-off     n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_ir.rst (--only ir)
aim_slice ir 3              sign-off     n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_ir.rst (route 7, partitions' power out)
aim_slice ir 4              sign-off     n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_ir.rst (--only ir,parasitics)
probe_tile place 7          global route +18.9      0          -1.2   13,495     n/a     6,279   probe_tile_east.rst
probe_tile place 8          global route +41.0      0          -3.5   1,345      n/a     6,276   probe_tile_east.rst
probe_tile place 9          global route +32.8      0          -2.1   283        n/a     6,253   probe_tile_east.rst
probe_tile place 10         global route +17.1      0          -0.1   1          n/a     6,253   probe_tile_east.rst
probe_tile route 5          detail route +17.1      0          n/a    1          4       6,485   probe_tile_east.rst
probe_tile route 6          detail route +37.4      0          n/a    3          876     6,496   probe_tile_east.rst
probe_tile route 7          detail route +24.6      0          n/a    2          3       6,493   probe_tile_east.rst
probe_tile route 8          detail route +9.5       0          n/a    2          0       6,462   probe_tile_east.rst
probe_tile sign-off 5       sign-off     +42.4      0          +8.5   n/a        0       6,409   probe_tile_east.rst (SIGNOFF PASS)
aim_slice place 48          global route +13.2      0          n/a    171,739    n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 49          global route -68.7      n/a        n/a    40,696     n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 50          global route +3.0       n/a        n/a    19,279     n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 51          global route -104.4     -635       n/a    8,733      n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 52          global route -89.2      -190       n/a    23,988     n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 53          global route -50.8      -4,976     n/a    16,291     n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 54          global route -65.2      -77        n/a    12,709     n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 55          global route -37.0      -301       n/a    4,931      n/a     n/a     aim_slice_floorplan_2.rst
aim_slice place 56          global route -27.3      -205       n/a    4,872      n/a     n/a     aim_slice_floorplan_2.rst
aim_slice route 8           detail route +17.2      0          +10.0  14,119     3       n/a     aim_slice_floorplan_2.rst (tree)
aim_slice route 9           detail route n/a        n/a        n/a    6,694      3       n/a     aim_slice_floorplan_2.rst
aim_slice route 10          detail route -68.0      -111       +4.7   6,314      3       n/a     aim_slice_floorplan_2.rst (sign-off --only)
aim_slice route 11          detail route n/a        n/a        n/a    8,636      2       n/a     aim_slice_floorplan_2.rst
aim_slice route 12          detail route -46.2      -189       +3.7   6,472      0       101,142 aim_slice_floorplan_2.rst
probe_tile route 9          detail route +42.4      0          +8.5   n/a        0       n/a     aim_slice_closure.rst (rebuild of route 8)
probe_tile sign-off 6       sign-off     +42.4      0          +8.5   n/a        0       n/a     aim_slice_closure.rst (SIGNOFF PASS)
compactor route 16          detail route -48.5      -4,299     +9.0   664        0       n/a     aim_slice_closure.rst (row credits)
compactor eco 3             detail route -6.6       -12.9      +10.7  n/a        0       n/a     aim_slice_closure.rst
compactor sign-off 4        sign-off     -5.8       -11.2      n/a    n/a        0       n/a     aim_slice_closure.rst (stopped after power)
compactor eco 4             detail route +6.2       0          +10.7  n/a        0       n/a     aim_slice_closure.rst (lane clock delay)
compactor route 17          detail route -54.6      -4,569     +2.8   664        0       23,264  aim_slice_closure.rst (result transition limit)
compactor eco 5             detail route -0.6       -0.6       +11.0  n/a        0       n/a     aim_slice_closure.rst
compactor sign-off 5        sign-off     +4.5       0          +10.4  n/a        0       n/a     aim_slice_closure.rst (SIGNOFF PASS)
aim_slice route 14          detail route -158.8     n/a        n/a    16,225     0       n/a     aim_slice_closure.rst (pre-route margins, sign-off --only)
aim_slice route 15          detail route -128.8     n/a        n/a    10,694     0       n/a     aim_slice_closure.rst (sign-off --only)
aim_slice route 15 repair   detail route -52.4      -339       +9.6   n/a        0       n/a     aim_slice_closure.rst (setup rounds, wide rule)
aim_slice route 16          detail route -150.9     -733       +7.4   9,887      0       n/a     aim_slice_closure.rst
aim_slice route 16 repair 1 detail route -13.1      -28        +10.3  n/a        0       n/a     aim_slice_closure.rst
aim_slice route 16 repair 2 detail route +3.5       0          +10.2  n/a        0       n/a     aim_slice_closure.rst (sign-off --only, 1 slew pin)
aim_slice route 16 repair 3 detail route +3.5       0          +10.2  n/a        0       n/a     aim_slice_closure.rst (sign-off --only)
aim_slice_b eco 4           detail route +5.7       0          +10.2  n/a        0       n/a     aim_slice_closure.rst (sign-off --only)
aim_slice sign-off 3        sign-off     n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_closure.rst (ended by the memory limit)
aim_slice sign-off 4        sign-off     +3.5       0          +10.2  n/a        0       7,802   aim_slice_closure.rst (SIGNOFF OPEN: goals)
aim_slice_b sign-off 1      sign-off     +5.7       0          +10.2  n/a        0       7,801   release_1.rst (SIGNOFF OPEN: goals)
probe_tile release 1        sign-off     +42.4      0          +8.5   n/a        0       n/a     release_1.rst (SIGNOFF PASS)
compactor release 1         sign-off     +4.5       0          +10.4  n/a        0       n/a     release_1.rst (SIGNOFF PASS)
aim_slice release 1         sign-off     +3.5       0          +10.2  n/a        0       7,802   release_1.rst (SIGNOFF FAIL: goals)
aim_slice_b release 1       sign-off     +5.7       0          +10.2  n/a        0       7,801   release_1.rst (SIGNOFF FAIL: goals)
probe_tile make signoff 1   sign-off     +42.4      0          +8.5   n/a        0       n/a     release_1.rst (SIGNOFF PASS, empty build)
compactor make signoff 1    sign-off     +4.5       0          +10.4  n/a        0       n/a     release_1.rst (SIGNOFF PASS, empty build)
aim_slice make signoff 1    sign-off     +3.5       0          +10.2  n/a        0       7,802   release_1.rst (SIGNOFF OPEN: goals, empty build)
aim_slice_b make signoff 1  sign-off     +5.7       0          +10.2  n/a        0       7,801   release_1.rst (SIGNOFF OPEN: goals, empty build)
compactor place 18          placement    +32.6      0          -3.2   n/a        n/a     23,173  floorplan_attempts.rst (50.86%, floorplan repair left out)
compactor place 19          placement    +8.5       0          -2.9   n/a        n/a     23,188  floorplan_attempts.rst (50.89%, scan_en bounded)
compactor place 20          placement    +2.7       0          -3.8   n/a        n/a     23,248  floorplan_attempts.rst (51.03%, no port buffers)
aim_slice route 16 trial    global route -274.4     -11,414    n/a    7,959      n/a     n/a     floorplan_attempts.rst (route 16's placement, trial route)
aim_slice place 57          global route -137.9     -4,128     n/a    13,910     n/a     n/a     floorplan_attempts.rst (32 um west strip)
compactor place 21          placement    +38.0      0          n/a    n/a        n/a     23,219  compactor_outline.rst (49.6%, 236 x 202.5 um)
compactor route 18          detail route -75.5      -25,101    +2.0   216        0       n/a     compactor_outline.rst
compactor eco 6             detail route 0.0        0          +9.4   n/a        0       n/a     compactor_outline.rst
compactor sign-off 6        sign-off     +9.6       0          +9.5   n/a        0       n/a     compactor_outline.rst (record check alone fails)
compactor sign-off 7        sign-off     +9.6       0          +9.5   n/a        0       n/a     compactor_outline.rst (SIGNOFF PASS)
aim_slice place 58          global route -97.7      -6,968     +8.3   7,184      n/a     n/a     compactor_outline.rst (trial route, new compactor)
aim_slice route 17          detail route -10.8      -39        +4.6   8,617      0       n/a     compactor_outline.rst
aim_slice route 17 repair   sign-off     -11.4      -11        +9.4   n/a        0       n/a     compactor_outline.rst (sign-off --only slack,electrical)
aim_slice place 59          global route -530.6     -48,848    +6.8   13,249     n/a     n/a     dealer_pair_bus.rst (pair bus, trial route)
aim_slice place 60          global route -250.4     -3,101     +6.5   4,634      n/a     n/a     dealer_pair_bus.rst (pair bus and window, trial route)
aim_slice route 19          detail route -26.0      -133       +6.7   5,092      0       n/a     dealer_pair_bus.rst
aim_slice route 19 repair   sign-off     -6.3       -6         +9.1   n/a        0       n/a     dealer_pair_bus.rst (sign-off --only slack,electrical)
probe_tile sign-off 7       sign-off     +42.4      0          +8.5   n/a        0       n/a     dealer_pair_bus.rst (SIGNOFF PASS, layout of sign-off 6)
compactor sign-off 8        sign-off     +9.6       0          +9.5   n/a        0       n/a     dealer_pair_bus.rst (SIGNOFF PASS, ECO 6)
aim_slice place 61          global route -176.1     -523       +6.8   8,074      n/a     n/a     dealer_pair_bus.rst (final RTL, trial route)
aim_slice route 20          detail route -54.7      -455       +7.0   7,001      0       n/a     dealer_pair_bus.rst (final RTL)
aim_slice route 20 repair   sign-off     -2.6       -10        +9.3   n/a        0       n/a     dealer_pair_bus.rst (sign-off --only slack,electrical)
aim_slice route 20 close    sign-off     +2.0       0          +4.3   n/a        0       n/a     aim_slice_close.rst (closing ECO, sign-off --only slack,electrical)
aim_slice_b eco 5           sign-off     +2.1       0          +4.3   n/a        0       n/a     aim_slice_close.rst (sign-off --only frozen,slack,electrical)
aim_slice_b sign-off 2      sign-off     n/a        n/a        n/a    n/a        n/a     n/a     aim_slice_close.rst (ended by the memory limit beside sign-off 5)
probe_tile release 2        sign-off     +42.4      0          +8.5   n/a        0       n/a     aim_slice_close.rst (SIGNOFF PASS, layout of sign-off 6)
compactor release 2         sign-off     +9.6       0          +9.5   n/a        0       n/a     aim_slice_close.rst (SIGNOFF PASS, ECO 6)
aim_slice sign-off 5        sign-off     +2.0       0          +4.3   n/a        0       8,984   aim_slice_close.rst (route 20 close; SIGNOFF FAIL: levels alone)
aim_slice route 20 close 2  sign-off     +2.1       0          +4.3   n/a        0       n/a     aim_slice_close.rst (partition inputs, sign-off --only slack,electrical)
aim_slice_b eco 6           sign-off     +2.1       0          +4.3   n/a        0       n/a     aim_slice_close.rst (on close 2, sign-off --only frozen,slack,electrical)
aim_slice close 2 partial    sign-off     +2.1       0          +4.3   n/a        0       8,984   aim_slice_close.rst (23 checks pass; no constraint audit, mutants or coverage)
probe_tile sign-off 8       sign-off     +34.7      0          +7.5   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, route 10, seen-set wrap at a load)
compactor route 19          detail route -84.4      -27,534    +2.2   n/a        0       n/a     compactor_survivor_stage.rst (survivor stage across words)
compactor eco 7             sign-off     -20.3      n/a        n/a    n/a        0       n/a     compactor_survivor_stage.rst (sign-off --only slack)
compactor route 20          detail route -22.4      -361       +6.6   n/a        0       n/a     compactor_survivor_stage.rst (repair price 20)
compactor eco 8             detail route +0.1       0          +8.8   n/a        0       n/a     compactor_survivor_stage.rst
compactor sign-off 9        sign-off     +1.7       0          +8.9   n/a        0       n/a     compactor_survivor_stage.rst (SIGNOFF PASS, ECO 8)
aim_slice place 62          global route -12.3      -14        n/a    32,799     n/a     n/a     slice_relayout.rst (density 0.60, price from floorplan; router stopped)
aim_slice place 63          global route +6.7       0          n/a    24,916     n/a     n/a     slice_relayout.rst (density 0.60; router stopped at 561)
aim_slice route 21          detail route -5.1       -33        +8.7   5,445      0       103,809 slice_relayout.rst (density 0.55)
aim_slice route 21 close    sign-off     +10.5      0          +4.6   n/a        0       n/a     slice_relayout.rst (sign-off --only slack,electrical)
aim_slice_b eco 7           sign-off     +10.5      0          +4.6   n/a        0       n/a     slice_relayout.rst (frozen,slack,electrical)
aim_slice sign-off 6        sign-off     +10.5      0          +4.6   n/a        0       9,194   slice_relayout.rst (SIGNOFF PASS, route 21 close)
aim_slice_b sign-off 3      sign-off     n/a        n/a        n/a    n/a        n/a     n/a     slice_relayout.rst (stopped after 7 minutes beside sign-off 6)
probe_tile release 3        sign-off     +34.7      0          +7.5   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, --release, route 10)
compactor release 3         sign-off     +1.7       0          +8.9   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, --release, ECO 8)
aim_slice_b sign-off 4      sign-off     +10.5      0          +4.6   n/a        0       9,193   slice_relayout.rst (ECO 7; SIGNOFF FAIL: mutants alone, no extra bench)
probe_tile sign-off 9       sign-off     +34.7      0          +7.5   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, route 10, extra bench)
aim_slice_b locked mutants  sign-off     n/a        n/a        n/a    n/a        n/a     n/a     slice_relayout.rst (--only mutants, locked bench alone: 25/30, 16/20)
aim_slice_b sign-off 5      sign-off     +10.5      0          +4.6   n/a        0       9,193   slice_relayout.rst (SIGNOFF PASS, ECO 7, new locked bench)
probe_tile release 4        sign-off     +34.7      0          +7.5   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, --release, new locked bench)
compactor release 4         sign-off     +1.7       0          +8.9   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, --release, new locked bench)
compactor sign-off 10       sign-off     +1.7       0          +8.9   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, ECO 8, extra bench)
rebuild from empty build    make         n/a        n/a        n/a    n/a        n/a     n/a     slice_relayout.rst (every level equal to the stage-by-stage build)
aim_slice release 2         sign-off     +10.5      0          +4.6   n/a        0       9,194   slice_relayout.rst (SIGNOFF FAIL: mutants alone, new locked bench)
aim_slice_b lock mutants 2  sign-off     n/a        n/a        n/a    n/a        n/a     n/a     slice_relayout.rst (--only mutants, locked bench with invalid-lane data: 26/30, 16/20)
aim_slice_b release 2       sign-off     +10.5      0          +4.6   n/a        0       9,193   slice_relayout.rst (SIGNOFF PASS, --release, invalid-lane data)
probe_tile release 5        sign-off     +34.7      0          +7.5   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, --release, invalid-lane data)
compactor release 5         sign-off     +1.7       0          +8.9   n/a        0       n/a     slice_relayout.rst (SIGNOFF PASS, --release, invalid-lane data)
aim_slice release 3         sign-off     +10.5      0          +4.6   n/a        0       9,194   slice_relayout.rst (SIGNOFF PASS, --release, invalid-lane data)
=========================== ============ ========== ========== ====== ========== ======= ======= ===================================

The records of the dealer's throughput have no layout rows of their own
but for the last one: ``dealer_model.rst`` (the model at depth 4 and two
attempts), ``query_ends.rst`` (the idle input cycles at query ends, traced
and removed), ``dealer_bandwidth.rst`` (the dealt buses judged in the
model) and ``dealer_pair_bus.rst`` (the key bus for each tile pair and the
three-beat window in the RTL, then at the top's trial route and routing). ``reset_during_build.rst``
records the extra bench's core reset during a build. ``synthesis_spread.rst``
explains the spread of the top's ideal-clock synthesis slack between
runs (design review finding 56).
