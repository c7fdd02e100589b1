r18: the ECO fix from a clean checkout
======================================

r18 was one ``make signoff`` from a clean checkout of a9f4e96 (the ECO reading the constraints after the routed
parasitics, see r16-r17-eco-reference), on 8 threads, alone on the machine for most of its 133 minutes. It is the
latest clean-checkout run of the flow on main. It did not repeat r16: at global route its worst setup was -76.7 ps
against r16's -93.6 ps, and the routed design differs.

Sign-off
--------

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst u_arbiter.copy[374]_reg/D 0.3239 ns (at most 0.32), u_arbiter.copy[465]_reg/D 0.3239 ns (at most 0.32)
        fail slew/shift/SS: 4 pins over; worst u_arbiter.copy[374]_reg/D 0.3239 ns (at most 0.32), u_arbiter.copy[465]_reg/D 0.3239 ns (at most 0.32)
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 93.393 ps (at most 60), g_ingress[0].u_ingress.ing_credit_reg/CLK; 2 of 7436 pins over
        fail slew/shift/TT: 93.393 ps (at most 60), g_ingress[0].u_ingress.ing_credit_reg/CLK; 2 of 7436 pins over
  SIGNOFF FAIL icb (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, slack and record among them. Own scripts: padding, reserved_tracks, utilization,
clock_skew, xprop, vt_mix, scan_shift and idle_power pass; trunk_layers fails with 3,117 segments on 294 trunk nets,
the fewest of any run, and stays the listed miss.

The ECO's fix held: it read the worst setup at SS at +20.38 ps, and sign-off found +20.378 ps on the same path.

::

  eco: hold at FF before the swaps: worst 3.82 ps, 0 failing endpoints
  eco: 92 cells with an output under 10 ps of hold slack at FF, of 52049 output pins, left out of the setup repair
  eco: 2454 cells held: hold cells and 90 guarded for hold at FF
  eco: 2 clock buffers swapped to LVT for the clock spread
  eco: 35 cells swapped in threshold, none added, removed or resized
  eco: hold at FF after the swaps: worst 3.82 ps, 0 failing endpoints

The two misses
--------------

Clock slew at TT, 2 pins at 93.4 ps. Both pins hang on ``clknet_balance_08682``, the net of a delay buffer that leaf
balancing inserted (``clkbuf_balance_08683``, ``BUFx4``, at x = 112, y = 99 um). Its three clock pins lie at x = 111,
37 and 2 um: ``g_egress[2].u_egress.egr_valid_reg``, ``g_ingress[2].u_ingress.input_valid_reg`` and
``g_ingress[0].u_ingress.ing_credit_reg``, 19 fF of wire on a ``BUFx4``. On a net that also feeds buffers, the balancing
pass moves only the net's own clock pins behind one delay buffer, at the first pin's place, however far apart they
lie. This is the weakness that r13 showed (four pins over 148 um) and that the README lists; r14 to r17 happened not
to meet it.

Slew at SS, 4 pins up to 323.9 ps against 320 ps. The four are data pins of ``u_arbiter.copy[283]``, ``[374]``,
``[465]`` and ``[556]``, on ``net2957``, driven by the placement repair buffer ``place2957`` (``BUFx6f_ASAP7_75t_SL``) at
x = 17, y = 74 um, with its loads at x = 93 and 94 um: 36 fF of routed wire. The flow repairs slew to 10% under the
limit at each stage before routing, and the ECO, which only swaps thresholds, can do no more for a driver that is
SLVT already. If the last repair before routing met its margin on this net, sign-off reads it more than 12% slower than
that estimate; the global-route estimate of this net was not read, so the split between estimate and extraction is
not known.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (a9f4e96 on r16's route)
     - r18 (clean checkout of a9f4e96)
   * - setup at SS
     - +21.1 ps
     - +20.4 ps, ``u_arbiter.copy[161]_reg`` to ``u_window.g_entry[13].u_entry.current_reg``
   * - setup at TT and FF
     - +221.7, +322.5 ps
     - +230.1, +336.4 ps, both ``rsp2_credit`` to ``g_tracker[2].u_tracker.credit_count[6]_reg``
   * - hold at SS, TT, FF
     - +20.4, +13.9, +1.7 ps
     - +30.0, +17.9, +3.8 ps; at FF ``u_window.emit_flit[25]_reg`` to ``g_egress[1].u_egress.u_queue_low.u_macro``
   * - clock slew at TT, worst
     - 58.6 ps
     - 93.4 ps, 2 pins over 60 ps
   * - slew at SS
     - met
     - 4 pins over, worst 323.9 ps
   * - port register skew at SS, TT, FF
     - 38.4, 27.8, 25.4 ps
     - 36.6, 27.1, 22.0 ps
   * - register clock spread (``clock_skew``), late, SS and FF
     - 89.2 and 61.1 ps
     - 72.0 and 60.7 ps, no pin over
   * - clock arrival at SS (min, mean, max)
     - 469.3, 506.8, 554.1 ps
     - 457.4, 478.0, 521.0 ps
   * - IR drop, VDD and VSS; power
     - 0.68%, 0.67%; 39.8 mW
     - 0.59%, 0.73%; 39.5 mW
   * - idle against full load, SS, TT, FF
     - 7.12%, 6.14%, 6.11%
     - 6.98%, 6.12%, 6.10%
   * - SLVT and LVT share
     - 0.88% and 1.14%
     - 0.59% and 0.53%
   * - trunk segments below M6
     - 3,465 on 403 nets
     - 3,117 on 294 nets
   * - cells, taps and filler aside
     - 51,075 (2,632 hold cells)
     - 50,769: 2,382 hold cells (147 chain links, 1,083 port paths, 1,152 functional), 1,538 tie cells, 892 clock
       tree buffers and gates

The routed layout is in r18-routed.png and the trunk wiring by layer in r18-trunk.png (M6 blue, M7 red, below M6
black).

Next change, judged at the tree stage
-------------------------------------

ae10fe0 groups a mixed net's clock pins by single linkage within 20 um, the leaf split's gap, and puts each group
behind a delay buffer of its own at the group's median. Run on r18's placement (``make cts`` on a copy of r18's
build; the tree builder gave the same tree), with ``make tree-report`` on the tree stage's database:

.. list-table::
   :header-rows: 1

   * - figure, placement estimate
     - r18's tree stage
     - ae10fe0 on r18's placement
   * - clock pins over 60 ps at TT
     - 2, worst 122.3 ps at ``g_ingress[0].u_ingress.ing_credit_reg/CLK``
     - none, worst 35.4 ps
   * - clock pins over 60 ps at SS
     - 3, worst 145.8 ps
     - none, worst 40.4 ps
   * - leaf-balancing delay buffers (three rounds)
     - 65
     - 64
   * - worst setup and hold after the tree's repair
     - +3.90 and +7.31 ps
     - +3.95 and +7.31 ps
   * - worst setup slack at the 49 clock gate enables, SS
     - 12.0 ps
     - 12.0 ps

It was not routed. The slew miss at SS on ``net2957`` is not addressed by it.
