Compactor, setup repair at placement
====================================

The compactor's register arrays were recoded in commit 6b3b537, and its
signed-off layout (route 13 with its timing ECO) comes from the netlist
before that change. We placed the current RTL for the first time, found
it 162 ps short at placement, and added a setup repair to the compactor's
own placement hook. The floorplan, pins, memories and constraints are
unchanged.

Every run below places the netlist synthesized from the RTL of commit
6b3b537 (49,514 cells, 10,515 registers, 19,402 um2, synthesis estimate
-199.3 ps from ``u_offsets.use_next[2]`` to ``u_offsets.base[4]``). Slack is
at the slow corner with ideal clocks and wires estimated from the
placement, in function mode (``scan_en`` low) unless marked. The memories
have a typical view only, so these figures are estimates.

Runs
----

* Compactor place 11: the flow as it stood (commit 6345435).
* Compactor place 12: setup repair in the placement hook, ``scan_en`` held
  low during the repair.
* Compactor place 13: as place 12, with the ``scan_en`` buffer tree held as
  placed during the repair (commit 33d9cfc).

Worst paths of place 11
-----------------------

All 20 worst paths run from the row-end queues' consumed flags
(``g_rowend[k].u_rowend.consumed``) to the other queues' consumed flags and
to the offset packer's ``consumed``, ``base`` and ``retired`` registers. This
is the offset packer's retire decision, and 254 endpoints miss. The worst
one::

    g_rowend[1].u_rowend.consumed[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    97.90
    _068439_/Y (OR2x2_ASAP7_75t_R)               fanout 17             370.39
    _076448_/Y (OA332x1_ASAP7_75t_R)                                   440.72
    _085690_/Y (AND2x2_ASAP7_75t_L)              fanout 16             691.56
    _089458_/Y (AOI211x1_ASAP7_75t_L)                                 1018.81
    rebuffer7575/Y (BUFx3_ASAP7_75t_SL)                               1050.50
    g_rowend[3].u_rowend.consumed[0]$_DFF_P_/D                        1099.75
    slack (VIOLATED)                                                  -162.34

The path has 22 cells, nearly all of size x1 in RVT or LVT, and no net
over 18 fF. Every cell on it stands in a box of about 30 by 50 um (x 125
to 154 um, y 131 to 183 um). Route 13's netlist missed by 104 ps at
placement on another path, from the staging of pipe 5 into the value
packer's lane decision.

Cause
-----

The paths are long in logic, not in wire. The placement stage repairs only
slew and load, and the first setup repair of the flow runs after the clock
tree. The placed figure is therefore the synthesized netlist's depth with
its weakest cells, close to the synthesis estimate on the same decision.

Fix
---

The compactor's configuration now points the detailed-placement hook at a
script of its own (``flow/compactor/post_place.tcl``), which repairs setup
on the placed, estimated design, legalizes, and then runs the common
placement reports and checks unchanged. The probe tile and the top still
use the common hook directly.

* The repair runs with ``scan_en`` held low as in the function mode,
  because shift runs at a tenth of the rate.
* Held low, the ``scan_en`` tree has no timing. In place 12 the repair sized
  it down and rebuffered it, and the flow-mode slack (``scan_en`` timed at
  the functional period, as the repair after the clock tree sees it) went
  from -162.3 to -506.9 ps, through eleven buffers and inverters with nets
  of 35 loads. Place 13 marks the tree's nets and its 501 buffers
  don't-touch for the repair only, and the tree's widest net stays at 32
  pins.

In place 13 the repair inserted 1,371 buffers, removed 1,266, sized 5,638
cells up and 3,765 down, changed the threshold voltage of 39,670 and
rebuilt 478 cones of logic. ``make equiv-placed-compactor`` proved the
placed netlist equal to the synthesized one, and that one to the RTL.

Results
-------

=================================== ============ ============ ============
Figure                              Place 11     Place 12     Place 13
=================================== ============ ============ ============
Setup WNS, function                 -162.3 ps    +61.5 ps     +62.6 ps
Setup TNS, function                 -11.18 ns    0            0
Setup WNS, flow mode                -162.3 ps    -506.9 ps    -138.0 ps
Setup TNS, flow mode                -473.7 ns    -1,908.8 ns  -462.7 ns
Hold WNS (fast, ideal clocks)       -4.2 ps      -3.1 ps      -3.2 ps
Standard cells (without taps)       56,898       57,198       57,210
SLVT cells                          4,900        5,695        5,796
Cell area with memories             21,154 um2   21,194 um2   21,204 um2
Utilization                         46.5%        46.6%        46.6%
=================================== ============ ============ ============

Place 13 was built a second time from an empty layout folder with
``make place-compactor LAYOUT_CORES=4`` and gave the same figures. The
project's floorplan check passes on it (46.5% by its own count, four
chains of 2,628 to 2,629 elements). SLVT stays at 10.1% of the cells, against
the limit of 28%.

The worst function path of place 13 runs from
``g_stage[6].u_stage.arrivals[3]`` to ``u_values.position[6][9]``, and the
20 worst lie between +62.6 and +71.5 ps, most of them in the value and
offset packers and at the result ports. The flow-mode miss is now on the
``scan_en`` tree itself (670 ps of input delay and 331 ps from the port to
an SE pin whose slew is 200 ps). Sign-off times that path only in the shift
mode, at a period of 10 ns. Hold misses at 46 ends, the worst on a
memory's write data, and is left to the hold repair after the clock tree
as before.

Open points
-----------

* The repair also times the clock gates' enables against the arrival that
  the tree will give them, and in that view the eight lane gates of the
  value register (``u_values.g_out[k].u_gate``) stay about 99 ps short. The
  reports with ideal clocks don't show it. These are the gates that route
  13's timing ECO had to swap to SLVT.
* No clock tree, routing, sign-off or new abstract was run on this
  placement, so the signed-off layout and the compactor's abstract and
  timing views still come from route 13 and its ECO.
