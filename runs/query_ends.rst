Idle input cycles at query ends
==============================

The bench run ``workload`` (``tests/run_bench.sh workload``, seed 1,
``DISPATCH_DEPTH`` 4) read 7.607 elements a cycle, and the dealer's model
record ("Dealer, throughput at depth 4 in the model") found the value port
idle for 3, 2 and 3 cycles at the three query ends of the measuring window,
although the testbench offers the next beat at once. The window holds
6,367 keys in 797 beats, so the goal of 7.92 leaves at most 6 idle or
stalled cycles over those three ends.

Cause
-----

We listed the ports, the command unit and the dealer's offset window each
cycle from a scratch copy of the testbench with one print added (not
committed), built as the bench script builds it and run with
``+test=workload +seed=1``. The end of
query 0, with the last value beat of one key taken at the port in cycle
1688::

    cycle  port val  port off  windows  command            dealer
    1688   last      closed    val      running            steps
    1689   closed    closed    none     query_taken        takes last beat, query ends
    1690   closed    closed    none     idle, arms next    idle
    1691   closed    closed    none     open requests      idle
    1692   first     first     both     query_go           idle
    1693   beat 2    beat 2    both     running            takes the base offset beat
    1694   full      beat 3    both     running            splits the first value beat
    1695   beat 3    full      both     running            steps

Four causes add up:

* Both input streams closed at the last beat of their packets, as the
  interface rule then required.
* The command unit armed the next query only once both windows had closed
  and the dealer had not reported the query taken in that cycle. The open
  request was registered, and the window opened a cycle after it.
* The start went to the dealer as ``query_go`` only from the port beat,
  and the dealer took the next query's first offset beat (its base) only
  once its offset window was idle, so the first value beat waited a cycle
  in the port register.
* With that beat waiting, the port's two-entry register slice filled and
  ``in_val_tready`` fell for a cycle (1694).

So the end cost three idle cycles and one stalled cycle. The other two
ends cost 2 + 1 and 3 + 1. At the end of query 1 the dealer took the last
beat a cycle late, so the arming did not wait for it.

Fix
---

* Each input stream stays open after the last beat of its packet when the
  next query is armed, and a stream already past its packet gets an open
  request at the arming (``val_keep``, ``off_keep`` into the ingest).
* The command unit arms the next query while the running one still takes
  beats, and records for each stream whether its window already belongs to
  the next query. Only a beat at such a window starts the next query, and a
  write before that start closes only those windows.
* ``query_go`` goes to the dealer at the next query's first port beat,
  which is usually an offset beat taken while the running value packet
  still runs. The dealer counts the starts, and when it holds every offset
  of the running query it takes the next base in the step that ends it.
* ``query_taken`` is now that ending step, so the command unit never runs
  more than one query ahead of the dealer.

The offset port's ready drives the select of the 529-bit register slice.
Written through the dealer's end decision, the new base take put that
select 13.8 ps from the clock in a wire-free timing of the synthesized
netlist (OpenSTA, slow corner, the top's constraints in function mode),
against 178 ps before. Written so that ``held_all`` meets the refill at the
last gate, the worst endpoint of both port slices reads 196.3 ps and that
of the dealer's offset window 129.6 ps (100.0 ps before).

The interface notes ("Commands", "Throughput and latency", "Queries") and
the specification ("Query boundaries") give the new rules.

Results
-------

All twelve bench runs pass (``tests/run_bench.sh``, seed 1, period 1.0 ns).

The lost cycles come from the same scratch listing.

================================ ============= =============
Figure                           Before        After
================================ ============= =============
``elements_per_cycle``           7.607         7.680
Window of beats 99 to 896        837 cycles    829 cycles
``empty_elements_per_cycle``     8.000         8.000
``latency_cycles``               14            14
Cycles lost at the query ends    4, 3, 4       0, 2, 1
================================ ============= =============

The count takes in every cycle from the last value beat of a query to
the third beat of the next in which ``in_val_tready`` was 0. After the
fix the next query's first value beat is taken in the cycle after the
last one at the ends of queries 0 and 2. At the end of query 1 it waits
one cycle because the dealer's window was full in the last beat's cycle,
which is the single key bus of the model record and not the boundary
(the same cycle is in the count before the fix). One stalled cycle from
the boundary remains at the ends of queries 1 and 2. There the dealer
takes the running query's last offset beat in the same step as its last
value beat, so the next base is still in the slice's second entry and is
taken a cycle later, and the value slice fills as before.

The sign-off command's function checks on the fix (``signoff run
signoff/aim_slice.toml --only lock,design,bench,coverage,mutants -j 4``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 125 s
    FAIL  mutants      1 of 2 items passed, 966 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The same check passed on the parent commit (26 of 30). The edit of the
dealer's offset window moved one mutant of the draw: the parent's
``query_taken`` inverted (caught) gave way to ``row_valid[15]`` stuck at 1
in ``row_within`` (``aim_dealer_rows.sv``, line 120), which survives. It
takes a held row whose lane was not valid in a short offset beat. The
testbench fills invalid lanes with random data, which never ends within
the value beat, so no run reaches it. The other four survivors of the draw
survived on the parent commit too. The control draw passes at 15 of 20.

Taking the base from the slice's second entry in that step would remove
the last cycle, at the cost of a 544-bit select into the held offsets whose
control comes from the end decision. We left it out because the closest
path of stepping B's flat timing (+5.3 ps at the slow corner, in
"Stepping-B sign-off, hand-off 2 and the release runs", "Flat timing of
stepping B") already starts at the held offsets.

Synthesis
---------

``make synth-aim_slice`` with the Makefile's settings, the partitions as
black boxes, on the parent commit and on the fix:

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Cells                          34,836       34,083
Registers                      8,608        8,610
Worst slack, ideal clocks      -120.5 ps    -98.3 ps
Total negative slack           -31,833 ps   -21,628 ps
Clock missed, layout estimate  13 ps        13 ps
============================== ============ ============

The worst path stays on the dealer's grant path (``new_rank_flat`` to
``new_length_flat``), which the fix does not touch. That path reads from
-79 to -162 ps between variants of the fix that leave it alone, so the
slack figures show the synthesis's spread more than the change.

Not checked
-----------

* The bench was run with seed 1 only.
* The figure stays below 7.92. Of the 32 cycles that the window loses
  against its 797 beats, 30 fall inside the queries, where the single key
  bus of the model record holds the dealer.
* The fix was not placed, so no wire or flat timing was checked.
* Queries of one or two value beats in stream mode still close a stream
  for a few cycles, since only one query is armed ahead. No run measures
  that case.
