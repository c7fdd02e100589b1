r24: the trunk stage with pads, and the first whole route with it
=================================================================

Run r23 left the trunk stage at 38 to 55 router violations and 788 ``trunk_layers`` exceptions, with blockages on M2
to M5 that opened every trunk window to every net. The runs below start, as r23's did, from r22's tree (the
``leaves`` database of r22's clean build), with the global-route, trunk and route stages of this commit's flow on
4 threads (global route) and 8 threads (trunk, route). They are trials on one build, not a clean ``make signoff``.

Causes read from r23's markers
------------------------------

The 38 markers of r23's last pass (``drc.rpt`` of that pass) were read one by one:

* 34 are metal spacing, 3 end-of-line keep-out and 1 a short; 30 lie on M5, 2 on M4, 4 on M6 and 2 on M7. 19 lie
  between a trunk net and a blockage of the pass only, 19 between a trunk net and a VDD or VSS strap. 31 of the 38
  involve the root net of a branch (``clknet_0_*``), which carries the tree builder's non-default rule (double
  spacing on every layer).
* The kit's spacing table gives 72 nm, not 24 nm, between a 24 nm wire and any shape wider than 24 nm, which every
  strap is. ``trunk_landing`` and the landing move took the layer's plain spacing, so a track 24 nm from a strap
  counted as free. With the double spacing, a stack beside a blockage or a strap had no legal track at all.
* The blockages cannot keep a stack inside its own net's window, so r23's 788 exceptions followed from the method.

Method
------

The trunk stage now draws no blockage. Each trunk pin gets a pad, a VIA56 with an M5 piece of 24 x 84 nm and an M6
piece of 72 x 32 nm, at a site inside its 0.2 um window on an M5 track that is not reserved and an M6 track, 72 nm
from every strap (scripts/trunk_pads.tcl; the rule is in the specification, Clocking). For the route, each pin moves
onto a stack net of its own, from the pin to a terminal on its M5 pad, and each trunk net gets a terminal on each of
its M6 pads. The global router routes these nets again, incrementally. The detailed router then routes the stacks
alone on the signal layers, and, in a second session, the trunk nets alone with the layer range M6-M7. The pieces
are joined into each trunk net's own FIXED wire, the pins go back, the pass's nets and terminals are removed and the
global route's guides are restored. On M2 to M5 the tree's non-default rule takes the layers' own width and spacing,
since a trunk net has only its stacks there.

The global-route stage moves tree cells whose pins have no free pad site, and then those whose pins get no pad when
the pads are assigned as the trunk stage assigns them.

