Blairmore-AIM verification
==========================

The top-level testbench ``aim_slice_tb`` checks ``aim_slice`` at its ports
against a reference model written from the interface note and the
specification. It stands the design once as ``dut``, reaches nothing
inside it and writes no files, so the same bench runs on the RTL, on
netlists and from a random start state.

Bench and model
---------------

The model (``aim_model``) holds the build set as two 256-entry cuckoo
tables with the exact insertion of the specification's build engine, so it
predicts ``BUILD_KEYS`` and every failed load. From the loaded set it
computes each query's result keys and offsets, with repeats dropped within
a row. A small command model follows the packet stream and gives the
expected ``STATUS``.

The bench has these parts:

* Two stream sources, one for values and one for offsets. They build
  packets in every form that the interface note allows for inputs (partial
  last beat, full last beat, full beat followed by an empty ``tlast`` beat)
  and fill unused lanes with data that would change the results if it
  were read (below). While ``tvalid`` is 0 they drive
  random ``tdata``, ``tkeep`` and ``tlast``, which the block must ignore.
  A run can hold back any value beat for a given number of idle cycles.
* Invalid lanes of a query's beats, the empty ``tlast`` beat among them,
  carry data of their own generator (seeded from ``+seed`` plus 505, so
  every other draw is as it would be without it). An invalid offset lane
  holds a position inside the query's values: in 12 of 20 lanes inside
  the query's last value beat, in 5 of 20 anywhere in the query, and
  random data in the rest. An invalid value lane holds a set key in 2 of
  4 lanes, a key of the same query in 1 of 4, and random data in the
  rest. The interface note (section Streams) has the block ignore them,
  so an invalid lane that is read ends a row early or adds a key.
* Two result monitors. Each checks the packet format (full beats, then a
  last beat of ``n mod W`` lanes, ``tkeep`` a whole-lane prefix), that a
  stalled beat holds, and the contents against the model, in query order.
* A register host with the four-phase handshake on ``reg_clk``.
* Reset checks: no stream transfer and no ``tvalid`` from the 15th cycle
  of a core reset until 4 cycles after its release, no ``reg_ack`` during
  either reset, and no acknowledge without a request.
* An end-of-run check. Once the last results are out, ``STATUS`` must
  match the command model with ``IDLE`` set, so a credit or a list that the
  dealer never gets back shows in every run.

Inputs are driven on the falling edge and outputs sampled a quarter cycle
before the rising edge, which keeps the bench free of races in zero-delay
netlists. The core clock period comes from ``+period_ns`` (1.0 ns by
default) and ``reg_clk`` runs at 5.0 ns with an offset. Every run starts
with both resets at their minimum length (16 ``core_clk`` and 4
``reg_clk`` cycles) and takes its random numbers from its own ``+seed``
(default 1), so a run repeats exactly. A watchdog ends a run after 400,000
core cycles.

Runs
----

Runs are selected with ``+test=NAME``. A run ends with ``BENCH PASS`` or
``BENCH FAIL`` as its last line. ``tests/run_bench.sh`` builds the bench
with Verilator and runs all twelve, or those named on its command line.
With ``RANDOM_START=1`` every flip-flop and memory starts at a random value.
All twelve take about 3.5 s of simulation on a passing design.

The runs check function. The figures that they print are judged by the
sign-off's goals: ``elements_per_cycle`` at least 7.92 and
``latency_cycles`` at most 14, as the specification's limits give them,
and ``empty_elements_per_cycle`` at least 7.92, which the project sets for
the review's finding on empty rows. A miss stands in ``signoff/pending``
with its figure.

============= =================================================================
Run           What it checks
============= =================================================================
workload      A load of 200 keys, then four queries of 800 rows in stream
              mode, lists of 1 to ``DISPATCH_DEPTH`` keys (uniform), 60% hits,
              repeats inside lists, results always ready. Prints FIGURE
              ``elements_per_cycle``. Checks the
              counters. Its activity is the one used for power.
latency       Right after a load, 16 queries of one row with one hitting key,
              8 queries of eight such rows and 8 queries of eight one-key
              rows with a single hit, so that each pipe's survivor is timed
              alone. Each is sent with the slice idle. Prints FIGURE
              ``latency_cycles``.
