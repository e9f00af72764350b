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
    [INFO RSZ-9933] Room was not short (21123 um^2 free, 180.2 % of the cells): further steps gained less than they cost (rows marked x).

Sign-off's timing (``--only slack``) read -20.3 ps on 261 endpoints:
162 combining-register inputs, 128 of them of pipe 5, whose registers
stand 140 to 170 um from its pins on the east edge, and the value and
offset packers' decisions (-13.1 ps at the value register, from the
read-copy select of pipe 6 through the packer's data multiplexer). The
ECO's own worst ends were result outputs at -30.5 ps, which sign-off
reads at +15.8 ps: the ECO's session takes the port budgets from a
register whose clock arrives 34 ps earlier than the one sign-off takes
(273 against 307 ps). We did not trace that difference further.

The repair of every stage from the clock tree on ended on ``RSZ-9933``:
laypnr prices 1% of period at 1.2% of area by default and stops once a
step gains less than that, while the core still had 180 to 280% of the
cells' area free. The compactor's floorplan hook now stores a price of
20 (``tools/repair_settings.tcl``), which every later stage and the ECO
read from the database.

============================== ============ ============ ================
Run                            Route        After ECO    Sign-off setup
============================== ============ ============ ================
Price 1.2 (first run)          -84.4 ps     -30.5 ps     -20.3 ps, 261
                               (TNS -27,534)             ends
Price 20 in the ECO alone      -84.4 ps     -39.5 ps     -8.7 ps, 13 ends,
                                            (TNS -382)   one output -6.3
Price 20 from the floorplan    -22.4 ps     +0.1 ps      +1.7 ps
                               (TNS -361)
============================== ============ ============ ================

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

Not checked
-----------

* The difference between the ECO's port budgets and sign-off's.
* The probe tile's flow does not read the repair settings; its layout on
  the seen-set's change passed sign-off without them (probe tile sign-off
  8, +34.7 ps setup, +7.5 ps hold).
