Compactor, register slice on the result streams
===============================================

Every setup miss of route 7 in sign-off started at ``out_val_tready``,
which reached the value packer's emit decision and the output register's
clock gate with no register between (finding 19 of the design review). We
gave the value stream a skid register, changed how both output registers
hold a stalled beat, and built the compactor through routing seven more
times (routes 8 to 14). Route 13 is the layout in ``build/compactor`` now, with
its abstract and timing views. It misses setup by 20.6 ps (TNS 0.63 ns),
and its worst path no longer starts at a ready input.

.. image:: compactor_route_13.png

Cause
-----

The emit decision of the value packer was ``head_done & out_load``, with
``out_load = ~out_val_tvalid | out_val_tready``. The ready input therefore
ran through the window, fill and query-total logic, and the worst path of
route 7 in sign-off was::

    out_val_tready (in)                                      0.9497
    port_buffer19583/Y (BUFx6f_ASAP7_75t_SL)                 0.9693
    remap13831/Y (OR2x6_ASAP7_75t_SL)                        1.0021
    rebuffer6280/Y (BUFx3_ASAP7_75t_SL)  fanout 20           1.1257
    _059181_/Y (AND2x2_ASAP7_75t_SL)                         1.2277
    u_values.window_base[29]$_DFFE_PP_/D
    slack (VIOLATED)                                        -0.0493

The path to the output register's single clock gate missed by 48.6 ps as
well. The offset packer already decides from a registered flag
(``parked``), so its ready input loaded only the output register, the
valid flag and that flag.

Changes
-------

* The value packer has a skid register (512 data bits, the lane mask, the
  last flag and the key count) behind its own clock gate, enabled by
  ``emit``. ``emit`` is ``head_done & ~skid_full``, so the packer sees a
  registered ready. A beat that leaves while the output register is
  stalled waits in the skid register and goes out next, and the output
  register takes the skid register whenever ``skid_full`` is set. The
  forward latency is unchanged (pack latency 7, bench latency 14), and a
  stream that stays ready never fills the skid register.
* The ready inputs now load only the output registers, the valid flags,
  ``skid_full`` and ``parked``. How the output registers hold took three
  tries, below.
* The clock tree is built from SLVT buffers (``CTS_BUF_LIST``).

Output register hold
~~~~~~~~~~~~~~~~~~~~

Route 8 kept one clock gate for each output register. The tree builder
puts a gate high in the tree and balances its registers below it, so the
gate's clock pin arrived 253 ps before the register that the port budgets
count from. With 660 ps of input delay, no logic was left for the enable::

    out_val_tready (in)                                      1.0807
    _051019_/Y (OR2x6_ASAP7_75t_SL)                          1.1395
    u_values.u_out_gate.u_icg/ENA                            1.1453
    u_values.u_out_gate.u_icg/CLK                            1.1530
    slack (VIOLATED)                                        -0.0877

Route 9 held both output registers by multiplexers on the main tree. The
offset register, beside its pins, met from ``out_off_tready`` (+21.9 ps in
route 11). The value register stands in the middle of the compactor
(x 81 to 149 um, against pins at x 236 um), where the crossbar from the
staging memories pulls it and leaves its data path only 17 ps. The ready
input then crossed about 150 um to 580 multiplexer selects through a chain
of nine inverters and buffers, and missed by 24.6 ps in route 11.

Route 13 gives the value register one clock gate for each key lane (72
registers each), and keeps the offset register on multiplexers. The ready
input reaches eight enables::

    out_val_tready (in)                                      0.9405
    rebuffer11015/Y (INVx4_ASAP7_75t_SL)                     0.9528
    remap14887/Y (AND2x4_ASAP7_75t_SL)                       0.9864
    rebuffer11735/Y (INVx4_ASAP7_75t_SL)  fanout 7           1.0143
    u_values.g_out[4].u_gate.u_icg/ENA                       1.0171
    u_values.g_out[4].u_gate.u_icg/CLK                       1.0961
    slack (VIOLATED)                                        -0.0166

Each gate still stands 172 ps ahead of the reference register, which costs
more than the logic does. A gate for every quarter lane (route 14, 18
registers each) did not bring the gates lower in the tree (158 ps ahead)
and missed by 40.3 ps, so it was dropped. Route 12 kept the multiplexers
and gave each lane its own copies of the valid and skid flags. Synthesis
merged the selects again, and the route missed by 38.3 ps, so that change
was dropped too.