longlist      A list of 1,000 keys between short lists, paced at one key a
              cycle, lists of ``DISPATCH_DEPTH`` and one more, a list of all
              200 keys twice (200 survivors) and one of 600 misses. Then one
              query of 260 rows of 16 to 24 distinct set keys, whose more
              than 4,096 survivors run past the packer's 12-bit positions.
build         Exactly 200 keys (with keys 0 and all ones), 200 strided keys
              (0, 8, ..., 1592) and 200 sequential keys, each queried, 230 keys
              (``OVERFLOW``, ``LOAD_FAILED``, queries refused), repeated keys
              (``BUILD_KEYS``), 210 keys of which 150 distinct, all-zero
              seeds with two keys (works) and three keys of equal h0 and h1
              (fails), a reload with new seeds, a load of 180 keys with 60
              idle cycles before each beat, longer than the build gap, and an
              empty load. The model then searches
              random sets and seeds for the longest displacement chain and
              for a set that fails by itself, and both are loaded. Then a
              failing load waits behind a query whose results are held.
              Last, the query behind a load below.
repeats       Lists built from two set keys that share a seen-set word, the
              same key at the end of one list and the start of the next in
              the same pipe, and heavy repeats of a few keys within and
              across lists. Then the cases below the table.
empty         8,000 rows alternating 0 and 1 key (FIGURE
              ``empty_elements_per_cycle``), queries whose trailing
              empty rows arrive on a late offset beat after the last value
              beat, mostly empty rows, queries of empty rows only, a query
              with no rows, and row counts at the offset beat edges.
backpressure  Both result streams held for 700 cycles while 7,400 rows of
              empty and all-miss lists (and some hits) are offered, then
              released with random gaps. Input must stop while results are
              held, and every result must arrive whole and in order. Then
              160 rows of eight keys (30% hits), one a beat with 16 idle
              cycles between beats, with both results held for 3,000
              cycles. Each row finds every pipe idle and goes to the lowest
              eligible pipe, so row-end credits bind before row credits.
epoch         ``EPOCH_INIT`` 65530 with lists that repeat three keys, so every
              pipe wraps with repeats in flight. ``WRAPS`` must read 8. Then a
              load at 65535, where every pipe clears before its first list,
              and thirteen loads of one to four keys at 65535, each with a
              query of 16 rows {a, x, b} (b equal to a in half the rows)
              written 0 to 60 cycles after ``LOADED`` reads 1, so that lists
              reach the pipes through the wrap's hold. Last, a load at 65530
              and seven queries sent from idle, each
              of three one-key rows and a row whose last key repeats its
              first and comes alone after 12 idle cycles. The fourth row
              goes to pipe 3, so its last list before the wrap ends with
              that lone repeat, in seen-set word 0 or 1. ``WRAPS`` must
              read 4.
modes         ``LOAD`` written during a query, seeds written during a query
              (that query and the next keep their lookups, the next load
              uses the new seeds), stream mode ended by ``NONE`` during its
              last packet, ``QUERY`` written while a load runs (refused),
              a command replacing a pending one and ``NONE`` clearing one.
review        A ``LOAD`` armed while idle takes the next packet, a query with
              no rows, queries with no hits, survivors ending on a beat
              edge, and a failed load followed by a reload.
registers     Reset values, read and write, ignored low address bits, writes
              to read-only and unmapped addresses, commands before any load,
              counters that clear on any write.
resets        A core reset, a register-port reset and both, each asserted at
              every core cycle of a register transfer in turn, with an access
              in the first cycle after they end. A long core reset during an
              access. Each reset alone in mid-traffic, then traffic again.
              Last, a core reset while every pipe ends a one-key list each
              cycle.
============= =================================================================

Compactor unit runs
~~~~~~~~~~~~~~~~~~~

The compactor's unit test (``tests/unit/run_compactor.sh``) drives the
partition alone through its ports and checks every result key and offset.
Two of its runs load the packer as the ``empty`` run loads it, with 8,000
rows alternating 0 and 1 key dealt like the top. Each fails under 7.92
elements a cycle, taken over the middle 80% of its elements.

============== ================================================================
Run            Load
============== ================================================================
alternate      80% hits
alternate_full 100% hits, so every pipe writes its staging memory every
               fourth cycle, the worst case for the staging read
============== ================================================================

Both give 8.000 elements a cycle, and 4.558 on the RTL as frozen.

