Dealer, dealt bandwidth above the input rate
============================================

At ``DISPATCH_DEPTH`` 4 the testbench's ``workload`` run reads 7.607
elements a cycle against the goal of 7.92. The dealer's cycle model
(runs, "Dealer, throughput at depth 4 in the model") found two causes: the
single key bus, on which a lane keeps its bus lane and each bus lane carries
one key a cycle, and two to three idle input cycles at every query end. The
dealer is to lose no input cycle at a query end, so we judge every
arrangement of the dealt buses at a gap of 0 and give gaps 1 and 2 as well.
An arrangement passes when the model reads at least 7.95 at depth 4 with
the testbench's statistics and a gap of 0.

Cause
-----

Eight pipes issue at most eight elements a cycle, and a value beat brings
eight, so at depth 4 the queues run at full load. A pipe whose queue is
full holds its lanes in the window, and on the single bus every later beat
then waits for those bus lanes. A bus lane that is not used in a cycle is
lost for good unless the dealer can send more than eight keys in a later
cycle. The dealt buses must therefore carry more than eight keys a cycle
in all, and the window must let a later beat pass a held one.

The input port sets a bound of its own. With the testbench's statistics
(800 rows a query of 1 to 4 keys, a short last beat and an empty
``tlast`` beat after half of the full ones) a dealer that takes every
beat in the cycle in which it arrives reads 7.984 at a gap of 0, 7.952 at
1, 7.920 at 2 and 7.889 at 3. A gap of 1 therefore leaves no candidate
more than 0.002 above the bar.

The model
---------

``model/dealer_throughput.py`` takes these options in addition to those
of the earlier record. Without them it gives the earlier figures to the
last digit: 7.655, 7.903, 7.903 and 7.902 at depths 4 to 16 with seed 1,
and the same output as the earlier version for 18 sets of options (every
rule step off in turn, ``--plain``, ``--with skid``, ``--window``,
``--buses``, ``--rows``, ``--query-gap``) over seeds 1 to 5 of 60,000 keys.

=========================== ===================================================
Option                      Meaning
=========================== ===================================================
``--bus``                   ``lane`` (one bus to every tile, lanes fixed),
                            ``pair`` (a bus for each tile pair, lanes fixed),
                            ``tile-steer`` (four lanes a tile),
                            ``pair-steer`` (eight lanes a pair) or
                            ``pipe-steer`` (two lanes owned by each pipe).
                            On the steered buses a key may take any lane of
                            its bus, in list order.
``--spread``                Ranking ties go to alternate pairs and tiles
                            (pipe order 0, 4, 2, 6, 1, 5, 3, 7)
``--credits``               Row, row-end and staging credits returned by the
                            offset packer's retirement
``--deal-delay``            Pipeline cycles added between the grant and the
                            queue write
