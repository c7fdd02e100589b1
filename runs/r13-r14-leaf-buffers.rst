r13 and r14: leaf buffers inside their sinks' box, and split leaves
===================================================================

Run r12 left the clock slew at TT open on 25 pins of two leaf nets (worst 116.2 ps). Their leaf buffers stood 21 and
35 um outside the box of the registers that they drive: the tree builder leaves a leaf buffer at its level's branch
point, which on a gated branch can be far from the cluster, and the leaf net then carries that distance as wire to
all its sinks. At r12's tree, 80 leaf buffers were more than 10 um outside their sinks' box.

Two changes to the tree stage were each run as one ``make signoff`` from a clean checkout, side by side on 8 threads
each:

* r13, d4fa82a: each leaf buffer more than 5 um outside its sinks' box is moved to the nearest point 2 um inside it
  (93 buffers, 15.3 um outside on average).
* r14, cfe2f3d: as r13, and first a leaf whose sinks lie in two groups more than 20 um apart is split, the far group
  on a copy of its leaf buffer on the same parent net (14 leaves split, 98 buffers then moved).

The second attempt, the first of r11 and r12 (smaller clusters and leaf balancing), and these two are the three
attempts on the clock slew at TT.

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
     - r14
   * - leaf balancing buffers (three rounds)
     - 145
     - 316, 62 leaves still early
     - 175
   * - clock pins over 60 ps at TT, tree stage estimate (clock wire on M5)
     - 43, worst 91.4 ps
     - 3, worst 100.7 ps
     - none, worst 31.6 ps
   * - clock pins over 60 ps at TT, global-route estimate
     - 23, worst 141.5 ps
     - 3, worst 94.2 ps
     - none, worst 42.6 ps
   * - setup after repair at global route
     - -97.75 ps, 51 endpoints
     - -5.11 ps, 1 endpoint
     - -73.46 ps, 51 endpoints

In r13 the three pins sit on ``clknet_balance_18696``, a leaf-balancing buffer that took four clock pins spread over
148 um of a mixed net (``u_window.event_dropped_reg`` among them); r11 had shown the same on a smaller scale. The
balancing pass moves only the register pins of a mixed net to its delay buffer, and does not look at how far apart
they lie. This weakness of the balancing pass stands; r14's tree did not meet it.

Sign-off
--------

::

  r13  OPEN  clocks  14 of 16 items passed
             fail slew/func/TT: 126.86 ps (at most 60), u_window.event_dropped_reg/CLK; 3 of 7436 pins over
       SIGNOFF OPEN icb (not signed off): 28 passed; open: clocks
  r14  FAIL  clocks  16 of 17 items passed
             fail pending/*: nothing fails under the pending row icb:clocks: remove the row
       SIGNOFF FAIL icb (not signed off): 28 passed; failed: clocks

r14 met every sign-off check; it failed only on the pending row of the clock slew, under which nothing failed any
more. The row was removed (61ea6ad).

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
     - r14
   * - setup, worst of SS, TT and FF
     - +11.3 ps
     - +10.8 ps
     - +24.9 ps
   * - hold, worst of SS, TT and FF
     - +2.6 ps at FF
     - +2.9 ps at FF
     - +6.6 ps at FF
   * - clock slew at TT, worst
     - 116.2 ps, 25 pins over 60
     - 126.9 ps, 3 pins over
     - 47.5 ps, none over
   * - clock latency, skew, port skew (sign-off, SS)
     - 508.2, 86.9, 39.9 ps
     - 495.6, 100.9, 40.9 ps
     - 478.9, 60.5, 28.8 ps
   * - IR drop on VDD, power
     - 0.64%, 39.6 mW
     - 0.67%, 39.8 mW
     - 0.61%, 39.7 mW
   * - trunk segments below M6 (``trunk_layers``)
     - 2,881 on 380 nets
     - 3,198 on 543 nets
     - 3,336 on 413 nets
   * - ``clock_skew`` at SS
     - pass, 96.0 ps
     - fail, 2 pins: the reset synchronizer's flops 59.6 ps early
     - fail, 2 pins: one register file's clock pins 59.5 ps late
   * - SLVT and LVT share (``vt_mix``)
     - 0.54%, 0.74%
     - 0.54%, 1.13%
     - 0.42%, 0.64%

Own scripts in both runs: padding, reserved_tracks, utilization, xprop, vt_mix, scan_shift and idle_power pass;
trunk_layers fails, as in every run since r09; clock_skew passes at FF and fails at SS on two pins.

In r14 the two late pins are the read and write clocks of ``g_tracker[2].u_tracker.u_tokens.u_macro``, 0.7 ps beyond
the 58.8 ps limit. Their buffer ``clkbuf_macro_18`` stands beside the macro's clock pins, 34 um from its parent, and
the pins see 51.8 ps of slew at its output. The ECO stage now swaps the clock buffer of any clock pin more than 50 ps
after the mean arrival at SS to LVT (b49cf91), which r15 ran on r14's routed database.