Extra top-level bench
~~~~~~~~~~~~~~~~~~~~~

A second bench of the top (``aim_slice_extra_tb``) stands ``aim_slice``
once as ``dut`` and checks every result key and offset, the packet format
and ``SURVIVORS`` against results that it works out from the interface
note's rules. The sign-off's coverage and mutant checks run it as an extra
bench, a release does not, and ``tests/unit/run_aim_slice_extra.sh``
builds and runs it alone.

Its input packets carry data in their invalid lanes, which the block must
ignore. An invalid offset lane holds a position inside the query's values,
mostly inside the last value beat, so a lane that is read by mistake ends
a row in the beat being cut, as the locked testbench's do. Invalid value
lanes hold set keys and keys that never travel in a valid lane, and the
invalid lanes of a load hold keys that must not be inserted.

========== ====================================================================
Run        What it checks
========== ====================================================================
lanes      Queries of 0 to 39 rows, one of each, which give every partial last
           offset beat and the empty ``tlast`` beat, then 40 queries of up to
           36 rows and six of 40 to 90 rows with idle cycles on both inputs.
           Seeds 1 and 2.
epoch      Loads at ``EPOCH_INIT`` 0xFFFA, 0x8000, 0xFFF0, 0xC001, 0xFFFF,
           0x7FFF and 0xFFFE, each followed by 360 rows of one to four keys
           with repeats. ``WRAPS`` must read 8 after each load that brings
           the pipes to 65,535 within 15 lists, and 0 after the others.
ranking    Twelve queries of 40 rows that mix lists of 20 to 60 keys with
           lists of one and four keys, so that equal and widely different
           pipe loads meet in the ranking.
window     Sixteen queries that mix runs of 8 to 40 empty rows, lists of 9 to
           30 keys and lists of one or two keys, with the offsets or the
           values held back by idle cycles in turn and both result ports
           stalled in 30% of the cycles.
commands   A ``LOAD`` that waits for the slice to drain behind a query whose
           results are held, replaced by ``NONE``. The results are released
           one core cycle earlier in each round, until the load has started
           three times. A replaced load's packet must never be taken, and a
           started one must load its own set (120 keys against 150), which
           the next query then uses.
epoch_load Thirteen loads of one to four keys at ``EPOCH_INIT`` 0xFFFF, each
           followed by a query of 16 rows of three keys offered at once and
           started 0 to 60 cycles after ``LOADED``, so that its first value
           beat is taken 191 to 271 cycles after the load's beat. Half the
           rows repeat a key, which shows a lost seen-set write. At least six
           first beats must fall 187 to 248 cycles after the load's beat.
reset_load 56 rounds of a load of one beat of eight keys that share both
           hashes under the reset seeds (so the third and later keys run
           ``MAX_KICKS`` displacements), cut by a core reset of the minimum
           16 cycles raised 120 to 175 cycles after the port took the beat.
           The beat reaches the tiles about 135 cycles after that, so the
           reset meets the build engine before the beat, at its first keys
           and through the displacements. A load of 60 new keys is written
           as soon as the reset ends; it must load, ``BUILD_KEYS`` must read
           60, and a query of 16 rows with the crowd's keys among the new
           set's must find the new set's keys alone.
========== ====================================================================

