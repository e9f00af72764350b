Core reset during a build
=========================

The build engine's state and pending lanes are cleared by the core reset
and by ``load_start``. As the benches read, no core reset met a build:
the locked testbench resets the core during register accesses and in
query traffic, the query-write and epoch-load unit benches between their
runs, after the queries, and the other benches once, before any load. An
engine that kept its state and pending lanes through a reset therefore
passed every run.

The extra bench's new ``reset_load`` run (``tests/unit/aim_slice_extra_tb.sv``)
loads one beat of eight keys that share h0 and h1 under the reset seeds,
found by a generator of its own. Two of them fill both candidate slots and
the third runs ``MAX_KICKS`` displacements, so an engine that runs on
after the reset is busy for about 100 cycles. A core reset of the minimum
16 cycles is raised 120 to 175 cycles after the port took the beat; the
beat reaches the tiles about 135 cycles after that, once the load's
seen-set clear is done. As soon as the reset ends a load of 60 new keys is
written, and the run checks ``LOADED``, ``BUILD_KEYS`` and a query of 16
rows that mixes the crowd's keys with the new set's.

Runs
----

``tests/unit/run_aim_slice_extra.sh test=reset_load,seed=N`` at commit
d764f28, and on a scratch copy of that commit whose
``aim_build_engine`` clears ``state`` and ``pending`` only when the reset
and ``load_start`` meet (``!reset_n && load_start`` for
``!reset_n || load_start``), with the run's line printing ``BUILD_KEYS``
too.

=================== ========================= ==========================================
Seed                RTL                       Scratch copy
=================== ========================= ==========================================
1, 2, 3             BENCH PASS, 0 errors      BENCH FAIL at 20 of 56 delays (the same
                                              delays at each seed)
Delay 134           loads, ``BUILD_KEYS`` 60  ``STATUS.LOAD_FAILED``, ``BUILD_KEYS`` 2
Delays 135 to 138   loads, 60                 loads, ``BUILD_KEYS`` 62, crowd keys found
Delays 139 to 142,  loads, 60                 loads, ``BUILD_KEYS`` 61, crowd keys found
every third to 175
Other delays        loads, 60                 loads, 60 (the engine ended its work
                                              before the new load started)
=================== ========================= ==========================================

On the scratch copy, seed 1::

    ERROR: cycle 12979: load of 60 keys not usable, STATUS 00000102
    ERROR: cycle 13009: BUILD_KEYS after the reset reads 2 (00000002), expected 60
    ERROR: cycle 13859: BUILD_KEYS after the reset reads 62 (0000003e), expected 60
    ERROR: cycle 13926: query 14: survivor 4 is 14b45dec3b9be0b3, expected 1e05c30b8fdab40a
    reset 134 cycles after the crowd's beat: STATUS 00000102, BK 2, 2 errors
    reset 135 cycles after the crowd's beat: STATUS 00000101, BK 62, 29 errors
    BENCH FAIL (521 errors)

On the RTL::

    reset 134 cycles after the crowd's beat: STATUS 00000101, 0 errors
    reset_load: 56 queries, 16 survivors, 49294 cycles
    BENCH PASS

The run takes 3.7 s of wall time. The extra bench's other seven runs
pass on the scratch copy. ``make ci`` runs ``reset_load`` at seed 2 on its
own, and the sign-off configurations of ``aim_slice``, stepping B and
``probe_tile`` list it among the extra bench's runs.

Not checked
-----------

* A reset during a build at lengths above the minimum is not swept. A
  longer reset lets an engine that runs on finish the beat while the
  valid bits are held clear, so it would show less.
* Resets that meet a query, or the register port, during a build are not
  part of this run.
