Partition port budgets
======================

The top level times its own paths against the partitions' timing views, and
each partition is closed alone against the input and output delays in its
own constraints. A delay in a partition's constraints is the share of the
core period that the path spends outside it: the top-level wire and
whatever lies at the far end, a top-level register or the other partition.
All delays count from the mean clock arrival at the registers, as the
sign-off port check measures them, so clock skew between the levels is not
part of any budget.

Every partition input goes to a register first and every output comes from
a register (specification, section "Pipeline and latency"), so each
boundary path has one register at each end and nothing else but buffers,
wire and a little selection logic.

Planning figures
----------------

The figures below are read from the slow-corner Liberty (SS, 0.63 V,
100 C) and the platform's wire values. They are estimates until the trial
global route and flat timing replace them.

================================================ ========
Item                                             Time
================================================ ========
Clock to output of a DFFHQNx2, 10 fF load         100 ps
Setup of a flop                                    30 ps
Port buffer (BUFx4, 20 fF)                         60 ps
Repeated wire on M4 and M5, derate included        1.0 ps/um
Repeated wire on M6 and M7, derate included        0.7 ps/um
Setup uncertainty                                  30 ps
================================================ ========

The wire figure follows from 20 ohm/um and 0.19 fF/um on M4: a BUFx4 every
100 um drives about 20 fF in 75 ps, and the wire's own delay adds 20 ps.

A register-to-pin or pin-to-register path inside a partition needs about
200 ps (clock to output, a port buffer and up to 50 um of wire, or a buffer,
some selection and setup). We give every partition port 300 ps inside, so
the outside share of a 1000 ps period is 1000 - 30 - 300 = 670 ps.

Probe tile
----------

==================================== ======= ======= =====================
Ports                                Input   Output  Far end
==================================== ======= ======= =====================
``deal_*``, ``build_*``, ``cfg_*``   670 ps          top-level register
``surv_*``                                   670 ps  compactor register
``stat_*``                                   670 ps  top-level register
``core_rst_n``                       670 ps          reset pipeline stage
``scan_en``, ``scan_in``             670 ps          top-level port
``scan_out``                                 670 ps  top-level port
==================================== ======= ======= =====================

The longest top-level paths that use these budgets are:

* ``deal_*`` from the lower tiles' repeater copy to u_tile3's pins. The
  copy is placed along its wires, so this leg is shorter than the 180 um
  over u_tile2 that a copy at the notch corner would have (100 + 126 + 60
  = 286 ps against 670 ps).
* ``cfg_*`` and ``stat_*`` between the register bank at the north end of
  the west strip and u_tile3, about 650 um on M6 and M7: 100 + 455 + 60 =
  615 ps against 670 ps. This is the tightest tile port and the first to
  check after the trial global route.
* ``surv_*`` from u_tile3 to the compactor's east edge, about 230 um:
  the tile's 300 ps, 160 ps of wire and 60 ps of buffer leave 450 ps of
  the 970 ps for the compactor's own 300 ps, so 150 ps spare.

Compactor
---------

========================================= ======= ======= ========================
Ports                                     Input   Output  Far end
========================================= ======= ======= ========================
``surv_*``                                670 ps          tile register
``order_*``                               670 ps          dealer register
``credit_*``, ``stat_survivors``                  670 ps  dealer and register bank
``out_*`` data, ``tlast``, ``tvalid``             660 ps  top-level port
``out_*_tready``                          660 ps          top-level port
``core_rst_n``, ``scan_en``, ``scan_in``  670 ps          top level
``scan_out``                                      670 ps  top-level port
========================================= ======= ======= ========================

The result ports drive the top-level ports with no register between, so
their budget is the top's output delay plus the top-level route from the
compactor's pins to the ports:

* Stepping B: 550 ps at the notch's vertical edge, reached from the upper
  part of the compactor's east edge across the 8 um gap and at most 40 um
  along the edge, 50 um in all: 550 + 50 + 60 = 660 ps.
* Stepping A: 450 ps at the south edge, reached down the channel beside
  u_tile2. With the ports in the stretch of the south edge below that
  channel, the route is at most 150 um: 450 + 150 + 60 = 660 ps.

Both steppings give 660 ps, which leaves the compactor 1000 - 30 - 660 =
310 ps from its output registers to its pins. Note that stepping A only
matches stepping B if its result ports stay within about 150 um of route
from the compactor's pins. Ports spread further along the south edge would
make stepping A the binding case, and this budget would have to shrink.

``out_*_tready`` has 450 ps outside the block in both steppings and the
same routes in the other direction, so its input delay is 660 ps too.

Hold
----

Every partition input has a minimum delay of 0 ps and every output a
minimum output delay of 0 ps, against the same mean clock arrival. Hold is
then repaired at a partition's input registers as if the far register
launched at the mean arrival with no delay of its own, which asks more than
the real shortest path needs.

Top level
---------