The first six runs take 2.9 s together (walltime in the sign-off's mutant
check, next to 13.9 s for the twelve runs of the main bench), and
``epoch_load`` 0.27 s alone (built with the mutant check's options), and
``reset_load`` 3.7 s alone (built by ``tests/unit/run_aim_slice_extra.sh``).
``make ci`` runs ``reset_load`` at seed 2 on its own too. The ``lanes`` and
``epoch`` runs fail on the offset window with row 15 of the held beat
taken as valid whatever its ``tkeep``, which the main bench lets pass.
The ``commands`` run fails when the value port still opens for a load
that a write replaced in the last cycle of its drain. We saw this on a
scratch copy of the command unit with that term removed, the mutant that
the check draws with ``--seed 2``.
The ``reset_load`` run fails when the build engine's state and pending
lanes keep running through a reset (in ``aim_build_engine``, the clear of
``state`` and ``pending`` taken only when the reset and ``load_start`` meet,
``!reset_n && load_start`` for ``!reset_n || load_start``). On a scratch
copy with that change it failed at the same 20 of its 56 delays at each
of seeds 1, 2 and 3: at 134 cycles the new load fails
(``STATUS.LOAD_FAILED``, ``BUILD_KEYS`` 2), and at 135 to 142 and then
every third delay up to 175 ``BUILD_KEYS`` reads 62 or 61 and the query
finds the crowd's keys. At the other delays the engine ends its work
before the new load starts, and the run passes. The extra bench's seven
other runs pass on that copy, since none of them resets the core during
a build.

Query-end unit runs
~~~~~~~~~~~~~~~~~~~

Two unit testbenches of the top check how queries meet at the ports in
stream mode. Each loads a random build set through the register port and
compares every result packet with its own computation from the interface
note.

* ``tests/unit/run_query_ends.sh`` sends queries back to back with every
  beat offered at once and the result ports ready. It fails on any cycle
  between a query's last value beat and the next one's first in which the
  value port does not take an offered beat, and on late offsets that wait
  at the port. The ends after a query of one or two value beats are the
  exception (design review finding 39). Each of them may lose up to 3
  cycles, which the script reports as expected misses on a line of its
  own, and only that line is held against the pending list. Its cases
  vary the last beat (full, one lane, an empty ``tlast`` beat), stall the
  result ports around a query end, send offsets ahead of and behind their
  values, and write ``QUERY`` and ``NONE`` during a query. It failed on
  the RTL before the change at every end (2 or 3 idle cycles).
* ``tests/unit/run_query_writes.sh`` writes ``NONE``, ``QUERY`` and
  ``LOAD`` at each cycle around a query end, resets the core around one,
  loads behind held results and sends short queries, full queues, late
  offsets and offset beats whose invalid lanes hold offsets within the
  query's values. It covers design review findings 40 to 47.

Epoch and rate unit runs
~~~~~~~~~~~~~~~~~~~~~~~~

Two unit testbenches of the top cover cases that the main bench does not
reach. Each computes the expected results from the interface note alone.

* ``tests/unit/run_epoch_load.sh`` loads 1 to 16 keys with ``EPOCH_INIT``
  at 65,535 and offers a query of 16 rows of three keys (two in the set)
  on both inputs at once. It writes ``QUERY`` 0 to 125 cycles after
  ``LOADED`` and shifts the load beat by 0 to 4 cycles, so that the query's
  first value beat is taken at every distance from 187 to 253 cycles after
  the load's beat, which it checks. ``EPOCH_INIT`` values of 65,534, 0 and
  32,767 are controls. It fails on any wrong row and on any assertion
  message of the RTL. Two seeds, 1,248 runs each.
* ``tests/unit/run_survivor_rate.sh`` loads 200 keys and sends five
  queries of 800 rows in stream mode in which every key survives, first
  rows of three keys and then rows of 1 to 4 keys, with both inputs valid
  and both result ports ready in every cycle. It prints both rates (keys
  taken at ``in_val`` less 300 cycles at each end) and fails below 7.92 or
  on any wrong result key, offset or beat format.

Dealer unit runs
~~~~~~~~~~~~~~~~

The dealer's unit testbench (``tests/unit/run_aim_dealer.sh``) reads each
pipe from its own pair's key bus, follows every key from its value lane to
its bus lane and pipe, and checks that a pair with free queues keeps using
the bus lanes that the other pair holds. The window testbench
(``tests/unit/run_aim_dealer_window.sh``) holds one pair's staging credits
at random, fills the held, middle and new segments and the skid register,
resets the dealer there and runs epoch wraps. Both cover design review
findings 48 to 54.

Seen-set cases
~~~~~~~~~~~~~~

The repeats run ends with three cases that aim at the seen-set's memory.

* The same 200 keys are loaded twice with the same seeds and
  ``EPOCH_INIT``, and after each load a query of 16 rows, each holding
  every set key, is sent from idle. The second query meets the same
  slots and the same list epochs as the first, so a word that the
  load-time clear missed drops its keys.
* For each of the four lanes of a seen-set word, the bench finds a set
  key A in that lane and a key B in another lane of the same word. The
  set is loaded sixteen times with ``EPOCH_INIT`` 2^k - 1 for k from 0
  to 15, and each load is followed by rows of B, a miss and A for every
  lane. The first list of every pipe then has epoch 2^k against cleared
  words, so a write of B that reaches any bit of A's lane makes A look
  seen.
* Four loads of eight keys, each followed at once by a query whose rows
  repeat a key after one miss. The query is armed as soon as polling
  shows ``LOADED``.

Query behind a load
~~~~~~~~~~~~~~~~~~~

The interface note says that a query command cannot be pending behind a
load. Its own rule that a beat taken in the cycle of a write belongs to the
pending command makes one case, though: a ``QUERY`` written in the cycle in
which a pending ``LOAD`` takes its first beat is accepted while ``LOADED``
is still 1 and waits for the end of the load. We read ``LOAD_FAILED`` (the
last load failed, queries are refused) as the rule for it, so after a
failed load the bench expects ``REFUSED`` set and nothing pending.

The ports do not show the core cycle in which a write takes effect. The
build run therefore loads a set, arms a ``LOAD`` of three keys with equal
h0 and h1, and releases its first beat 0, 1, 2 and more core cycles after
``reg_req`` of a ``QUERY`` write rises. Early releases start the load and
the ``QUERY`` is refused or waits behind it, and late ones let the
``QUERY`` replace the ``LOAD``, so that the beat becomes one row of a
query. The bench tells the two apart by ``in_off_tready`` in the cycle in
which the beat is taken, since only a query opens the offset stream, and
the sweep ends after two replacements.

Design review findings
----------------------

============================================= =================================
Finding                                       Covered by
============================================= =================================
1. The dealer's free-count loop eats the      workload (FIGURE
queue                                         ``elements_per_cycle``)
2. Empty lists take pipe and packer slots     empty
3. Rows in flight had no bound                backpressure, epoch
4. The latency figure cannot hold for every   latency
element
5. Clearing the seen-sets after a load        latency (first query right after
delayed the first query                       a load)
6. A register switched the load phase with    modes, review
no point in the stream
7. The epoch-wrap clear collided with writes  epoch
still in the pipe
8. Stepping B's result paths had no room      Not a bench matter: the trial
                                              global route and the compactor's
                                              port budgets
