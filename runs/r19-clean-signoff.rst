r19: the tree's grouped leaf balancing from a clean checkout
=============================================================

r19 was one ``make signoff`` from a clean checkout of 33fb8fb (the ECO of a9f4e96 and the leaf balancing of
ae10fe0, which puts a mixed net's clock pins behind one delay buffer per group of pins within 20 um), on 8 threads.
It took 140 minutes, for part of them beside other runs. Its checkout still held the pending rows of r18's two
misses.

Sign-off
--------

::

  FAIL  electrical   13 of 14 items passed, 194 s
        fail pending/*: nothing fails under the pending row icb:electrical: remove the row
  FAIL  clocks       16 of 17 items passed, 1387 s
        fail pending/*: nothing fails under the pending row icb:clocks: remove the row
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL icb (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both failures are the pending rows: every item that they stood for passed. Clock slew at TT was 50.6 ps at worst
(``u_arbiter.copy[153]_reg/CLK``, 0 of 7,436 pins over 60 ps) and slew at SS 293.5 ps at worst (``_59436_/A2``, no pin
over 320 ps). ``lock`` did not apply because the checkout lay in a folder with no specification's lock beside it. Own
scripts: padding, reserved_tracks, utilization, clock_skew, xprop, vt_mix, scan_shift and idle_power pass;
trunk_layers fails with 3,240 segments on 374 trunk nets and stays the listed miss.

::

  eco: hold at FF before the swaps: worst 1.63 ps, 0 failing endpoints
  eco: 133 cells with an output under 10 ps of hold slack at FF, of 51540 output pins, left out of the setup repair
  eco: 1925 cells held: hold cells and 116 guarded for hold at FF
  eco: 3 clock buffers swapped to LVT for the clock spread
  eco: 63 cells swapped in threshold, none added, removed or resized
  eco: hold at FF after the swaps: worst 1.57 ps, 0 failing endpoints

Worst paths
-----------

Setup at SS, +21.1 ps: ``u_arbiter.copy[610]_reg`` to ``u_window.g_entry[24].u_entry.current_reg``. Launch clock
513.4 ps (root, three root delay buffers, the arbiter's unit gate and three levels), clock to QN 122.2 ps, then 22
gates and placement buffers of the window's current-entry select, 900.1 ps, to the D pin at 1,535.5 ps; capture
clock 1,605.4 ps through the window's unit gate and the entry's gate, with 35 ps of uncertainty and 26.6 ps of setup
time.

Hold at FF, +1.6 ps: ``ing0_valid`` to ``g_ingress[0].u_ingress.input_valid_reg``. The port budget's reference
register clocks at 238.5 ps; the input buffer and one ``AND2`` take 47.5 ps to the D pin at 286.0 ps; the capture
clock is the port registers' tree, 276.0 ps, behind seven root delay buffers and one balancing buffer, with 8 ps of
uncertainty.

Slew at SS: the global-route estimate against the routed extraction
-------------------------------------------------------------------

r18's slew miss left open how far the flow's last estimate before routing, the global route's, falls short of the
routed extraction. On r19's databases the slew of every pin over 200 ps at SS was read twice: on the global-route
database with the global-route parasitics, as the flow's last repair sees it, and on the final database with the
final extraction, which gave the same worst pin and figure as sign-off (``_59436_/A2``, 293.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
   * - pins over 200 ps at SS
     - 394
     - 1,099
   * - worst pin
     - 286.7 ps (``_59558_/B2``), under the 288 ps that the 10% margin repairs to
     - 293.5 ps (``_59436_/A2``, 285.9 ps at global route)
   * - highest ratio, routed to global route, of the 349 pins over 200 ps in both
     - 
     - 1.232 (``_59635_/B2``, 228.5 to 281.6 ps); next 1.206 and 1.196

A pin repaired to 288 ps that met the highest ratio would read 355 ps, as r18's four pins at 323.9 ps did in part.
320 ps / 1.232 is 260 ps, and so ef7266e repairs slew at global route to 20% under the limit (256 ps), which holds up
to a ratio of 1.25. The ratio was read on this one run; another placement can exceed it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (clean checkout of a9f4e96)
     - r19 (clean checkout of 33fb8fb)
   * - setup at SS, TT, FF
     - +20.4, +230.1, +336.4 ps
     - +21.1, +229.2, +335.7 ps
   * - hold at SS, TT, FF
     - +30.0, +17.9, +3.8 ps
     - +9.8, +3.9, +1.6 ps
   * - clock slew at TT, worst (sign-off)
     - 93.4 ps, 2 pins over 60 ps
     - 50.6 ps, none over
   * - slew at SS, worst
     - 323.9 ps, 4 pins over
     - 293.5 ps, none over
   * - port register skew at SS (sign-off)
     - 36.6 ps
     - 25.2 ps
   * - register clock spread (``clock_skew``), late, SS and FF
     - 72.0 and 60.7 ps
     - 73.4 and 55.8 ps, no pin over
   * - insertion delay, mean late arrival at the flip-flops, SS and FF
     - 478.0 ps at SS
     - 501.6 and 277.1 ps
   * - IR drop, VDD and VSS; power at SS
     - 0.59%, 0.73%; 39.5 mW
     - 0.67%, 0.68%; 39.6 mW
   * - idle against full load, SS, TT, FF
     - 6.98%, 6.12%, 6.10%
     - 7.07%, 6.23%, 6.22%
   * - trunk segments below M6
     - 3,117 on 294 nets
     - 3,240 on 374 nets
   * - cells, taps and filler aside
     - 50,769: 2,382 hold cells
     - 50,260: 1,819 hold cells (133 chain links, 551 port paths, 1,135 functional), 1,538 tie cells, 976 clock
       tree buffers and gates

The tree's estimate from placement (``make tree-report`` on r19's global-route database) had no clock pin over
60 ps at TT, worst 37.9 ps, where r18's tree stage had 2 pins up to 122.3 ps. On the final database ``tree_report``
first read 13.7 ps at worst at TT, where sign-off read 50.6 ps on another pin: it timed the extractor's parasitics
as annotated straight into the timer, and these gave the clock pins too little. Read back from a written SPEF, as the
ECO and sign-off read the extraction, the same script gives 50.6 ps at ``u_arbiter.copy[153]_reg/CLK`` (TT) and
55.4 ps (SS), sign-off's pin and figure, and the worst gate-enable slack at SS falls from 384.8 to 78.8 ps. The
script now reads the SPEF back; none of the earlier records quotes it on a routed database.

Repeatability
-------------

The same commit built twice in this session (r19, and a build in the work tree stopped at the tree stage) gave two
synthesis netlists and two placements (HPWL 260,489 and 261,466 um). The netlists differed only in the order and
names of the buffers that ``insbuf`` adds; four more runs of synthesis gave four more netlists. 9bdac58 names those
buffers after the nets they drive, and four runs of synthesis at one and eight threads then gave one netlist
(MD5 fde0c336...). r19 itself was built before that change, so it cannot be rebuilt exactly.
