Design review
=============

The plan was reviewed before design work by readers who had no part in it
and got only the requirements and the plan. Each finding below came with a
failing case. The plan has been changed for every finding that is not
marked open, and each one has a run or a check that covers it. Run names
are those of the testbench (``+test=NAME``), described in the verification
note.

First review of the architecture
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lists of 1 to 8 elements back to back, with the dealer waiting for
       free counts from the tiles: about six of eight queue entries are in
       transit, and the model gives 5.1 to 7.0 elements a cycle.
     - serious
     - The dealer keeps an exact copy of each queue's occupancy. A pipe
       issues whenever its queue is not empty, and every pause is decided
       at the dealer.
     - ``workload`` (FIGURE ``elements_per_cycle``); the dealer's
       assertion that its copy never passes ``DISPATCH_DEPTH`` and the
       queue's assertion that it is never written past full.
   * - 2
     - Rows alternating 0 and 1 element need 16 rows a cycle. As marker
       entries in the pipes, with 8 rows a cycle at the packer, they run
       at 4.0 elements a cycle.
     - serious
     - Empty lists go to no pipe and only take an order slot. The packer
       retires up to 16 slots a cycle. The row credits (256) and row-end
       credits, the staging read and the value packer's window are sized
       for 16 rows a cycle, as the review of the row-credit change below
       records.
     - ``empty`` (FIGURE ``empty_elements_per_cycle`` 8.000, 4.00 before
       the row-credit change, goal 7.92); compactor unit runs
       ``alternate`` and ``alternate_full`` (8.000 each)
   * - 3
     - Results held off for 300 cycles while 4,800 empty or all-miss lists
       arrive: the order queue and row-end queues overflow.
     - serious
     - Row credits (128 order slots) and row-end credits (16 for each
       pipe) held by the dealer and returned by the packer.
     - ``backpressure``, ``epoch``
   * - 4
     - A list of three in one beat reaches staging in cycles 13, 14 and 15.
     - moderate
     - The 14-cycle figure applies to an element that finds its queue
       empty.
     - ``latency`` (FIGURE ``latency_cycles``)
   * - 5
     - Seen-sets cleared after a load: the first query's key waits about
       140 cycles.
     - moderate
     - The seen-sets are cleared during the load, which finishes only
       when insertion, failure check and clearing are done.
     - ``latency`` starts right after a load.
   * - 6
     - A register bit switched the load phase with no point in the stream,
       so key beats still at the port were dealt as query values.
     - serious
     - Commands govern exactly the next value packet, and seeds are
       shadowed until a load starts.
     - ``modes``
   * - 7
     - The epoch-wrap clear collided with seen-set writes still in the
       pipe, so a repeated key was sent twice or a new key dropped.
     - serious
     - Stop dealing, drain the pipe until its last element has written,
       then clear, in ``WRAP_HOLD`` (144) cycles.
     - ``epoch``
   * - 8
     - Result pins on the compactor's south edge leave stepping B's route
       to the notch edge 125 to 260 um long over a frozen block.
     - serious
     - The compactor's result pins are on the upper part of its east
       edge, 8 um from the notch, and its ``out_*`` budget comes from
       stepping B.
     - Trial global route with the stepping-B pins; the compactor's
       output budget in its SDC.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - A load armed while idle waits for a ``tlast`` that the build keys
       themselves carry, so the keys are taken as query values. After a
       failed load no query beat is accepted, so no ``tlast`` comes and
       the reload never starts.
     - serious
     - ``in_val_tready`` is 0 between packets until a command is armed,
       and each command governs the next packet to start after the write.
     - ``modes``, ``review``, ``build``
   * - 10
     - A query with no values or no hits has no defined end on the value
       streams, so a receiver waiting for ``tlast`` hangs.
     - serious
     - Exactly one packet per query in each direction. The last result
       beat always holds the remainder of the packet and ends it, with
       ``tkeep`` 0 when the remainder is 0.
     - ``empty``, ``review``
   * - 11
     - Eight one-element lists in a beat, each sent to the pipe with the
       most free entries: eight dependent maximum searches do not fit in
       one cycle.
     - serious
     - The pipes are ranked once a cycle from registered counts, and the
       k-th new list of a beat goes to the k-th ranked pipe. The dealer's
       throughput model was rerun with this rule.
     - ``workload``; synthesis timing of the dealer.

