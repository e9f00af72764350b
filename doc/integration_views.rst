.. Written by flow/common/handoff_tables.py (make doc-integration) from
   the hand-off views. Do not edit by hand.

Outline
~~~~~~~

From the abstracts of aim_slice route 21 close and stepping-B ECO 7, whose outlines are the same.

======================= =======================================================================
Item                    Value (um)
======================= =======================================================================
Bounding box (LEF SIZE) 518.200 x 338.240
Die polygon             (0, 0) (0, 338.24) (296, 338.24) (296, 130.7) (518.2, 130.7) (518.2, 0)
Notch                   x 296 to 518.2, y 130.7 to 338.24
Notch size              222.2 x 207.54
======================= =======================================================================

Obstructions
~~~~~~~~~~~~

Share of each layer that the abstract of stepping A blocks, sampled every 0.5 um.

===== ========== ==============
Layer Over the L Over the notch
===== ========== ==============
M1    99.0%      100.0%
M2    99.1%      100.0%
M3    98.7%      100.0%
M4    99.0%      100.0%
M5    98.9%      100.0%
M6    99.1%      100.0%
M7    98.7%      100.0%
M8    0.0%       100.0%
M9    0.0%       100.0%
===== ========== ==============

Signal pins, stepping A
~~~~~~~~~~~~~~~~~~~~~~~

From the abstract of aim_slice route 21 close.

================= ============== ===== ====== ================
Edge              Pins           Count Layers Span (um)
================= ============== ===== ====== ================
west              in_off_tdata   512   M4 M6  y 176.5 to 209.2
west              in_off_tkeep   64    M4 M6  y 209.2 to 213.3
west              in_off_tlast   1     M4     y 213.4
west              in_off_tvalid  1     M6     y 213.4
west              in_off_tready  1     M4     y 213.5
west              in_val_tdata   512   M4 M6  y 213.5 to 246.3
west              in_val_tkeep   64    M4 M6  y 246.3 to 250.3
west              in_val_tlast   1     M6     y 250.4
west              in_val_tvalid  1     M4     y 250.5
west              in_val_tready  1     M6     y 250.5
north             reg_clk        1     M5     x 2.0
north             reg_rst_n      1     M7     x 2.1
north             reg_req        1     M5     x 2.1
north             reg_write      1     M7     x 2.2
north             reg_addr       8     M5 M7  x 2.3 to 2.7
north             reg_wdata      32    M5 M7  x 2.7 to 4.8
north             reg_ack        1     M5     x 4.8
north             reg_rdata      32    M5 M7  x 4.9 to 6.9
north             core_rst_n     1     M7     x 6.9
north             scan_en        1     M5     x 7.0
north             scan_in        24    M5 M7  x 7.1 to 291.8
north             scan_out       24    M5 M7  x 7.1 to 291.9
notch, lower edge core_clk       1     M7     x 300.0
south             out_val_tready 1     M5     x 208.8
south             out_val_tvalid 1     M7     x 208.9
south             out_val_tlast  1     M5     x 209.0
south             out_val_tkeep  64    M5 M7  x 209.1 to 215.1
south             out_val_tdata  512   M5 M7  x 215.2 to 264.3
south             out_off_tready 1     M7     x 264.4
south             out_off_tvalid 1     M5     x 264.5
south             out_off_tlast  1     M7     x 264.6
south             out_off_tkeep  64    M5 M7  x 264.7 to 270.7
south             out_off_tdata  512   M5 M7  x 270.8 to 319.9
================= ============== ===== ====== ================

Signal pins, stepping B
~~~~~~~~~~~~~~~~~~~~~~~

From the abstract of stepping-B ECO 7.

==================== ============== ===== ====== ================
Edge                 Pins           Count Layers Span (um)
==================== ============== ===== ====== ================
west                 in_off_tdata   512   M4 M6  y 176.5 to 209.2
west                 in_off_tkeep   64    M4 M6  y 209.2 to 213.3
west                 in_off_tlast   1     M4     y 213.4
west                 in_off_tvalid  1     M6     y 213.4
west                 in_off_tready  1     M4     y 213.5
west                 in_val_tdata   512   M4 M6  y 213.5 to 246.3
west                 in_val_tkeep   64    M4 M6  y 246.3 to 250.3
west                 in_val_tlast   1     M6     y 250.4
west                 in_val_tvalid  1     M4     y 250.5
west                 in_val_tready  1     M6     y 250.5
north                reg_clk        1     M5     x 2.0
north                reg_rst_n      1     M7     x 2.1
north                reg_req        1     M5     x 2.1
north                reg_write      1     M7     x 2.2
north                reg_addr       8     M5 M7  x 2.3 to 2.7
north                reg_wdata      32    M5 M7  x 2.7 to 4.8
north                reg_ack        1     M5     x 4.8
north                reg_rdata      32    M5 M7  x 4.9 to 6.9
north                core_rst_n     1     M7     x 6.9
north                scan_en        1     M5     x 7.0
north                scan_in        24    M5 M7  x 7.1 to 291.8
north                scan_out       24    M5 M7  x 7.1 to 291.9
notch, lower edge    core_clk       1     M7     x 300.0
notch, vertical edge out_off_tdata  512   M4     y 137.4 to 162.0
notch, vertical edge out_off_tkeep  64    M4     y 162.0 to 165.0
notch, vertical edge out_off_tlast  1     M4     y 165.1
notch, vertical edge out_off_tvalid 1     M4     y 165.1
notch, vertical edge out_off_tready 1     M4     y 165.2
notch, vertical edge out_val_tdata  512   M4     y 167.1 to 191.6
notch, vertical edge out_val_tkeep  64    M4     y 191.6 to 194.7
notch, vertical edge out_val_tlast  1     M4     y 194.7
notch, vertical edge out_val_tvalid 1     M4     y 194.7
notch, vertical edge out_val_tready 1     M4     y 194.8
==================== ============== ===== ====== ================