Global route (stage ``grt``, 4 threads, on r22's tree)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (free M6 track, plain spacing)
     - r24 first (pad site, 72 nm)
     - r24 (pads assigned as the trunk stage does)
   * - tree cells moved
     - 45
     - 102
     - 103 (one in the assignment round)
   * - ``trunk_landing`` on the output
     - PASS (old rule)
     - 61 pins without a site before the move; after it 1 pin whose sites the neighbours' pads take
     - PASS
   * - setup at SS before repair / after
     - -245.9 / +0.53 ps
     - -256.8 / -101.23 ps, 62 endpoints failing
     - -295.8 / -53.55 ps, 47 endpoints failing
   * - hold before repair / after
     - -16.5 / +10.04 ps
     - -37.8 / +10.00 ps
     - -26.7 / +10.01 ps
   * - legalization after repair, most a cell moved
     - 4.2 um
     - 7.6 um
     - 4.3 um

The setup miss after repair is new. The worst paths of both r24 runs start at an arbiter copy register
(``u_arbiter.copy[378]_reg`` in the last) whose output passes a ``HB4xp67`` hold cell of 135 to 142 ps at SS
before its functional loads (``hold11233`` in the last): the hold repair placed the cell at the register's output,
ahead of both the hold-critical load and the setup-critical one. Placement-estimated clock arrivals at SS differ
between r23's and r24's global route by at most 0.055 ps on any of 8,546 clock pins, so the moves of tree cells do
not shift the clocks; what differs is the hold repair's choice. It is a listed weakness; the ECO stage's threshold
repair on the routed design is the flow's answer to setup misses after routing, and it has not been run on r24.

Trunk stage trials
------------------

Each trial ran the trunk stage on the last global route above (the first on the one before it), 8 threads. The
router's counts are its own (``DRT-0199``) after each iteration; ``trunk_layers`` was run on each output.

.. list-table::
   :header-rows: 1

   * - trial
     - passes
     - router violations by iteration
     - time
     - ``trunk_layers``
   * - 1
     - one pass, stacks and trunk nets together, signal layers; pads of one net 32 nm apart on M6
     - 537, 16, 7, 3, 2, then 2 to the 64th iteration
     - 3,109 s of routing
     - 1,084 exceptions on 169 nets
   * - 2
     - two passes in one session: the stacks on the signal layers, then the trunk nets with the layer range set
       to M6-M7; pads 96 nm apart on M6
     - stacks 3, 0; trunk 491, 6, 3, 0
     - 423 s and 1,347 s, stage 1,803 s
     - 1,077 exceptions
   * - 3
     - as 2, the trunk pass in a session of its own
     - stacks 3, 0; the trunk pass stopped in its first iteration with ``DRT-0255``
     - 505 s, then the stop
     - not run (no output)
   * - 4
     - as 3 on trial 3's stacks, the trunk pass with the layer range M5-M7
     - trunk 510, 17, 10, 6, 6, 0
     - 1,602 s, stage (second session) 1,618 s
     - 973 exceptions on 166 nets

Trial 1's two markers are M6 spacing where two pads of one net sat on neighbouring M6 tracks, offset by less than a
pad, so that the wire between them left a notch (clknet_balance_148747 at (88.584 39.008) um, and the pair of
clknet_balance_1958928 beside the pad of clknet_0 of window entry 9). Pads now keep one free M6 track, within a net
too.

The exceptions of trials 1 and 2 are almost all the trunk nets' own wiring between pads: 523 VIA56, 357 M5, 117
VIA45 and 75 M4 shapes in trial 2 (3 VIA34 and 2 M3), for example ``clk`` on M5 from (0.576 83.908) to (0.600 84.316)
um and on M4 from (11.760 84.912) to (12.168 84.936) um. The router took M4 and M5 where its layer range allowed
them: in trial 1 the range was the signal layers, and in trial 2 the layer range set for the second pass did not
take hold, because the router reads it once a session. The stacks mostly stay inside their windows: on trial 3's
stacks database, 17 of the 10,718 stack shapes, on 8 of the 1,525 stacks, reach out of the pin's window (for
example the VIA34 of stack 221 at (76.129 45.499) um, and an M3 piece of stack 526 to y = 52.005 um), since the
router's guides are whole global-route cells and nothing holds a stack to the 0.2 um window.

Trial 3 ran the trunk pass alone in a new session, where the range M6-M7 holds, and the router found no path
(``DRT-0255``) for two nets in the centre column of the window, ``clknet_2_1_0_u_window.g_entry[27].u_entry.entry_clk``
and ``clknet_3_5_0_u_window.g_entry[0].u_entry.clk_regs``, whose pads lie on the M5 track at x = 58.476 um between
y = 76.8 and 104.1 um, in route boxes from x = 55.86 to 59.85 um. The router stops the session on that error, so
the stage has no output there.

Trial 4 allowed M5 to the trunk nets and ended with no router violation. Its 973 exceptions are 609 VIA56 and 349
M5 shapes, where the trunk nets run vertically on M5 in place of M7, and 15 shapes of the stacks that reach out of
their windows (8 VIA45, 3 VIA34, 2 M4, 2 M3). The M5 runs gather where the vertical trunk is dense, above all in the
window's centre column, where trial 3 found no path on M7: one M7 track in four is reserved, and the M7 supply
straps take more (picture of trial 4's trunk, M6 blue, M7 red, below M6 black: runs/r24-trunk.png).

.. image:: r24-trunk.png
   :width: 300

What limits the trunk now
-------------------------

* Cause A is removed at its root: every trunk pin has a pad 72 nm from the straps, and every stack reaches its pad
  with no router violation (trials 2 to 4).
* Cause B is removed for the stacks: no trunk wire runs below M6 between two pins, since each pin's stack is a net of
  its own, and the router joins the trunk net only on its pads.
* What remains is capacity for the trunk's vertical runs on M7 where the tree is dense (trial 3, and trial 4's M5
  runs), and 8 stacks that leave their windows by up to a few tens of nm. The next attempt is either a trunk pass on
  M6 and M7 with the window's centre column relieved (the tree's vertical runs spread over more M7 tracks, or
  branch points moved out of the column), or a rule that holds each stack inside its window.
