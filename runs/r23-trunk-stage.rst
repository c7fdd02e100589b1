r23: the trunk on M6 and M7, first trials of the trunk stage
=============================================================

Release 1.1 must close the requirement that all trunk wire lies on M6 and M7. Run r10 named two causes: trunk pins
under a pair of M6 supply straps, where no M6 track is free within the 0.2 um landing window (cause A), and a detailed
router that treats the global-route guides as a preference (cause B). The trials below start from r22's tree (the
``leaves`` database of r22's clean build, flow of 1865e89) and were judged by the router's own violations, its report
of each marker and the wire on each layer. None of them reached a whole-design route in this session, so
``trunk_layers`` stays a listed miss at r22's figure.

Cause A: the landing count and the move
---------------------------------------

``trunk_landing`` counts, on a global-route database, the trunk pins whose window has no free M6 track, or no free
M5 track that is not reserved. A track is free when its wire, with the layer's spacing on both sides, touches no supply
shape or obstruction in the window. On v1.0's global route (r22) it fails:

::

   trunk_landing: FAIL 70 faults on 1525 trunk pins (70 without a free M6 track, 0 without a free M5 track),
   first: delaybuf_34_clk/A on net delaynet_33_clk: no free M6 track in window (58.246 88.927) (58.706 89.543)

That is 70 pins where r10 found 39 on r09's smaller tree. The global-route stage now moves the tree cells with such a
pin (flow/landing.tcl) and makes every tree cell FIRM. On r22's tree, stage ``grt`` at 4 threads gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (v1.0)
     - r23 global route
   * - tree cells moved to a free M6 track
     - none
     - 45, none without a site in reach
   * - legalization after the move, most a cell moved
     - none
     - 4.2 um (HPWL 303,415.6 to 303,537.4 um)
   * - ``trunk_landing`` on the stage's output
     - 70 pins
     - PASS
   * - setup at SS before repair / after
     - -79.4 / -16.9 ps
     - -245.9 / +0.5 ps
   * - hold at global route after repair
     - +10.0 ps
     - +10.0 ps

The stage ran twice at 4 threads from the same input and wrote the same database (MD5 bc06ef52). The planted case
(``make check-trunk-landing-bad``, a clock buffer moved under the strap pair at 88.9 um) fails as expected.

Cause B: routing the trunk
--------------------------

Trial 1, the router's own layer range. The trunk nets were routed alone (every other net's guides cleared) with
``set_routing_layers -signal M6-M7``. The router adds planar edges only on layers inside the range, and vias only where
tracks of two adjacent layers cross. M3 tracks lie at 0.009 + 0.036k um and M5 tracks at 0.012 + 0.048k um, which never
coincide, so a stack from an M1 pin needs a planar jog on M4 and no path exists. The router stopped in its first
iteration after 141 of::

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_0_g_tracker\[3\].u_tracker.u_tokens.clk ...

Trial 2, the trunk stage (flow/trunk.tcl) on r23's global route, 8 threads. The trunk nets alone, with M2 to M5
blocked outside the landing windows by blockages that follow the tracks, tracks with the same open spans merged
(5,835, 11,364, 4,581 and 9,849 blockages on M2 to M5):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 752
     - 171
     - 105
     - 61
     - 55
     - 55
   * - time
     - 13.7 min
     - 17.1 min
     - 2.5 min
     - 1.9 min
     - 1.1 min
     -

The trunk then had 3,717 um on M6, 3,734 um on M7 and 341 um on M2 to M5, all of it inside the windows. The first run
of this trial went on to the router's stubborn-tiles iteration, which grew past 31 GB with the 55 still open, and was
stopped. Of the 55 markers after iteration 4, 50 are metal spacing (39 on M5, 6 on M4), 3 shorts and 2 end-of-line
keep-outs, and every one lies between a trunk net and a blockage, a reserved track or a supply strap, for example::

   violation type: Metal Spacing
     srcs: obstruction:  net:clknet_0_g_egress\[3\].u_egress.u_queue_high.clk
     bbox = (109.6080, 141.1390) - (109.6320, 141.2270) on Layer M5

