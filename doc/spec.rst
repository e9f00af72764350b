Blairmore-AIM specification
===========================

Blairmore-AIM is one slice of the array-intersect materializer. A query
brings rows, each a list of 64-bit keys. The slice holds a build set of up
to 200 keys, keeps the keys of each list that are in the set, drops repeats
within the list and sends the surviving keys out as a new list, row by row
and in row order. One slice serves one 64-bit LPDDR5X-8000 interface, whose
64 GB/s over a 64-byte beat gives the 1.0 GHz core clock, so a 512-bit value
beat of eight keys arrives every cycle.

The ports, registers and commands are in the interface note. This note
covers the units inside, the partitions' ports, the floorplan and the
clocks.

Units
-----

========================= =========== =========================================
Unit                      Level       Job
========================= =========== =========================================
Ingest                    aim_slice   Port registers for both input streams
Dealer                    aim_slice   Splits value beats into lists and deals
                                      each list to one pipe
Command and register bank aim_slice   Commands, seeds, status, counters; the
                                      register-port crossing
probe_tile (four)         partition   Two pipes and a build engine
compactor                 partition   Survivor staging and the output packer
========================= =========== =========================================

Data flow
~~~~~~~~~

Ingest registers both input streams at the west edge. The dealer turns
the offsets into list lengths, walks the value lanes against them and deals
each whole list to one of the eight pipes. Each tile pair has its own
512-bit key bus, one for ``u_tile0`` and ``u_tile1`` (pipes 0 to 3) and one
for ``u_tile2`` and ``u_tile3`` (pipes 4 to 7). A lane keeps its position
from the value beat to its pair's bus, and a valid mask for each pipe marks
the lanes that the pipe takes.
The row order goes to the compactor on ``order_``. A pipe hashes each key,
looks it up in its two cuckoo tables, decides whether the hit is seen for
the first time in its list and passes the result to the compactor on
``surv_``. The compactor stages each pipe's survivors and packs them, row
by row in the order of ``order_``, into result beats.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Cycles count from the cycle in which the value beat is held in the port
register (cycle 1) to the cycle in which its survivor is held in the
compactor's combining register. The count applies to a key that finds its
pipe's queue empty.

===== ================================================ ============
Cycle Stage                                            Where
===== ================================================ ============
1     Port registers for values and offsets            top
2     List boundaries and row numbers                  dealer
3     Pipe choice and lane select                      dealer
4     Repeater register, one copy a tile pair          top
5     Tile input register, queue write                 probe_tile
6     Queue read, hash first half                      pipe
7     Hash second half, table address registered       pipe
8     Table read                                       pipe
9     Key compare, hit slot registered                 pipe
10    Seen-set read                                    pipe
11    First-seen decision, seen-set write              pipe
12    Tile output register on ``surv_``                probe_tile
13    Combining register                               compactor
===== ================================================ ============

That leaves one cycle of the 14 allowed. Every partition input is taken
into a register first, and every partition output comes straight from a
register.

The repeater register has two copies. The one for ``u_tile0`` and
``u_tile1`` stands in the channel under them. The one for ``u_tile2`` and
``u_tile3`` is placed along its wires, so the wire from the dealer to a
lower tile is split into two cycles instead of running up to 380 um in one
cycle after a register beside the dealer. Each copy
takes the key bus of its own pair. During a load both buses carry the build
keys, and in a query each carries the keys dealt to its pair's pipes. Loads
run only while the dealer is idle, an idle dealer deals zero keys, and a
build key is cleared in the cycle after its beat, so the two sources are
merged by an OR gate on each bus and no select reaches either bus
(assertion ``a_one_key_source``).

Dealer
------

The dealer holds a window of three segments: the held, the middle and the
new one. A value beat enters the window as the new segment when its lanes'
list boundaries are known from the offsets. New lists are given pipes in
row order as their beat enters the window, and the lanes are then sent to
their pipes as queue space allows, oldest segment first. Lanes of a later
list can so go to another pipe while one pipe's queue is full.

