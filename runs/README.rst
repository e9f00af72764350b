Runs
====

One row a run. Slack is setup at the slow corner in ps (function, scan_en
low, where the record gives both), hold with ideal clocks until a clock
tree exists. Overflow is that of global routing, or of global placement
where marked GP. Area is the placed standard cells and macros in um2.

=========================== ============ ========== ========= ====== ========== ===== ====== ===================================
Run                         Stage        WNS        TNS       Hold   Overflow   DRC   Area   Record
=========================== ============ ========== ========= ====== ========== ===== ====== ===================================
probe_tile place 1          placement    n/a        n/a       n/a    n/a        n/a   n/a    probe_tile_place.rst (stopped)
probe_tile place 2          placement    +35.1      0         +18.0  0.099 GP   n/a   7,024  probe_tile_place.rst
compactor place 1           placement    -199.1     -125,541  +22.5  0.099 GP   n/a   21,467 compactor_place.rst
=========================== ============ ========== ========= ====== ========== ===== ====== ===================================
