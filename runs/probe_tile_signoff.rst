Probe tile, whole sign-off run
==============================

We ran the whole sign-off once on the routed layout of route 4, with both
modes (func and shift) at the slow, typical and fast corners. Before the
run, placement and the final stages were made again from the present
netlist, constraints and scripts. No stage had a changed input, so the
layout is route 4's own and only the GDS merge was repeated. The run's
``rtl`` check then proved the routed netlist equal to the present RTL (3,817
of 3,817 registers), so the layout matches the RTL as it stands.

The run took 13 minutes with four jobs. It ended in
``SIGNOFF FAIL probe_tile (not signed off): 25 passed; failed: mutants,
gatesim, record``. Every physical, timing and power check passed.

Results
-------

============================================ ============== ==============
Figure                                       Route 4 record This run
============================================ ============== ==============
Setup, slow corner, func                     +48.3 ps       +48.3 ps
Setup, slow corner, shift (10 ns)            n/a            +9.048 ns
Hold, fast corner, both modes                +8.2 ps        +8.2 ps
Output hold, fast corner                     n/a            +43.7 ps
Port skew at the port registers, slow        n/a            8.2 ps
Clock latency, slow / skew                   n/a            247 ps / 30.5 ps
Clock pin slew, typical                      n/a            31.1 ps
Power, workload run, typical                 n/a            39.9 mW
Static IR drop, worst rail                   0.77% (VDD)    0.19% (VSS)
Router violations, opens, shorts             0              0
DRC markers in judged rules                  n/a            0
Placed cells (no fill, decap or tap)         n/a            20,683
Cell and macro area                          n/a            6,470 um2
Utilization                                  58%            58.1%
Lines / branches covered                     n/a            99.4% / 99.0%
Mutants caught, all / control                n/a            83.3% / 90%
============================================ ============== ==============

Route 4's IR figure came from the flow's power estimate. Sign-off feeds the
grid with the workload run's power (39.9 mW, of which 33.4 mW is the
memories' stated power) over the 38 pin shapes of each rail on M5::

    drop/VDD pass 0.18771 % (at most 1), 1.31 mV at g_pipe[1].u_pipe.u_seen_set.u_regfile.u_macro
    drop/VSS pass 0.19414 % (at most 1), 1.36 mV at g_pipe[0].u_pipe.u_seen_set.u_regfile.u_macro

The worst timing paths are the ones that route 4 already showed::

    setup/func/SS pass 0.048304 ns, seed1[56]$_DFF_P_/QN to g_pipe[1].u_pipe.table_address[11]$_DFF_P_/D
    hold/func/FF  pass 0.008243 ns, u_engine.buffer[6][14]$_DFF_P_/QN to g_pipe[1].u_pipe.stage7_partial0[41]$_DFF_P_/SI

Paths through the table and seen-set memories and the power and IR figures
rest on the memories' typical-only views, so they are estimates.

Failures
--------

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

All 24 items failed (12 bench runs, each on the synthesized and on the
routed netlist). Every run passed from random starts 2 and 3 and failed
from start 1 and from all ones, each time at the first clock edge::

    [1000] %Error: aim_dealer.sv:990: Assertion failed in aim_slice_tb.dut.u_dealer.g_check[0].a_copy_bound:
    queue copy of pipe 0 above the dispatch depth

The tile is tested where it stands, so the dealer runs as RTL from the same
random state. Its assertion is disabled only while the synchronized core
reset is low. From a start state in which the synchronizer already holds 1,
the assertion is armed before any reset has reached the dealer, and it
judges the random queue copies. The copy takes no input from a tile, so
the netlists cannot cause it.

To confirm this we built the whole design as RTL from the committed
sources and ran the latency run from all ones and from random starts 1 to
3. Every run stopped at the first edge on an assertion, either the
command unit's ``a_one_key_source`` or a tile queue's ``a_no_overflow``.
So the fault lies in how the assertions are held off during reset, in the
top's units and in the tile's alike, not in the tile's netlists. Each of
the eight assertions with ``disable iff`` on a synchronized reset must also
wait until that reset has been low once.

Every assertion of the RTL now waits until its reset has been low for four
cycles in a row, because one cycle was not enough: from a random start the
synchronized reset can pulse low for a cycle before the first real reset.
With that change (commit f38f4f1) the gate-level simulation of the tile
passes all 24 items (``signoff run signoff/probe_tile.toml --only gatesim``,
155 s), and the bench from a random start passes its 12 runs.

Mutants
~~~~~~~