Review of the specification
---------------------------

The specification was reviewed in the same way before the RTL was written,
by a reader who got only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Lists of seven keys: the ranking saw pipe 1 as empty while six
       lanes of a list were committed to it, gave it the next list too, and
       the model ran at 5.6 elements a cycle (6.4 on lists of 1 to 8).
     - serious
     - The ranking counts lanes already committed to a pipe.
     - ``workload``; the dealer's throughput model.
   * - 13
     - The seeded hash was linear, so keys 0, 8, ..., 1592 reach only 64
       slots of T0 and 128 of T1, and 200 of them can never be loaded.
     - serious
     - A keyed non-linear mix (two rounds of a chi step with a rotation
       between) replaces the parity hash. Random sets of 200 keys still
       fail in about 1% of loads, which a reload with new seeds cures.
     - ``build`` (strided and sequential key sets)
   * - 14
     - Sixteen all-miss rows of pipe 0 retired in one cycle need 16
       row-end credits, and ``credit_rowend`` carries 3, so credits leak
       until no row can be dealt.
     - serious
     - At most two non-empty rows of one pipe retire in a cycle, within
       what ``credit_rowend`` can return.
     - ``backpressure`` holds rows with survivors in one pipe until its
       row-end credits bind; the compactor's assertion on the row-end
       queue.
   * - 15
     - A load written during an epoch-wrap hold started at once, and the
       build engine's clear, the wrap clear and the epoch loads met.
     - serious
     - A load waits until every wrap hold has ended, and the dealer's
       idle includes the holds.
     - ``epoch``
   * - 16
     - A value beat split by 200 empty rows cannot enter the window until
       offset 201 is read, while the empty rows' order slots wait for the
       beat: a circular wait on row credits.
     - serious
     - Rows are walked in order and each list is dealt once its own
       boundaries are known.
     - ``empty``, with queries whose trailing empty rows arrive on a late
       offset beat
   * - 17
     - The floorplan, clocks, power grid, scan and stepping-B plans were
       missing from the specification.
     - serious
     - Clocks, resets, scan and clock gating are in the specification,
       the floorplan and power grid in the floorplan note.
     - Floorplan check in CI.
   * - 18
     - Stream mode with one-row queries of eight keys: every result value
       packet is a full beat and an empty ``tlast`` beat, so the output
       runs at 4 keys a cycle.
     - moderate
     - None. The packer would have to hold every full beat until it knows
       whether another survivor follows, which can be a whole pipe's
       latency. The cost is one cycle a query when the survivors are a
       multiple of 8.
     - ``empty`` checks the format.
   * - 19
     - The result ``tready`` pins drive the packer's enables directly.
     - moderate
     - A skid register on the value stream takes a beat that leaves while
       the output register is stalled, so the value packer decides from a
       flop, as the offset packer already did. ``tready`` loads only the
       output registers (a clock gate for each key lane, multiplexers for
       the offsets) and the valid and skid flags. The value gates' enables
       still miss by up to 16.6 ps in sign-off, since the tree builder puts
       each gate 172 ps ahead of the registers.
     - Unit run ``toggled`` with its stalled-beat check; sign-off slack of
       compactor route 13 (record "Compactor, register slice on the result
       streams")
   * - 20
     - A core reset half a cycle after a register write could give
       ``reg_ack`` during the reset or repeat the write afterwards.
     - moderate
     - The register port sees the core reset through its own
       synchronizer and starts no access while it is active. The
       interface states that an access under way at a core reset may
       either finish or be repeated.
     - ``resets``
   * - 21
     - Values sent ahead of their offsets, or a receiver that drains one
       result stream before the other, deadlock.
     - moderate
     - The interface states how far each stream may run ahead.
     - ``workload`` sends the streams independently.
   * - 22
     - The 14-cycle latency is internal and could not be measured at the
       ports.
     - minor
     - The testbench measures at the ports and subtracts the fixed idle
       packer latency.
     - ``latency``

Review of the row-credit change
-------------------------------

The bench run ``empty`` gave 4.00 keys a cycle on rows alternating 0 and 1
key, because 128 row credits over a 16-cycle loop carry only 8 rows a
cycle. The plan that raised the credits and changed the staging read after
RTL freeze was reviewed in the same way, by a reader who got only the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - A copy of the last read staging word alone still finds the head in a
       word not yet read in 1.8 of every 14.2 write cycles. That loses 2.5
       to 3.2% of pipe-cycles, so a pipe finishes 0.968 to 0.975 rows a
       cycle against the 0.99 needed.
     - serious
     - The port reads the word after the head ahead whenever it is free,
       and the copy takes the head word whenever the port is about to be
       used. A head in lane 0 of the word being written is saved from the
       combining register. The value packer's pipes also decide against
       the window after a leaving beat, which the staging change alone
       left at 6.88 keys a cycle.
     - ``empty`` (8.000); unit runs ``alternate`` (80% hits) and
       ``alternate_full`` (100% hits, a write every fourth cycle in every
       pipe), which fail under 7.92 and give 4.558 on the frozen RTL
   * - 24
     - The area estimate left out the growth from synthesis to placement,
       so the plan's 50.0% was about 50.5%, and 51.25% with two rows a
       pipe, beyond the floorplan check's 51% on a die that cannot grow.
     - serious
     - No second row a pipe. The change was synthesized and placed:
       21,055 um2 in synthesis (+1,653 um2) and 50.8% placed by the
       floorplan check, on the frozen 236 x 197 um die, whose layout then
       read 51.06% (compactor route 17). The outline was sized again for
       46% of the netlist with the row credits, 236 x 202.5 um, on which
       the placement reads 49.6%.
     - The floorplan check on compactor place 21 and compactor sign-off 7
       (runs, "Compactor outline for 46% of the netlist with row
       credits")
   * - 25
     - Tightening the order queue's check to ``ROW_CREDITS`` slots fails
       a correct design, because up to 15 retired slots below the fill
       lane stay counted until the beat or the query ends (129 of 128
       slots in ``backpressure``).
     - moderate
     - The check stays at ``ROW_CREDITS`` + 16 slots.
     - ``backpressure`` with the order queue's assertion
   * - 26
     - Credits taken straight from the retire decision move the end of the
       compactor's worst logic path to the credit pins 90 to 160 um away.
     - moderate
     - ``credit_row`` stays on the offset packer's ``retired`` register
       and ``credit_rowend`` comes from its ``consumed`` register. The
       loops are 15 cycles, 16 after an offset beat edge, so 256 row
       credits carry 16 rows a cycle and 16 row-end credits one row a pipe.
     - ``empty``; function-mode slack of compactor place 14 (+44.5 ps)
   * - 27
     - A copy with a word tag of its own that nothing clears matches a
       stale word 64 or 128 words later, and four stale keys go out.
     - moderate
     - The copy stays valid only while the head remains in its word and is
       cleared in the cycle after the head leaves, so the head cannot meet
       it again before the 7-bit word index wraps. A word saved from the
       combining register leaves the copy invalid.
     - Every unit run and bench run checks each key against the model;
       ``alternate_full`` writes every pipe's memory every fourth cycle.
   * - 28
     - The row-end queue's overflow check counts rows up to the value
       packer's pop, so it fires on correct behaviour once the credit
       returns at retirement.
     - minor
     - The check counts against the rows that the offset packer has read.
       The dealer asserts that no row or row-end credit count passes its
       reset value, which a credit returned twice would show.
     - ``backpressure``; the row-end queue's and the dealer's assertions
       in every run

Review of the facing tiles
--------------------------

The tiles' pins moved to one vertical edge of their abstract, the tiles of
each pair face each other across their channel and each repeater copy
stands in that channel (floorplan note, "Partition placement"). That
arrangement was reviewed in the same way before the top was laid out on
it, from the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The dealer's bus to the lower copy runs at least 353 um from the
       west strip (428 um to the copy's southern registers), with 238 um
       over the compactor and 105 um over u_tile2 where no buffer can
       stand. Placement 55 already misses by 37.0 ps on it.
     - serious
     - The routed repair sizes and buffers the lower feed on its extracted
       routes, which turn round the compactor through the channels, gives
       the nets still over the slew limit a wide rule, and repairs those
       that stay over (``flow/aim_slice/repair.tcl``). Route 16 went from
       -150.9 ps (flow) to +3.5 ps at sign-off, on ``build_key[11]`` to
       the lower copy, with no pin over the slew limit.
     - Sign-off slack and electrical of the top (aim_slice sign-offs 3 and 4);
       ``make flat-timing`` (+3.5 ps)
   * - 30
     - The tile had not been laid out with its pins on the east edge, and
       its memory columns stood on both vertical edges.
     - serious
     - The tile's memories moved to its west half and the tile was closed
       again through its own flow.
     - probe_tile sign-off 5 (SIGNOFF PASS, +42.4 ps, +8.5 ps)
   * - 31
     - The orientation rule picked the pin centroid nearest a feed below
       each tile, which gives R0 or R180 for every tile, and the floorplan
       check still wanted the tiles' pins facing south and north.
     - moderate
     - Each tile takes the orientation that turns its pins toward its pair
       and its survivors toward the compactor, and the check holds the
       pairs to facing edges.
     - Floorplan check on the placed top
   * - 32
     - The channel keep-outs are soft, so detailed placement may still put
       repair buffers there, and they come off before the repair after
       the tree.
     - moderate
     - Kept as they are: they steer global placement and its repair, and
       the trial route fell from 8,733 to 4,931 tracks with them. Whether
       buffers still enter them was not counted.
     - Placements 51 and 55
   * - 33
     - The mouth of the upper copy's channel has about 740 vertical
       tracks, against 718 copy inputs and 268 survivors if the bus comes
       along the channel above the compactor.
     - moderate
     - The keep-out over that channel moved the bus's buffers out of it,
       and the hot spot there is gone in placement 55's trial route.
     - Placement 55
   * - 34
     - The tile's chains were cut in bands from the west, so chain 0
       ended 75 to 100 um from its pins on the east edge.
     - moderate
     - The tile's chains are cut from south to north and run from the
       east edge and back.
     - Scan flush of the tile (3,817 flops)
   * - 35
     - No stepping-B trial route on the new arrangement, though the
       results leave the compactor where the channel is most crowded.
     - moderate
     - The stepping-B ECO ran on route 16: every result pin moved to the
       notch edge, 2,316 nets and the 92 stepping-A nets with wires beside
       the new pins were routed again with no router violation, and the
       result paths met their budgets (+63.5 ps to the outputs, +185.3 ps
       from the readys, flow). The ingest paths, whose budget stepping B
       raises by 50 ps, take a threshold-voltage swap in the same ECO.
     - aim_slice_b sign-off 1 (whole run on stepping-B ECO 4: every
       check passes but the throughput goal); ``make eco-changes``;
       ``make flat-timing-aim_slice_b``
   * - 36
     - The tiles' pins stand 0.008 to 0.020 um off the top's M4 tracks,
       and a third of them beside a rail's via stack.
     - minor
     - None: the routes jog. The router ends with no violation in the
       tile channels.
     - aim_slice route 10
   * - 37
     - ``core_clk`` has signal pins 0.096 and 0.144 um away on the tile's
       edge.
     - minor
     - None: its neighbours ``cfg_seed0[63]`` and ``cfg_seed1[0]`` do not
       change in function.
     - Sign-off clock checks
   * - 38
     - The trial abstract of placement 50 kept the old pin order, with
       pipe 1's survivors at the north end.
     - minor
     - Placements 51 to 56 and the tile use the plan's order.
     - probe_tile route 8

Review of the query ends
------------------------

The change that lets back-to-back queries meet at the input ports, with
each stream kept open for an armed next query and the next base taken in
the dealer's ending step, as the interface note ("Commands") and the
specification ("Query boundaries") describe it, was reviewed in the same
way, from the requirements and the changed plan, by a reader who had no
part in it. Each case was run on the RTL in a unit testbench or a
testbench run, and a case of severity none passed as the plan states.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - Sixteen queries of one full value beat (three rows, eight keys)
       sent back to back in stream mode take 47 input cycles for 128
       keys, 2.7 keys a cycle. Only one query is armed ahead, so a port
       closes after a packet that ends before the next arming. A query of
       one key is followed by 3 idle value cycles, queries of two value
       beats by 1, and the late offsets of a query behind a query of one
       value beat wait a cycle. The interface note only says that such a
       stream opens again "a few cycles" after the arming, which no
       testbench can check.
     - moderate
     - Open. Either a second query is armed ahead (the dealer already
       counts two starts), or the interface note gives the idle cycles
       after a query of one and of two value beats and the rate of a
       stream of them. The RTL before the change took 46 cycles for the
       same sixteen queries.
     - ``tests/unit/run_query_ends.sh``, cases ``formats`` and
       ``offsets`` (expected misses, listed); ``tests/unit/run_query_writes.sh short``
       (47 cycles)
   * - 40
     - Four queries in stream mode, and ``QUERY`` written two cycles
       after the fourth query's first beat. Once the fourth query ends,
       ``STATUS`` reads 0x1D1, with ``QUERY`` and ``STREAM`` set for as
       long as the next query waits, although stream mode has ended at
       that boundary and no packet is being accepted (``PENDING`` alone
       is expected). The command unit goes from the running query
       straight to the armed one and never passes the idle state that
       clears a stopped stream mode.
     - minor
     - A stopped stream mode is cleared at the end of the query that it
       governed also when the command unit goes straight to the armed
       next query. Only the status was wrong, since the next query's
       start cleared stream mode.
     - ``tests/unit/run_query_writes.sh writes`` (failed at 6 of its 228
       ``NONE`` and ``QUERY`` points before the fix, passes after it)
   * - 41
     - Stream mode, with query 1's first offset beat taken during query
       0's value packet of five beats. ``NONE`` lands one cycle later,
       one cycle before query 0's last value beat. The second rule of the
       interface note's command list says that a write during a packet is
       pending until the packet in progress ends and that stream mode
       ends there, which would stop query 1. The new rule and the RTL run
       query 1 and end stream mode after it.
     - minor
     - The second rule names the start of the next query as the boundary
       behind a running query, as the new rule does.
     - ``tests/unit/run_query_writes.sh writes`` (the RTL follows the
       new rule)
   * - 42
     - Short offset beats whose invalid lanes hold offsets within the
       query's values, which the port must ignore. The run record "Idle
       input cycles at query ends" gives the sign-off mutant check at 25
       of 30 caught after the change (at least 85% is needed), with
       ``row_valid[15]`` stuck at 1 in ``row_within`` surviving, because
       the testbench then filled invalid lanes with random data that
       never ends within a value beat. With such lanes over 14 queries
       that mutant gives 319 wrong result words, while the design is
       exact.
     - moderate
     - The extra top-level bench sends such lanes and is run by the
       mutant and coverage checks beside the locked testbench. The
       locked testbench now fills its invalid lanes with positions
       inside the query and with set keys, and catches that mutant
       alone, so a release meets the bar at 26 of 30.
     - ``tests/unit/run_query_writes.sh lanes`` (passes; fails with 319
       errors on that mutant); the locked testbench's ``review`` run and
       ``aim_slice_extra_tb`` in the sign-off mutant check
   * - 43
     - ``NONE``, ``QUERY`` or ``LOAD`` written in each cycle from before
       a stream's first query to after its fourth query starts (57 start
       points, with the second query's offsets on time and three cycles
       late), including the cycles of a last beat and of a first beat.
     - none
     - None needed. Every query whose first beat was taken at or before
       the write cycle runs and no later one does, ``QUERY`` adds exactly
       one query, and ``LOAD`` takes its first beat only on an idle
       dealer, after which a query on the new set is exact. The RTL
       before the change started a query whose first beat came two cycles
       after a ``NONE`` at 6 of these points.
     - ``tests/unit/run_query_writes.sh writes``; testbench runs
       ``modes`` and ``review``
   * - 44
     - A query that ends with lists of 25 and 30 keys at queue depth 4, a
       list across the next query's first beat edge, and a query of 300
       rows, mostly empty, whose end meets result ports held for 600
       cycles, so that the row credits run out (the dealer's count reaches
       0). An empty query and a single list of 40 keys follow.
     - none
     - None needed. Every result packet is exact and in query order.
     - ``tests/unit/run_query_writes.sh full``;
       ``tests/unit/run_query_ends.sh stall``; testbench runs
       ``backpressure``, ``empty`` and ``epoch``
   * - 45
     - A ``LOAD`` written behind a stream-mode query whose survivors are
       held by the result ports, with the next query armed and both input
       ports open. A ``QUERY`` written while that load runs.
     - none
     - None needed. The armed query is replaced and its ports close, the
       load's first beat waits 400 cycles until the results are released
       and the dealer is idle, and the ``QUERY`` is refused
       (``STATUS.REFUSED`` set, ``COMMAND`` reads 0).
     - ``tests/unit/run_query_writes.sh load``; testbench run ``modes``
   * - 46
     - Empty queries (one offset and one empty value beat) back to back
       with each other and with normal queries. Offsets offered 1 to 6,
       40 and 150 cycles after their values, a whole offset packet taken
       during the long value packet before it, and single lists of 200
       keys whose one offset beat ends more than 150 cycles before their
       values.
     - none
     - None needed beyond finding 39. Results are exact.
     - ``tests/unit/run_query_writes.sh short`` and ``late``;
       ``tests/unit/run_query_ends.sh offsets``
   * - 47
     - A core reset of 16 cycles, with the register-port reset, in each
       of the 15 cycles from a query's first value beat to past the next
       query's start.
     - none
     - None needed. Both input readys are 0 from the fifth cycle of the
       reset to 6 cycles after it, the result valids are 0 during it, and
       after a reload four queries, one of them empty, are exact. The
       four-state reset check of the top's RTL passes with the new
       registers.
     - ``tests/unit/run_query_writes.sh resets``;
       ``make reset-x-rtl-aim_slice``; testbench run ``resets``, also
       from a random start state

In every case above, each result packet was checked against its own query
in query order, so results never mixed between queries. The unit benches
ran at seeds 1 to 4, except the write sweep, which ran at seed 1 only.

At seed 3 the query-end bench's ``command`` case also fails with one idle
value cycle at a boundary. There the dealer's newest segment waited a
cycle for queue space on lanes of the beat before, three cycles ahead of
the end segment, as value beats waited five times inside packets in that
run. That wait is not caused by the query end, so it is not listed as a
finding.

The new registers (the follow and ahead flags of each port and the
dealer's start count) are plain ``core_clk`` registers with the
synchronous core reset and no clock gate of their own, so they join the
chains like the others. We read that from the RTL only. No scan flush was
run on a netlist of the changed design, the timing of the new paths from
a port's accept to the dealer's start count was not checked, and the
mutant check was not run.

Review of the pair buses and the window
---------------------------------------

The change that gives each tile pair its own key bus and the dealer a
window of three segments, as the specification describes it ("Data flow",
"Pipeline and latency" and "Window"), was reviewed in the same way, from
the requirements and the changed plan, by a reader who had no part in it.
Each case was run on the RTL in a unit testbench or a testbench run, and a
case of severity none passed as the plan states.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - At ``DISPATCH_DEPTH`` 4, the staging credits of one pair are held,
       so that its queues stay full and its lanes wait in the window,
       while the other pair runs. The held pair changes at random every 10
       to 80 cycles over 30 queries of up to 60 rows. Also a list of one
       beat that fills pipe 0, followed by single keys for pipes 1 to 7.
     - none
     - None needed. The free pair keeps taking the bus lanes that the
       full pair holds (10 of 10 rounds with pipe 0 full, 10 of 10 with
       pipes 0 to 3 full), no queue holds more than 4 entries, and every
       key is dealt once, on its value lane and in list order.
     - ``tests/unit/run_aim_dealer.sh`` (seeds 1 to 4);
       ``tests/unit/run_aim_dealer_window.sh`` (seeds 1 to 8)
   * - 49
     - Lists across a beat edge, and lists of up to 20 keys over three
       value beats, so that one pipe has lanes in the held, the middle and
       the new segment at once (58 cycles at seed 1, 44 to 82 at seeds 2
       to 8) while the held pair's credits stop and start.
     - none
     - None needed. Every pipe takes its keys in list order with the
       right first and last flags, and no list of a pipe starts before the
       one ahead of it has ended.
     - ``tests/unit/run_aim_dealer_window.sh``;
       ``tests/unit/run_aim_dealer.sh``; testbench runs ``workload`` and
       ``longlist``
   * - 50
     - A query end behind a stall. In the window bench 30 of the 30 query
       ends at seed 1 are cut while lanes still wait in the held or middle
       segment, with the row credits also held now and then. At the top,
       result ports held until the row credits run out.
     - none
     - None needed. The order slots leave in query and row order, the slot
       of every non-empty row names the pipe that took its keys, and every
       query closes with its end marker. At the top every result packet is
       exact and in query order.
     - ``tests/unit/run_aim_dealer_window.sh``;
       ``tests/unit/run_query_writes.sh full``; testbench runs
       ``backpressure``, ``empty`` and ``modes``
   * - 51
     - A load written after a query. The OR with the build keys is exact
       only if all 1,024 bits from the dealer are 0 while it is idle, and
       the lower copy must then carry the build keys to ``u_tile2`` and
       ``u_tile3``.
     - none
     - None needed. In both dealer benches ``deal_key`` is 0 in every
       cycle in which ``idle`` is set, ``a_one_key_source`` holds in all
       12 testbench runs, and queries after a load are exact on pipes 4 to
       7, which see the build keys through the lower copy alone.
     - ``tests/unit/run_aim_dealer.sh``;
       ``tests/unit/run_aim_dealer_window.sh``; ``tests/run_bench.sh``
       (all 12 runs, ``build`` and ``modes`` among them)
   * - 52
     - A core reset of 16 cycles while the held, middle and new segments
       and the skid register all hold lanes, with every staging credit
       held and the value port stalled for 10 cycles before it. Queries
       follow at once after the reset.
     - none
     - None needed. ``deal_valid``, ``deal_clear``, ``order_count`` and
       both readys are 0 from the first reset cycle, both buses are 0 by
       its end, and 4 cycles after it the dealer is idle with an empty
       window and its four entry roles apart. No key of the two queries
       cut by the reset is dealt after it, and the 11 queries after it are
       exact.
     - ``tests/unit/run_aim_dealer_window.sh``;
       ``tests/unit/run_query_writes.sh resets``; testbench run
       ``resets``; ``make reset-x-rtl-aim_slice``
   * - 53
     - Scan and reset of the new registers (the middle segment's lanes,
       pipes and entry roles, and the fourth lane store entry).
     - none
     - None needed. ``mid_lane`` and ``mid_entry`` take the synchronous
       core reset, and ``mid_pipe`` has none, as ``held_pipe``, because the
       lanes that use it are reset. The fourth entry is clocked through
       ``aim_clock_gate`` with ``scan_en`` on its test enable, so every
       new register shifts. Synthesis counts 9,714 registers, the 9,138 of
       the pair bus plus 528 for the fourth entry and 48 for the middle
       segment. We read this from the RTL and the count only.
     - ``make synth-aim_slice``; ``make reset-x-rtl-aim_slice``
   * - 54
     - Epoch wrap and row-end credits with the third beat. The epochs start
       at 65,500, so every pipe wraps while lanes wait in all three
       segments (8 clears), with the row and row-end credits held at
       random. Rows alternating 0 and 1 key at the top.
     - none
     - None needed. No clear meets a queue that is not empty, no pipe is
       dealt to during its 144-cycle hold, the row-end bound holds, and
       the ``empty`` run reads 8.000 elements a cycle.
     - ``tests/unit/run_aim_dealer_window.sh``;
       ``tests/unit/run_aim_dealer.sh``; testbench runs ``epoch`` and
       ``empty``
   * - 55
     - The specification says that the new register takes the next beat
       unless three segments remain that cannot share ("Window"), and that
       the lists beyond the eligible pipes wait ("Pipe choice"). In the RTL
       a segment gets its pipes only once every one of its new lists has an
       eligible pipe and its order slots have row credits. Until then the
       whole segment waits in the new register, and the next beat waits in
       the skid register, even with the held and middle segments empty. The
       window bench counts 64, 89 and 118 such cycles at seeds 2, 3 and 8.
     - minor
     - Both sections now give the RTL's rule (the new segment gets all
       its pipes and order slots in one cycle, or waits whole). The
       results are exact under it, and the bench figures were measured
       with it.
     - ``tests/unit/run_aim_dealer_window.sh`` (count printed)
   * - 56
     - The sizes table ("Floorplan and sizes") gives the top 42,777 cells
       with no run named, and its whole slice of 163,286 is not the sum of
       its rows (4 x 15,308 + 59,309 + 42,777 is 163,318). Synthesis of
       the top at this commit, with the partitions as black boxes, gives
       42,060 cells and 9,714 registers in 6,079.4 um2. Its layout
       estimate misses the clock by 14 ps, as in the run record "Dealer, a
       key bus for each tile pair and a three-beat window", but its worst
       slack is -207.5 ps (``u_rows.beat_start`` to ``new_length_flat``)
       against the record's -139.2 ps, outside the 60 ps spread that the
       record allows between runs.
     - minor
     - The table names the synthesis behind the top's count and totals its
       own rows. The spread is explained, and the figure is not one to
       judge the dealer by. Synthesis is repeatable: the same inputs give
       the same netlist, byte for byte, at four threads and at one. The
       two runs differed in their inputs: the record's run was made before
       the command unit's stream-stop change (finding 40), outside the
       dealer, and both figures come back exactly on their own RTL
       (-139.2 and -207.5 ps, both with the partitions as black boxes).
       The ideal-clock slack is not what synthesis optimizes: it closes
       its layout estimate, which counts the buffers that layout adds on
       nets of high fan-out, and any change of the text redraws the cells.
       On the two RTLs the dealer's paths by the layout estimate agree
       within 0.1 ps (-12.5 and -12.4 ps) while the ideal-clock figure
       moves by 68 ps, and with only the synthesis seed changed the
       ideal-clock figure spreads over 109 to 267 ps. With the partitions'
       timing views in place of black boxes, as the present build reads
       them, the top's worst ideal-clock slack is -275.5 ps and its layout
       estimate meets the clock by 3 ps. The layout estimate and the
       routed slack judge the dealer.
     - ``make synth-aim_slice`` twice and at one thread (same netlist);
       the review's and the record's RTL with black boxes; five seeds
       each on three inputs

The dealer benches ran at the seeds given, ``tests/run_bench.sh`` at seed 1
only, with all 12 runs passing (``workload`` 7.969, ``latency`` 14,
``empty`` 8.000), and again with ``RANDOM_START=1``. The extra top-level
bench and the query-write bench passed in full. The window bench
(``tests/unit/aim_dealer_window_tb.sv``) was seen to fail twice on scratch
copies of the dealer. With the middle segment's reset dropped it stops at
the end of the reset with keys on the buses and then deals keys of a cut
query, and with the middle lanes let go past the held lanes of their pipe
it reports keys out of list order and a queue of 5 entries.

We did not run a scan flush or a four-state reset check on a netlist of the
changed design, the mutant and coverage checks, or any layout step. These
have since been run on the routed top of this RTL (runs, "Top closing ECO
on the pair-bus layout"). The route and repair in the run record above end
with the build keys' leg to the lower copy 6.3 ps short of the clock, and
that was not run again. The rule that lets a new lane go when the middle
lane at its position waits was not built.
