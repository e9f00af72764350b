Compactor on the survivor stage that takes across staging words
===============================================================

The survivor stage's change (runs, "Rate with every key surviving") adds
a clock gate to each lane of every pipe's read copy and the next-word
offers to the stage's availability, which feeds the value packer's
decision. We took the compactor through its flow and timing ECO again,
with the floorplan, pins and scripts of compactor sign-off 8 and four
layout threads.

First run
---------

``make signed-compactor`` as committed at 60a362a. The route read
-84.4 ps before the ECO (TNS -27,533.5 ps), close to route 18's -75.5 ps,
but the ECO stopped after its first round::

    [INFO FLW-0501] Round 1: 1584 cells new or resized, 1769 nets routed again, setup -30.2 ps.
    [INFO FLW-0501] Round 2: 57 cells new or resized, 113 nets routed again, setup -30.2 ps.
    [INFO FLW-0501] Round 3: 15 cells new or resized, 30 nets routed again, setup -30.2 ps.

Sign-off's timing (``--only slack``) read -20.3 ps on 261 endpoints:
162 combining-register inputs, 128 of them of pipe 5, whose registers
stand 140 to 170 um from its pins on the east edge, and the value and
offset packers' decisions (-13.1 ps at the value register, from the
read-copy select of pipe 6 through the packer's data multiplexer). The
ECO's own worst ends were result outputs at -30.5 ps, which sign-off
reads at +15.8 ps (section "Port budgets in the flow and in sign-off").

The repair of every stage from the clock tree on stopped because a
further step gained less period than its price in area (1% of period for
1.2% of area by default), while the core still had 180 to 280% of the
cells' area free (tools note, section "Repair settings", which names the
message). The compactor's floorplan hook now stores a price of
20 (``tools/repair_settings.tcl``), which every later stage and the ECO
read from the database.

============================== ============= ============ ================
Run                            Route         After ECO    Sign-off setup
============================== ============= ============ ================
Price 1.2 (first run)          -84.4 ps      -30.5 ps     -20.3 ps, 261
                               (TNS -27,534)              ends
Price 20 in the ECO alone      -84.4 ps      -39.5 ps     -8.7 ps, 13 ends,
                                             (TNS -382)   one output -6.3
Price 20 from the floorplan    -22.4 ps      +0.1 ps      +1.7 ps
                               (TNS -361)
============================== ============= ============ ================

The route and ECO figures are the flow's, function mode at the slow
corner. The last row's ECO took two rounds and 7,035 cells::

    [INFO FLW-0501] Round 1: 6873 cells new or resized, 8425 nets routed again, setup -1.5 ps.
    [INFO FLW-0501] Round 2: 179 cells new or resized, 355 nets routed again, setup 0.5 ps.

Sign-off
--------

``signoff run signoff/compactor.toml --only slack,electrical -j 4`` on
the last row's layout::

    PASS  electrical   13 of 13 items passed, 643 s
    PASS  slack        36 of 36 items passed, 645 s
    figures: period_ns=1 setup_slack_ns=0.001669 hold_slack_ns=0.00894

The whole run (``signoff run signoff/compactor.toml -j 4 --record``, 64
minutes) on the same layout is compactor sign-off 9::

    PASS  drc          3 of 3 items passed, 3610 s
    PASS  mutants      2 of 2 items passed, 3817 s
    figures: ... power_mw=68.918 period_ns=1 setup_slack_ns=0.001669 hold_slack_ns=0.00894 ...
    SIGNOFF PASS compactor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its static IR drop is 0.431% (3.0 mV, within the compactor's 1%), and
power 68.9 mW, against 67.7 mW at compactor sign-off 8. The 24 new lane
gates and the larger repair added 373.8 um2 of cell area (12,159.7 um2).
Setup is 7.9 ps thinner than at sign-off 8 (+9.6 ps).

Port budgets in the flow and in sign-off
----------------------------------------

Scratch sessions of the layout tool, with the compactor's flow settings
and the SDC read after the parasitics as in the ECO, read the reference
register of the port budgets on the first run's and on the last row's
final database. The mean counts 13,717 register clock pins at each
corner; the two-corner session picks one register for both corners, a
session of one corner the register nearest its mean.

=================================== =========== =========== ==============
Database, parasitics                Slow mean   Fast mean   Worst output
                                                            (flow, slow)
=================================== =========== =========== ==============
First run, its own extraction       284.9 ps    181.7 ps    -31.0 ps (two
                                                            corners),
                                                            -30.9 ps (slow
                                                            alone)
Last row, its own extraction        270.9 ps    178.7 ps    n/a
Last row, sign-off's SS extraction  270.0 ps    178.8 ps    -0.8 ps (two
                                                            corners),
                                                            -2.7 ps (slow
                                                            alone)