Rows are walked in order. A list is given its pipe and its order slot as
soon as its own boundaries are known, without waiting for the boundaries of
later lists in the same beat. So a value beat whose lanes are split by a
long run of empty rows is dealt up to the run, the run's order slots follow
as row credits allow, and the rest of the beat follows them.

Window
~~~~~~

A lane keeps its position on the key bus of its pipe's pair, so each lane
of a bus carries at most one key a cycle. Lanes of the two pairs at the same
position do not block each other. The lanes are granted in this order every
cycle:

1. held pipes whose held lanes all fit in their queues
2. lanes of the middle segment
3. lanes of the new segment
4. held pipes that cannot finish, on the lanes of their pair's bus that no
   earlier grant took, up to the first one taken

A pipe takes its keys in list order, so it takes no lane of a later
segment while an older segment holds lanes for it. A lane of the new
segment also waits while the middle segment holds a lane of the same pair
at its position, whether that lane goes or not. This keeps the middle
segment's grants off the new segment's grant path. The workload run reads
7.969 elements a cycle with this rule and with the rule that lets the new
lane go when the middle lane waits (``tests/run_bench.sh workload``, seed
1).

The new segment is given its pipes and its order slots all at once, in
the first cycle in which each of its new lists has an eligible pipe and the
row credits cover its order slots. Until then the whole segment waits in
the new register and grants nothing, even with the held and middle
segments empty, and the segment behind it waits in the skid register.

After the grants, the segments that still hold lanes move up, oldest first.
Two neighbouring segments share one register when their remaining lanes and
pipes are apart. Once the new segment has its pipes, the new register takes
the next segment unless three segments remain that cannot share. Every bus lane has four lane store
entries, for the held, the middle, the new and the skid segment, and a
segment that moves on changes only the roles of the entries (assertion
``a_entry_roles``).

Query boundaries
~~~~~~~~~~~~~~~~

A query starts in the dealer when it takes the query's first offset beat,
whose first offset is the base that the value positions are counted from.
The command unit arms the next query while the running one still takes
beats, and the ports stay open across the boundary, so the next query's
first beats wait in the port registers. The start of a query goes to the
dealer in the cycle in which its first beat is taken at a port. The dealer
counts these starts, because a short query can start before the query
ahead of it has taken its base.

When the dealer already holds every offset of the running query, the
offset port register can only hold the next query's first beat. The
dealer then takes that base in the step that ends the running query, and
splits the next query's first value beat in the following cycle, so the
value stream runs on without a gap. That case is decided from the held
offsets alone, with no port row, so the offset port's ready is no deeper
than for a refill. When the running query's last offset beat is taken in
its last step, the next base is taken one cycle later, and the value port
waits for one cycle while its register slice fills.

A query ends in the dealer (``query_taken``) in the step that cuts its
last segment, with the query's end marker. The command unit then makes the
next query the running one and arms the one after it, so only one query
is armed ahead of the dealer.

Pipe choice
~~~~~~~~~~~

Once a cycle the dealer ranks the pipes by free queue entries, from
registered counts, ties to the lower pipe number. The count of a pipe
includes the lanes already committed to it and not yet sent, in the window
and in lists that continue into the next beat, so a pipe that has just
taken a long list is not chosen again at once. The k-th new list of a beat
goes to the k-th ranked pipe. When fewer pipes are eligible than the
segment has new lists, no list of the segment is given a pipe, and the
ranking is made again in the next cycle (see "Window"). A pipe is left out of the ranking while
it has no row-end credit, while it waits for an epoch-wrap clear, or while
its epoch copy is 65,535. The ranking needs one sort of eight counts a
cycle, not eight dependent maximum searches, so it fits in the cycle. The
lists of a segment (each lane's list, the lengths and the list continued
from the last beat) are worked out as the segment enters the window and
are registered with it, so the grants start from registers.

Exact occupancy
~~~~~~~~~~~~~~~

