r40: the trunk pass's four markers, repair rounds tried, and a flow that goes on to sign-off
============================================================================================

.. image:: r40-routed.png
   :width: 200
   :alt: run r40's final database: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre

Issue 34 reports that ``make signoff`` from a clean checkout of 92c4987 stops in the trunk stage with four router
violations in the trunk pass and no sign-off. Run r40 repeated it, tried to clear the markers, and then changed the
flow so that the trunk stage lists what it cannot clear and the flow goes on to sign-off.

Build to global route
---------------------

A clean checkout of 92c4987 with an empty build folder and an empty HOME ran ``make grt THREADS=8`` from 06:10 on
2026-12-27 and wrote the global-route database at about 06:30. It repeated r37 and r39: setup +0.10 ps and hold
+10.14 ps (estimates), 1,026 tree cells FIRM and 133 moved by the landing move, none without a free site, and
``trunk_landing`` passing. Every later build in this record used that build folder, whose stages up to global route
stayed current by their content stamps.

The four markers
----------------

The trunk stage of 79ec425 (the first change below) ran on it: stacks pass 0 violations after 277 s, trunk pass
692, 55, 34, 20, 20, 5, 4, 4, 4, 4, 4, 4, 4, 5, 5, 4 and 4 violations by iteration, 4 after 2,852 s, as in r37 and in
the issue. The four, from the pass's report::

   Metal Spacing on M6 at (79.752 105.952) (79.753 105.984)  clknet_0_u_window.g_entry\[21\].u_entry.entry_clk / clknet_0_u_window.g_entry\[23\].u_entry.entry_clk
   Metal Spacing on M6 at (76.584 35.744) (76.715 35.776)    clknet_0_u_window.g_entry\[5\].u_entry.entry_clk / clknet_leaf_5_u_window.g_entry\[0\].u_entry.clk
   Metal Spacing on M6 at (59.243 23.040) (59.304 23.072)    clknet_0_u_window.g_entry\[7\].u_entry.entry_clk / clknet_balance_1898756
   Metal Spacing on M6 at (89.880 41.120) (89.963 41.152)    clknet_balance_1168683 / clknet_balance_1208687

In each, one net's M6 run or via stands 32 to 61 nm from the other net's pad, against the tree's double spacing of
64 nm on M6 that both nets carry. The wiring around them, read from
the pass's database, shows why the router keeps them. The router gives a block terminal access only along its own
layer, never by a via, so each trunk net enters its M6 pad along the pad's track and climbs to M7 where an M7 track
is free with the double spacing. ``clknet_balance_1208687`` has two pads, at (89.580, 41.168) and (89.676, 42.000);
the second lies under the VDD strap on M7 (x 89.648 to 89.680), and the M7 tracks at 89.616 and 89.744 pass within
64 nm of that strap; the track at 89.552 is clear, but only a via onto the pad would reach it. So the net runs along
its first pad's track to the M7 track at 89.936 and passes over the pad of ``clknet_balance_1168683`` on the
neighbouring track, 32 nm away. ``clknet_0_u_window.g_entry[5].u_entry.entry_clk`` runs 520 nm along its pad's track,
beside the pad of ``clknet_leaf_5_u_window.g_entry[0].u_entry.clk``, because the M7 tracks just right of its pad lie
within 64 nm of the VDD strap at 76.848 to 76.880 or of another trunk net's M7 wiring. In the other two, a VIA67's M6
enclosure ends 61 nm from the end of another net's pad on the same track, and another's stands 43 nm from the corner
of another net's pad on the neighbouring track.

Repair rounds, tried and not kept
---------------------------------

Commit 79ec425 added up to three repair rounds after the trunk pass, each in a session of its own: a round took
off the wiring of the trunk nets that the markers named (in later rounds also of their neighbours within 0.5 and
1 um, with the routing cells around each marker opened) and routed them again with the rest in place.

.. list-table::
   :header-rows: 1

   * - round
     - nets taken off
     - violations by iteration
     - end
   * - 1 (79ec425, 8 threads): the nets that the markers name
     - 8
     - 26, 7, 5, 5, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4
     - 4 after 2,390 s, three at the same places; ``clknet_balance_1098676``, not one of the eight, was left with
       no wiring, which the merge's check found
   * - 2 (79ec425, 8 threads): within 0.5 um, one cell opened
     - 18
     - 73, 7, 7, 7, 5, 4, 4
     - stopped at the 8th iteration for the change below
   * - trial at 4 threads (720ef9d): within 0.5 um, one cell opened, M7 access pieces on the pads
     - 17 (32 of their 87 pads given a piece)
     - 63, 9, 8, 8, 6, 6
     - stopped at the 7th iteration, after 60 minutes

Commit 720ef9d gave each pad of a net taken off an M7 access piece, the VIA67's M7 enclosure where an M7 track
crosses the pad with the double spacing kept, so that the trunk could drop onto the pad from M7; the trial above ran
its first round on r40's trunk-pass database. A second trial stopped the trunk pass at its 7th iteration (6
threads, 2,373 s) and found four markers at three of the same places and one on M7. No round cleared the markers,
one left a net without wiring, and each took 40 minutes, so 7b5b4a8 removes them.

A third trial, after 7b5b4a8, gave every pad an M7 access piece before the trunk pass (680 of the 1,453 pads had
room for one) and ran the whole pass on r40's stacks on 6 threads: 767, 97, 40, 22, 22, 7, 5, 5, 4 and then 4 to the
20th iteration, 4 after 3,345 s, in the same four places (between the same pairs of nets or their neighbours), so
access from M7 alone does not clear them either. None of these trials is in the flow.

