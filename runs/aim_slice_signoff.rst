Top level sign-off of route 7
=============================

Route 7 of the top (its routed repair, ``build/aim_slice/final.def`` and
``final.gds``) was run whole by the sign-off command, with the probe tile's
and the compactor's own whole runs beside it (probe_tile sign-off 4,
compactor sign-off 2). This is aim_slice sign-off 1. The project's own
checks ran on the same layouts, with each partition's signed-off netlist.

Time-out of the timing audit
----------------------------

The first whole run stopped after 25 minutes, when the machine ran out of
memory while a scan flush was being compiled beside it. Its timing audit
had traced 344 of about 2,300 ports in 22 minutes. The audit traces every
port alone, once before and once after the exceptions are applied, and
on route 7 this takes 2 to 4 s a port in each mode. At the default
patience of 3 its 60-minute limit had stopped it on route 5 as well. The
top's configuration now sets ``patience = 12``. The second run took 131
minutes, most of it in the audit, which passed.

Whole run
---------

``signoff run signoff/aim_slice.toml -j 8 --record``, in
``build/signoff/aim_slice``::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  bench        16 of 16 items passed, 241 s
    OPEN  electrical   7 of 13 items passed, 703 s
            fail slew/func/SS: 344 pins over; worst rebuffer3405/A 0.7163 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 704 s
            fail setup/func/SS: -0.034225 ns (at least 0), u_repeater_south.tile_build_valid[3]$_DFF_P_/QN to u_tile2/build_valid[3]; 11 of 20649 endpoints miss
            fail hold/func/FF: -0.001413 ns (at least 0), scan_in[1] to u_scan_stage.partition_scan_in[1]$_DFF_P_/D; 1 of 20644 endpoints miss
    PASS  gatesim      24 of 24 items passed, 848 s
    OPEN  ir           0 of 2 items passed, 873 s
            fail drop/VSS: 2.7573 % (at most 2), 19.3 mV at u_compactor (165.504, 103.452)
    OPEN  routing      4 of 41 items passed, 1042 s
    FAIL  lvs          6 of 7 items passed, 1410 s
            fail shorts: 325 shorts: core_clk to net16437, net17188 to net3675, net17372 to net3678 and 322 more
    PASS  mutants      2 of 2 items passed, 2562 s
    FAIL  drc          3 of 11 items passed, 3987 s
            fail rule/M4.S.2: 418 of 'Min. horizontal spacing between M4 : 40nm' at (404.81, 125.39) in aim_slice and 417 more
    PASS  clocks       16 of 16 items passed, 7863 s
    PASS  exceptions   3 of 3 items passed, 7863 s
    PASS  constrained  19 of 19 items passed, 7863 s
    PASS  sdc          23 of 23 items passed, 7864 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        1 of 3 items passed, 0 s
    SIGNOFF FAIL aim_slice (not signed off): 22 passed; failed: drc, lvs; open: routing, ir, slack, electrical, goals

The clock, constraint and exception checks pass on the top for the first
time: clock skew 49.9 ps at the slow corner, port skew 35.8 ps, clock
slew 31.9 ps, and 8 exceptions covering 312 ends. The levels check finds
both partitions' whole runs passed on the GDS and RTL that the top uses.
The run wrote the top's figures to ``runs/signoff.csv``.

Every miss is listed in ``signoff/pending``. LVS and DRC were run on the
top for the first time here, so their rows were added after this run,
which reports them as failures.

* The 325 shorts that LVS traces are the router's own violations of
  route 7, among them ``core_clk`` to a signal net. They lie where the
  lower tiles' repeater copy feeds the strip below the notch and at the
  notch corner, as the router's report placed them.
* DRC, on a sample of 354 of the die's 1,768 windows, finds 834 markers
  in the eight rules that it judges (418 of them M4 spacing). Of these,
  647 lie at x 375 to 425 um and y 100 to 150 um, at the mouth of the
  channel between the lower tiles, and 138 at x 275 to 300 um and y 125
  to 150 um, beside the compactor's result pins.

Project checks on route 7
-------------------------

All ran on the top's repaired netlist with the probe tile's routed netlist
and the compactor's ECO netlist, which are now the default inputs of these
targets (``make own-checks``).

* Scan flush (``make scan-flush-aim_slice``): all 24 chains shift,
  34,390 flops, in 2,029 s of build and 1,859 s of simulation. The
  compactor's own ECO netlist flushes its four chains as well.
* Four-state reset check of the routed compactor and of route 7 with the
  compactor's ECO netlist: both pass.
* Flat timing (``make flat-timing``): as in the route's record, function
  mode -31.8 ps setup at the slow corner and -7.5 ps hold at the fast
  corner on ``scan_in[1]``; shift mode passes at the slow corner.
* Targets (``make targets``): SLVT 11.1% of the slice, clock skew across
  the levels +42.3 ps against 50 ps, and static IR drop summed over the
  levels 2.75% on VDD and 3.16% on VSS against 3%, which misses.
* Port budgets (``make budget-slack``): every group meets inside both
  partitions; at the top ``build_valid[3]`` misses by 34.2 ps and
  ``out_*_tready`` by 12.5 ps against the partitions' views, and both meet
  flat (doc/budgets.rst).

::

    SCAN FLUSH PASS: 24 chains, 0 failures
    routed-compactor: RESET X PASS
    routed-aim_slice: RESET X PASS
    FIGURE func slow setup_wns_ps -31.8 setup_tns_ps -842.8 hold_wns_ps 26.4 hold_tns_ps 0.0
    FIGURE func fast setup_wns_ps 97.1 setup_tns_ps 0.0 hold_wns_ps -7.5 hold_tns_ps -12.9
    FAIL  ir/VSS  top 2.757% + compactor 0.399% = 3.156%, at most 3%
    TARGETS FAIL: 1 items

The flat column of the budget table is timed in OpenROAD with sign-off's
extraction, and gives +26.5 ps on the results where ``make flat-timing``
gives -31.8 ps with the flow's extraction. The difference has not been
traced.

Not run
-------

* Stepping B was not run whole. Its ``--only`` run on ECO 2 stands.
* The top writes no LEF or timing view of its own, so ``make handoff``
  gives it GDS, netlist, SPEF and SDC only.
* The top was not laid out again on the compactor rebuilt from the frozen
  RTL (compactor sign-off 3). It keeps route 13's compactor with its ECO.