The top level's own budgets are the specification's: 400 ps on ``in_*``,
450 ps on ``out_*`` (550 ps in stepping B), and 2000 ps on ``reg_*``
against ``reg_clk``. The scan ports take 400 ps and ``scan_en`` 200 ps,
against ``core_clk`` except for chain 23 and its share of ``scan_en``,
which are timed against ``reg_clk``. The register-port crossing and both
reset inputs are bounded by one core period (1000 ps) with no hold check.

Slack against the budgets
-------------------------

We timed every port group above at three places, setup at the slow corner
(SS) and hold at the fast corner (FF), in function mode:

* Inside the partition, against its own constraints, on its signed-off
  layout with sign-off's extraction (probe_tile sign-off 4, compactor
  sign-off 3). Only paths that start at the group's input ports or end at
  its output ports count.
* At the top level of aim_slice route 7 after its routed repair, with the
  partitions as their timing views and the extraction of aim_slice
  sign-off 1. A group's paths end at the partitions' input pins or pass
  through their output pins. The top's own groups start or end at its
  ports.
* Flat, on the same three netlists and the same three extractions, with
  each partition's extraction read under each of its instances. A group's
  paths pass through the partitions' pins.

Each session follows sign-off's own: clocks are propagated, the budgets
count from the mean clock arrival, and the constraints' derates apply on
chip. A group takes the worst path over all of its pins, and at the top
over all four tiles. The partition sessions find their sign-off runs'
worst ends again (+48.3 ps and +8.2 ps in the tile, +6.6 ps and +10.2 ps
in the compactor), and the top session those of route 7's sign-off
(-34.2 ps and -1.4 ps). ``make budget-slack`` writes one table a level
(``probe_tile.tsv``, ``compactor.tsv``, ``aim_slice.tsv`` and
``flat.tsv`` in ``build/budgets``), with each group's worst start and end.

The partition and top-level sessions run in OpenROAD, as sign-off does.
The flat sessions run in the layout tool's timer, which flat timing also
uses, because OpenSTA times a net that crosses a partition's edge without
the partition's side of its wire (see "Boundary nets" below). The flat
column therefore gives the same paths and slacks as ``make flat-timing``.
Every session stops before any slack is written if a driver is annotated
only in part or a loaded net has no parasitics.

No worst path passes through a memory. The route 7 columns rest on the
partitions' timing views, so they are estimates. A group's budget is its
input or output delay, and the resets' is their maximum delay. Slack is
in ps.

============================================ ========== ========= ========= ========= ========= ========= =========
Port group                                   Budget     Setup,    Setup,    Setup,    Hold,     Hold,     Hold,
                                                        partition aim_slice flat,     partition aim_slice flat,
                                                        sign-off  route 7   route 7   sign-off  route 7   route 7
============================================ ========== ========= ========= ========= ========= ========= =========
**probe_tile**
``deal_*``, ``build_*``, ``cfg_*``           670 in     +54.9     -34.2     -28.7     +9.8      +97.1     +97.3
``surv_*``                                   670 out    +52.4     +20.5     +28.6     +43.7     +55.2     +53.8
``stat_*``                                   670 out    +105.9    +330.9    +336.6    +54.3     +20.7     +18.5
``core_rst_n``                               670 in     +83.4     +74.0     +75.3     +30.9     +123.0    +123.9
``scan_en``, ``scan_in``                     670 in     +91.9     +280.2    +288.3    +14.7     +74.2     +73.8
``scan_out``                                 670 out    +87.8     +82.1     +86.1     +49.3     +14.8     +13.8
**compactor**
``surv_*``                                   670 in     +6.6      +20.5     +28.6     +19.3     +55.2     +53.8
``order_*``                                  670 in     +13.4     +407.6    +408.4    +23.3     +97.1     +94.6
``credit_*``, ``stat_survivors``             670 out    +42.6     +450.0    +456.3    +46.8     +77.6     +76.7
``out_*`` data, ``tlast``, ``tvalid``        660 out    +34.7     +7.6      -28.6     +40.0     +117.3    +94.1
``out_*_tready``                             660 in     +8.7      -12.5     -14.0     +20.0     +116.2    +107.3
``core_rst_n``, ``scan_en``, ``scan_in``     670 in     +34.7     +485.7    +488.7    +14.4     +76.3     +68.1
``scan_out``                                 670 out    +92.0     +535.2    +549.1    +57.4     +43.7     +44.6
**aim_slice**
``in_*`` data, ``tlast``, ``tvalid``         400 in     n/a       +43.8     +40.4     n/a       +11.9     +3.7
``in_*_tready``                              400 out    n/a       +213.1    +190.2    n/a       +89.6     +66.9
``out_*`` data, ``tlast``, ``tvalid``        450 out    n/a       +7.6      -28.6     n/a       +117.3    +94.1
``out_*_tready``                             450 in     n/a       -12.5     -14.0     n/a       +116.2    +107.3
``reg_*`` inputs                             2000 in    n/a       +2628.3   +2628.1   n/a       +7.3      +7.2
``reg_ack``, ``reg_rdata``                   2000 out   n/a       +2731.7   +2730.9   n/a       +64.4     +63.9
``core_rst_n``, ``reg_rst_n``                1000 max   n/a       +916.7    +916.7    n/a       untimed   untimed
``scan_en``                                  200 in     n/a       untimed   untimed   n/a       untimed   untimed
``scan_in``                                  400 in     n/a       +22.2     +18.8     n/a       -1.4      -9.2
``scan_out``                                 400 out    n/a       +24.6     -15.9     n/a       +49.5     +26.8
============================================ ========== ========= ========= ========= ========= ========= =========