A pipe issues one element every cycle in which its queue is not empty and
never pauses for any other reason, so the dealer keeps an exact copy of
each queue's occupancy: plus the lanes it deals, minus one each cycle that
the copy is not zero. No count comes back from a tile. The testbench
compares the copy with the queue.

Credits
~~~~~~~

=================== ======= ========================== ============ ==================
Credit              Initial Returned                   Round trip   Carries
=================== ======= ========================== ============ ==================
Staging, each pipe  256     For an element that does   14 cycles    13 keys a pipe a
                            not survive, when it       (miss), 19   cycle
                            reaches the compactor; for (survivor)
                            a survivor, when the
                            packer has taken it
Row (order slots)   256     When the offset packer     15 cycles,   16 slots a cycle
                            retires the slot           16 after an
                                                       offset beat
                                                       edge
Row end, each pipe  16      When the offset packer     15 cycles,   1.0 row a pipe a
                            retires a non-empty row    16 after an  cycle
                            of that pipe               offset beat
                                                       edge
=================== ======= ========================== ============ ==================

An element is dealt only with a staging credit of its pipe. A row, empty or
not, and the end marker of a query are put on ``order_`` only with a row
credit. A non-empty row is given to a pipe only with that pipe's row-end
credit.

A round trip is counted from the cycle in which the dealer grants a
segment. A row's end reaches the compactor's input register in cycle 11
and can be retired in that cycle. The retire decision is registered in
the offset packer (``retired`` for the row credits, ``consumed`` for the
row-end credits), then in the compactor's credit port registers, in the
dealer's input register and in its counter, so the credit can be granted
again in cycle 15. A slot that lies past an offset beat edge retires one
cycle later. The credits are taken from the packer's registers and not
from its decision, because the decision is the compactor's longest logic
path and lies 90 to 160 um from the credit pins.

Rows alternating 0 and 1 key size the row credits and row-end credits. At
7.92 keys a cycle the dealer starts 15.84 rows a cycle, and each pipe gets
0.99 rows with a key, since the lists of a beat go to different pipes.
With 256 row credits over 16 cycles the dealer can start 16 rows a cycle,
and 16 row-end credits over 16 cycles give each pipe one row a cycle. With
128 row credits, and the row-end credit returned only when the value
packer had taken the row, the case ran at 4.00 keys a cycle.

A retired row still waits for the value packer in the placed-row queue of
its pipe. Eight rows a pipe fit there, and the offset packer retires a
row only while its pipe has room, so the row-end credits and this
reservation together bound the rows of a pipe between the dealer and the
value packer. The dealer's idle (``STATUS`` bit ``IDLE``) means that every
credit is back and no pipe waits for an epoch-wrap clear. As before, it can
be set while the value packer still pops retired rows without survivors
and while result beats are in the output registers, since none of these
holds a credit.

Epoch wrap
~~~~~~~~~~

The dealer counts the lists started in each pipe, which is the pipe's
epoch. At 65,535 the pipe is taken out of the ranking. Once its queue copy
is zero the dealer pulses ``deal_clear`` for it and waits ``WRAP_HOLD``
(144) cycles. The tile lets the pipe's last element write its seen-set,
writes 0 to the 128 words and sets the epoch to 0. The dealer then sets
its copy to 0 and ranks the pipe again.

A request that reaches the tile while a load clears the seen-set is served
by that clear, which then ends with the epoch at 0. It happens when
``EPOCH_INIT`` is 65,535, since the load puts every pipe at the wrap.
A wrap clear started only after the load's clear would end about 260
cycles after the load, past the dealer's hold, and wipe the lists dealt
in between. The tile asserts that the clear serving a request ends
within ``WRAP_HOLD`` cycles of it.

Probe tile
----------

Each tile has two pipes and one build engine.

Pipe
~~~~

* Dispatch queue of ``DISPATCH_DEPTH`` entries that accepts up to eight
  elements a cycle, in lane order, and issues one a cycle. An entry holds
  the key and the list's first and last flags.
