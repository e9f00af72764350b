Dealer, throughput at depth 4 in the model
==========================================

The testbench's ``workload`` run measures 7.607 elements a cycle at
``DISPATCH_DEPTH`` 4 against the goal of 7.92. We used the dealer's cycle
model (``model/dealer_throughput.py``) to see what limits the dealer at
that depth, and tried two changes in the model alone, each at a different
cause: a deeper window and a second key bus. Neither was taken into the
RTL.

The model
---------

The model follows the dealing rule of the specification ("Dealer"): a
window of two beats, pipes given in row order as a beat enters, exact
queue copies, one issue a cycle per pipe and prompt row-end credits. A
lane keeps its bus lane, and each bus lane carries one key a cycle, so a
held lane and a lane of the new beat on the same bus lane never both go.
It leaves out staging and row credits, the epoch wrap and the offset
stream.

Until now the model sent one endless query. The testbench sends four
queries of 800 rows of 1 to ``DISPATCH_DEPTH`` keys with no empty rows,
and the value port stays idle between them. We listed every accepted
value beat of the workload run from a scratch copy of the testbench::

    workload: 996 value beats, window of beats 99 to 896 over 837 cycles
    query 0: 248 value beats at 7.600 keys a cycle
    query 1: 251 value beats at 7.722 keys a cycle
    query 2: 253 value beats at 7.695 keys a cycle
    query 3: 244 value beats at 7.745 keys a cycle
    FIGURE elements_per_cycle 7.607

The testbench offers the next beat at once, but every query end left the
port idle for 3, 2 and 3 cycles, after a last beat of 1, 7 and 7 lanes.
Over the whole run 40 single idle cycles fall inside the queries. Over the
measuring window the query ends cost 8 idle cycles and 9 empty lanes, and
without the idle cycles the window would read 7.68.

The model now takes ``--rows`` (rows a query, 0 for the endless query),
``--query-gap`` (idle input cycles after each query), ``--window`` (beats
in the window) and ``--buses`` (keys a bus lane can carry in a cycle).
The defaults give the earlier figures to the last digit, with every rule
step on or off and with the skid register. We call the bench's statistics
``--rows 800 --query-gap 3``. Each figure below is the mean over seeds 1
to 5 of 200,000 keys, and the seeds lie within 0.01 of it.

The model tracks the RTL within 0.03 at both depths. The depth-8 bench
figure comes from the same run with the depth set to 8 in a scratch copy
of the package, where every query end left three idle cycles.

===================================== ============= =============
Run                                   Depth 4       Depth 8
===================================== ============= =============
Bench ``workload``, seed 1            7.607         7.869
Model, endless query                  7.658         7.902
Model, bench's statistics, gap 3      7.583         7.859
Model, bench's statistics, gap 2      7.612         7.875
Ideal dealer, gap 3                   7.889         7.939
Ideal dealer, gap 2                   7.920         7.956
===================================== ============= =============

The ideal dealer deals every beat in the cycle in which it arrives, so it
counts only the short last beats and the idle cycles. Even so it reaches
7.92 at best, and only at two idle cycles a query end. At depth 8 the bench
reads 7.869, so a deeper queue would not pass the goal either.

Attempt 1: three beats in the window
------------------------------------

At depth 4 a pipe takes at most five keys in a cycle, so a list of up to
four keys can find its pipe's queue too full to take it whole. Its lanes
then stay in the held beat, and when the new beat cannot join them in the
held register the port waits a cycle. With a third beat in the window a new
beat can enter while two older ones still wait. We expected this to help
if the loss came from the port waiting for a free window register.

With ``--window 3`` the held beat's finishing pipes go first, then each
later beat oldest first, then the held pipes that cannot finish. A pipe
takes no lane of a later beat while an older beat holds lanes for it, and
neighbouring beats share a register when their lanes and pipes are apart.

Cost, estimated from the dealer's registers and not synthesized:

* a fourth entry in the lane store (8 lanes of 66 bits, 528 flops), the
  pipe of each lane of the middle beat (24) and its registered lists
  (about 170), so about 720 flops
* the new beat's grants wait on the middle beat's, one more step in the
  dealer's grant path
* no pin or wire outside the dealer. The flops take about 262 um2 as
  SDFH cells (0.3645 um2 each), or 2.2 um more of the west strip at the
  dealer region's density of 60%. The strip is already a listed miss
  against the 12 um channel.

