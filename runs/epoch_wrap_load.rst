Epoch wrap at a load with EPOCH_INIT at 65,535
==============================================

A load with ``EPOCH_INIT`` at 65,535 and a short build set, followed at
once by a query, lost survivors of the query's first rows. The command
unit pulses ``build_start`` and ``epoch_load`` in the same cycle. The
dealer loads every pipe's epoch copy with 65,535, which takes the pipe
out of the ranking, pulses ``deal_clear`` two cycles later and holds the
pipe for ``WRAP_HOLD`` (144) cycles. In the tile the load's own seen-set
clear had already begun, so the seen-set only recorded the request and
started the wrap's 128-word clear after the load's clear, about 131
cycles after ``build_start``. That clear ran to about cycle 260, while
the dealer ranked the pipe again after 144 cycles and dealt lists into a
seen-set under clear. Their writes were wiped and the tile's epoch was
set to 0 under them. Loads of 16 keys and more take longer than the hold,
so they hid the fault.

The seen-set now serves a wrap request that meets a load's clear by that
clear: ``wrap_served`` marks it, the load's clear ends with the epoch at
0, and no second clear follows. A request in the cycle of ``load_start``
is kept as pending too. The dealer is unchanged. A new assertion
(``a_wrap_served_in_hold``) counts the cycles from a wrap request to the
end of the clear that serves it and fails at ``WRAP_HOLD``, which is what
the dealer's hold assumes wherever the tile defers a request.

Runs
----

``tests/unit/run_epoch_load.sh`` (new, in ``make ci``) sweeps loads of 1
to 16 keys at ``EPOCH_INIT`` 65,535 and the query's first value beat from
187 to 400 cycles after the load's beat, with 65,534, 0 and 32,767 as
controls. Each seed runs 1,248 loads and checks 19,968 rows.

================================ ===================================== ==================
Run                              RTL before (commit 21c3944)           RTL after
================================ ===================================== ==================
EPOCH_INIT 65,535, 1 key         134 of 260 runs fail                  0 of 260
EPOCH_INIT 65,535, 2 keys        134 of 260                            0 of 260
EPOCH_INIT 65,535, 3 keys        86 of 260                             0 of 260
EPOCH_INIT 65,535, 4 keys        74 of 260                             0 of 260
EPOCH_INIT 65,535, 8 keys        7 of 26                               0 of 26
EPOCH_INIT 65,535, 16 keys       0 of 26                               0 of 26
Controls                         0 of 156                              0 of 156
Failing distances                187 to 248 cycles, every cycle        none
Assertion messages               23,052 seen-set clear, 3,424 epoch    none
================================ ===================================== ==================

Before the mend, at seed 1::

    ERROR: cycle 369: EPOCH_INIT ffff, 1 keys, extra 0, phase 0, query beat 191 cycles after the load beat: row 0 has 0 survivors (offsets 0 to 0), expected 1
    FAIL aim_epoch_load_tb (2 of 2 seeds failed)

After it::

    seed 1: EPOCH_INIT ffff: query beat 187 to 400 cycles after the load beat (166 distinct)
    seed 1: checked 1248 runs, 19968 rows, 0 runs failed
    PASS aim_epoch_load_tb

With the new assertion and the former clear logic (``wrap_served`` held
at 0 in a scratch copy), the same test fails, and the new assertion fires
with "epoch-wrap clear still running when the dealer's hold ends". The
probe tile's unit testbench passes at depths 4, 5, 8 and 16, seeds 1 and
2, and in four states.

Not checked
-----------

* Each run of the test starts from reset, so a short load that follows
  earlier queries is not swept.
* The remaining deferral, a wrap clear that waits for its pipe to drain,
  is bounded by the pipe's depth and checked only by the assertion in the
  runs that reach a wrap (the tile's unit testbench and the main bench).