=================================== =========== =========== ==============

In every session the chosen register's arrival lies within 0.1 ps of the
mean at each corner. Sign-off's slow-corner reference on the last row
(``u_offsets.out_data_inverted[433]``) arrives at 248.8 ps early and
291.2 ps late in the same session, midway 270.0 ps, the mean. So the
flow and sign-off take their budgets from the same mean, and the
difference at the outputs is not in the choice of reference register,
as the first run's account above supposed, but in which of its arrivals
each timer uses (below). On the first run the flow's worst
output (``out_val_tdata[301]``) launches from a register clocked at
318.8 ps through its lane gate and misses by 31.0 ps, where sign-off read
the outputs at +15.8 ps; on the last row the flow reads -0.8 ps, while no
output is among sign-off's five worst paths (inputs from
``out_off_tready``, +1.7 to +9.2 ps).

The last row's outputs were then read on both sides with sign-off's own
slow extraction: ``signoff run signoff/compactor.toml --only slack -v
-j 2`` (own output folder, 948 s; PASS, output setup at the slow corner
+29.6 ps on ``out_val_tdata[389]``, register setup +1.7 ps), an OpenSTA
session on sign-off's generated constraints and extraction with full
clock paths reported, and a
session of the layout tool on the final database with the flow's
settings and the same extraction. The worst output is the same on both
sides (``out_val_tdata[389]``, launched from
``u_values.out_data_inverted[389]`` through lane gate ``g_out[6]``), and
every term but one agrees within 0.05 ps:

======================================== ============ ============
Term, slow corner                        Flow session Sign-off
======================================== ============ ============
Launch clock at the output register      316.13 ps    316.18 ps
Clock to output, buffers, wire to port   255.41 ps    255.38 ps
Data arrival                             571.54 ps    571.56 ps
Output delay; uncertainty                660; 30 ps   660; 30 ps
Reference's arrival, early               249.0 ps     248.8 ps
Reference's arrival, late                291.0 ps     291.2 ps
Reference arrival used                   early        late
Common-path credit                       +11.8 ps     0
Slack                                    -0.8 ps      +29.6 ps
======================================== ============ ============

The flow's timer times an output's budget against the reference
register's early clock arrival and adds back the clock path it shares
with the launching register; OpenSTA, which sign-off and ``make
budget-slack`` run, takes the reference's late arrival for a setup check
and gives no credit. The difference is the reference's early-to-late
spread less the credit, 30.5 ps on most outputs (26 ps on
``out_val_tdata[171]``, credit 15.9 ps). With the reference set to the
same pin in both sessions only this term moves, and with the launching
register as its own reference (credit 43.9 ps against a spread of
43.9 ps) both read +54.6 ps. The 1.9 ps between the flow's two-corner
and slow-only readings is the early arrival of the two registers that
they pick at the same mean. The first run's database was not kept, so
its 46.8 ps gap was not timed again; hold at the outputs, and the
typical and fast corners, were not compared.

Timed the flow's way on sign-off's extraction, the last row's result
outputs miss their budget by 0.8 to 1.0 ps (on the flow's own extraction
the ECO read +0.1 ps); sign-off passes them at +29.6 ps. The flat
timing of the slice, whose timer treats the reference as the flow does,
meets the result budgets by 29.6 ps (``make budget-slack`` on route 21
close).

Not checked
-----------

* The probe tile's flow does not read the repair settings; its layout on
  the seen-set's change passed sign-off without them (probe tile sign-off
  8, +34.7 ps setup, +7.5 ps hold).