The floorplan could carry it. The gain is small, at 7.693 on the endless
query and 7.641 at the bench's statistics. A fourth beat (``--window 4``)
gives only 7.704 and 7.679. The lanes of every later beat still wait for
the same bus lanes as the held beat, so the window's depth is not the
limit.

Attempt 2: a second key bus
---------------------------

If the loss comes from the bus lanes, a second bus should recover it. The
held beat's lanes go on one bus and the later beat's on the other, so after
a stall the dealer can send both in one cycle and catch up. The queue
takes the first bus's lanes ahead of the second's. With ``--buses 2`` each
bus lane carries two keys a cycle, and a pipe still takes no later lane
while it has held lanes.

This reaches 7.981 on the endless query at depth 4, so the single bus is
what holds the dealer at 7.66. At the bench's statistics it gives 7.880
with three idle cycles a query end and 7.912 with two. That is within
0.01 of the ideal dealer, so at depth 4 the query ends limit it.

Cost, estimated and not synthesized:

* flops: 592 at the dealer (keys, valid bits, first and last flags), 560
  in each repeater copy and 544 in each tile's input register, 3,888 in
  all
* each pipe's queue selects each of its 4 x 66 entry bits from 16 lanes
  instead of 8, so 4,224 more select terms a tile. The tile's 544 new
  flops alone take 198 um2 as SDFH cells, which moves the tile from 54%
  to about 56% before the wider selects.
* wires: the key bus from the dealer to both repeater copies goes from
  512 to 1,024 wires, and the dealt lanes of each lower tile from 544 to
  1,088 in the strip below the notch
* pins: ``deal_key`` goes from 512 to 1,024 pins a tile, and the tile's
  signal pins from 854 to 1,398, all on its south edge

The floorplan cannot carry it. The tile's pins stand two M3 tracks apart
(0.072 um), and 1,398 pins at that pitch need 100.7 um of the 102.6 um
edge, which leaves no room to keep the survivors over the compactor's pins
and the scan pins in their quarters. At one track a pin they would fill
50.3 um, but the top would then have to reach a pin on every M3 track from
the strip below the notch. That strip is 12 um wide, and aim_slice route 7
left most of its 3,946 violations there and at the notch corner. A wider tile, or pins on a second
edge behind the tables, would change the outline frozen with the RTL.

Both changes together (``--window 3 --buses 2``) give 7.999 on the endless
query and 7.889 at the bench's statistics, which is the ideal dealer's
figure.

Results
-------

==================================== ======== ======== ========= ======== ==============
Model run                            Depth 4  Depth 8  Depth 4,  Extra    Floorplan
                                                       bench's   flops    carries it
                                                       stats
==================================== ======== ======== ========= ======== ==============
Dealer model 1, as built             7.658    7.902    7.583     none     yes
Dealer model 2, three-beat window    7.693    7.921    7.641     ~720     yes, strip
                                                                          2.2 um
                                                                          wider
Dealer model 3, second key bus       7.981    7.986    7.880     ~3,900   no, 1,398
                                                                          pins on one
                                                                          tile edge
==================================== ======== ======== ========= ======== ==============

No attempt reaches 7.92 at depth 4 with the bench's statistics, so we wrote
no plan for the RTL. The best figure that the floorplan can carry is 7.64
in the model with a three-beat window. The second bus reaches 7.88 but
does not fit. Two causes limit the figure:

* one key a bus lane a cycle. A lane keeps its bus lane, so lanes that
  wait for a full queue at depth 4 block the same lanes of every later
  beat, however deep the window.
* two to three idle input cycles at every query end, with the short last
  beat. They hold the workload at 7.89 to 7.92 even for an ideal dealer,
  and the bench reaches 7.869 at depth 8.

To reach 7.92 on the bench at depth 4, the idle cycles at query ends
would have to go as well as the bus limit. With no idle cycle the second
bus gives 7.974 in the model.

Not checked
-----------

* The costs are estimates from register and pin counts. Neither change
  was written in RTL, synthesized or placed.
* The bench was run with seed 1 only, at depth 4 and at depth 8. The model
  was run with seeds 1 to 5.
* We did not trace the cause of the idle cycles at query ends in the RTL.
  The model takes them as a fixed gap.
* The dealer's unit testbench prints 4.653 at depth 4. Its 4,000-cycle
  measuring window outlasts the 20,000 keys that it sends at that depth.
  With a 1,500-cycle window in a scratch copy it prints 7.591. The project's
  testbench is unchanged.