23. The staging read lost a take in write     empty, unit runs alternate and
cycles                                        alternate_full
25. The order queue's check at its size       backpressure
fails a correct design
26. Credits from the retire decision          empty
27. A stale staging copy could match          every run, against the model
28. The row-end queue's check counted to      backpressure
the pop
============================================= =================================

The specification asks the testbench to compare the dealer's occupancy copy
with each queue. The bench reaches nothing inside the design, so that
comparison must be an assertion in the RTL. The bench sees its effect only
as throughput and as lost or repeated keys.

Mutation check
--------------

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic, and needs 26 and 14 of them caught. On the present RTL the
locked testbench alone catches 26 of 30 and 16 of 20, and the extra bench
adds none in this draw. The offset window's held row 15 taken as valid
(``row_valid[15]`` stuck at 1 in ``row_within``) ends a row at row 15 of
the held offset beat whatever its ``tkeep``; the locked testbench's
invalid offset lanes hold positions inside the query, so its ``review``
run now catches it. Every survivor of these draws but one changes no output
under any input, for the reasons below. The sign-off's prover did not try
them, because it cannot model the design's memories and a loop. The one
that changes only throughput is caught by the compactor's unit run
``alternate``, which the mutant check does not run.

aim_slice sign-off 6 left one more survivor, the seen-set's load-clear
flag falling a cycle into the load's clear (``u_tile2`` pipe 0). Since a
wrap request that meets the load's clear is served by it, that mutant
runs a second clear after the load's and wipes lists dealt in between,
which shows only after a short load at ``EPOCH_INIT`` 65,535. Two runs
catch it: the extra bench's ``epoch_load`` run (on a scratch copy with
the mutant it failed at 6 of its 13 distances at seed 1, and at 6 to 10
at seeds 2 to 6, with assertions off as in the mutant check) and the
locked testbench's ``epoch`` run, which now sends thirteen short loads
at 65,535 with a query at a range of delays after ``LOADED``. A release
counts the locked testbench alone; both steppings' release runs catch 26
of 30 and 16 of 20 and meet both bars (86.7% against 85%, 80% against
70%; aim_slice release 3 and aim_slice_b release 2, run record "Locked
testbench with invalid-lane data").

============================================ ====================================
Survivor                                     Why no output changes
============================================ ====================================
Seen-set idle view without stage 7           The dealer's queue copy is exact, so
(``u_tile1`` pipe 1)                         the wrap request reaches the
                                             seen-set only when the pipe's last
                                             element is in stage 8 or later, and
                                             the pipe takes no element while the
                                             clear waits. A scratch probe of every
                                             pipe in the ``epoch`` runs of both
                                             benches found the queue head and
                                             stage 7 empty in each of the 2,212
                                             cycles with a wrap pending, over 52
                                             clears.
Dealer rank compare, bit 1 of pipe 3's key   The mutated compare is the one of
                                             pipe 3 with itself, which is false
                                             whatever the bit.
``EPOCH_INIT`` bit 15 to the lower tiles     The lower tiles' epochs run 32,768
                                             below the dealer's count. A
                                             first-seen decision only compares
                                             epochs for equality, every list
                                             still gets a new epoch above 0, and
                                             the dealer alone decides the wrap.
Staging credit bit 3 of pipe 0               A pipe returns at most five staging
                                             credits a cycle, one for a miss and
                                             four survivors of one staging word.
Register address bit 1 inverted              Address bits 1:0 are ignored.
Reset value of the seen-set clear address    Every clear loads the address before
                                             it starts.
Staging ``empty`` with a survivor arriving   It differs only while nothing of the
(compactor stage 3)                          pipe is staged, and then no row of
                                             the pipe waits for a survivor, so the
                                             packer takes nothing.
Reset of a pipe's ``surv_last``              The compactor reads it only with
                                             ``surv_valid``, which is reset.
Beat wait in the load's state machine        A load beat that comes after the
                                             build gap is taken a cycle later.
                                             The interface note sets no timing
                                             for load beats.
Staging read-ahead of pipe 3 never issued    Only throughput changes, and the
(compactor stage 3)                          ``empty`` run stays at 8.000 even
                                             with no read-ahead in any pipe.
                                             The unit run ``alternate`` fails
                                             on it at 7.824 elements a cycle
                                             (7.692 with no read-ahead at all).
============================================ ====================================

Survivors at the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's sign-off draws its own mutants in its own RTL and runs
them through the top's bench. On the mended seen-set and survivor stage
(probe tile sign-off 8, compactor sign-off 9) both meet the bars, and
the survivors are these. The reasons marked "read" come from reading the
RTL; those marked "run" from scratch copies of the RTL with the mutation
in every instance, through the unit tests named.

====================================== =========================================
Survivor                               Outcome
====================================== =========================================
Tile 4: epoch cleared at the end of    Read. The tile's epoch restarts at 0 after
a clear only for a load                every load instead of at ``EPOCH_INIT``,
                                       and keeps its value after a wrap clear.
                                       Every list still gets a new epoch, and
                                       decisions compare epochs for equality
                                       only, so a list is lost only when the
                                       tile's own count reaches all ones,
                                       65,535 lists in one pipe after a load.
                                       No run here is that long.
Tile 11: load-clear flag stuck at 0    Caught by the locked testbench's
                                       ``epoch`` run, with its short loads at
                                       65,535 (probe_tile releases 4 and 5),
                                       and by the extra bench's ``epoch`` and
                                       ``epoch_load`` runs.
Tile 16: write flag also set during a  Read. It differs only for an element in
clear                                  the pipe during a clear, which the
                                       dealer's hold excludes (assertion
                                       ``a_idle_while_clearing``).
