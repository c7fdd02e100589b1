r26: clean make signoff with the trunk stage (whole-design attempt 2)
=====================================================================

One ``make signoff THREADS=8`` from a clean checkout of ef78126 with an empty HOME and an empty build folder: the
first whole route in which the route stage reads the trunk stage (the method of runs/r25-trunk-guides.rst, trial 2).
The RTL is fce6ca3's, frozen. It started at 01:32 and ended with sign-off at 04:39 (about 3 h 10 min), the route
stage alone taking 5,431 s.

Verdict
-------

::

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.00241 ns (at least 0), u_arbiter.copy[531]_reg/QN to u_window.g_entry[19].u_entry.scope[76]_reg/D; 1 of 16234 endpoints miss
         fail hold/shift/FF: -0.00241 ns (at least 0), the same path
   FAIL  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: _28555_ and clknet_balance_648797 at 77.856 91.983 um, ...
   SIGNOFF FAIL icb (not signed off): 27 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults
   trunk_layers: PASS
   padding: PASS
   reserved_tracks: PASS
   utilization: PASS
   clock_skew: PASS      (SS, then FF)
   xprop: PASS
   vt_mix: PASS
   scan_shift: PASS
   idle_power: PASS      idle/load SS 6.86%, TT 6.02%, FF 6.00% (limit 15%)

``make signoff`` then ended with exit status 2 for the sign-off failure. ``--record``,
``--release`` and ``make handoff`` were not run, since sign-off did not pass.

The trunk rule is met for the first time: ``trunk_layers`` finds no shape of the 466 trunk nets below M6 outside a
pin's window (23,010 trunk shapes, 13,750 pin landings), on the trunk stage's output and on the final database, and
the trunk stage's list and the nets that the check finds agree (466 and 466). Every other own script passes.

The two misses and their causes
-------------------------------

* **Hold at FF, -2.41 ps on one endpoint.** The ECO's check read hold at FF at +0.72 ps before its swaps and -2.41 ps
  after. One of its 40 threshold swaps took the launching flop ``u_arbiter.copy[531]_reg`` from RVT to SLVT, whose
  QN then leaves 34.2 ps after its clock at FF; the hold guard protects only cells with an output under the 10 ps hold
  margin, and this flop's output was over it, so the swap took more than 12 ps of hold from a path that had 10 ps or
  more. The path has no wire cause: its two clocks are 239.5 and 289.5 ps. The fix on trial (not landed): flops are
  guarded at twice the margin.
* **Three M5 end-of-line keep-out markers** of sign-off's routing check, between the signal net ``_28555_`` and the
  trunk net ``clknet_balance_648797`` at (77.856 to 77.880, 91.983) um, just above the M5 piece of that net's pad
  at (77.868, 91.920) um. The detailed router kept other nets off the FIXED trunk shapes by the spacing rules (its own
  count ended at 0), but not out of the keep-out in front of their M5 ends. The fix on trial (not landed): the route
  stage puts an obstruction over the kit's M5 end-of-line keep-out (48 nm forward, 24.25 nm to each side) at each
  end of a trunk net's vertical M5 shape for the route, and removes it after.

Both fixes run as run r27 on a copy of this build from the route stage on; r27 is not part of this record.

Trunk stage
-----------

::

   trunk: 466 trunk nets, 1525 trunk pins, 42888 supply shapes and obstructions on M5 and M6, 1525 pads
   trunk: trunk pass guides from the global-route stage's footprint, routing cells of 570 dbu, and 1525 pad cells
   trunk: trunk pass, router violations 0 after 1578 s        (703, 38, 17, 9, 9, 0)
   trunk: 466 trunk nets FIXED with 1525 stacks, 476353 guides restored
   trunk_layers: PASS

Route stage: the router's count went 15,199, 1,893, 1,171, 22, 3, 3, 0; ``route: written after 5431 s``.

Figures at the tree, at global route and routed
------------------------------------------------

Tree and global route are read from placement estimates with the flow's clock wire on M5 (``tree_report`` and
``clock_skew`` run by hand on the ``leaves`` and ``grt`` databases of this build, 3 threads); routed figures are
sign-off's, or ``clock_skew`` on the extraction of the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - tree (``leaves``)
     - global route
     - routed (r26)
     - r22 routed
   * - clock slew at TT, worst register clock pin
     - 34.9 ps
     - 35.0 ps
     - 50.0 ps (sign-off)
     - 41.3 ps
   * - insertion delay, mean late arrival at the flops, SS / FF
     - 555.1 / 325.9 ps
     - 555.9 / 326.7 ps
     - 511.3 / 282.4 ps
     - 507.7 / 280.1 ps
   * - register clock spread, judged pins, late, SS / FF
     - 115.0 / 94.2 ps
     - 141.2 / 114.4 ps
     - 86.0 / 62.1 ps, ``clock_skew`` PASS at both
     - 88.6 / 57.4 ps
   * - port registers, late spread SS / FF; sign-off's port window
     - 103.7 / 87.0 ps
     - 103.5 / 86.7 ps
     - 52.5 / 37.8 ps; 26.8 ps from the mean (sign-off, limit 58.8)
     - 22.1 ps from the mean
   * - setup at SS
     - not read
     - -270.9 ps before repair, -75.5 ps after (52 endpoints)
     - -84.87 ps before the ECO, +25.36 after its 40 swaps; sign-off +25.4 ps
     - +21.6 ps
   * - hold at SS / TT / FF (sign-off)
     - not read
     - FF +10.01 ps (margin)
     - +18.2 / +4.2 / **-2.41** ps
     - FF +1.8 ps

The placement estimates do not bound the routed clocks: their spread fails the 58.8 ps limit at both corners at the
tree and at global route, while the routed design passes. The setup miss after the global route's repair (-75.5 ps,
like r24's -53.6 ps) comes again from hold cells placed at register outputs ahead of the setup-critical loads; the
ECO's threshold swaps closed it on the routed design.

Hold correlation (finding T-4)
------------------------------

``scripts/hold_correlation.py`` on this build's global-route report (``grt/reports/hold_FF_endpoints.rpt``) and the
ECO's check after the swaps (``eco/reports/hold_FF_endpoints.rpt``)::

   hold_correlation: 5093 endpoints at global route, 5148 routed, 1966 under 25.0 ps at global route
   hold_correlation: 6 of them not in the routed report, so over its bound there
   hold_correlation: slack taken by routing, global route minus routed: worst 18.64 ps, median 0.63 ps, best -13.40 ps over 1960 endpoints

The worst, ``u_window.g_entry[8].u_entry.scope[47]_reg/D``, lost 18.64 ps and kept +1.98 ps; the failing endpoint lost
15.03 ps, of which the flop's swap is the larger part. The routed figures include the ECO's swaps. With the trunk
stage the ingress port registers no longer lose hold to routing (attempt 1 of r24: over 53 ps). The global route's
hold margin stays 10 ps in this run; the margin of T-4, the worst difference plus an allowance, is not yet set.

Other figures (sign-off)
------------------------

Cells 50,713 placed (41,445 logic), utilization 58.99%, RVT 98.52%, LVT 1.12%, SLVT 0.36%; static IR drop 4.55 mV
(0.72%) at 39.7 mW; DRC: no marker beyond the stock classes in the deck's 50 sampled windows (27,332 in the 11 stock
rules); wire 357,356 um with M6 30,388 um and M7 11,991 um. Routed picture: r26-routed.png; trunk by layer (M6
blue, M7 red, stacks and pads black): r26-trunk.png.

.. image:: r26-trunk.png
   :width: 300