* Hashes h0 and h1 (``aim_pkg::seeded_hash``), one with each seed. The
  key XOR the seed passes a chi step (each bit XOR the inverse of the bit
  one place below it ANDed with the bit two places below, cyclically) and
  is XORed with its rotations left (towards bit 63) by 29 and 47 bits. A
  second chi step follows, and the eight bytes of the result are XORed into
  the 8-bit slot address. The first half is the pipe's cycle 6 and the
  second half cycle 7.
* Two 256x64 tables, T0 addressed by h0 and T1 by h1, and a valid bit for
  each slot in flip-flops. A key is in the set when a valid slot at its
  address in either table holds it. The hit slot is the table bit and the
  8-bit index.
* Seen-set: a 128x64 register file with a bit write mask. Word
  ``slot[7:1]`` holds the 16-bit epochs of four slots, at lane
  ``{table, slot[0]}``. A hit is first-seen when the stored epoch differs
  from the element's epoch.

The first element of a list increments the pipe's epoch in its decision
cycle, so the next list starts with no idle cycle. The register file
returns the old word when it is read in the cycle of a write. So the
decision compares the hit slot with that of the element one cycle ahead,
and where they share a word, takes that element's written epoch for the
lane it wrote. An element two or more cycles ahead has already written.

Build engine
~~~~~~~~~~~~

The engine takes a beat of up to eight build keys, inserts them one at a
time into both pipes' tables at once and keeps both copies equal. For each
key it reads both candidate slots. A key found there is skipped. Otherwise
it goes to a free candidate slot, T0 first, or displaces T0's occupant,
which then moves to its other table, and so on. After ``MAX_KICKS`` (32)
displacements the insertion fails, the key in hand is lost and
``stat_fail`` rises. At the start of a load the engine clears the valid
bits, clears both seen-sets over 128 cycles and loads the epochs from
``cfg_epoch_init``.

Compactor
---------

Each pipe has a 64x256 single-port staging memory, four survivors a word.
Survivors are gathered four at a time in a combining register and written
as one word, and the packer can read a partly filled word from that
register. A flip-flop queue of ``ROWEND_DEPTH`` survivor counts for each
pipe records the row ends. At most two non-empty rows of one pipe are
retired in a cycle, within what ``credit_rowend`` can return. Each result
stream is driven straight from the packer's output register, which loads
when the stream is ready or holds no beat. The packer follows the order slots, takes each
row's survivors from its pipe in row order and fills result beats of eight
keys and sixteen offsets. It retires up to sixteen order slots and eight
survivors a cycle.

The order queue holds ``ROW_CREDITS`` slots in sixteen banks. The offset
packer sums each batch of retired rows into offsets and places every row,
and it hands each placed row its survivor count, taken as the step of the
batch sums at the row's lane. The placed-row queue keeps the count with
the row's position, because the count table entry is returned to the
dealer when the row is retired.

Staging read
~~~~~~~~~~~~

A write returns the old word on the staging memory's port, so a word read
in a write cycle is lost. The value packer decides in one cycle which
survivors it takes and routes them in the next, so without help every
write cost the pipe one take. At 7.92 keys a cycle a pipe needs 0.99 rows
a cycle and can finish one, so it cannot win a lost cycle back.

Each pipe therefore keeps a copy of its head word (256 flip-flops) in its
survivor stage, so the packer still gets one 256-bit staging read a pipe:

* The copy is loaded when the port holds the head word and the port is
  about to be used, by a write or by a read of the next word.
* The port reads the word after the head ahead of need whenever that word
  is in the memory and the port is free.
* The copy holds the index of its word and stays valid only while the head
  remains in that word. The head never returns to a word it has left
  before the 7-bit word index wraps, so a stale copy never matches.
* A head in lane 0 of the word being written is saved in lane 0 of the
  copy, because the combining register's lane 0 takes the next key in that
  cycle. The other three lanes are read from the combining register.

The packer's source select for each lane of a pipe picks the combining
register or the staging read. The stage selects the staging read from the
copy or from the memory's port by a register set in the cycle of the
decision, so the packer's own select stays two-way.