A merged blockage is as wide as the tracks it covers, so the router may apply the wide-metal spacing to it and close
the track beside it; where a window also holds a strap between two reserved tracks, the stack is left with no legal M5
track. Marking each blockage with the layer's width for spacing (``setEffectiveWidth``) changed nothing: that run gave
exactly 752 violations after iteration 0 again, and the router's reader of block obstructions (``setObstructions`` in
its source) takes only the box, so the setting was taken out. A run on 7 threads with one blockage of the wire's width
for each track and open span (18,232, 20,515, 14,255 and 15,224 blockages) tests the cause instead:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - merged blockages
     - 752
     - 171
     - 105
     - 61
     - 55
     - 55
   * - one blockage a track
     - 756
     - 180
     - 122
     - 71
     - 59
     - 59

That run went on to the router's stubborn-tiles iteration (6), which took 19 minutes and 36 GB on 7 threads and
left 38 violations (34 metal spacing, 30 of them on M5). Its database, with the blockages taken out, was checked:

::

   trunk_layers: FAIL 788 exceptions on 466 trunk nets, first: net pclk: M4 at (15.909 46.176) (16.200 46.200),
   away from the net's pins
   reserved_tracks: PASS

The 788 exceptions (70 on M2, 115 on M3, 115 on M4, 137 on M5 and 351 vias, on 178 nets) show a second fault of the
blockages: they open the union of all trunk windows, so a net's stack can run into the window of a neighbouring trunk
pin, often the other pin of the same buffer, and a shape that spans two windows, or lies in another net's window, is
not within a window of its own net. The picture (runs/r23-trunk.png, made by ``make trunk-picture``'s script from
that database) shows the trunk on M6 and M7 with its short pieces below M6 marked. The blockages must open each window only to its own net, which a blockage shared
by every net cannot do. No trunk shape lay on a reserved track.

One blockage a track did no better, so the blockages' width is not the cause. The markers lie where the stacks meet
the M5 supply straps. Of the 1,525 trunk pin windows, 592 hold an M5 strap. Of the 55 markers of the merged run, 49
lie in such a window, on 31 pins; of the 59 of the other run, 51, on 21 pins. An example is ``clkbuf_4_3_0`` of egress
channel 3, whose input pin (109.692 to 109.734 um) has a VSS strap at 109.668 um and a VDD strap at 109.860 um within
its window, with reserved tracks at 109.584 and 109.776 um. Its four free M5 tracks are each at exactly the minimum
spacing from a strap or a reserved track, and the router's jogs and via enclosures on M4 and M5 at the ends of the
stack need more (end-of-line keep-out, 15 markers in the second run). ``trunk_landing`` counts such a track as free,
so its test of a window is too weak for the router: a stack needs an M5 track with room at its line ends, away from
the straps.

Open
----

- Where windows of different nets overlap or touch, the blockages cannot keep a stack inside its own net's window.
  Either the trunk pins of different nets are kept apart by more than two margins, or each net is routed with
  blockages of its own, or the stacks are drawn on free tracks by script and only M6 and M7 are left to the router
  (the second way of the plan). The choice is open.
- The rule that the move must apply is not yet found. Most of the 592 windows with an M5 strap route clean. A first
  test that asks for one more M5 track of clearance from straps and reserved tracks flags 77 pins on this global
  route, but only 9 of them are among the 31 pins with markers, so that rule alone would not remove the cause. The
  markers are to be read pin by pin with the stack's shapes on M3 to M5 before the landing count is changed.
- No whole-design route has been made with the trunk stage, so the route stage on main is still the stock one, and
  the FF hold correlation (finding T-4) has no data yet. The next step is a whole route from the trunk stage's output
  once the trunk pass ends clean, with ``trunk_layers`` comparing the stage's list of nets (finding T-1).