``--row-credits``,          Credit counts (256 and 16)
``--rowend-credits``
``--workload``              ``lists`` (1 to depth keys), ``empty`` (rows
                            alternating 0 and 1 key) or ``long`` (the
                            testbench's 1,000-key list among short rows)
``--seeds``, ``--depth``,   Mean and spread over seeds, one depth, and the
``--bound``                 input port's own bound
=========================== ===================================================

With ``--credits`` a segment is given its pipes only with a row credit for
each of its order slots and a row-end credit for each new list, as the
specification states ("Credits"). The offset packer retires slots in row
order, at most one result offset beat a cycle (sixteen lanes, the first
beat of a query from lane 1), at most two non-empty rows of a pipe and one
query end, and it takes the next beat one cycle after the last lane of a
beat and the next query two cycles after an end. A non-empty row can
retire once its last key has passed its queue, and every retired slot
returns its credits four cycles later. Staging credits limit each pipe's
room. A beat of more than sixteen rows passes as more than one segment.

The specification's account gives a loop of 15 cycles, 16 after an offset
beat edge. With that timing the model read 4.267 on the empty-row
workload with 128 row credits, where a scratch copy of the RTL reads
4.000, so the model failed that case. The model now takes the row end
one cycle later (ten cycles after the deal, less its place in the queue),
which matches every scratch run below. We did not trace in the RTL where
that cycle lies.

======================================= ========= ========= ============ =========
Scratch copy of the RTL, bench seed 1   Bench     Model     Bench        Model,
                                        ``empty``           ``workload`` gap 3
======================================= ========= ========= ============ =========
As built                                8.000     8.000     7.607        7.583
``ROW_CREDITS`` 128                     4.000     4.000     7.607        7.583
``ROWEND_DEPTH`` 8                      4.000     4.000     7.369        7.381
One more register in each repeater copy 7.529     7.530     7.607        7.583
A key bus for each pair, lanes fixed    8.000     8.000     7.841        7.840
(C1 below)
======================================= ========= ========= ============ =========

The bench runs are ``tests/run_bench.sh empty workload`` in copies of the
tree with the package, ``aim_repeater`` or the dealer changed. The model's
figures are ``--depth 4 --credits --seeds 1-5`` with ``--workload empty``
or ``--rows 800 --query-gap 3`` and the same credit counts, ``--deal-delay
1`` or ``--bus pair``. The model stays within 0.03 of the bench in every
case, and on the single bus as built it reads 0.024 low. The copy with one
more repeater register also measured ``latency_cycles`` 15 and a long list
at 1.014 keys a cycle.

The last copy is the arrangement C1 below in RTL. The dealer keeps a
second output register for the lower copy, and a held lane and a new lane
on one bus lane are kept apart only when their pipes lie in the same tile
pair. The build keys reach the lower copy's bus through the same OR gate.
All twelve bench runs passed on it with ``latency_cycles`` 14 and a long
list at 1.014. Its four queries ran at 7.936, 7.968, 7.937 and 7.935 keys
a cycle between their first and last beats, against 7.932 for the model's
endless query::

    workload: 996 value beats, window of beats 99 to 896 over 812 cycles
    query 0: 248 value beats at 7.936 keys a cycle
    query 1: 251 value beats at 7.968 keys a cycle
    FIGURE elements_per_cycle 7.841

The loops have no spare cycle. At 16 rows a cycle the empty-row workload
needs every one of the 256 row credits and 16 row-end credits. With 15
row-end credits the model reads 7.500, and with 240 row credits also
7.500.

Arrangements
------------

A second key bus (A) is the earlier record's: the held beat's lanes on one
bus, the later beat's on the other, to every tile. The other arrangements
give each repeater copy its own bus, so the dealt rate can reach 16 keys a
cycle on the two legs that already run from the dealer to the two copies:

* B1 steers any key onto the four lanes of its own tile's bus (256 key
  pins a tile). A tile's two pipes share its four lanes.
* B2 steers any key onto the eight lanes of its own pair's bus. The tile's
  ports stay as they are.
* C1 keeps every lane on its own bus lane, on the bus of its pipe's pair.
  It needs no steering, because a held lane then blocks that bus lane only
  for the two tiles of its own pair.
* C2 gives each pipe two lanes of its tile's bus. Because a pipe takes at
  most one list of a beat, its keys in a cycle are neighbouring lanes of one
  segment, and the grant already numbers them within the list. The first
  two go, so the limit is a clamp on the existing room check, and the
  steering select is that number.

The three-beat window of the earlier record (``--window 3``) was added to
C1 and C2, because on its own it gave only 7.693 on the single bus.

Results
-------

Each figure is the mean over seeds 1 to 5 of 200,000 keys of ``python3
model/dealer_throughput.py --depth 4 --credits --seeds 1-5`` with the
arrangement's options below. The workloads add nothing for the endless
query, ``--rows 800 --query-gap N`` for the bench's statistics,
``--workload empty`` and ``--workload long``. The spread (highest seed
less lowest) is in brackets. "Cycle taken out" means ``--deal-delay 0``
and "cycle kept" ``--deal-delay 1``.