* No whole design was routed with a trunk stage that ends clean and inside the rule; the whole route below starts
  from trial 1's database, its 2 markers included.

Whole route on trial 1's trunk (attempt 1)
------------------------------------------

The route stage of this commit (stock ``detailed_route``, all nets), reading trial 1's database in place of the
global route's, 7 threads, while trials 3 and 4 and a CI run shared the machine:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   supply check: 325419 instances, 650838 supply pins, 0 not on VDD or VSS
   route: written after 6180 s
   (detailed routing: elapsed 01:41:21, peak 20.7 GB)

.. list-table::
   :header-rows: 1

   * - check on the routed database
     - r22 (v1.0, stock route)
     - r24 attempt 1
   * - router violations, antennas, supply
     - 0, 0, clean
     - 0, 0, clean
   * - trunk wiring kept by the route
     - (routed with the other nets)
     - all 466 trunk nets, shape for shape, against the trunk stage's output
   * - ``trunk_layers``
     - 2,365 segments
     - 1,084 exceptions on 169 nets
   * - ``padding``
     - PASS
     - PASS
   * - ``reserved_tracks``
     - PASS
     - PASS on the routed database (its abstract part read r22's abstract: the route stage writes none)

The router kept every FIXED trunk wire and routed the other 52,000 nets around it with no violation. Its final count
does not include the trunk pass's two M6 markers, which lie between FIXED shapes that the route does not check, so
they stand unproven either way until sign-off's DRC reads them; they come from the 32 nm pad clearance within a net
that this commit replaces with 96 nm. The attempt is the first of the three that the release allows, at causes A
and B; its figure is 1,084 exceptions against r22's 2,365.

Timing of attempt 1
~~~~~~~~~~~~~~~~~~~

The ECO stage of this commit ran on attempt 1's route (guard, threshold repair, apply, check; 4 threads), and
``clock_skew`` on its output at SS and FF. Not run: the final stage, sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (v1.0, routed)
     - attempt 1 at global route
     - attempt 1 routed
   * - setup at SS
     - +21.6 ps at sign-off
     - -53.55 ps, 47 endpoints
     - -32.96 ps (42 endpoints) before the ECO, +20.61 ps after its 16 threshold swaps
   * - hold at FF (flow's session, ``scan_en`` free)
     - +1.8 ps at sign-off
     - +10.0 ps (margin)
     - -24.20 ps (12 endpoints) before the ECO, **-13.31 ps (11 endpoints) after it**
   * - insertion delay, mean late arrival at the flops, SS / FF
     - 507.7 / 280.1 ps
     - not read
     - 515.0 / 286.2 ps
   * - register clock spread, late, SS / FF (``clock_skew``)
     - 88.6 / 57.4 ps, PASS
     - not read
     - 90.0 / 73.0 ps, PASS
   * - port registers, late, latest after their mean at SS
     - 22.1 ps
     - not read
     - 46.8 ps (spread 76.7 ps)

The hold misses after the ECO are port and synchronizer endpoints: ``g_ingress[2].u_ingress.input_valid_reg/D``
-13.31 ps, the other ingress ``input_valid`` registers -8.73 and -6.90 ps, ``g_ingress[2].u_ingress.input_valid_reg/SI``
-6.75 ps, arbiter operation registers down to -3.64 ps and ``g_egress[1].u_egress.u_queue_low.u_macro/wdata_in[39]``
-2.75 ps. The ingress registers were read over 40 ps at global route, so routing took more than 53 ps from them: their
leaf clocks arrive 60 to 76 ps after the mean once routed (the ECO swapped five clock buffers to LVT for the spread, three of them on these registers' leaves),
and their port budgets follow the clock. ``scripts/hold_correlation.py`` on the two reports (global route of the
first trunk trial's build, and the ECO's check) gives, over the 1,803 endpoints read under 25 ps at global route,
a loss to routing of 27.60 ps at worst and 0.63 ps at the median; the routed report carries OpenSTA's note that
``clk`` and ``pclk`` share no period, which the script now names and passes over (it failed on it as an unparsed
line first). The global-route hold margin of 10 ps therefore does not cover this trunk, and finding T-4 stands
open: the margin is to be set on the trunk method that is finally chosen, and the port registers' clock shift is a
cause of its own, since their endpoints were far from the margin at global route.