Tile 19: wrap request flag without     Read. A random start may begin a wrap
reset                                  clear after reset; nothing is dealt
                                       before the first load, whose clear
                                       restarts the clear state and sets the
                                       epoch to ``EPOCH_INIT``.
Tile control 104: busy status without  Run. The flag rises two cycles after the
the registered build beats             tile's input register takes a build beat
                                       instead of one, within the three cycles
                                       that the partition ports allow, and falls
                                       in the same cycle as before. The command
                                       unit reads it only once the build gap has
                                       run out, and sees the change while three
                                       cycles of the gap remain. With the
                                       change, ``tests/unit/run_probe_tile.sh``
                                       passes all nine runs, and in two of them
                                       all 276 beats raise the flag after two
                                       cycles. The six top-level unit tests pass
                                       with the same figures. In
                                       ``tests/unit/run_epoch_load.sh`` (seed 1)
                                       the command unit's state, STATUS and load
                                       ready match in every cycle around its
                                       1,274 build beats. The tile's bench would
                                       catch it with a limit of one cycle, which
                                       the specification does not set.
Tile control 105: wrap clear may start Run. A request that meets the load's
during a clear                         clear restarts it as a wrap clear, which
                                       the load's busy status does not count,
                                       so ``LOADED`` rises about 120 cycles
                                       early while the clear runs on under the
                                       dealer's hold. Every result stays right
                                       in all 2,496 runs of
                                       ``tests/unit/run_epoch_load.sh``, which
                                       fails on it because its queries then
                                       start 67 to 250 cycles after the load
                                       beat and miss the distances it must
                                       sweep. The benches of the mutant check
                                       do not time ``LOADED``.
