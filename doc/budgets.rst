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