============================ ================================ ============= ============= ============= ============= ============= ========== =========
Arrangement                  Options                          Endless       Gap 0         Gap 1         Gap 2         Gap 3         Empty rows Long list
============================ ================================ ============= ============= ============= ============= ============= ========== =========
Input port bound             ``--bound``                      8.000         7.984         7.952         7.920         7.889         8.000
Today, one bus               ``--bus lane``                   7.658 (0.010) 7.650 (0.012) 7.638 (0.013) 7.612 (0.013) 7.583 (0.014) 8.000 (0)  1.000 (0)
A, second key bus            ``--buses 2``                    7.981 (0.005) 7.974 (0.008) 7.943 (0.007) 7.912 (0.006) 7.880 (0.006) 8.000 (0)  1.000 (0)
C1, bus a pair               ``--bus pair``                   7.932 (0.010) 7.928 (0.005) 7.902 (0.008) 7.871 (0.009) 7.840 (0.010) 8.000 (0)  1.000 (0)
C1w, bus a pair, three-beat  ``--bus pair --window 3``        7.989 (0.002) 7.982 (0.003) 7.952 (0.003) 7.920 (0.002) 7.889 (0.003) 8.000 (0)  1.004 (0)
window
B1, bus a tile, steered,     ``--bus tile-steer``             7.950 (0.008) 7.943 (0.008) 7.915 (0.010) 7.884 (0.011) 7.853 (0.010) 8.000 (0)  1.000 (0)
cycle taken out
B1s, as B1 with ties spread, ``--bus tile-steer --spread``    7.970 (0.004) 7.962 (0.007) 7.933 (0.006) 7.901 (0.008) 7.870 (0.007) 8.000 (0)  1.000 (0)
cycle taken out
B1s, cycle kept              ``... --deal-delay 1``           7.970 (0.004) 7.962 (0.007) 7.933 (0.006) 7.901 (0.008) 7.870 (0.007) 7.530 (0)  1.000 (0)
B2, bus a pair, steered,     ``--bus pair-steer``             7.981 (0.005) 7.973 (0.007) 7.943 (0.007) 7.911 (0.007) 7.880 (0.007) 8.000 (0)  1.000 (0)
cycle taken out
B2, cycle kept               ``... --deal-delay 1``           7.981 (0.005) 7.973 (0.007) 7.943 (0.007) 7.911 (0.007) 7.880 (0.007) 7.530 (0)  1.000 (0)
C2, two lanes a pipe, cycle  ``--bus pipe-steer``             7.966 (0.006) 7.959 (0.011) 7.930 (0.009) 7.899 (0.008) 7.868 (0.008) 8.000 (0)  1.000 (0)
taken out
C2, cycle kept               ``... --deal-delay 1``           7.966 (0.006) 7.959 (0.011) 7.930 (0.009) 7.899 (0.008) 7.868 (0.008) 7.530 (0)  1.000 (0)
C2w, C2 with a three-beat    ``--bus pipe-steer --window 3``  8.000 (0)     7.984 (0.003) 7.952 (0.003) 7.920 (0.003) 7.889 (0.003) 8.000 (0)  1.003 (0)
window, cycle taken out
C2w, cycle kept              ``... --deal-delay 1``           8.000 (0)     7.984 (0.003) 7.952 (0.003) 7.920 (0.003) 7.889 (0.003) 7.530 (0)  1.003 (0)
============================ ================================ ============= ============= ============= ============= ============= ========== =========

At a gap of 0, A, C1w, B1s, B2, C2 and C2w pass. C1 (7.928) and B1 with
ties to the lower pipe (7.943) do not. With equal loads the ranking gives a
beat's first lists to pipes 0 to 3, which share two tiles. C1w and C2w come
within 0.002 of the input port's bound at every gap of the bench's
statistics, so they pass at a gap of 1 as well (7.952). No arrangement
passes at a gap of 2. C2 passes by 0.009, which is less than the model's
tracking of the bench. The long list runs at one key a cycle everywhere.
The model counts it from the cycles in which its beats enter, which reads a
little above 1 with three beats.

Pipeline cycle and credit loops
-------------------------------

A and C1w need no cycle more. Their grants choose for each bus lane a
lane of the held, middle or new beat, as the dealer chooses today between
the held and the new beat. Latency stays at 14 and the loops stay as they
are.