Compactor 12: read copy kept only on   Run. Throughput only: every result is
a split take                           right, and rows of 1 to 4 keys run at
                                       5.844 keys a cycle
                                       (``tests/unit/run_survivor_rate.sh``
                                       fails) and ``alternate_full`` at 7.656
                                       (``tests/unit/run_compactor.sh``
                                       fails).
Compactor 14: bit 2 of a pipe's        Read. In that branch the head is in the
available count inverted               combining register's word, so its lane is
                                       below the fill, and a fill of 4 with the
                                       head in lane 0 is the lane-zero hazard,
                                       which the branch leaves out. The
                                       difference is therefore 1 to 3, and the
                                       change makes it 5 to 7. The value packer
                                       takes no more than the rest of its row,
                                       whose survivors have all arrived by then,
                                       so the take and the row end stay the
                                       same. A copy with the change in all eight
                                       stages gives the same figures in
                                       ``tests/unit/run_compactor.sh`` and in
                                       the six top-level unit tests. A monitor
                                       in it counted 25,810 cycles in the branch
                                       over the 17 compactor runs, 2,904 with a
                                       take, and none with a take above the
                                       unchanged count.
Compactor 17: placed-row entry gate    Read. The entry it also opens is the
also open with no row placed           one beyond the stored rows, which the
                                       next placed row writes before it is read.
Compactor control 104: read port       Run. Throughput only: 4.758 and 4.874
never hits the head word               keys a cycle in the survivor-rate runs,
                                       ``alternate`` at 6.337; both unit tests
                                       fail.
Compactor control 107: row's query tag Run. The head register keeps its old tag
loaded when no row goes to the head    when a placed row goes straight to it,
                                       and takes the newest placement's tag in
                                       every other cycle, so a row of a later
                                       query that waits at the head loses its
                                       own tag. ``tests/unit/run_compactor.sh``
                                       fails on it. With the change in pipe 3
                                       alone, 8 of its 17 runs time out with
                                       result packets missing (``basic``: 24 of
                                       40 value packets), and with it in every
                                       pipe 9 runs do. In every pipe it also
                                       fails
                                       ``tests/unit/run_aim_slice_extra.sh``,
                                       ``tests/unit/run_query_writes.sh`` and
                                       ``tests/unit/run_query_ends.sh``. The
                                       extra bench's ``lanes`` runs, which the
                                       compactor's configuration now lists,
                                       catch it in its mutant check (27 of 30,
                                       18 of 20; compactor sign-off 10).
Compactor control 108: row end without Read. The tile raises ``surv_last`` only
its valid                              with ``surv_valid`` (a register of both,
                                       and an assertion in the pipe).
====================================== =========================================

Figures
-------

``elements_per_cycle`` is measured in the workload run over the accepted
value beats of its four queries. The first and last tenth of the beats are
left out, and the figure is the keys in the remaining beats divided by the
cycles between the first and the last of them.

``latency_cycles`` is defined from the acceptance of the value beat to the
survivor's cycle in the compactor's combining register, which the ports do
not show. We measure it at the ports as the edge at which the result beat
carrying the key is first seen valid, less the edge at which the value beat
was accepted, less ``PACK_LATENCY``, the packer's own cycles from the
combining register to ``out_val`` when idle. Both edges are those at which
the handshake is sampled, so the figure counts cycles the same way as the
specification's pipeline table (cycle 1 holds the port register). The run
prints the largest value over its queries.