The change
----------

Commit 7b5b4a8 keeps the trunk pass as it was and changes what follows it:

- the trunk stage is three sessions: the stacks (``flow/trunk.tcl``), the trunk pass (``flow/trunk_m67.tcl``, which
  writes the pass's database and its marker count) and the merge (``flow/trunk_merge.tcl``);
- router violations that the trunk pass leaves stay in the stage's database, listed in the pass's report, and the
  stage goes on; the stacks pass still fails the stage on any violation;
- ``trunk_layers`` still runs on the stage's output, but its failure there no longer stops the flow;
- a new own check, ``trunk_routing``, in ``make signoff``'s own scripts, fails on any marker left by the trunk pass,
  naming each, and on a report that holds another count than the pass gave. ``make check-trunk-routing-bad`` runs it
  on a pass with one marker and on a report with a marker that its pass did not count, and both fail as planted.
  ``trunk-layers`` stays among the own scripts and judges the final database.

No limit changed and no check was removed: the two trunk checks now fail at sign-off, with their figures, where the
stage used to stop before it.

What the merge gives on r40's trunk pass
----------------------------------------

The merge of 7b5b4a8 ran by hand in a scratch folder on r40's trunk-pass database (79ec425's, whose stacks and pass
7b5b4a8 does not change): 427 trunk nets FIXED with 1,453 stacks, 483,338 guides restored, and the line ``trunk: 4
router violations left after the trunk pass``. On its output ``trunk_routing`` fails with the four markers above,
and ``trunk_layers`` fails with 5 exceptions, all on one stack::

   net clknet_balance_2078774: M5 at (58.464 55.440) (58.488 55.504), away from the net's pins
   net clknet_balance_2078774: M4 at (58.464 55.440) (58.557 55.464), away from the net's pins
   net clknet_balance_2078774: M3 at (58.536 55.443) (58.554 55.674), away from the net's pins
   net clknet_balance_2078774: via VIA45 at (58.453 55.429) (58.499 55.475), away from the net's pins
   net clknet_balance_2078774: via VIA34 at (58.525 55.435) (58.565 55.469), away from the net's pins

The stacks pass routed the stack from the pad of ``clkbuf_balance_2078775/Y`` at (58.476, 55.504) down to M4 at
y 55.440 and back up on M3, outside the pin's 0.2 um landing window. The trunk stage of release 1.2 never reached
``trunk_layers`` before, so this second miss was hidden behind the first.

The flow run
------------

``make signoff THREADS=8`` of 7b5b4a8 started at 09:11 on the same build folder, whose stages up to global route
were current. The trunk stage ran again from its start, since its scripts had changed, and gave::

   trunk: stacks pass, router violations 0 after 284 s
   trunk: trunk pass, router violations 4 after 2295 s
   trunk: 427 trunk nets FIXED with 1453 stacks, 483338 guides restored
   trunk: 4 router violations left after the trunk pass, listed in build/trunk/reports/drc_trunk.rpt; trunk_routing fails on them
   trunk_layers: FAIL 5 exceptions on 427 trunk nets, first: net clknet_balance_2078774: M5 at (58.464 55.440) (58.488 55.504), away from the net's pins (report build/trunk/reports/trunk_layers.rpt)
   trunk: trunk_layers fails on the stage's output (report build/trunk/reports/trunk_layers.rpt); the flow goes on, and the own check trunk-layers fails at sign-off

The trunk pass repeated 79ec425's iteration for iteration, with the same four markers, and the stage's database has
the checksum of the scratch merge above. The route stage started at 10:00 and routed clean: 16,780, 2,081, 1,290,
46, 6, 3, 1, 1 and 0 violations by iteration, written after 3,964 s. The ECO guarded 527 cells at FF and swapped 22
(hold at FF +5.92 ps before and after). The final stage, the views and the power views followed, then sign-off and
the own scripts, and ``make signoff`` ended at 11:25 with exit status 2::

   SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   trunk_layers: FAIL 5 exceptions on 427 trunk nets, first: net clknet_balance_2078774: M5 at (58.464 55.440) (58.488 55.504), away from the net's pins (report build/checks/trunk_layers.rpt)
   trunk-layers: FAILED
   trunk_routing: FAIL 4 router violations left by the trunk stage's trunk pass
   trunk-routing: FAILED
   padding: PASS
   reserved_tracks: PASS
   utilization: PASS
   clock_skew: PASS (SS and FF)
   spare_check: PASS
   unloaded_cells: PASS
   xprop: PASS
   vt_mix: PASS
   scan_shift: PASS
   idle_power: PASS (idle over load: SS 6.87%, TT 6.04%, FF 6.02%)

Sign-off's figures (its report.json): setup at SS +20.2 ps in ``func``, hold +30.2 ps at SS, +18.7 ps at TT and
+5.9 ps at FF, clock slew at TT 58.2 ps, port registers 29.8 ps from the mean, IR drop 0.66% (4.18 mV), 51,955
placed cells, sync latency 11 cycles. Its routing item and its DRC in the deck's default windows passed, so the four
markers, which break the tree's double spacing, do not show there; ``trunk_routing`` lists them. So release 1.2's build reaches a sign-off verdict, and its trunk misses the
trunk rule by the two own checks' figures. No ``--record``, ``--release`` or seeded DRC ran on it.
