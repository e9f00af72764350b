Probe tile, signal pins on the east edge
========================================

The top level did not route with the tile's signal pins on its south edge.
Every signal pin now stands on the east edge, on M4, in the order that the
top's trial global route used, and the tiles of each pair face each other
across the channel between them. The memories were placed again for that
edge. The netlist and constraints are those of probe_tile sign-off 4.

.. image:: probe_tile_route_8.png

Pins
----

The 854 pins are placed one by one from the south, one every 0.1275 um
from y = 2 um, each on the nearest M4 track. The first and last bit of
every group lie exactly where the top's pin order puts them (1.980 um for
surv_valid[0], 69.468 um for core_clk, 110.748 um for scan_out[3]). The
abstract of route 8 has all 854 on M4, from x 102.504 to 102.6 um.

Memories
--------

Place 7 kept the previous arrangement and only moved pipe 1's tables
14 um in from the east edge, with the seen-sets between the two channels.
Placement met (+18.9 ps), but global routing overflowed by 13,495 tracks,
most of it horizontal over pipe 1's tables and vertical in the strip
behind them::

    M2              199376         73762           37.00%             7 /  0 / 4572
    M4              208155        109125           52.42%             7 /  0 / 4552
    Total           939944        441598           46.98%            14 /  6 / 13495

The memories block M2 and M4, the horizontal layers, so a column of them
between the pins and the logic walls off every wire from the pins. Place 8
put all six memories in the west half: each pipe's two tables facing each
other across one channel (pipe 0 south, pipe 1 north), each seen-set back
to back with its pipe's east table and facing east, and a 27 um band open
across the tile between the pipes. The overflow fell to 1,345 tracks, all
horizontal in that band over the east tables: the 20 um channel had drawn
logic in, whose wires then left through the band. A narrower channel left
less logic there (place 9, 14 um: 283 tracks; place 10, 11 um: 1 track).

Seen-set pins
-------------

Route 5 (11 um channel, seen-sets 2.16 um from the tables) left 4 router
violations at one pin of pipe 1's seen-set, whose via stood on an M5 track
0.024 um from a VDD bar of the memory::

    violation type: Metal Spacing
        srcs: net:_04800_ inst:g_pipe\[1\].u_pipe.u_seen_set.u_regfile.u_macro
        bbox = (55.9400, 100.0320) - (56.0050, 100.0560) on Layer M4

At 2.2 um (route 6) the pins of both seen-sets failed (876 violations), and
at 2.252 um (route 7) one pin at the corner of pipe 1's seen-set (3). At
2.224 um (route 8) the seen-sets' pin edge stands at the same offset from
the M3 and M5 tracks as the west tables' pins, and the router finished
with none.

Scan chains
-----------

With the pins on the east edge the flops are cut by y into four bands,
chain 0 the southmost, and each chain runs west along its band's south
half and back along its north half. On the placed layout of route 8 the
chains hold 954, 954, 954 and 955 flops with 3.2, 3.7, 4.4 and 4.1 mm of
wire (16.5 mm in all on the previous layout). The scan flush of route 8's
netlist passes on all four chains and all 3,817 flops.

Sign-off
--------

probe_tile sign-off 5 ran on route 8 with six jobs in 9 minutes and
recorded its figures::

    PASS  slack        36 of 36 items passed, 171 s
    PASS  routing      6 of 6 items passed, 115 s
    PASS  drc          3 of 3 items passed, 417 s
    PASS  ir           2 of 2 items passed, 422 s
    SIGNOFF PASS probe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst setup path runs from seed0[21] to pipe 1's table_address[2], the
worst hold path from deal_key_q[499] to pipe 1's stage7_key[53] (SI).

Figures
-------

============ ============= ========= ========== ========= ==========
Run          Change        WNS (fn)  Overflow   Router    Hold
============ ============= ========= ========== ========= ==========
place 7      pipe 1 moved  +18.9     13,495     n/a       n/a
             14 um in
place 8      west, 20 um   +41.0     1,345      n/a       n/a
place 9      14 um         +32.8     283        n/a       n/a
place 10     11 um         +17.1     1          n/a       n/a
route 5      gap 2.16      +17.1     1          4         n/a
route 6      gap 2.2       +37.4     3          876       n/a
route 7      gap 2.252     +24.6     2          3         n/a
route 8      gap 2.224     +9.5      2          0         n/a
sign-off 4   south pins    +48.3     n/a        0         +8.2
sign-off 5   route 8       +42.4     n/a        0         +8.5
============ ============= ========= ========== ========= ==========

WNS is setup in function mode (scan_en low) in ps, at placement with ideal
clocks except on the sign-off rows, which give the slow corner on the
extracted layout. Every placement met with no negative slack in function
mode. Overflow is the last congestion report of the global route stage, in
tracks, and place 7's global route stopped on it. Route 5 is place 10
routed; routes 6 to 8 each placed again. Other figures of sign-off 5
against sign-off 4: static IR drop 0.21% (VDD) and 0.18% (VSS) against
0.19%, power 39.8 mW against 39.8 mW, cell area 3,038 against 3,099 um2,
wire 185,012 against 178,862 um, port register skew 8.6 ps.

The floorplan check passes on route 8's placement (utilization 55.6%, every
signal pin on the east edge, four chains) and fails on the placed tile
with deal_key[0] moved to the south edge and a table turned R180. The
placed netlist is equivalent to the RTL. Not run: the top level on this
abstract. The top's own floorplan check now expects u_tile0 and u_tile2
to face east and u_tile1 and u_tile3 west, which the present top does not
yet do.