Clock tree
~~~~~~~~~~

Routes 8 to 10 got trees of 379 to 463 ps, against 277 to 307 ps for
route 7. The tree builder chose its buffer family by itself and took
``BUFx10_ASAP7_75t_R`` for these netlists, where route 7's tree was of
SLVT buffers. The 5% derate counts the late arrival at the reference register
against the early one at the capturing register, so a deeper tree costs
every path from a port. On the same netlist as route 9, the SLVT list gave
a tree of 243 to 273 ps, 3,327 hold buffers instead of 5,541 and a setup
miss of 24.6 ps instead of 53.0 ps (route 11).

Results
-------

Sign-off figures are from ``signoff run --only slack`` at the slow corner,
function mode, for routes 8 to 14 and from the whole run for route 13.

=================== ========= ========= ========= ========= ========= ========= ========= =========
Figure              Route 7   Route 8   Route 9   Route 10  Route 11  Route 12  Route 13  Route 14
=================== ========= ========= ========= ========= ========= ========= ========= =========
Skid register       no        yes       yes       yes       yes       yes       yes       yes
Value register hold 1 gate    1 gate    mux       8 gates   mux       mux       8 gates   32 gates
Clock buffers       SLVT      RVT       RVT       RVT       SLVT      SLVT      SLVT      SLVT
Setup WNS (ps)      -49.3     -87.7     -53.0     -93.7     -24.6     -38.3     -20.6     -40.3
Setup TNS (ns)      -1.09     -6.54     -11.59    -9.62     -1.00     -6.93     -0.63     -0.93
Endpoints that miss 90        425       688       520       158       460       97        91
Result ports (ps)   -21.0     -0.9      -6.0      met       met       -8.8      -11.9     -2.0
Hold (ps)           +8.9      +4.5      +6.8      +0.6      +3.4      +7.3      +6.3      +7.9
Tree latency (ps)   277-307   394-428   379-408   444-463   243-273   252-270   263-285   274-294
Hold buffers        4,653     6,097     5,541     6,689     3,327     4,515     4,667     4,452
Cells, synthesis    47,481    49,155    51,774    48,505    51,774    51,686    49,665    49,509
Cell area (um2)     21,492    21,939    22,115    21,973    22,065    22,114    21,866    21,869
=================== ========= ========= ========= ========= ========= ========= ========= =========

Route 11 is the netlist of route 9 with the SLVT buffer list, and every
later route has the list too. Route 12 adds the per-lane flag copies to
route 11. The flow is repeatable: route 11 and route
13 were each built twice from the same netlist and gave the same tree and
the same hold buffers.

Before and after:

=================================== ============ ============
Figure                              Route 7      Route 13
=================================== ============ ============
Setup, sign-off, WNS                -49.3 ps     -20.6 ps
Setup, sign-off, TNS                -1.09 ns     -0.63 ns
Endpoints that miss                 90           97
Result ports, sign-off              -21.0 ps     -11.9 ps
Hold, sign-off                      +8.9 ps      +6.3 ps
Cells after synthesis               47,481       49,665
Registers after synthesis           9,989        10,515
Cell area                           21,492 um2   21,866 um2
Utilization at placement            46%          46%
Global route overflow, before/after 345 / 277    233 / 219
Router violations                   0            0
=================================== ============ ============

The synthesis estimate of route 13's netlist is -252 ps (route 7's was
-129 ps), on the offset packer's retire decision from ``use_next``. At
placement the worst function path was -104 ps, from the staging of pipe 5
into the value packer's lane decision. Neither is among the misses in
sign-off.

Remaining misses
----------------

Of route 13's 97 endpoints, 76 are survivor inputs of pipes 4 and 5, 6 are
the value register's gate enables and 15 are order, retire and lane-write
registers. The survivor paths run from the east-edge pins through a weak input buffer
(``BUFx2``, 74 ps slew) across the die::

    surv_key[340] (in)                                       0.9406
    input431/Y (BUFx2_ASAP7_75t_SL)                          0.9808
    rebuffer11205/Y (BUFx3_ASAP7_75t_SL)                     1.1335
    g_stage[5].u_stage.comb_data[20]$_DFFE_PP_/D             1.1935
    slack (VIOLATED)                                        -0.0206