A take may run past the end of the head word, up to four survivors, so a
row whose survivors cross a staging word needs no second take. The lanes
below the head lane then hold the word after the head, from one of three
places:

* the port, when the copy holds the head word and the port holds the next
  word, read ahead or read in this cycle, with no write;
* the copy, in a write cycle, which loses the word read ahead. Its lanes
  below the head lane are loaded from the port in that cycle, where the
  head word's own survivors are already taken, so each lane of the copy
  has a clock gate of its own;
* the combining register, which offers only the survivors before the
  current one, so that its lane select stays out of the packer's decision.

The packer still takes at most four survivors from a pipe a cycle. At a
``DISPATCH_DEPTH`` above 4, rows of more than four survivors therefore
need two takes and run below 8 keys a cycle.

Value packer window
~~~~~~~~~~~~~~~~~~~

The value packer places survivors in a ring of sixteen lanes, which holds
the oldest unsent beat and the one after it. The oldest beat leaves when
the fill register shows its lanes complete. That decision comes from
registers, so in the same cycle the pipes already decide against the
window that follows the leaving beat. Their lanes are routed in the next
cycle, when the leaving beat's ring lanes are free. Without this the
window moved two cycles after a beat was complete, and on rows alternating
0 and 1 key a pipe one row behind held the other pipes out of the window.

Partition ports
---------------

All partition ports are on ``core_clk``. ``core_rst_n`` of a partition is
the top's synchronized reset, used synchronously. In the tables, ``p`` is a
pipe (0 to 7 at the compactor, 0 or 1 in a tile) and ``l`` a lane.

probe_tile
~~~~~~~~~~

================ ==== ===== ===================================================
Port             Dir  Bits  Meaning
================ ==== ===== ===================================================
core_clk         in   1
core_rst_n       in   1     Synchronous reset
deal_key         in   512   Lane keys of the tile pair's bus
deal_valid       in   16    Bit ``8p + l``: lane ``l`` goes to local pipe ``p``
deal_first       in   8     Lane is the first element of its list
deal_last        in   8     Lane is the last element of its list
deal_clear       in   2     One-cycle pulse: epoch-wrap clear of local pipe
build_valid      in   8     Lane of ``deal_key`` is a build key
build_start      in   1     One-cycle pulse: a load starts
cfg_seed0        in   64    Active seed of h0, sampled at ``build_start``
cfg_seed1        in   64    Active seed of h1, sampled at ``build_start``
cfg_epoch_init   in   16    Sampled at ``build_start``
surv_valid       out  2     An element leaves the pipe
surv_hit         out  2     It survives
surv_last        out  2     It is the last of its list
surv_key         out  128   Its key
stat_busy        out  1     The engine or a load-time clear is busy
stat_fail        out  1     An insertion failed since ``build_start``
stat_keys        out  8     Distinct keys inserted since ``build_start``
scan_en          in   1
scan_in          in   4
scan_out         out  4
================ ==== ===== ===================================================

``stat_busy`` is 1 no later than three cycles after the tile's input
register has taken ``build_start`` or a build beat, and stays 1 until the
work is done. The top looks at it ``BUILD_GAP`` (8) cycles after it drove
the beat. A build beat is sent only when every tile's ``stat_busy`` is 0.
``stat_fail`` rises at least two cycles before ``stat_busy`` falls, so the
top takes the failures through one register more than the busy flags and
still reads them at the end of the load.

compactor
~~~~~~~~~

================ ==== ===== ===================================================
Port             Dir  Bits  Meaning
================ ==== ===== ===================================================
core_clk         in   1
core_rst_n       in   1     Synchronous reset
surv_valid       in   8     As at the tiles, pipe ``p`` = 2 x tile + local pipe
surv_hit         in   8
surv_last        in   8
surv_key         in   512
order_count      in   5     Order slots this cycle, 0 to 16
order_slot       in   80    Slot ``i`` in bits ``5i+4:5i``: kind (1:0 of
                            the upper bits) and pipe (2:0)
