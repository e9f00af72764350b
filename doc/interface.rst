Blairmore-AIM interface
=======================

This note specifies what is seen at the ports and registers of ``aim_slice``.
A testbench or a user of the block needs nothing else. Constants named in
capitals are those of the package ``aim_pkg``.

Clocks and resets
-----------------

========== ======================== ==========================================
Port       Direction                Meaning
========== ======================== ==========================================
core_clk   input                    1.0 GHz in function, 100 MHz in scan shift
core_rst_n input, asynchronous, low Core reset
reg_clk    input                    200 MHz, asynchronous to core_clk
reg_rst_n  input, asynchronous, low Register-port reset
========== ======================== ==========================================

Each reset is synchronized into its own domain by two flip-flops, and all
logic uses the synchronized reset synchronously.

* ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles.
  This covers the synchronizer, the reset pipeline to the partitions and one
  cycle of margin.
* ``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles.
* Both may be asserted at any time, alone or together, and released in any
  order.

A core reset clears the dealer, the queues, the pipes, the compactor, the
command slot, the counters and the status. The build set is lost, so
``STATUS.LOADED`` is 0 and a load must precede the next query. The seed and
``EPOCH_INIT`` registers return to their reset values. ``out_val_tvalid``
and ``out_off_tvalid`` are 0 from at most five ``core_clk`` cycles after
``core_rst_n`` falls until results of a new query are ready. A result packet that was being sent is cut short,
so the receiver of the result streams must be reset with the core.

A register-port reset returns the port's handshake to idle. ``reg_ack``
falls within three ``reg_clk`` cycles of ``reg_rst_n`` falling and stays 0
until the reset ends. The core domain and its registers keep their state,
and traffic on the streams goes on. A request that is still raised when
the register-port reset ends is taken as a new access.

No port accepts a transfer while the logic behind it is in reset.

* ``in_val_tready`` and ``in_off_tready`` stay 0 until at least 6
  ``core_clk`` cycles after ``core_rst_n`` rises, and then until a command
  opens a packet.
* The register port starts no access while the core reset, seen through a
  synchronizer in the ``reg_clk`` domain, is active. A request raised then
  is performed and acknowledged after the core reset ends, against the
  reset values.
* A core reset that meets an access already under way either lets it
  finish, with ``reg_ack`` and then the reset clearing its effect, or
  repeats it after the reset ends. A host must take every register as reset
  after a core reset, whichever happened.

Streams
-------

All four streams are AXI4-Stream on ``core_clk``. A beat is transferred in
a cycle in which ``tvalid`` and ``tready`` are both 1.

================= ====== ==== ================================================
Port              Dir    Bits Meaning
================= ====== ==== ================================================
in_val_tdata      in     512  Eight int64 keys, lane ``l`` in bits 64l+63:64l
in_val_tkeep      in     64   One bit a byte
in_val_tlast      in     1    Last beat of the value packet
in_val_tvalid     in     1
in_val_tready     out    1
in_off_tdata      in     512  Sixteen int32 offsets, lane ``l`` in 32l+31:32l
in_off_tkeep      in     64
in_off_tlast      in     1    Last beat of the offset packet
in_off_tvalid     in     1
in_off_tready     out    1
out_val_tdata     out    512  Surviving keys, as for the input
out_val_tkeep     out    64
out_val_tlast     out    1
out_val_tvalid    out    1
out_val_tready    in     1
out_off_tdata     out    512  Result offsets, as for the input
out_off_tkeep     out    64
out_off_tlast     out    1
out_off_tvalid    out    1
out_off_tready    in     1
================= ====== ==== ================================================

Packet format
~~~~~~~~~~~~~

A value packet holds ``V`` keys and an offset packet ``R + 1`` offsets,
where ``R`` is the number of rows. Both follow the same rule, with ``W``
lanes a beat (8 for values, 16 for offsets): the packet has ``floor(n / W)``
full beats, followed by beats whose valid lanes are a prefix of the beat, and
only the last beat may be partial. ``tkeep`` is all ones for a valid lane and
all zeros for an invalid one. A packet with no keys is one beat with
``tkeep`` 0 and ``tlast`` 1.

