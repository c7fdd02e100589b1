r25: the trunk pass on M6 and M7, from the global route's tree
==============================================================

Run r24 left the trunk pass either on M4 and M5 (973 to 1,077 ``trunk_layers`` exceptions) or, held to M6 and M7, with
no path in the window's centre column (``DRT-0255``). The trials below start, as r24's did, from r24's last global
route on r22's tree (4 threads), and run the trunk stage's two sessions on 7 or 8 threads. They are trials on one
build, not a clean ``make signoff``; the clean run of the chosen method is r26.

Cause of the missing path
-------------------------

The trunk pass reads the guides of the trunk stage's own incremental global route. On trial 3's stacks database of
r24, 88 of the 466 trunk nets had guides below M6: 193 on M5, 168 on M4, 168 on M3 and 84 on M2, with M5 runs such
as ``clknet_2_1_0_u_window.g_entry[27].u_entry.entry_clk`` on M5 from y = 76.38 to 85.50 um at x = 57.57 um. The
router's boundary pins at the failing route boxes stood on M5 (``( 479 730 4 )`` at (58.092 83.790) um), a layer
outside the pass's range. Three variants of the stage's first session were run up to that global route:

.. list-table::
   :header-rows: 1

   * - variant
     - what the global router saw
     - trunk nets with guides below M6
   * - r24's stage
     - every net's guides, no constraints: ``GRT-0019 Found 0 clock nets``
     - 88
   * - other nets' guides cleared first
     - only the trunk nets' demand
     - 88, the same nets
   * - as above, constraints read before the route
     - ``Found 1063 clock nets``
     - 88, the same nets
   * - every layer range set to M6-M7 for the trunk nets' route
     - ``Min routing layer: M6``; 466 nets rerouted, 0 overflow on M6 and M7 (demand 2.85% and 3.57%)
     - 0

With the range held, the stack nets' global route in the same session kept it (no resource below M6 in its report),
and the stacks pass still routed every stack inside its window.

Trial 1: the trunk nets' own global route, on M6 and M7 (e0c0afb)
-------------------------------------------------------------------

::

   trunk: stacks pass, router violations 0 after 461 s          (7, then 0)
   trunk: trunk pass, router violations 0 after 1642 s          (538, 55, 23, 18, 17, 17, 0)
   trunk: 466 trunk nets FIXED with 1525 stacks, 477109 guides restored
   trunk_layers: PASS
   reserved_tracks: PASS                                        (abstract part: r22's abstract)

None of the 10,700 stack shapes lies outside its pin's window (r24: 17 on 8 stacks). But extraction at FF of the
trunk stage's output showed that this global route joined the trunk nets' loads in another order than the
global-route stage had: the net from ``clkbuf_1_0_0_clk_regs`` reached ``clkbuf_balance_108744``, the leaf of the
ingress port registers, last, over 2,926 ohm from its driver against 823 ohm in r22's routed design, and attempt 1
of r24 (2,870 ohm, the same chain) missed hold at FF on exactly those registers (-13.31 ps at
``g_ingress[2].u_ingress.input_valid_reg``). Over the 341 loads whose names the two extractions share, the median
rose by 107 ohm, about what a stack and its pad add.

Trial 2: the global-route stage's footprint as guides (ef78126)
---------------------------------------------------------------

The trunk pass now takes as each trunk net's guides the routing cells that its guides from the global-route stage
cross, on both M6 and M7, and the cells of each pad and its pin. The first try kept only those guides that lay on M6
and M7, and the router stopped on five nets (``DRT-0218 Guide is not connected to design``, for example
``clknet_2_0_0_u_arbiter.u_unit_gate.gated_clk``), since the global-route stage had run parts of them on M5 (its
route of that net has M5 guides from (58.71 59.85) to (59.28 63.27) um). With the footprint on both layers:

::

   trunk: trunk pass guides from the global-route stage's footprint, routing cells of 570 dbu, and 1525 pad cells
   trunk: stacks pass, router violations 0 after 388 s          (7, then 0)
   trunk: trunk pass, router violations 0 after 1849 s          (644, 42, 19, 15, 14, 13, 13, 0)
   trunk: 466 trunk nets FIXED with 1525 stacks, 477109 guides restored
   trunk_layers: PASS            22,970 trunk shapes, 13,750 pin landings, 0 exceptions
                                 trunk stage's nets: 466, 466 trunk nets found

The trunk pass of this trial read a stacks database whose trunk guides were set by a script of the same rule as the
committed stage; the committed stage's first session was run to its stacks database separately, on the same input, and the trunk pass
was not repeated on it; run r26 runs the committed stage whole. In the FF extraction, ``clkbuf_balance_108744``
hangs 910 ohm from its driver (r22: 823); the largest rise over r22 is on the root net of ``clk``, 1,315 ohm to
``clkbuf_1_1__f_clk/A`` against 672, and the median rise is 106 ohm. Only M6 and M7 carry the trunk
(M6 blue, M7 red, stacks and pads black):

.. image:: r25-trunk.png
   :width: 300

The trunk stage's list check
----------------------------

``trunk_layers`` now reads the trunk stage's list of nets and reports any trunk net that the stage did not route and
any listed net that is not a trunk net. On trial 2's output both lists hold the same 466 nets. The bad case
``make check-trunk-layers-list-bad`` leaves the net from the ``clk`` port out of a copy of the list, and the check
failed on it as planted::

   trunk_layers: FAIL 1 exceptions on 466 trunk nets, first: net clk: a trunk net that the trunk stage did not route

Not run in r25: a whole route. The route stage reads the trunk stage from ef78126 on, and run r26 is its first
whole route.
