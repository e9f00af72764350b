Idle input cycles at query ends
===============================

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
  for a few cycles, since only one query is armed ahead. No bench run
  measures that case. The query-end unit testbench does (see below).

Expected misses of the query-end testbench
------------------------------------------

The query-end unit testbench (``tests/unit/run_query_ends.sh``) sends
queries back to back in stream mode with every beat offered at once. CI
ran it under the pending row ``query-ends``, which let any failure of the
script pass. A wrong survivor, ``tkeep`` or ``tlast``, a missing packet or
the watchdog would have passed in the same way as the idle cycles that the
row is for.

The testbench now judges each idle finding by the query that ends. An
idle value cycle, or a wait of late offsets, after a query of one or two
value beats is printed as an expected miss when it is at most 3 cycles.
Every other finding fails its case as before: results, offsets, keep and
last, packet counts, beats never taken, the watchdog, and idle cycles
after a longer query. Value idle cycles are now also checked at the ends
where only the next query's offsets come late. The script sums the
expected misses on a line of its own and exits 0 when nothing else
fails, and ``STRICT_ENDS=1`` turns the expected misses into failures.

CI runs the script without the pending escape and then holds only the
expected-miss line against the row::

    BUILD_DIR=$(CURDIR)/build/unit/query_ends tests/unit/run_query_ends.sh > build/unit/query_ends.log
    $(call own_check,query-ends,! grep '^EXPECTED MISS query-ends:' build/unit/query_ends.log)

We ran the script at seed 1 on the landed RTL (commit 84f7240) with the
old and the new testbench:

========= ============================== ==================================
Case      Before                         After
========= ============================== ==================================
formats   FAIL, 3 idle findings          PASS, 3 expected misses
stall     PASS                           PASS
offsets   FAIL, 1 late-offset finding    PASS, 3 expected misses at 2 ends
command   PASS                           PASS
none      PASS                           PASS
Script    exit 1                         exit 0
========= ============================== ==================================

The expected misses, each after a query of one or two value beats::

    formats: EXPECTED MISS query-ends: 3 idle value cycles between query 9 and 10, query 9 has 1 value beat
    formats: EXPECTED MISS query-ends: 1 idle value cycles between query 10 and 11, query 10 has 2 value beats
    formats: EXPECTED MISS query-ends: 1 idle value cycles between query 11 and 12, query 11 has 2 value beats
    offsets: EXPECTED MISS query-ends: 1 idle value cycles between query 5 and 6, query 5 has 2 value beats
    offsets: EXPECTED MISS query-ends: 2 idle value cycles between query 10 and 11, query 10 has 1 value beat
    offsets: EXPECTED MISS query-ends: late offsets of query 11 waited 1 cycles, query 10 has 1 value beat
    EXPECTED MISS query-ends: 5 ends after queries of one or two value beats, 8 idle value cycles, 1 offset wait cycles (seed 1)
    PASS aim_query_ends_tb

Query 9 holds one key, query 10 of the formats case eight keys and an
empty ``tlast`` beat, queries 11 and 5 nine keys each, and query 10 of the
offsets case four keys. The late offsets of query 11 wait behind that
four-key query, which design review finding 39 also names. Every one of
the 39 checked ends after a longer query took the next value beat in the
cycle after the last one, and no late offsets behind a longer query
waited. With ``STRICT_ENDS=1`` the formats and offsets cases fail on the
six findings and the script exits 1.

A copy of the RTL whose value packer drops ``tlast`` of a beat held in its
skid register (``make unit-query-ends-bad``) fails the stall case while
formats and offsets still pass with their expected misses::

    stall: ERROR: cycle 1537: query 1: value beat 1 of 3 has tlast 1
    stall: ERROR: cycle 1539: query 2: value beat 0 keep 000000000000ffff, expected 8 lanes
    FAIL  stall
    FAIL aim_query_ends_tb (1 of 5 cases failed, seed 1)

The new CI lines stop at the script on that copy with the row in place.
The former line, with the former testbench, ended on the same copy in
``query-ends: open`` and exit 0. The expected-miss line alone fails
against a pending list without the row.

Not checked
~~~~~~~~~~~

* Seed 1 only.
* Ends within 200 cycles of a result stall, ends behind a query held for
  its command, and ends where the host offered nothing are listed but not
  checked for idle cycles.
* Offsets that wait at an end without a lag are not checked, since the
  next offset packet is offered while the running values still arrive.
* Waits inside value packets are counted (4, 382, 17, 2 and 2 in the five
  cases, most of the stall case's under held result ports) but not
  bounded. The interface note allows one shortly after each boundary.
