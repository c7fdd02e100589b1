r41 and r42: an M7 access piece on every trunk pad
===================================================

.. image:: r42-routed.png
   :width: 200
   :alt: run r42's final database: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre

Run r40 left release 1.2's trunk with two misses that ``make signoff`` lists: 4 router violations of the trunk
pass (``trunk_routing``) and 5 ``trunk_layers`` exceptions on one stack that leaves its pin's landing window. Two
attempts at the first had failed (repair rounds after the pass, and an M7 access piece on each pad that had room for
one). This record is the third: a pad rule that gives every pad an M7 access piece, and a stack rule that keeps
each pad's M5 end further inside its window.

The cause, read again
---------------------

The trial of r40 with access pieces on 680 of the 1,453 pads kept its database (``pass_0.odb``). The shapes within
0.5 um of each of its four markers, read from that database:

- at (89.880, 41.120) the pad of ``clknet_balance_1208687`` at x 89.544 to 89.616, between the VSS strap on M7
  (89.392 to 89.424) and the VDD strap (89.648 to 89.680), had no piece; the net ran 624 nm east along its pad's M6
  track, beside the pad of ``clknet_balance_1168683`` on the neighbouring track;
- at (77.160, 35.744) the pad of ``clknet_0_u_window.g_entry[5].u_entry.entry_clk`` lay under the VDD strap on M7
  (76.848 to 76.880) with no piece, and its net's VIA67 at the next free track stood beside the pad of
  ``u_window.g_entry[5].u_entry.entry_clk`` one track up;
- at (78.645, 105.952) the pad of ``clknet_0_u_window.g_entry[21].u_entry.entry_clk`` lay beside the VSS strap on M7
  with no piece, and its net ran 816 nm along its track beside the run of ``u_window.g_entry[23].u_entry.entry_clk``;
- at (58.421, 23.008) six pads of four nets stood within 0.5 x 0.6 um, and a trunk wire ran beside one of them on
  the neighbouring track.

The reserved tracks (one M7 track in four) and the tree's double spacing (64 nm) leave the trunk one M7 track in
each four, the middle one between two reserved tracks, and not where that track is a strap. A pad that such a track
does not cross can be entered only along its M6 track, since the router enters a block terminal along one of its
own layers and never by a via onto it. Three of the four markers were such runs.

The change
----------

Commits b22a29b to 7b5d806 (``scripts/trunk_pads.tcl``, ``flow/trunk.tcl``, ``flow/trunk_merge.tcl``):

- a pad site is free only where an M7 track crosses the pad's M6 piece and a VIA67 there keeps 64 nm on M7 from
  supply straps and track obstructions, 168 nm from another net's access piece and 96 nm from one of its own net,
  and, where its M6 enclosure reaches past the pad, the M6 pad's clearances; the pad claims that piece, so that the
  pads placed later keep clear of it. The landing move of the global-route stage, the trunk stage and
  ``trunk_landing`` share the rule;
- the pad's M5 end keeps 72 nm more from its window's top and bottom edges (one M4 pitch and the VIA45's
  enclosure), since the stack reaches its pad along M5 and its VIA45 can stand on the next M4 track past the pad's
  end: r40's one stack outside its window did so;
- in the trunk pass each pad's terminal holds the access piece (the VIA67's M7 enclosure) and, where it reaches past
  the pad, the VIA67's M6 enclosure;
- the merge keeps that M6 enclosure as the pad's metal, draws the access piece and a VIA67 where the pass's M7
  wiring reaches the piece, and draws the pad's M6 and the piece split at every end point and via of the pass's
  wiring on them (see r41 below);