Supply pins
~~~~~~~~~~~

Vertical straps, each a pin shape in the abstract of stepping A. Stepping B has the same.

=== ====== ===== ====== ========== ====================== ===================
Net Use    Layer Straps Width (um) Pitch (um)             First centre x (um)
=== ====== ===== ====== ========== ====================== ===================
VDD POWER  M7    49     0.544      3.388 10.8             4.42
VSS GROUND M7    50     0.544      4.668 5.188 5.612 10.8 3.78
=== ====== ===== ====== ========== ====================== ===================

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

From the timing models' clock tree paths at a 20 ps clock transition, rising edge, and their minimum period. Slow is SS at 0.63 V and 100 C, typical TT and fast FF. Every figure rests on the partitions' timing views, and so on the memories' typical views, so they are estimates.

======== ======= ======== ============= =========== ===================
Stepping Corner  Clock    Earliest (ps) Latest (ps) Minimum period (ps)
======== ======= ======== ============= =========== ===================
A        slow    core_clk 322.5         395.2       990.2
A        slow    reg_clk  28.0          32.2        625.3
A        typical core_clk 249.9         307.5       746.9
A        typical reg_clk  23.1          26.7        427.7
A        fast    core_clk 202.6         261.8       614.2
A        fast    reg_clk  20.3          23.7        321.4
B        slow    core_clk 320.1         394.1       990.2
B        slow    reg_clk  28.0          32.2        625.3
B        typical core_clk 248.2         305.5       746.9
B        typical reg_clk  23.1          26.7        427.7
B        fast    core_clk 200.9         260.0       614.2
B        fast    reg_clk  20.3          23.7        321.4
======== ======= ======== ============= =========== ===================

Port budgets
~~~~~~~~~~~~

Input and output delays of the function mode, from each stepping's hand-off constraints, in ps.

==================== ====== ======== ===== ===== ===== =====
Ports                Delay  Clock    A max A min B max B min
==================== ====== ======== ===== ===== ===== =====
core_rst_n           input  core_clk 0     0     0     0
in_off_tdata[511:0]  input  core_clk 400   0     450   0
in_off_tkeep[63:0]   input  core_clk 400   0     450   0
in_off_tlast         input  core_clk 400   0     450   0
in_off_tvalid        input  core_clk 400   0     450   0
in_val_tdata[511:0]  input  core_clk 400   0     450   0
in_val_tkeep[63:0]   input  core_clk 400   0     450   0
in_val_tlast         input  core_clk 400   0     450   0
in_val_tvalid        input  core_clk 400   0     450   0
out_off_tready       input  core_clk 450   0     450   0
out_val_tready       input  core_clk 450   0     450   0
scan_en              input  core_clk 200   0     200   0
scan_in[22:0]        input  core_clk 400   0     400   0
in_off_tready        output core_clk 400   0     400   0
in_val_tready        output core_clk 400   0     400   0
out_off_tdata[511:0] output core_clk 450   0     550   0
out_off_tkeep[63:0]  output core_clk 450   0     550   0
out_off_tlast        output core_clk 450   0     550   0
out_off_tvalid       output core_clk 450   0     550   0
out_val_tdata[511:0] output core_clk 450   0     550   0
out_val_tkeep[63:0]  output core_clk 450   0     550   0
out_val_tlast        output core_clk 450   0     550   0
out_val_tvalid       output core_clk 450   0     550   0
scan_out[22:0]       output core_clk 400   0     400   0
core_rst_n           input  reg_clk  0     0     0     0
reg_addr[7:0]        input  reg_clk  2000  0     2000  0
reg_req              input  reg_clk  2000  0     2000  0
reg_rst_n            input  reg_clk  0     0     0     0
reg_wdata[31:0]      input  reg_clk  2000  0     2000  0
reg_write            input  reg_clk  2000  0     2000  0
scan_en              input  reg_clk  200   0     200   0
scan_in[23]          input  reg_clk  400   0     400   0
reg_ack              output reg_clk  2000  0     2000  0
reg_rdata[31:0]      output reg_clk  2000  0     2000  0
scan_out[23]         output reg_clk  400   0     400   0
==================== ====== ======== ===== ===== ===== =====

The budgets count from the clock's arrival at these registers:

======== ======== ====================================================
Stepping Clock    Reference pin
======== ======== ====================================================
A        core_clk u_dealer.rowend_credit[2][2]$_SDFF_PP0_/CLK
A        reg_clk  u_core_reset_reg_sync.u_sync.first_stage$_DFF_P_/CLK
B        core_clk u_dealer.rowend_credit[2][3]$_SDFF_PP0_/CLK
B        reg_clk  u_core_reset_reg_sync.u_sync.first_stage$_DFF_P_/CLK
======== ======== ====================================================

Timing models against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Largest difference in worst slack over the port groups, in ps, between the timing model in an empty top and the signed-off netlist with its parasitics.

======== ======= ===== ==== =======
Stepping Corner  Setup Hold Verdict
======== ======= ===== ==== =======
A        slow    1.2   1.0  PASS
A        typical 1.0   1.1  PASS
A        fast    0.8   0.3  PASS
B        slow    1.1   0.9  PASS
B        typical 0.7   1.1  PASS
B        fast    0.5   0.4  PASS
======== ======= ===== ==== =======