The block sends result packets in exactly this form, and the last beat of
each result packet always holds ``n mod W`` lanes. So a result value packet
of ``S`` keys is ``floor(S / 8)`` full beats and one last beat with
``S mod 8`` keys, which has ``tkeep`` 0 when ``S`` is a multiple of 8,
including 0. A result offset packet of ``R + 1`` offsets is
``floor((R + 1) / 16)`` full beats and one last beat with
``(R + 1) mod 16`` offsets.

The input may use either form for its last beat: a partial beat, or a full
beat with ``tlast``, or a full beat followed by an empty beat with ``tlast``.
Data in invalid lanes is ignored, and so is ``tdata`` in a beat with no
valid lane. A partial beat that is not the last, or a ``tkeep`` that is not
a prefix of whole lanes, gives undefined results until the next core reset.

Because the last result beat always holds the remainder, a packet whose
length is a multiple of the beat ends with an empty beat. This costs one
output cycle a query in that case only, and it lets the packer send each
full beat as soon as it is full.

Queries
~~~~~~~

A query is exactly one offset packet and one value packet. Offsets are
int32 and non-decreasing, ``off[0]`` may be any value, row ``i`` holds the
keys ``off[i]`` to ``off[i+1] - 1`` counted from ``off[0]``, and
``off[R] - off[0]`` equals ``V``. A query with no rows has one offset and an
empty value packet. The block checks neither rule. An offset packet that
breaks them gives undefined results until the next core reset.

For each query the block sends exactly one result offset packet and one
result value packet. The result row ``i`` holds, in input order, each key of
input row ``i`` that is in the build set and has not appeared earlier in
row ``i``. The result offsets start at 0 and count survivors, so the
result offset ``i + 1`` minus offset ``i`` is the number of survivors of
row ``i``. Results leave in query order.

The two input streams are taken independently within limits. The value
port takes at most two beats beyond the offsets that cover them, and the
offset port at most three beats from the one that holds the first row that
the values taken do not complete. A source must send both streams side by
side and never hold back one until the other's packet is sent. Likewise, the
two result streams run independently only within the staging capacity, so
a receiver must never wait for the end of one result packet before it takes
beats of the other.

Load
~~~~

A load is one value packet of build keys. Keys are taken in order. A key
equal to an earlier key of the packet is inserted once. When the packet
holds more than ``MAX_BUILD_KEYS`` (200) distinct or repeated keys, the
keys after the 200th are dropped, the load fails and ``STATUS.OVERFLOW`` is
set. When the insertion of a key needs more than ``MAX_KICKS`` (32)
displacements, the load fails. A failed load leaves no usable set.

The hashes are ``aim_pkg::seeded_hash`` of the key under ``SEED0`` (table
T0) and ``SEED1`` (table T1), and the insertion order is given in the
specification, so whether a set loads can be predicted exactly. Three
distinct keys with equal h0 and equal h1 can never all be placed, so a load
that holds them always fails. About 1% of random sets of 200 keys fail
too, and a reload with new seeds is the cure.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With the result streams always ready, the block accepts 8 keys a cycle on
lists of 1 to ``DISPATCH_DEPTH`` keys (FIGURE ``elements_per_cycle``, at
least 7.92 over the sustained workload). A list longer than the dispatch
queue runs at one key a cycle. A key that finds its pipe's queue empty
reaches output staging at most 14 cycles after its value beat was accepted
(FIGURE ``latency_cycles``).

Queries sent back to back in stream mode, or under a ``QUERY`` written
during the query before them, follow each other at the ports with no idle
cycle when the next query is armed in time (see "Commands"). The first
value beat of the next query is taken in the cycle after the last value
beat of the one before it. The value port may wait for one cycle shortly
after each boundary while the dealer starts the next query.

Commands
--------

The register ``COMMAND`` arms a load or a query. ``in_val_tready`` and
``in_off_tready`` are 0 between packets until a command is armed, so no
packet starts without one. Each command governs exactly one value packet,
the next one to start after the write, except ``STREAM``, which makes
every later packet a query until the next write of ``COMMAND``.