- ``trunk_landing`` has a second bad case, an M7 obstruction over a clock buffer's windows, which leaves M5 and M6
  as they were; ``make check-trunk-landing-bad`` fails on both cases as planted::

     trunk_landing: FAIL 2 faults on 1453 trunk pins (2 without a free pad site, 0 whose sites other pads take), first: delaybuf_27_clk/A on net clk: no free pad site in window (7.054 84.607) (7.514 85.223)
     trunk_landing_access: failed as expected, with the planted fault in .../trunk_landing_access/trunk_landing.rpt

On r40's global-route database, ``trunk_landing`` with the new rule found 290 of the 1,453 trunk pins without a free
site, so the global-route stage runs again: its landing move places more tree cells.

r41: on r40's build, by stages
------------------------------

r41 copied r40's build folder up to the leaf stage (a clean checkout of 92c4987, whose inputs up to that stage are
those of this branch by their content stamps) and ran the later stages of b22a29b and its successors, 8 threads:

- global route: the landing move moved 328 tree cells (r40: 133), none without a site, three pad rounds (16, 3 and
  0 pins without a pad); ``trunk_landing`` passed; setup +2.93 ps and hold +10.15 ps at the stage's end (estimates;
  r40: +0.10 and +10.14);
- trunk stage: 1,453 pads, each with an access piece, 999 with the VIA67's M6 enclosure past the pad; stacks pass 0
  violations after 271 s; trunk pass 483, 88, 45, 36, 30, 2, 2, 2, 2 and 0 violations by iteration, 0 after 1,776 s
  (r40: 4 left after 2,295 s); the merge drew 198 VIA67s at access pieces, so 198 pads are entered from M7;
  ``trunk_layers`` passed on the stage's output;
- route stage, first try: the router stopped after its first iteration with ``DRT-0206 checkConnectivity error`` on
  ``clknet_0_u_window.g_entry[1].u_entry.entry_clk``, 9 pins not reached. One of its pass wires began at x 75.600,
  the pad's east edge and the centre of its access piece's M6 enclosure, where the trunk pass had found the
  terminal. The merge had dropped the enclosure (it drew the VIA67 only), and drawn the pad as a path of default
  extension whose centre line ended at 75.584. The router joins a net's segments at shared end points and at an end
  point strictly inside another segment of the same track, not where shapes merely touch;
- a second merge kept the enclosure, drawn as its own path, and the route stopped the same way: the pad's centre
  line (to 75.584) and the enclosure's (from 75.589) still shared no point;
- the merge of 7b5d806 draws the pad's M6 with its enclosure, and the access piece, as pieces without extension
  split at every end point and via of the pass's wiring on them. A probe session, the detailed router on that
  merge's database with every other net's guides taken off, ran one iteration with no violation and no break (the
  probe was not run on the earlier merges, so it shows nothing alone); the route stage on that database passed its
  first iteration without the error and routed clean on 6 threads: 16,420, 2,080, 1,222, 31 and 0 violations by
  iteration. ``make signoff`` then ran to its end (below, where r42 repeats it).

r42: clean make signoff
-----------------------

A clean checkout of 7b5d806 with an empty build folder and an empty HOME ran ``make signoff THREADS=8`` from 14:07
on 2026-12-27; it ended at 16:24 with sign-off failing. It repeated r41 stage for stage: the landing move of 328
cells, the trunk pass's 483, 88, 45, 36, 30, 2, 2, 2, 2 and 0 violations, 198 VIA67s at access pieces, and the route
stage's 16,420, 2,080, 1,222, 31 and 0 (written after 3,511 s). The ECO held 2,526 cells (hold cells, and 514 guarded for
hold at FF) and swapped 15 (hold at FF +0.33 ps before its swaps)::

   trunk: trunk pass, router violations 0 after 1776 s
   trunk: 427 trunk nets FIXED with 1453 stacks, 999 M6 enclosures of access pieces past their pads and 198 VIA67s at M7 access pieces, 479031 guides restored
   trunk_layers: PASS
   FAIL  parasitics   0 of 3 items passed, 65 s
   FAIL  routing      5 of 7 items passed, 336 s
   SIGNOFF FAIL icb (not signed off): 27 passed; failed: routing, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults
   trunk_layers: PASS
   trunk_routing: PASS
   padding: PASS
   reserved_tracks: PASS
   utilization: PASS
   clock_skew: PASS
   spare_check: PASS
   unloaded_cells: PASS
   xprop: PASS
   vt_mix: PASS
   scan_shift: PASS
   idle_power: PASS

