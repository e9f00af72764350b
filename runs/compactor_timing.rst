Compactor, setup closing in the RTL
===================================

Route 4 missed setup by 58.4 ps in sign-off (2.1 ns in all) and by 179 ps
at placement. We changed the RTL in three places and built the compactor
again through routing three times, with its floorplan, scripts and
constraints unchanged.

.. image:: compactor_route_7.png

Causes and changes
------------------

Survivor input
~~~~~~~~~~~~~~

Each lane of the combining register had its own clock gate, enabled by
``surv_valid & surv_hit`` and the lane number. A gate's clock pin sits
ahead of the leaves in the tree, while the input budget counts from the
mean arrival at the registers, so the path from the port missed::

    surv_valid[5] to g_stage[5].u_stage.g_lane[0].u_gate.u_icg/ENA     -58.4 ps

The lane gates are gone. The free lane, the one after the last survivor,
now takes ``surv_key`` in every cycle, and the lane select comes from the
arrival count alone. A lane that takes no survivor is not counted in the
fill, so it is never read, which is what the lane-0 hazard already
assumed. The path from the port ends at a multiplexer, and the combining
register stays the survivor's first register (cycle 13).

Because the lanes now hang on the main tree, the memories' write data no
longer needs hold buffers in chains. The multiplexers cost about 8,100
cells at first. Most of them were inverters, because each flop fed its
multiplexer from its only (inverted) output. The staging memories now hold
their words uninverted, which removed 2,823 of them.

Offset packer decision
~~~~~~~~~~~~~~~~~~~~~~

The retire decision ran from ``use_next`` through the window multiplexer,
a chain of sixteen lanes and an adder for each pipe's consumed rows. It
missed by 164 ps in synthesis before repair. We changed it as follows:

* each lane's retire term is a reduction of its own, not a link of a chain
* a pipe's consumed rows are two flags (first row, second row), since the
  second is retired only behind the first, so no adder is left
* the room of each pipe's placed-row queue comes from flags of its
  reserved count registered a cycle ahead, and the lanes below the fill
  lane are kept in a register beside it
* the last retired lane picks the retired count and the next fill lane
  from values made from the fill lane alone
* ``use_next`` has one copy for each group of four lanes
* the group totals of the prefix sums are added as a tree, two deep

Query totals
~~~~~~~~~~~~

Both counters of query totals took ``out_val_tready`` through an adder.
The pop now makes the last choice between two values made beforehand.

Results
-------

Route 5 has the survivor and offset-packer changes. Route 6 adds the
query totals and the adder tree. Route 7 adds the uninverted memories and
is the layout in ``build/compactor`` now. The abstract and timing views in
``build/compactor/abstract`` still come from route 4.

============================================ ========== ========== ========== ==========
Figure                                       Route 4    Route 5    Route 6    Route 7
============================================ ========== ========== ========== ==========
Synthesis estimate, WNS (ps)                 -163.9     -285.5     -128.6     -128.8
Cells after synthesis                        42,502     50,337     50,304     47,481
Placement, function, WNS (ps)                -179.0     -128.1     -104.0     -129.4
Placement, function, TNS (ns)                -20.1      -11.7      -6.9       -9.9
Clock tree latency (ps)                      285 to 309 237 to 291 407 to 441 277 to 307
Hold buffers                                 8,278      3,436      8,022      4,653
Setup, sign-off, WNS (ps)                    -58.4      -41.5      -96.0      -49.3
Setup, sign-off, TNS (ns)                    -2.14      -0.39      -10.01     -1.09
Endpoints that miss                          117        70         580        90
Result ports, sign-off (ps)                  -11.2      met        -15.4      -21.0
Hold, sign-off (ps)                          +3.6       +9.1       +2.9       +8.9
Global route overflow, before repair         245        563        419        345
Global route overflow, after repair          202        n/a        n/a        277
Router violations                            0          0          0          0
Wire length (um)                             850,291    820,258    831,664    819,068
Cell area (um2)                              21,803     21,681     22,145     21,492
============================================ ========== ========== ========== ==========

The synthesis estimate of route 5 is not comparable with the rest. Its
worst paths were the order queue's clock-gate enables (-285 ps), which no
other netlist showed and which were not among the worst paths at
placement. The estimate has no buffers,
so it follows the mapper's choices more than the logic.

The clock tree varies more between netlists than the RTL changes do. Route
6 got a tree 130 ps later than the others with 8,022 hold buffers, and its
port paths lost most of what the RTL had gained. Route 7 on nearly the same
netlist got a tree like route 5's.

Sign-off of route 7::

    PASS  electrical   13 of 13 items passed, 136 s
    FAIL  slack        34 of 36 items passed, 137 s
            fail setup/func/SS: -0.04932 ns (at least 0), out_val_tready to u_values.window_base[29]$_DFFE_PP_/D; 90 of 22412 endpoints miss, by 1.091 ns in all
            fail output_setup/func/SS: -0.021036 ns (at least 0), u_values.out_data_inverted[284]$_DFF_P_/QN to out_val_tdata[284]; 14 of 1217 endpoints miss, by 0.09721 ns in all

Remaining misses
----------------

Every failing path of route 7 starts at ``out_val_tready``. The value
packer's emit decision (``window_base``, ``filled``) and the output
register's clock gate hang on the port through a tree of buffers and
gates, and the gate's clock is early. The specification places a
two-entry register slice on each result stream, so that the ready input
loads only the slices' control flops. The RTL has no such slice yet, and
adding it is the next change. Note that an output that comes straight from
a register leaves the slice's data multiplexer in front of the output
register, not behind it.

The result ports miss by up to 21 ps. As in route 4, the output
registers are clocked after the mean arrival from which the budgets count
(Blairmore-AIM floorplan, section "Port margin").

The unit test (thirteen runs and the four-state run) and all twelve bench
runs passed after each change. The bench figures stayed at workload
7.607, latency 14 and empty 4.000, and the pack latency at 7. Equivalence with the RTL
was proved for the netlists of routes 5 and 7. Only the slack and
electrical checks of sign-off were run. The flow's power estimate rose from
81.2 to 85.5 mW, since the combining lanes are no longer clock-gated.