They missed by up to 48 ps in route 8 and 46 ps in route 9, and are a
matter of where pipe 5's combining registers are placed, not of the slice.
The result ports miss by 11.9 ps at one bit. Half of the value registers
stand more than 114 um from their pins.

Sign-off
--------

The whole sign-off run on route 13 failed on three checks and left slack
open. Its lines::

    ERROR rtl          0 of 1 items passed, 80 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/aim_pkg.sv:57: ERROR: syntax error, unexpected '|', expecting ';'
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  electrical   13 of 13 items passed, 614 s
    OPEN  slack        34 of 36 items passed, 616 s
            fail setup/func/SS: -0.020575 ns (at least 0), surv_key[340] to g_stage[5].u_stage.comb_data[20]$_DFFE_PP_/D; 97 of 23471 endpoints miss, by 0.6263 ns in all
            fail output_setup/func/SS: -0.011899 ns (at least 0), u_values.out_data_inverted[68]$_DFF_P_/QN to out_val_tdata[68]; 1 of 1217 endpoints miss, by 0.0119 ns in all
    PASS  ir           2 of 2 items passed, 917 s
    PASS  bench        15 of 15 items passed, 1035 s
    FAIL  gatesim      0 of 24 items passed, 1194 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: aim_command.sv:422: Assertion failed in aim_slice_tb.dut.u_command.a_one_key_source: build keys and dealt keys on the key bus together
    PASS  mutants      2 of 2 items passed, 1471 s
    PASS  drc          3 of 3 items passed, 1490 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for compactor: run once with --record, and commit it
    figures: ... synth_cells=49657 ... power_mw=66.412 period_ns=1 setup_slack_ns=-0.020575 hold_slack_ns=0.006306
    SIGNOFF FAIL compactor (not signed off): 24 passed; failed: gatesim, rtl, record; open: slack

The other checks passed (lock, design, placement, size, structure, grid,
macros, crossings, parasitics, corners, coverage, routing, power, clocks,
sdc, constrained, exceptions, lvs). The causes of the failures:

* rtl. The check's first reader keeps 27 register arrays as memories,
  because each entry is written under a clock gate of its own: the value
  ring (``ring_lane``), the offset accumulator (``beat_lane``), the order
  queue's ``bank_table`` and the row-end queues' count, position and tag
  tables. It has no view for such a memory and stops, and its second
  reader cannot parse the package's functions. We read route 7's RTL
  (commit 4403c66) the same way, outside the check, and it leaves the same
  27 arrays, so the failure is older than the slice. Sign-off's equiv
  check proved the routed netlist equal to the synthesized one, and
  ``make equiv-compactor`` proved that one equal to the RTL.
* gatesim. Every run stops at 1 ns, before any reset, on an assertion of
  the top's command unit that came with commit cb91b52. It is disabled
  only while the unit's synchronized reset is not 1, and a random or
  all-ones start state sets that synchronizer's register at once. The
  bench on RTL passes. The probe tile's whole run stops at 1 ns the same
  way, on another assertion of the top (``a_copy_bound`` in the dealer).
  Once every assertion waited for four cycles of reset (commit f38f4f1),
  the compactor's gate-level simulation passed all 24 items
  (``signoff run signoff/compactor.toml --only gatesim``, 275 s).
* record. No row of the compactor stands in the sign-off record file
  yet, since no whole run has been kept with ``--record``.
* slack. The setup and result-port misses are described above.

Tests
-----

The unit test passed all fifteen runs after every change, the new
``toggled`` run among them: both readys low for 16 cycles in 64 and
toggling every cycle in opposite phase otherwise, over full beats. A check
in the unit test now fails a stalled beat that changes or is withdrawn.
The target ``unit-compactor-bad`` builds three RTL copies that ignore the
skid flag or load an output register while it is stalled, and that run
rejects each of them. The twelve bench runs passed on the RTL of routes 8,
9 and 13, with workload 7.607, latency 14 and empty 4.000 as before. The
equivalence target was run on route 13's netlist only, not on those of the
other routes.