Steering (B1, B2, C2) needs a cycle of its own. The grant already fills
its cycle (``u_dealer.deal_valid[35]`` to ``u_dealer.deal_key[274]`` read
-9.2 ps at placement, runs, "Top level, placement timing closed in the RTL
and the placement"), and a 16-way select per bus bit cannot follow it in
the same cycle. Cycle 3 of the specification's table ("Pipeline and
latency") then splits into the grant, registered with each bus lane's
source, and the steering into the dealer's output register.

The cycle can be taken out at cycle 5, the tile's input register. The
dispatch queue's entries then become the tile's input registers and take
the keys from the pins. Grant to queue write keeps its cycle count, so
latency stays at 14, the exact queue copy is unchanged and the credit loops
keep their present length (the "cycle taken out" rows). This is easiest in
C2, where a pipe's entry takes one of its own two lanes, chosen by the
queue's own write pointer against the pins' valid bits. In B1 and B2 the
dealer would have to send decoded entry selects (4 and 8 lanes a queue
entry). Build keys then need a register of their own in the tile (256 or
512 flops, loaded only in a load).

No other cycle can go. Cycles 1, 12 and 13 are port and partition
registers, cycle 4 splits the leg to the lower copy, which is the top's
longest path and has missed setup in earlier routes, cycle 2 feeds the
dealer's worst path in synthesis (``new_rank_flat`` to ``new_length_flat``,
runs, "Row credits for rows alternating 0 and 1 key"), and cycles 6 to 11
hold the pipe's two hash halves, table read, compare and the one-cycle
first-seen decision. If cycle 5 stays, latency is 15 (the scratch copy with
one more repeater register measured 15), every credit loop grows by a cycle
and the empty-row workload falls to 7.530 (bench copy 7.529). The model
gives 8.000 again only with 32 row-end credits and at least 272 row credits
(``--deal-delay 1 --rowend-credits 32 --row-credits 512``), which doubles
the compactor's order and row-end queues, since both must hold a power of
2. The compactor has 59,309 cells against its bar of 60,000 and places at
51% against 46%.

Costs
-----

Estimates from register, pin and wire counts, against today's 592 dealt
flops at the dealer, about 560 a repeater copy, 544 a tile input register
and 854 tile signal pins. None of these was written in RTL, synthesized or
placed. Area is taken at 0.3645 um2 a scan flop and about six cells of
select a steered bit.

============ ======================== =========== ============ ============ ============= ============================== =====================
Arrangement  Flops (dealer, copies,   Tile pins   Queue entry  Wires a leg  Extra cycle   Grant path                     Floorplan needs
             each tile)                           select       to a copy
============ ======================== =========== ============ ============ ============= ============================== =====================
A            +592, +1,120, +544       1,398       16 lanes     1,024 keys   none          as today (held and new on      pins on a second edge
             (+3,888 in all)                                                              separate buses)                or one track a pin
C1w          +1,250, 0, 0             854         8 lanes, as  512 keys     none          one step more (third beat),    about 850 um2 in the
                                                  today                                   the bus check compares pairs   dealer region
B1s          +1,100, 0, -284          602         4 lanes      512 keys     taken out at  count of the tile's earlier    about 1,000 um2 in the
                                                                            cycle 5       grants, then the steering      dealer region
B2           +1,100, 0, -24           902         8 lanes      512 keys     taken out at  count over the pair's four     about 1,000 um2 in the
                                                                            cycle 5       pipes, then the steering       dealer region
C2           +1,070, 0, -284          574         2 lanes      512 keys     taken out at  as today (limit of two is a    about 1,000 um2 in the
                                                                            cycle 5       clamp on the room check)       dealer region
C2w          +1,790, 0, -284          574         2 lanes      512 keys     taken out at  one step more (third beat)     about 1,250 um2 in the
                                                                            cycle 5                                      dealer region
============ ======================== =========== ============ ============ ============= ============================== =====================

Notes on the table:

* Dealer flops. A adds a second output register. The steered buses have
  sixteen output lanes of 64 key bits and their flags (about +500), the
  registered steering selects, and a fourth lane-store entry (528) so that a
  granted key can still be read in the steering cycle. C1w adds a second
  output register (+512 keys and +16 flags, since ``deal_valid`` is
  already a pipe's) and the third beat (about 720, from the earlier
  record). At the dealer region's density of 60% over 198.4 um, 850 um2
  is 7.1 um more of the west strip and 1,000 um2 is 8.4 um. The strip is
  already a listed miss.
