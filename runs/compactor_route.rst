Compactor, first routed layouts
===============================

The compactor went on through the clock tree, routing and fill with both
corners loaded, as the probe tile did. Route 1 used a netlist of 48,435
cells, routes 2 and 3 one of 45,442 cells (10,241 flops), which misses by
202 ps in synthesis already.

.. image:: compactor_route_1.png

The north-west pins
-------------------

Route 1 met no router violations, but every global route so far had
peaked at the north-west corner (145% after placement 4, 137% after
placement 5), where the survivor pins of pipe 0 and the order and credit
pins stood over the west column of memories, which only M5 crosses. With
those pins moved east of the column (route 2), the tightest spot fell to
109%, elsewhere in the block.

Port registers
--------------

The worst paths of that layout ran through ports::

    surv_valid[0] (in)                                         988.36
    g_stage[0].u_stage.g_lane[1].u_gate.u_icg/ENA             1285.96
    slack (VIOLATED)                                           -181.42

    u_values.out_data_inverted[214]$_DFF_P_/QN                 382.72
    out_val_tdata[214] (out)                                   639.68
    slack (VIOLATED)                                            -58.03

The result registers stood at (99, 132) um, 135 um from their pins on the
east edge, where the packer had pulled them, and after the tree they are
clocked 40 ps after the mean arrival that the port budgets count from.
At placement, with ideal clocks, these paths had looked safe, so the
placer did not hold the registers at the pins.

We first fenced the result registers into a band along the east edge. The
band then carried the wires from the packer to 1,156 registers, and global
routing overflowed by 8,280 tracks, so the fence was dropped. Route 3 gives
every port 100 ps less for its global placement only, and the stages after
it read the constraints unchanged.

The path from ``surv_valid`` straight to a clock gate's enable breaks the
rule that every partition input is taken into a register first, and
``surv_key`` reaches the four combining registers of its lane with no
register between. Both are for the RTL to change.

Results
-------

============================================ ============ ============ ============
Figure                                       Route 1      Route 2      Route 3
============================================ ============ ============ ============
Setup, function, WNS (ps)                    -181.4       -92.1        -51.7
Setup, function, TNS (ns)                    -30.7        -12.6        -3.0
Hold, fast corner (ps)                       +6.3         +0.7         +2.8
Global route overflow, after repair          76           217          210
Router violations                            0            0            0
Clock tree latency (ps)                      274 to 306   n/a          302 to 328
Clock tree skew (ps)                         31.5         n/a          26.3
Hold buffers                                 5,870        n/a          7,168
Wire length (um)                             907,541      n/a          847,049
Static IR drop, flow's estimate              0.55%        0.45%        0.42%
============================================ ============ ============ ============

Route 2 is the layout after the pins moved, and its tree and wire figures
were not kept. Timing is from the flow's own extraction with both corners loaded. The
worst paths of route 3 are
the offset packer's and the row-end queues' retire logic
(``u_offsets.retired[3]``, -51.7 ps, and ``g_rowend[2].u_rowend.consumed[1]``,
-46.9 ps), the lane clock gates of pipe 5 (-47.2 ps) and 84 result bits by
up to 21.7 ps.

The hold buffers are many (7,168 for 10,241 flops). Most sit on the scan
paths between neighbouring flops and on the memories' inputs, and they are
the next thing to look at in the tree.

Sign-off
--------

The whole sign-off run on route 3 passed placement, grid, macros,
structure, electrical, parasitics, corners, clocks, routing, drc and lvs,
and failed slack on the clock-gate enables of pipe 5::

    FAIL  slack        35 of 36 items passed, 186 s
            fail setup/func/SS: -0.050739 ns (at least 0), surv_valid[5] to g_stage[5].u_stage.g_lane[1].u_gate.u_icg/ENA; 92 of 22948 endpoints miss, by 1.905 ns in all
    figures: ... setup_slack_ns=-0.050739 hold_slack_ns=0.002206

Hold is met by 2.2 ps. The bench-based checks (bench, coverage, mutants,
gatesim, power, ir) did not run, because the compactor's sign-off
configuration gives no model for ``fakeregfile_128x64``, which a file in
the design's list instantiates, so the IR drop was not measured. The rtl
check stopped on the package as it then stood in the working tree.

Route 4 on the present netlist
------------------------------

Route 4 is the compactor built again from its present netlist (42,502
cells, 9,938 flops, 44% on the floorplan, 164 ps short in synthesis). Its
first sign-off check of slack and electrical failed on a port::

    FAIL  electrical   12 of 13 items passed, 301 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_val_tready

The flow had buffered every port before global placement, but the
timing-driven placement rebuilt the logic behind ``out_val_tready`` without
its buffer. A hook now buffers any port that reaches logic directly, once
after detailed placement and once after the repair that follows the tree
(one port each time in this run). The check then passed::

    PASS  electrical   13 of 13 items passed, 228 s
    FAIL  slack        34 of 36 items passed, 229 s
            fail setup/func/SS: -0.058426 ns (at least 0), surv_valid[5] to g_stage[5].u_stage.g_lane[0].u_gate.u_icg/ENA; 117 of 22342 endpoints miss, by 2.144 ns in all
            fail output_setup/func/SS: -0.011199 ns (at least 0), u_values.out_data_inverted[25]$_DFF_P_/QN to out_val_tdata[25]; 11 of 1217 endpoints miss, by 0.05757 ns in all

============================================ ============
Figure                                       Route 4
============================================ ============
Setup, sign-off, WNS / TNS                   -58.4 ps / -2.1 ns
Setup at the result ports, sign-off          -11.2 ps (11 ports)
Hold, sign-off                               +3.6 ps
Global route overflow, before / after repair 245 / 202
Router violations                            0
Clock tree latency and skew                  285 to 309 ps, 24.2 ps
Hold buffers                                 8,278
Wire length                                  850,291 um
Static IR drop, flow's estimate              0.45%
============================================ ============

.. image:: compactor_route_4.png

The worst path is again a clock-gate enable driven from ``surv_valid``
with no register between. Most hold buffers (8,278) sit in chains on the
write data of the staging memories: the combining registers behind the
lane clock gates are clocked at about 266 ps and the memories at 300 to
320 ps, and the memories ask for 50 ps of hold besides. The abstract and timing views in
``build/compactor/abstract`` come from this layout.