Sign-off's figures (its report.json): setup at SS +20.1 ps in ``func``; hold +29.8 ps at SS, +12.1 ps at TT and
+0.33 ps at FF; clock slew at TT 55.2 ps; port registers 27.0 ps from the mean at SS; IR drop 0.63% (3.98 mV); 51,784
placed cells; sync latency 11 cycles; throughput 1.0; its DRC in the deck's default windows passed. ``vt_mix``: LVT
0.87%, SLVT 0.18%. ``idle_power``: SS 6.82%, TT 6.03%, FF 6.02%.

The trunk of r42's final database (M6 blue, M7 red, the stacks below M6 black), from ``make trunk-picture``:

.. image:: r42-trunk.png
   :width: 300
   :alt: run r42's trunk wiring on M6 and M7 over the die, register files in grey

So the trunk rule is met on release 1.2's build for the first time: no router violation in the trunk pass and no
``trunk_layers`` exception on 427 trunk nets. Sign-off fails on what the merge draws:

- ``routing``, 12 markers on V6, all at VIA67s that the merge drew at access pieces. In 7 (``Cut_Short``) the router
  had put its own VIA67 at the piece's centre, so the merge's VIA67 lies on it; in 5
  (``Lef58CutSpacingTable``) the net's M7 wire only passes over the piece, the router entered the pad by its own
  VIA67 on the next M7 track, and the merge's VIA67 stands 64 nm from it. The merge draws a VIA67 wherever the
  pass's M7 wiring touches the piece; it should draw one only where an M7 wire of the pass ends on the piece and no
  VIA67 of the pass stands there;
- ``parasitics``: ``clknet_balance_1318698`` extracts as two parts that no resistor joins, at every corner, while
  sign-off's ``opens`` item passes on it. Its pass wire ends at y 22.996 on the access piece centred at 22.992, and
  the merge splits the piece there into a 4 nm part. That is the one oddity found on the net; the cause is not
  confirmed.

Both stand in signoff/pending: with its rows, ``signoff run --only routing,parasitics`` on r42's build (its own
``--out``) reads ``OPEN routing`` and ``OPEN parasitics``, each failing item marked open with its row's reason. The
hold at FF of +0.33 ps is met, with less margin than r40's +5.9 ps.

What stays open
---------------

- the merge's VIA67 rule and the extraction of ``clknet_balance_1318698``, above. The route stage does not touch the
  trunk nets, so a new merge can be judged on r42's trunk pass, but only a route and sign-off show the result; none
  has run on another merge;
- the best routed database for release 1.2 with a sign-off pass is still r40's (SIGNOFF PASS, the trunk rule
  missed); r42 meets the trunk rule and fails sign-off on the 12 V6 markers and one net's parasitics;
- no ``--record``, ``--release``, hand-off or whole-die DRC ran on either.

DRC seeds, tried again
----------------------

The README's 'tool:' row (seeds leave windows undrawn) was tried again on r40's GDS with sign-off 1.6d: ``signoff
run signoff/icb.toml --only drc --seed N`` for seeds 41 and 8, each with its own ``--out`` and 3 cores. Both passed
(27,986 and 27,509 markers in stock rules, not judged), and ``make drc-window-map`` on the two folders::

   drc_window_map: 2 draws, 100 windows, on a grid of 13 x 19 cells of 9.305 x 9.549 um
   drc_window_map: 84 of 247 grid cells drawn, 163 never drawn

Each seed draws 50 windows as before, so the row stands.