============ ===== ============================================================
Op           Value Effect
============ ===== ============================================================
NONE         0     Clears a pending command. Ends stream mode at the next
                   packet boundary.
LOAD         1     The next value packet is a load.
QUERY        2     The next value packet, with the next offset packet, is a
                   query.
STREAM       3     Every value packet from the next one on is a query.
============ ===== ============================================================

A query opens both input streams, and a load opens only the value stream,
so ``in_off_tready`` is 0 during a load. A stream closes after the last beat
of its packet unless the next query is already armed, and it then stays
open for that query's packet, so the host can send each stream back to
back. In stream mode, and with ``QUERY`` or ``STREAM`` pending during a
query, the next query is armed while the running query's packets are
taken, as soon as the dealer has taken every beat of the query before the
running one. Only one query is armed ahead, so a stream whose packet ends
before that (a query of one or two value beats, for example) closes and
opens again a few cycles after the arming. Commands meet as follows.

* A command is pending from its write until the first beat of its packet
  is taken at a port (for a query, the first beat of either stream). For a
  query armed behind a running one this can be its first offset beat,
  taken while the running value packet still runs. A second write while
  one is pending replaces it, even when the ports have already been opened
  for the first. ``COMMAND`` reads the pending op. A beat taken in the
  cycle of a write belongs to the pending command, and the write then
  waits for the next boundary.
* A write during a packet, or during stream mode, is pending until the
  next boundary: the end of the packet in progress, or behind a running
  query the start of the next query (below). Stream mode ends at that
  boundary. A write in the cycle in which a stream-mode packet starts
  belongs to the next boundary.
* Behind a running query the boundary is the start of the next query. A
  write made before any beat of the armed next query is taken replaces it,
  and a port that was already open for it closes. Once the next query has
  taken a beat at either port it runs as armed, so a ``NONE`` written after
  its first offset beat ends stream mode after that query.
* ``QUERY`` or ``STREAM`` written while ``STATUS.LOADED`` is 0 is refused.
  It sets ``STATUS.REFUSED`` and leaves the pending slot as it was. Note
  that ``LOADED`` is 0 throughout a load, so a query must be written after
  the load has finished.
* ``LOAD`` opens the value stream only once the queries before it have
  left the pipes and the compactor's staging and every epoch-wrap clear has
  ended. Their results may still be waiting in the packers and at the
  result ports, so the result receiver must keep taking results for the
  load to start. The load starts when its first beat is taken, and
  ``STATUS.LOADED`` falls then. A query command written while the load is
  still pending is accepted and replaces it.
* A query command written in the cycle in which the load's first beat is
  taken stays pending behind the load, because that beat belongs to the
  load. It is started once the load has finished and ``STATUS.LOADED`` has
  risen. If the load fails, the query is dropped, ``STATUS.REFUSED`` is
  set and nothing stays pending.
* The new seeds and ``EPOCH_INIT`` take effect when the load starts. A
  write of them in that same cycle takes effect at the next load.
* A load is finished when every key is inserted, the failure check is done
  and the seen-sets are cleared. ``STATUS.LOADED`` or
  ``STATUS.LOAD_FAILED`` then rises, and the next command may start.
* A query may start while earlier queries are still in the pipes. Results
  never mix between queries.
* Any accepted write of ``COMMAND``, ``NONE`` included, clears
  ``STATUS.REFUSED``.

Register port
-------------

=========== ===== ==== =========================================================
Port        Dir   Bits Meaning
=========== ===== ==== =========================================================
reg_req     in    1    Request, held until ``reg_ack`` is 1
reg_write   in    1    1 for a write, held with ``reg_req``
reg_addr    in    8    Byte address, held with ``reg_req``; bits 1:0 ignored
reg_wdata   in    32   Write data, held with ``reg_req``
reg_ack     out   1    Access done; held until ``reg_req`` falls
reg_rdata   out   32   Read data, valid while ``reg_ack`` is 1
=========== ===== ==== =========================================================

The port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with the other inputs stable. The block performs the access in
the core domain and raises ``reg_ack``. The host then drops ``reg_req``, and
the block drops ``reg_ack``. A new request may be raised in the cycle after
``reg_ack`` is seen low. Accesses take effect in the order of their
requests, since only one is outstanding.

