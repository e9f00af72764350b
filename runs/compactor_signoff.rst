Compactor, timing ECO and whole sign-off run
============================================

Route 13 failed the whole sign-off run on ``rtl`` and ``record`` and left
``slack`` open at -20.6 ps. We recoded the register arrays that the rtl
check could not read, closed setup with a scripted ECO on route 13's routed
database (ECO 1), and ran the whole sign-off on the result with
``--record`` (compactor sign-off 1), then once more without it (compactor
sign-off 2, SIGNOFF PASS). The compactor's size, outline, pins and clock
buffers are those of route 13.

RTL check
---------

The check's reader stopped with::

    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each of the 27 arrays (``ring_lane``, ``beat_lane``, ``bank_table`` and the
row-end queues' count, position and tag tables) was an unpacked array whose
entries were written under a clock gate of their own. Yosys collects such
an array into a memory and then refuses to map it to flops. A four-entry
case showed the cause (``Not mapping memory \table_entry ... (write clock 1
is incompatible with other clocks)``) and that both a packed array and one
register per entry are mapped.

Each entry is now a register declared in its own generate block, and the
array is a packed vector of wires that the readers index as before. The
function, clock gating and reset are unchanged:

* ``signoff run --only rtl`` on route 13's netlist passed every item but
  the pending row's (compared with ``scan_en`` = 0), with no memory left in
  the read
* ``make equiv-compactor`` proved route 13's synthesized netlist equal to
  the new RTL (EQUIVALENT, exit 0)
* the unit test passed all fifteen runs, and its three bad cases were
  rejected
* the top's bench passed 16 of 16 items, coverage 98.4% of lines and 97.7%
  of branches, and the mutant draw moved to 26 of 30 and 15 of 20, which
  meets both bars, so the top's pending mutant row was dropped

The new RTL synthesizes to 49,514 cells, but the layout keeps route 13's
netlist of 49,665 cells, which the checks above prove equal to it.
``build/synth/compactor`` therefore holds that netlist, made again from the
RTL before the change (the same bytes as the flow's copy).

Setup
-----

Sign-off of route 13 missed at three kinds of endpoint:

* survivor inputs of pipes 4 and 5 (76 endpoints), from the east-edge pins
  through a ``BUFx2`` input buffer and a pair of inverters across the die
* the value register's eight lane-gate enables from ``out_val_tready`` (6
  endpoints, -16.6 ps)
* one result port (-11.9 ps)

The survivor and result paths are wire-bound, and repair on the extracted
wires can size them. The lane gates cannot be mended that way. They stand
171 ps ahead of the reference register of the port budgets, and the RVT
clock gate asks about 57 ps of setup at the slow corner, where the SLVT one
asks 34 ps. Repair cannot pick another clock gate, because the flow bars
``ICG*``.

``flow/compactor/eco.tcl`` (``make eco-compactor``) works on route 13's
``6_final.odb``:

* extract the routed wires, then read the constraints, so that the port
  budgets' reference register is chosen with wires, as in sign-off
* swap the eight lane gates to ``ICGx1_ASAP7_75t_SL``
* repair setup with ``scan_en`` held low and cell moves off, then hold with
  ``scan_en`` free and a 3 ps margin
* legalize only the new and resized cells, with every other cell locked,
  and route again only their nets. Cells that changed only their threshold
  keep their place and wires
* extract, and repeat while setup misses (one round was enough)
* place the fill, then the flow's finish and GDS merge on the ``eco``
  variant, and the abstract in three sessions

The repair resized 472 cells (164 up, 28 down, 280 to another threshold),
63 of them port buffers (``input431``, the worst survivor's, went from
``BUFx2`` to ``BUFx4f``), and hold repair added 127 buffers and resized 46
cells. 681 nets were routed again, with no router violation. The ECO's own
timing, on its own extraction, read -47.1 ps before and +1.9 ps after. It
reads more pessimistic than sign-off on the result ports.

``make eco-compactor-bad`` runs the ECO on its own result, which has no RVT
lane gate left, and it stops there with ``FLW-0504``.

Sign-off's slack check on the ECO's layout::

    pass setup/func/SS         0.006636 ns, surv_key[344] to g_stage[5].u_stage.comb_data[216]$_DFFE_PP_/D
    pass output_setup/func/SS  0.034697 ns, u_values.out_data_inverted[41]$_DFF_P_/QN to out_val_tdata[41]
    pass hold/func/FF          0.010218 ns, g_stage[6].u_stage.comb_data[134]$_DFFE_PP_/QN to g_stage[6].u_stage.comb_data[114]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk 0.020034 ns (at most 0.05), u_values.out_data_inverted[355]$_DFF_P_/CLK at 0.2263, mean 0.2463

The SLVT lane gates clock the value register 20 ps before the mean
arrival, which the port skew limit allows, and the result ports gained
from it. The pin shapes and the die in the DEF and the abstract's LEF are
the same bytes as route 13's.

Results
-------

=================================== ============== ==============
Figure                              Route 13       ECO 1
=================================== ============== ==============
Setup, slow corner, func            -20.6 ps       +6.6 ps
Setup TNS                           -0.63 ns       0
Endpoints that miss                 97             0
Result ports, slow corner           -11.9 ps       +34.7 ps
Hold, fast corner                   +6.3 ps        +10.2 ps
Port skew at the port registers     n/a            20.0 ps
Placed cells (no fill, decap, tap)  64,211         64,338
SLVT share of those cells           9.8%           10.1%
Router violations                   0              0
=================================== ============== ==============

Route 13's figures are from its whole run, ECO 1's from
``signoff run --only slack,electrical,clocks`` on the same layout as the
whole run below. Paths through the staging memories rest on their
typical-only view, so they are estimates.

Whole run
---------

We ran the whole sign-off on the ECO's layout with four jobs and
``--record``. It took 30 minutes and ended in
``SIGNOFF FAIL compactor (not signed off): 27 passed; failed: record``.
The only failure was the pending row of the record check itself::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row compactor:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared

The run wrote the compactor's rows into ``runs/signoff.csv``, and the
compactor's slack and record rows were taken off the pending list. Every
other check passed, among them::

    PASS  rtl          6 of 6 items passed, 1140 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  slack        36 of 36 items passed, 481 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  mutants      2 of 2 items passed, 1786 s
    PASS  drc          3 of 3 items passed, 1609 s

================================== ==========================
Figure                             Compactor sign-off 1
================================== ==========================
Setup, slow corner, func / shift   +6.6 ps / +9.007 ns
Hold, fast corner                  +10.2 ps
Clock latency, slow / skew         246 ps / 38.2 ps
Port skew, slow                    20.0 ps
Clock pin slew, typical            32.9 ps
Power, workload run, typical       66.4 mW
Static IR drop, worst rail         0.40%
Router violations, DRC markers     0, 0 in judged rules
Placed cells (no fill, decap, tap) 64,330
Cell and macro area                21,768 um2 (9,319 + 12,449)
Utilization                        48.1%
Lines / branches covered           98.5% / 97.8%
Mutants caught, all / control      90% / 75%
================================== ==========================

Power, IR drop and the paths through the staging memories rest on the
memories' typical-only view, so they are estimates.

A second whole run on the same layout, without ``--record`` (compactor
sign-off 2, 30 minutes), ended in::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS compactor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures are those of the table above.

Open points
-----------

* The setup margin is 6.6 ps. The ECO aims at 10 ps on its own
  extraction and reached +1.9 ps there, and sign-off read 4.7 ps more.
* ``make signoff`` from a clean checkout would synthesize the new RTL
  (49,514 cells) and lay it out from the start, which is not the layout
  signed off here. The layout comes from route 13's netlist and
  ``make eco-compactor``.
* The repair's result depends on its thread count. Two threads gave the
  same DEF twice, and one thread placed the hold buffers elsewhere (that
  layout passed the same slack check at +5.7 ps).
* The four-state reset check and the scan flush were not run again on the
  ECO's netlist, which differs from route 13's by sizes, thresholds and
  127 hold buffers. Sign-off's gate-level simulation passed on it.
* The top level was not timed against the new abstract. The LEF is the
  same bytes as route 13's, and the value register is now clocked 20 ps
  before the mean arrival.
