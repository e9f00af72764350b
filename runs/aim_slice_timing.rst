Top level, placement timing closed in the RTL and the placement
================================================================

Run 19 missed setup at placement by 418.6 ps in stepping A and 168.1 ps in
stepping B. Its worst paths ran from the single repeater stage in the
channel above the compactor to the lower tiles, 300 to 380 um in one
cycle, from the dealer's lane grants into the dealt keys, and from the
status registers and scan pins of ``u_tile3``. Runs 20 to 26 changed the
RTL and the top's placement scripts and were placed in both steppings.
Every figure is the placement's slow corner with ideal clocks, function
mode, on the partitions' abstracts, so it is an estimate.

.. image:: aim_slice_place.png

The placement of run 31 (stepping A). The grey fills are the top's logic
regions: ingest, dealer, command unit and register bank in the west
strip, and the upper tiles' repeater copy in the channel under them. The
lower tiles' copy has no region from run 31 on.

Changes
-------

RTL (run 20 on):

* The repeater stage has a copy for each pair of tiles. The lower tiles'
  copy stands in the strip below the notch, so the long leg from the
  dealer ends in a register and the wire to ``u_tile3`` is about 200 um.
* The dealer works out the lists of a segment (each lane's list, lengths,
  the list continued from the last beat) as the segment enters its window
  and registers them. Synthesis read -168.6 ps on the grant paths, against
  -384 ps before.
* Every partition scan chain passes one register at the top at each end
  (``u_scan_stage``, 40 plain flops), so the wire to the north edge has a
  cycle of its own.
* Build keys and dealt keys are merged by an OR gate in place of a
  select (run 21). In run 20 the select and its fan-out to 512 bits took
  264 ps of the cycle ahead of the long leg. The assertion ``a_one_key_source`` holds that only one
  source is ever non-zero, and the bench runs it.
* The tiles' busy and fail flags pass one more register beside the
  sequencer (runs 21 and 23), so a free register on the far tile's wire
  no longer leaves half the wire in front of the state machine.
* The repeater copies have no reset (run 23). A synchronous reset put an
  AND gate on the long leg, and the placer left it midway::

      u_repeater_south.reset_n -> remap18983 (AND2x2) -> deal_valid[25]   -772.1 ps  (run 21, B)

Placement scripts:

* Logic that feeds both copies, or that gates a copy's own register, is
  kept where it belongs instead of in one copy's region (runs 22 and 23).
  A shared inverter in the south region had sent the north copy's seeds
  across the die and back (-390.3 ps in run 21, A).
* Setup is repaired before detailed placement (run 22), and again after
  it (run 26). Legalization in the crowded strip below the notch undid up
  to 170 ps of the first repair: in run 25 (B) the repair ended at
  +19.2 ps and the legalized placement read -156.8 ps.
* The lower copy's region runs over both lower tiles' pin rows (run 24).
  From run 31 the lower copy has no region at all, because its region in
  the strip below the notch doubled and tripled the trial routes'
  overflow (see the routing record). Left free, it met setup as well.
* Stepping A's result pins are spread over 185 um of the south edge, a
  pair every 0.32 um (run 25), because 74 um could not hold them on M7.
* The layout flow bounds ``scan_en`` by the shift period. Timed at 1 GHz
  it missed by 534 ps in run 19 (B) and asked for a repair that serves no
  mode. Sign-off times it in the shift mode, as before.

Figures
-------

====== ============ ============ ============ ============ ================================
Run    A WNS (ps)   A TNS (ps)   B WNS (ps)   B TNS (ps)   Change
====== ============ ============ ============ ============ ================================
19     -418.6       -56,119      -168.1       -39,123      before
20     -453.7       -48,668      -357.5       -44,340      two copies, registered lists
21     -390.3       n/a          -772.1       n/a          OR merge, copy reset
22     -254.1       -6,973       -276.3       -3,108       labels, repair before legalizing
23     -112.9       -434         -85.7        -540         no copy reset, both-copy cells
24     -103.7       -644         -156.8       -363         wider south region
25     -144.7       -207         -156.8       -363         A's result pins spread
26     -11.9        -122         +31.2        0            repair after legalizing
31     +16.1        0            +31.8        0            lower copy free of a region
33, 34 -37.4        -66          +33.0        0            notch blockage off the edges
====== ============ ============ ============ ============ ================================

Hold at placement with ideal clocks was -3.0 ps (A) and -1.4 ps (B) in
run 26, and -2.8 ps in both steppings in run 31. The top has 33,896 cells after synthesis (8,607 registers), 2,423
more than run 19 for the second repeater copy, the registered lists and
the scan stage.

Runs 33 (B) and 34 (A) are the present scripts, with the notch blockage
one spacing off the die's edges. Small changes to the floorplan move the
top's placement by some tens of picoseconds either way.

The worst paths of run 26::

    u_command.cfg_epoch_init[11] -> u_repeater_south.cfg_epoch_init[11]   -11.9 ps  (A)
    u_dealer.deal_valid[35] -> u_dealer.deal_key[274]                    -9.2 ps  (A)
    u_dealer.deal_valid[52] -> u_dealer.new_lane[7]                     +31.2 ps  (B)

The bench passed all twelve runs on each RTL change, with the same
figures as before (7.607 elements a cycle, latency 14, 4.000 on empty
rows).

Not run here: a trial global route of these placements (the top's own
global route follows in its routing record), hold at the fast corner, and
the equivalence check of the new netlists.
