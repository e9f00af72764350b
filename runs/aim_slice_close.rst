Top closing ECO on the pair-bus layout
======================================

After the routed repair, route 20 (the final RTL, the compactor of
236 x 202.5 um) still missed setup at sign-off on six registers of the
dealer's list work and of the key buses::

    fail setup/func/SS: -0.002569 ns (at least 0), u_dealer.u_rows.beat_start[0]$_DFFE_PP_/QN to u_dealer.new_length_flat[2]$_DFFE_PP_/D; 6 of 22871 endpoints miss, by 0.01031 ns in all

The worst path runs through 42 cells from the row-start register to the
new list length, every one of them SLVT already, and the capture clock
arrives 53 ps before the launch clock. The repair's last step, a setup
repair limited to threshold swaps, changed no cell: it works on the cells
that drive a path, so the registers at its ends keep the threshold that
synthesis and the tree gave them. The capture register of the worst path
was LVT (``SDFHx1_ASAP7_75t_L``) and those of the other five RVT.

We timed the routed layout in OpenSTA on sign-off's own SPEF and
constraints at the slow corner, with the six capture registers swapped
to their SLVT twins, which have the same outline and pins. The worst end
went from -2.57 to +0.48 ps, and the next one was an RVT register
(``u_dealer.skid_entry[7][0]``) that the flow's extraction put 6.5 ps
short.

Closing ECO
-----------

``make close-aim_slice`` runs ``flow/aim_slice/close.tcl`` on the
repaired database. It extracts the layout as the repair does, and each
register at either end of a path with less than 20 ps of setup slack in
the function mode takes its SLVT twin. A register whose pins then have
less than 5 ps of hold slack, and less than before, goes back to its old
cell. No cell moves and no wire changes, so the flow's finish and GDS
merge follow directly. The stepping-B ECO now starts from this database.

::

    Before the swap, function mode: worst slack max -37.8, tns max -141.0
    Before the swap, hold with scan_en free: worst slack min 9.8
    [INFO FLW-0170] 403 ends within 20 ps of setup; 392 registers at their ends, 320 swapped to SLVT, 18 of them returned for hold.
    After the swap, function mode: worst slack max -37.8, tns max -94.1
    After the swap, hold with scan_en free: worst slack min 5.0

The flow's worst ends are result outputs (``out_val_tdata[355]``), whose
budget in the flow's constraints is tighter than in sign-off's port
table. Sign-off has them at +49.8 ps, so they were left alone.

Sign-off's timing and electrical checks (``signoff run
signoff/aim_slice.toml --only slack,electrical -j 4``) then pass::

    PASS  electrical   13 of 13 items passed, 510 s
    PASS  slack        36 of 36 items passed, 510 s
    figures: period_ns=1 setup_slack_ns=0.002003 hold_slack_ns=0.004327

The worst setup end is now the result ready into the compactor
(``out_val_tready`` to ``u_compactor/out_val_tready``, +2.0 ps), and the
worst hold end a scan input at the fast corner, launched by one of the
swapped registers (``u_dealer.held_entry[1][1]`` to
``u_ingest.u_val_slice.main_data[3]``, +4.3 ps, against +9.3 ps before).

============================ ============ ========= ========= ========
Run                          Stage        Setup     TNS       Hold
============================ ============ ========= ========= ========
aim_slice route 20 repair    sign-off     -2.6      -10.3     +9.3
                             --only
aim_slice route 20 close     flow         -37.8     -94.1     +5.0
aim_slice route 20 close     sign-off     +2.0      0         +4.3
                             --only
aim_slice_b eco 5            sign-off     +2.1      0         +4.3
                             --only
============================ ============ ========= ========= ========

Stepping B
----------

``make eco-aim_slice_b`` on the closed database moved 1,158 port
buffers, routed 34 nets beside the new pins again and swapped 169 cells
on ingest paths to SLVT::

    [INFO FLW-0310] Worst result paths after the ECO: 62.1 ps to the outputs, 187.5 ps from the readys.
    [INFO FLW-0315] Worst ingest path after the swap: 21.200073 ps.

Its frozen, timing and electrical checks (``--only
frozen,slack,electrical -j 2``) pass, with setup +2.1 ps and hold
+4.3 ps. The ECO's own size check (``make eco-changes``) and the pin
table (``make pin-table``) pass::

    PASS  share/top  0 added and 1158 moved of 63179 cells = 1158 (1.83%, at most 12%); 5 removed, 169 resized
    PASS  share/probe_tile  0 of 19785 cells added or moved (0.00%, at most 2%) in 4 instances; 0 removed, 0 resized inside
    PASS  share/compactor  0 of 82115 cells added or moved (0.00%, at most 2%) in 1 instance; 0 removed, 0 resized inside
    PASS  clock/cells  536 cells drive clock nets; none changed
    ECO CHECK PASS

Its first whole sign-off (aim_slice_b sign-off 2) was started beside the
top's, with four jobs, and was ended by the memory limit 14 minutes in:
the two runs' own processes hold about 12 GB each, and a netlist
simulation's compile took 8.6 GB more. The kernel ended stepping B's run,
whose processes had been marked to go first, and the top's went on.

Not checked
-----------

* The ECO's threshold is the flow's slack, whose extraction differs from
  sign-off's by up to 5 ps on the dealer's paths. The sign-off margin
  left is 2.0 ps.
* The swap adds the leakage of 302 SLVT registers. Power is read at the
  typical corner by sign-off's power check.