Untimed groups have no constrained path in function mode, because
``scan_en`` is held low there by case analysis and the resets carry no hold
check. The tile's ``surv_*`` outputs and the compactor's ``surv_*`` inputs
share their top-level and flat paths, as do the compactor's results and the
top's ``out_*`` ports.

The tight budgets are these:

* The compactor's ``surv_*`` inputs have +6.6 ps inside, which is the
  compactor's worst path, and ``order_*`` has +13.4 ps.
* ``out_*_tready`` has +8.7 ps inside the compactor and misses by 12.5 ps
  at the top and 14.0 ps flat (``out_off_tready``), so neither side of its
  660 ps split has room.
* The results meet their 450 ps output delay by 7.6 ps at the top against
  the compactor's view, and miss it by 28.6 ps flat
  (``out_val_tdata[490]``). The flat figure is the one we hold the layout
  to, for the reasons below.
* ``build_valid[3]`` from the south repeater copy into ``u_tile2`` misses by
  34.2 ps at the top and 28.7 ps flat.
* The top's ``scan_out[15]`` meets by 24.6 ps at the top and misses by
  15.9 ps flat.
* For hold, the tile's dealt inputs have +9.8 ps inside and the scan
  inputs of both partitions under 15 ps. ``scan_in[1]`` misses by 1.4 ps
  at the top and 9.2 ps flat.

The flat session's worst setup path in the whole slice lies in none of
these groups. It runs from ``u_command.cfg_seed0[24]`` to the south
repeater copy inside the top level and misses by 33.8 ps.

Flat against the views
----------------------

On a path from a partition register to a top-level output port, the
arrival at the port is almost the same in both sessions: 908.4 ps at
``out_val_tdata[490]`` through the compactor's view and 910.2 ps flat.
The view's arc from the compactor's clock pin to its result pin
(521.1 ps) matches the flat path within about a picosecond. The
difference lies in the required time, that is in the clock arrival at the
reference register that ``at_mean_arrival`` picks for the output delay:

* Which registers the mean is taken over. Against the views, these are the
  top's 8,526 registers (mean 370.0 ps, midway between early and late).
  Flat, they are all 34,341 registers of the slice (374.5 ps), since the
  partitions' registers are then in the netlist. This gives the flat run
  4.5 ps more.
* Which side of that register's arrival is used. OpenSTA, which sign-off
  and the top-level session run, takes the reference register's late
  arrival for a setup check, the same side as the data path. Its capture
  lines repeat the launch lines and show no reconvergence pessimism
  (396.0 ps at ``u_dealer.u_rows.held_offset[4][27]``). The layout tool's
  timer takes the early arrival, as for any capture clock under the 5%
  derate (349.6 ps at ``u_repeater_north.cfg_seed0[42]``), and gives back
  12.0 ps of pessimism for the tree that both clock paths share. This
  costs the flat run 38.9 ps.

With the 1.8 ps of the arrival, these make the 36.2 ps between +7.6 and
-28.6 ps. Every output port with a reference register moves the same way
(``scan_out[15]`` from +24.6 to -15.9 ps, ``in_*_tready`` from +213.1 to
+190.2 ps). An input delay seeds the data path on its own side in both
timers, so the input groups move only with the mean, by up to 8 ps.

We hold the results to the flat figure. It times every wire of both
levels as routed, and it reads the external capture clock early under the
derate that the constraints set. The views-based figure meets only
because the reference register is read late.

Hold across the boundary is worse flat, because flat timing sees the clock
skew between a partition's registers and the top's, which the budgets
leave out by counting from the mean arrival. The tile's ``stat_*``
outputs keep 18.5 ps.

Boundary nets
-------------

Each partition's extraction ends at its pins and the top's starts there,
so a net that crosses the edge has two halves. OpenROAD's hierarchical
link reads both but times the net with only one of them. In the earlier
flat column, 3,196 drivers were annotated in part and the compactor's
output buffers not at all: ``u_compactor/output1691`` drove 0.8 fF
instead of 30.5 fF, and ``out_val_tdata[431]`` arrived at 793.9 ps
instead of 897.8 ps. That column read +26.5 ps on the results, where flat
timing read -31.8 ps. The layout tool's timer joins the two halves at the
pin (no driver in part). ``make budget-slack-bad`` runs the flat level in
OpenROAD and must see it stop on the partly annotated drivers.

Shift mode, which the scan groups' budgets serve, and the stepping-B
budgets (450 ps on ingest, 550 ps on results) were not measured.
