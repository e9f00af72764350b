Rate with every key surviving
=============================

With every key in the set the block took 5.7 to 6.7 keys a cycle on rows
of 1, 3 or mixed lengths, and 7.96 to 7.98 only on rows of 2 or 4 keys.
With half the keys in the set every shape ran at 7.96 to 7.99, so the
dealer and the tiles kept up and the loss was in the compactor. A pipe's
survivor stage offered the value packer at most what was left of its
head staging word (``available = 4 - head[1:0]``), and the packer took no
more than that from a pipe in a cycle. A row whose survivors crossed a
four-key staging word needed a second take, and the oldest result beat
waited for it. Rows of 2 or 4 survivors never cross a word. The bench's
``workload`` run has 60% of its keys in the set, where few rows cross, so
it read 7.969 throughout.

The survivor stage now offers up to four survivors across the end of the
head word. The lanes below the head lane come from the memory's port when
it holds the next word and the copy holds the head, from the copy in a
write cycle (its lanes below the head lane load from the port then, so
each of its four lanes has a clock gate of its own, 24 more gates in the
compactor), or from the combining register, which offers only the
survivors before the current one to keep its lane select out of the
packer's decision. The value packer is unchanged: its four-lane rotate
already places lanes from two words, and its take stays at most four, so
the head carries into the next word at most once.

Runs
----

``tests/unit/run_survivor_rate.sh`` (new, in ``make ci``, seed 1) loads
200 keys and sends five queries of 800 rows in stream mode, every key in
the set, and checks every result key and offset.

============================== ======================= ====================
Run                            RTL before (1d55823)    RTL after
============================== ======================= ====================
Rows of 3 keys, every key hit  5.662 keys a cycle      7.973
Rows of 1 to 4 keys, every hit 5.868                   7.975
Bench ``workload``             7.969                   7.969
Bench ``empty``                8.00                    8.00
Bench ``latency``              14                      14
============================== ======================= ====================

The bench figures are from ``signoff run signoff/aim_slice.toml --only
bench`` on each RTL. A scratch harness (not kept) of the whole slice with
eight queries of 800 rows, every key surviving, read before and after:
alternating 1 and 2 keys 6.194 and 7.947, alternating 3 and 1 6.707 and
7.960, alternating 2 and 4 6.567 and 7.973, rows of 2 7.960 both, rows of
4 7.979 both, and rows alternating 0 and 1 key (4,000 rows) 7.943 both.

The compactor's unit testbench (17 runs, four-state among them), the
top-level smoke test, ``make unit-compactor-bad`` and the four-state
reset check of the compactor's RTL pass. Synthesis of the compactor gave
-148.9 ps worst slack and 59,252 cells, against -163.7 ps and 59,309 on
the RTL before. Equivalent rewrites of either RTL moved its worst slack by
up to 90 ps, so the figures show no loss rather than a gain.

Not checked
-----------

* At a ``DISPATCH_DEPTH`` above 4, rows of more than four survivors still
  take two cycles, because the packer takes at most four survivors from a
  pipe a cycle. A scratch copy at depth 8 ran rows of 5 survivors at 6.74
  keys a cycle and rows of 1 to 8 at 6.52. The block is built and signed
  off at depth 4.
* Only seed 1 of the unit test runs in CI.
