r32: clean make signoff of release 1.1
======================================

One ``make signoff THREADS=8`` from a clean checkout of 0e505f7 with an empty HOME and an empty build folder. The flow
is r28's with the grid stage's strap-end rule of run r31, which lengthens every M5 strap end unless another strap
comes within the kit's 48 nm end-of-line keep-out, and fails on an end that it leaves without via enclosure. The RTL
is fce6ca3's, frozen. It started at 12:01 and gave its sign-off verdict at 15:52 (3 h 51 min). The machine was new to
this run and slower than r28's: the route stage took 6,934 s against 5,282 s with the same passes. DRC seeds and
their window maps shared the machine from 15:15, after the GDS was written.

Verdict
-------

::

   PASS  slack        42 of 42 items passed, 196 s
   PASS  clocks       16 of 16 items passed, 1817 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  drc          3 of 3 items passed, 665 s
   SIGNOFF PASS icb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   trunk_layers: PASS      466 trunk nets, 23,010 trunk shapes, 13,750 pin landings below M6, 0 exceptions
   padding: PASS
   reserved_tracks: PASS
   utilization: PASS
   clock_skew: PASS      (SS, then FF)
   xprop: PASS
   vt_mix: PASS          RVT 98.55%, LVT 1.13%, SLVT 0.33%
   scan_shift: PASS
   idle_power: PASS      idle/load SS 6.85%, TT 6.01%, FF 6.00% (limit 15%)

``lock`` had nothing to compare in the clean checkout's folder, since the locked limits were not beside it. Run on
its own in the same checkout once they were (``signoff run signoff/icb.toml --only lock``), it passed (2 of 2
items). ``make signoff`` ended with exit status 0.

Repeat of r28
-------------

Every stage repeated r28 apart from the grid, where the stage reports::

   pdn: 129 M5 strap ends lengthened past their last via, 0 left for a strap within 48 nm

against r28's 128 lengthened and 1 left. The one added piece of ``VSS`` M5 (run r31) changed no later figure. The
global route ended at -75.48 ps of setup and +10.01 ps of hold at the margin, the trunk stage's passes at 0 router
violations (stacks after 491 s, trunk after 1,517 s), the route's passes went 15,627, 1,889, 1,156, 32, 10, 10, 0, and
the ECO guarded 431 cells and swapped 24. Sign-off's figures equal r28's in every entry that they share: setup +21.6
ps at SS, hold +27.8, +13.9 and +0.70 ps at SS, TT and FF, clock slew 49.0 ps at TT, the port window 27.7 ps, the
register clock spread 85.8 ps at SS and 62.0 ps at FF, IR drop 4.53 mV (0.72%) at 39.7 mW, 50,713 cells and 357,572
um of wire. The deck counted 27,541 markers in rules that stock blocks break too, which it does not judge.

The worst paths are r28's: setup from ``u_arbiter.copy[71]_reg`` to ``u_window.g_entry[13].u_entry.valid_reg/D``, and
hold at FF on the egress scan link ``egr_valid_reg/QN`` to ``egr_flit[41]_reg/SI``, which the global route read at
+10.16 ps.

Routed picture: r32-routed.png. Trunk by layer (M6 blue, M7 red, stacks and pads black): r32-trunk.png.

.. image:: r32-trunk.png
   :width: 300