credit_stage     out  32    Bits ``4p+3:4p``: staging credits returned to pipe
credit_row       out  5     Row credits returned, 0 to 16
credit_rowend    out  16    Bits ``2p+1:2p``: row-end credits returned to pipe
out_val_*        both       Result value stream, to the top-level ports
out_off_*        both       Result offset stream, to the top-level ports
stat_survivors   out  4     Survivors sent on ``out_val`` this cycle
scan_en          in   1
scan_in          in   4
scan_out         out  4
================ ==== ===== ===================================================

Order slot kinds are ``ORDER_EMPTY`` (a row with no elements),
``ORDER_ROW`` (a non-empty row in the named pipe) and ``ORDER_END`` (the
query's end marker, after its last row). Slots of one cycle are in row
order, slot 0 first.

The result ports of the compactor drive the top-level ports with no
register between, so their budgets are the compactor's.

Clocks and resets
-----------------

========= ============== ============= ===================================
Clock     Function       Scan shift    Reaches
========= ============== ============= ===================================
core_clk  1.0 GHz        100 MHz       All partitions and the top's datapath
reg_clk   200 MHz        100 MHz       The register port's handshake only
========= ============== ============= ===================================

The two clocks are asynchronous. The register handshake is the only
crossing: the request level crosses into ``core_clk`` through a two-flop
synchronizer, the access is made in the core domain, the read data is held
in a core register, and the acknowledge level crosses back through another
synchronizer. The read data is taken in the ``reg_clk`` domain only once
the synchronized acknowledge is seen, so it has been stable for at least
two ``reg_clk`` cycles. Both crossings and the reset inputs are bounded to
one core period in the constraints.

Each reset is synchronized into its own domain by two flip-flops and used
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
The core reset then passes one register stage to the partitions, which
take it into a register first like every other input. So a core reset
reaches every register within five ``core_clk`` cycles of its assertion,
and the minimum length of 16 cycles leaves room for the packer's and the
dealer's state to be cleared with the streams held idle. The register
port's reset reaches its registers within three ``reg_clk`` cycles, and its
minimum length is 4.

The memories are not reset. Slot valid bits are flip-flops, and the
seen-sets are cleared at every load, so no memory word is read before it is
written.

Scan and clock gating
---------------------

Every flip-flop but the scan-stage registers below is replaced by an SDFH
scan flip-flop after the floorplan, and the chains are stitched by location after global placement. A chain
stays within one clock domain, and none ends on a synchronizer's first
stage.

============== ====== ========= =================================
Level          Chains Clock     Top-level scan ports
============== ====== ========= =================================
u_tile0 to 3   4 each core_clk  ``scan_in[15:0]``, ``scan_out[15:0]``
u_compactor    4      core_clk  ``scan_in[19:16]``, ``scan_out[19:16]``
aim_slice      3      core_clk  ``scan_in[22:20]``, ``scan_out[22:20]``
aim_slice      1      reg_clk   ``scan_in[23]``, ``scan_out[23]``
============== ====== ========= =================================

Each partition chain passes one register at the top on its way in and one
on its way out (``u_scan_stage``), so that the wire between a partition's
scan pins and the scan ports on the north edge, up to 400 um for the lower
tiles, has a cycle of its own. These 40 registers stay plain flip-flops and
make each partition chain two bits longer at the top-level ports.

Clock gates are ICG cells behind the wrapper ``aim_clock_gate``, with the
test enable on ``scan_en``, so every register shifts in scan mode.

Measured figures
----------------

The sustained workload loads a full build set and then sends four queries
of 800 rows in stream mode, each row a list of 1 to ``DISPATCH_DEPTH``
keys, with both result streams always ready. The rate holds at any share
of surviving keys, which ``tests/unit/run_survivor_rate.sh`` measures with
every key surviving. ``elements_per_cycle`` is the
number of value keys accepted at ``in_val`` divided by the cycles of the
measuring window, which leaves out the start and the tail of the run.
Rows alternating 0 and 1 key are measured in the same way on one query of
8,000 rows (``empty_elements_per_cycle``). The figures are for these query
lengths. Each query can cost a cycle at its boundary, and one more for an
empty last offset beat when its offset count is a multiple of 16, so
shorter queries run slower.

``latency_cycles`` is counted from the cycle in which the value beat is in
the port register to the cycle in which the survivor is in the compactor's
combining register, for a key that finds its queue empty. The testbench
sees only the ports, so it measures from the accepting clock edge at
``in_val`` to the edge at which the result beat carrying the key is seen
on ``out_val``, and subtracts ``PACK_LATENCY`` (7), which is the fixed
number of cycles from the combining register to ``out_val`` in an idle
compactor with both streams ready.

Floorplan and sizes
-------------------

The slice is an L whose northeast notch holds the memory controller. The
compactor sits in the southwest corner, the upper tiles above it and the
lower tiles east of it under the notch. The dealt data runs east in the
channel above the compactor and turns south at the notch corner, and
survivors enter the compactor from the north and the east. Ingest sits on
the west edge, the register port and scan on the north edge, and the
results on the south edge in stepping A and on the notch's vertical edge
in stepping B. The floorplan note derives the outline, the channels, the
pin order and the power grid from the partitions' sizes.

The sizes below are from synthesis at ``DISPATCH_DEPTH`` 4, the depth in
4 to 16 that brings the whole slice nearest its planned 117,000 cells. The
synthesis note gives the counts at every depth, with one key bus. The
top's count here is that of the dealer with a key bus for each tile pair
and a three-beat window, from the synthesis that aim_slice route 21 started
from, with the partitions' timing views (33,896 with one bus).

============ ============ =========== ============ ========================
Level        Planned      Synthesized Utilization  Partition size
============ ============ =========== ============ ========================
probe_tile   21,000       15,401      54%          102.6 x 113.7 um
compactor    20,000       59,252      46%          236 x 202.5 um
aim_slice    13,000       42,374      (channels)   518.2 x 338.2 um box
Whole slice  117,000      163,230
============ ============ =========== ============ ========================

SLVT cells are 8.5% of the synthesized slice, against the limit of 28%.

The IR-drop limit of 3% a rail is shared out as 1% inside each partition
and 2% at the top level, because the drops add. The partitions' port
budgets are derived in the budgets note. Every partition input goes into a
register first and every partition output comes from a register, so a
budget is the share of the period that the top-level wire takes.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6b3b537. A later change to it needs a reason
from a sign-off report, a review or a failing test. At freeze the
utilization targets give the areas below, from which the outline can join
the locked limits.

============ ================ ========== ========== ================================
Level        Die (um)         Die (um2)  Core (um2) Utilization at freeze
============ ================ ========== ========== ================================
probe_tile   102.6 x 113.7    11,666     11,200     54% (6,048 um2 of cells, taps
                                                    and memories)
compactor    236 x 197        46,492     45,518     46.5% at placement of the frozen
                                                    netlist (compactor place 13)
aim_slice    518.2 x 332.74   172,426    170,536    L of 127,533 um2, channels of
             box                                    12 um between the blocks
============ ================ ========== ========== ================================

The frozen RTL synthesizes to 49,514 cells in the compactor, against
49,665 for the netlist of compactor route 13 that the top places.

The row-credit change was made after freeze, because the bench run
``empty`` measured 4.00 keys a cycle against its goal of 7.92. It raised
the row credits to 256 and changed the row-end credit, the staging read
and the value packer's window (section Credits, and section Compactor).
The compactor then synthesized to 59,309 cells and placed at 50.8% on
the frozen die (compactor place 14). The
areas are those of the signed-off layouts (probe_tile sign-off 4,
compactor sign-off 2 and 3, aim_slice sign-off 1).

With the row credits the compactor's layout came to 51.06% on the frozen
die, over the floorplan check's five points, so its outline was taken to
236 x 202.5 um (47,790 um2). Its core of 46,848 um2 holds the synthesized
netlist at 45.6%, and the placement reads 49.6% (compactor place 21). The
top's outline follows from the partitions' sizes and grows to a box of
518.2 x 338.24 um.