Registers
---------

All registers are 32 bits. A read of an address that is not listed
returns 0, and a write there is ignored. Bits that are not listed read 0,
and writes to them are ignored.

======= =========== ==== ====================== ===============================
Address Name        Mode Reset                  Contents
======= =========== ==== ====================== ===============================
0x00    ID          RO   0x4149_4D01            Block identifier
0x04    COMMAND     RW   0                      Bits 1:0 op. Reads the pending
                                                op, 0 when none is pending
0x08    STATUS      RO   0x0000_0100            See below
0x10    SEED0_LO    RW   0x7F4A_7C15            Seed of hash h0, bits 31:0
0x14    SEED0_HI    RW   0x9E37_79B9            Seed of hash h0, bits 63:32
0x18    SEED1_LO    RW   0x27D4_EB4F            Seed of hash h1, bits 31:0
0x1C    SEED1_HI    RW   0xC2B2_AE3D            Seed of hash h1, bits 63:32
0x20    EPOCH_INIT  RW   0                      Bits 15:0, each pipe's list
                                                epoch after a load
0x24    BUILD_KEYS  RO   0                      Distinct keys of the last load
0x30    ROWS        RC   0                      Rows placed in the row order
                                                by the dealer
0x34    ELEMENTS    RC   0                      Keys of the value beats that
                                                the dealer has taken, up to
                                                two beats after the port
0x38    SURVIVORS   RC   0                      Keys sent on ``out_val``
0x3C    WRAPS       RC   0                      Seen-set clears after an epoch
                                                wrap, all pipes
======= =========== ==== ====================== ===============================

RC counters count up and wrap at 2^32. Any write clears the counter, and
events of the cycle of the write are not counted. ``ROWS`` and
``ELEMENTS`` are exact once the block is idle.

STATUS bits:

=== ============ ================================================================
Bit Name         Meaning
=== ============ ================================================================
0   LOADED       The build set is loaded and usable
1   LOAD_FAILED  The last load failed; queries are refused
2   OVERFLOW     The last load had more than 200 keys
3   REFUSED      A query command was refused; cleared by an accepted command
4   PENDING      A command waits for its packet
5   LOADING      A load is in progress
6   QUERY        A query has started at a port and the dealer has not yet
                 taken all its beats, or stream mode is on
7   STREAM       Stream mode is on, from the first beat of its first packet
8   IDLE         Every credit of the dealer is back and no epoch-wrap clear
                 runs. Result beats may still wait to leave.
=== ============ ================================================================

``LOAD_FAILED`` and ``OVERFLOW`` both clear when a load starts.
``OVERFLOW`` can rise while the load runs.

``BUILD_KEYS`` counts the distinct keys that the last load inserted, up to
its failure if it failed. A key counts when its insertion ends in a free
slot, so the key whose insertion fails is not counted. Writes to the seeds
take effect at the start of the next load, so a seed written during a
query never changes its lookups. ``EPOCH_INIT`` takes effect at the start
of the next load too. A value of 65,530, for example,
brings every pipe to an epoch wrap after five lists. At 65,535 every pipe
wraps at the load itself, and the load's seen-set clear serves the wrap,
so the results are the same as for any other value. The dealer then
holds the pipes for 144 cycles from the load's start, and a query that
follows at once waits for them.

Scan
----

========= ===== ==== ==========================================================
Port      Dir   Bits Meaning
========= ===== ==== ==========================================================
scan_en   in    1    Shift enable, 0 in function
scan_in   in    24   Chain inputs
scan_out  out   24   Chain outputs
========= ===== ==== ==========================================================

Chains 0 to 15 run through the tiles (four each, tile ``t`` holding chains
4t to 4t+3), 16 to 19 through the compactor, 20 to 22 through the top
level's ``core_clk`` registers and 23 through its ``reg_clk`` registers.
The chains are stitched after placement, so in the RTL ``scan_out`` is 0.
In scan shift both ``core_clk`` and ``reg_clk`` run at 100 MHz.