* C1 alone was synthesized from its scratch copy with the project's
  script (partitions as black boxes, slow corner). The second output
  register and the pair test cost 3,082 cells, 528 registers and 444 um2,
  and the worst path stays the dealer's list work (-108.5 ps against
  -120.5 ps as built). Timed with ideal clocks and no wires in OpenSTA on
  both netlists, the grant to ``deal_key`` loses 10.7 ps (+137.4 to
  +126.7 ps) and stays above the list work (+93.1 to +104.1 ps), whose own
  logic is unchanged. C1w's figure adds the third beat to these 444 um2.
* Repeater copies. Each copy still registers 512 key bits. In B1s, C2 and
  C2w each bit goes to one tile, so the copy drives half the wire ends
  across its channel.
* Wires through the channels. The legs to the two copies already run apart
  from the dealer's region (to the upper copy's channel, and over the
  compactor and u_tile2 to the lower one), so a bus for each copy keeps 512
  key wires a leg. Only A doubles them, and with them the lower copy's
  leg, which is the top's longest path.
* Tile pins. The east edge holds about 1,200 pins at two M4 tracks a pin,
  or about 1,285 if the tile grows to 12,500 um2 at its present width. A
  needs 1,398, so it needs about 200 pins on a horizontal edge on M3 and
  M5, or one track a pin (67 um of edge), where the top must then reach a
  pin on every M4 track. B1s, C2 and C2w take 256 key pins, so nearly half
  the edge comes free. B1s sends decoded entry selects (32 pins a tile
  instead of 8 valid bits, or 578 pins with the input register kept), and
  B2 sends them for eight lanes (64 pins instead of 16, or 854 pins with
  the input register kept). C2 needs no selects, since each queue uses its
  own write pointer. C1w keeps the tile as it is. Build beats reach a
  tile on four lanes in B1s, C2 and C2w, so each 8-key beat takes two
  cycles, or the tile gathers it in a 256-bit register. In C1w the build
  keys are merged into both buses by the OR gate that merges them into
  one today.
* Tile flops. Where cycle 5 is taken out the tile's input register (544
  flops) goes, and a register for build keys and their valid bits stays
  (260 flops with four lanes, 520 with eight).
* Queue selects. Each of a pipe's 4 x 66 entry bits selects from 16 lanes
  in A (4,224 more select terms a tile), from 4 in B1s, and from 2 in C2,
  where the lane ranks also go.

Recommendation
--------------

We recommend C1w: a key bus for each repeater copy, lanes fixed on their
bus lanes, and a three-beat window. It reads 7.982 at a gap of 0 and 7.952
at a gap of 1, within 0.002 of the input port's bound, and 8.000 on the
empty-row workload. It needs no steering and no pipeline cycle, so latency
stays at 14 and every credit loop stays as it is. The tiles, their pins and
the repeater copies stay as they are, and the two legs to the copies
already exist. From the floorplan it needs only more room in the dealer's
region, about 850 um2. The bus for each pair was checked in RTL in a
scratch copy. The bench read 7.841 there, where the model reads 7.840,
every bench run passed, and the grant lost about 11 ps in synthesis. The
model's figures stay the same with the skid register that the RTL has
(``--with skid`` gives 7.982 with the third beat at a gap of 0 and 7.840
without it at a gap of 3). Its risk is the third beat, which adds one more
step to the dealer's grant path and was neither written in RTL nor
synthesized. That must be done before the change is planned.

If the grant path cannot take the step, C2 is next. It passes by only
0.009, it needs cycle 5 taken out of the tile and the tile hardened again,
and it frees half the tile's pin edge. C2w reaches the bound as well but
carries both risks.

Not checked
-----------

* Only C1 was written in RTL (a scratch copy, not committed), run in the
  bench and synthesized. No arrangement was placed. The third beat, the
  steering and the tile changes were not written, so their flops, pins,
  areas and wires are estimates and their grant path depths are judged
  from the present RTL.
* The model's row end is one cycle later than the specification's account
  of the loop. It was set to match the scratch runs above, and the place
  of that cycle in the RTL was not traced.
* The model leaves out the offset stream's own timing, the value packer
  and the placed-row reservation, the epoch wrap, and the build load. The
  scratch runs were made with seed 1 only.
* The tile's queue written from its pins (cycle 5 taken out) was not timed
  against the tile's 300 ps input share or the dealt inputs' hold margin.
* A split of a beat of more than sixteen rows is modelled only where its
  later segments carry empty rows, which covers the workloads above.