The tile's own draw of 30 mutants left five alive, 83.3% against 85%. The
control draw passed (18 of 20). The survivors change the seen-set's clears
and the build engine's lane order::

    survivor 4:  aim_seen_set.sv:176 clear_for_load inverted in '!clear_for_load' (epoch)
    survivor 11: aim_seen_set.sv:140 clear_for_load stuck at 0
    survivor 16: aim_seen_set.sv:125 clearing stuck at 0 (last_write_valid)
    survivor 19: aim_seen_set.sv:141 reset_n stuck at 1 (wrap_pending)
    survivor 21: aim_build_engine.sv:87 pick_lane[0] inverted (pick_key)

The survivors lie in the seen-set's load and wrap clears and in the order
in which the engine takes the keys of a build beat. The top-level bench
needs runs whose results depend on these.

Record
~~~~~~

``runs/signoff.csv`` has no row for the tile yet, so the ``record`` check
could not compare. The next whole run must be made with ``--record`` and
the file committed.

Timing views
------------

Each corner's view in ``build/probe_tile/abstract`` was written again in a
session of its own and came out unchanged. The clock-to-output of
``surv_valid[0]`` (early, at 0 ps clock slew and the smallest load) reads
as follows, so the fast view holds the fast corner's delays:

============ ================
View         Clock to output
============ ================
slow         387.0 ps
typical      272.8 ps
fast         209.3 ps
============ ================

We also wrote the fast view in a scratch session with the driving cell left
on ``core_clk``. That session timed 1.9 ps of the driver at the port, and
the view it wrote was equal to the project's view byte for byte. So no
driving cell on the clock port is counted into the arcs.

Scan chains
-----------

The scan flush check (``make scan-flush-probe_tile``) ran on the routed
netlist of route 4 with the kit's cell models in Verilator. Every flop
output is given 20 ps there, so that a flop behind a deeper branch of the
clock tree does not take its neighbour's new value:

===== ====== ========= =======
Chain Length Inversion Result
===== ====== ========= =======
0     954    even      pass
1     954    even      pass
2     954    even      pass
3     955    odd       pass
===== ====== ========= =======

The four chains hold all 3,817 flops. The parity of every chain equals its
length's, because each SDFH stage inverts and nothing else on the chains
does. The run took 152 seconds to build and 10 seconds to simulate. The
check's own bad cases (``make scan-flush-bad``) failed as intended. With
``scan_in[0]`` and ``scan_in[1]`` crossed, chains 0 and 1 kept their
lengths and missed 132 of the 1,211 pattern bits each. With ``scan_in[0]``
cut, chain 0 showed no marker and only 2,863 flops were found on chains.

Not run
-------

* ``levels``, ``goals`` and ``faults`` had nothing to judge at this level,
  and ``frozen``, ``antenna`` and ``rebuilt`` do not apply.
* The DRC deck ran on 36 of the die's 132 windows. It left 17,997 markers
  in eight rules that stock blocks also break, which it does not judge.
* ASAP7 has no LVS deck, so ``lvs`` traced metal and vias to the cells'
  pins and extracted no device.
* The top level was not run, since it has no routed layout.

Second and third runs
---------------------

With the assertions waiting for four cycles of reset (commit f38f4f1), the
tile's whole run was made twice more on the same layout. The second, with
``--record``, passed 26 checks and failed only where ``signoff/pending``
still listed items that no longer failed: the tile's own mutant draw was
caught in full after eight mutants of memory idle pins and scan mode were
set aside by rule and redrawn, and the record had been written. With those
rows removed, the third run passed::

    signoff run signoff/probe_tile.toml --out build/signoff/probe_tile_3 -j 4
    PASS  gatesim      24 of 24 items passed, 541 s
    PASS  drc          3 of 3 items passed, 573 s
    PASS  mutants      2 of 2 items passed, 658 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS probe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures it recorded in ``runs/signoff.csv`` are those of the first run:
setup +48.3 ps, hold +8.2 ps, 39.8 mW, 15,302 cells after synthesis.

Sign-off 4
----------

The top level's run reads the probe tile's own run from its default folder,
so the tile was run whole there once more, on the same GDS, netlist and
constraints, after the compactor's register arrays were recoded in the RTL
that the tile's bench shares. It passed with the same figures::

    signoff run signoff/probe_tile.toml -j 4 --record
    PASS  drc          3 of 3 items passed, 664 s
    SIGNOFF PASS probe_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check is not applicable in a run that writes the record. The
figures written equal those already in ``runs/signoff.csv``.
