r28: clean make signoff of release 1.1 (whole-design attempt 3)
================================================================

One ``make signoff THREADS=8`` from a clean checkout of ecfa6bc with an empty HOME and an empty build folder. The flow
is r26's with the two fixes that r27 tried on r26's build: obstructions over the trunk's M5 end-of-line keep-out
during the route, and flops guarded at twice the hold margin in the ECO. The RTL is fce6ca3's, frozen. It started at
07:21 and gave its sign-off verdict at 10:13 (2 h 52 min); the own scripts followed. A run of the global-route stage
(r29) and a read-only probe (r30) shared the machine for part of it.

Verdict
-------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed, 1371 s
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   trunk_layers: PASS      466 trunk nets, 23,010 trunk shapes, 13,750 pin landings, 0 exceptions
   padding: PASS
   reserved_tracks: PASS
   utilization: PASS
   clock_skew: PASS      (SS, then FF)
   xprop: PASS
   vt_mix: PASS          RVT 98.55%, LVT 1.13%, SLVT 0.33%
   scan_shift: PASS
   idle_power: PASS      idle/load SS 6.85%, TT 6.01%, FF 6.00% (limit 15%)

``make signoff`` ended with exit status 0. On the same build, in its checkout, one after the other::

   signoff run signoff/icb.toml --record:    SIGNOFF PASS icb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/icb.toml --release:   SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv holds the ``--record`` run's figures. The DRC seeds on this build then found a marker of the layout
(below), so the build is not released.

``trunk_layers`` reads the final database, finds 1,063 clock nets from ``clk`` and ``pclk`` (466 trunk, 597 leaf), and
its 466 trunk nets are exactly the trunk stage's list. This is the first clean checkout that meets the trunk rule and
signs off.

Repeat of r26 and r27
---------------------

Every stage repeated. The global-route stage gave r26's figures to the digit (setup -270.91 ps before repair and
-75.48 ps after, hold at the margin +10.01 ps, 103 tree cells moved to a pad site); the trunk pass went 703, 38, 17, 9,
9, 0 as in r26; the route went 15,627, 1,889, 1,156, 32, 10, 10, 0 as in r27; the ECO guarded the same 431 cells and
made the same 24 swaps. Sign-off's figures equal r27's in every entry of its report apart from the RTL simulation's
run time: setup +21.6 ps, hold at FF +0.70 ps, 50,713 cells, 357,572 um of wire.

::

   route: 6102 end-of-line obstructions at the trunk's M5 ends
   route: written after 5282 s
   eco: 431 cells with an output under 10 ps of hold slack at FF, of 51993 output pins, left out of the setup repair
   eco_apply: 24 cells swapped in threshold, 52303 nets keep their wires
   eco: hold at FF after the swaps: worst 0.70 ps, 0 failing endpoints

Worst paths
-----------

Setup at SS, +21.6 ps: ``u_arbiter.copy[71]_reg`` to ``u_window.g_entry[13].u_entry.valid_reg/D``. The launching
clock arrives at 514.5 ps through the arbiter's unit gate, and 1,032 ps of data path follow: 109.5 ps from clock to
output, an ``INVx1`` with 11 loads at 83.9 ps, then 16 more gates and buffers. The capturing clock comes through the
window's unit gate.

Hold at FF, +0.70 ps (both modes): ``g_egress[0].u_egress.egr_valid_reg/QN`` to ``egr_flit[41]_reg/SI``, a scan chain
link. The launching flop hangs on the port registers' tree (``clk_regs``, 240.5 ps), the capturing flop on egress 0's
queue tree behind its unit gate (280.7 ps); the data path is 50.5 ps. The global route read this link at +10.16 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (release 1.0)
     - r26
     - r28 (release 1.1)
   * - setup at SS
     - +21.6 ps
     - +25.4 ps
     - +21.6 ps
   * - hold at SS / TT / FF
     - +17.9 / not read / +1.8 ps
     - +18.2 / +4.2 / -2.41 ps
     - +27.8 / +13.9 / +0.70 ps
   * - routing check
     - pass
     - 3 M5 end-of-line markers
     - pass
   * - trunk segments below M6 away from a pin
     - 2,365 on 466 nets
     - 0
     - 0
   * - clock slew at TT; port window
     - 41.3 ps; 22.1 ps
     - 50.0 ps; 26.8 ps
     - 49.0 ps; 27.7 ps
   * - insertion, mean late at the flops, SS / FF
     - 507.7 / 280.1 ps
     - 511.3 / 282.4 ps
     - 510.1 / 281.8 ps
   * - register clock spread, late, SS / FF (``clock_skew``)
     - 88.6 / 57.4 ps
     - 86.0 / 62.1 ps
     - 85.8 / 62.0 ps
   * - static IR drop at SS, worst rail
     - 4.68 mV (VDD)
     - 4.55 mV
     - 4.53 mV (VSS); VDD 3.62 mV
   * - cells; SLVT, LVT
     - 50,650
     - 50,713; 0.36%, 1.12%
     - 50,713; 0.33%, 1.13%

The tree and global-route figures of r26's record (placement estimates) hold for this run, since both stages
repeated. Routed picture: r28-routed.png; trunk by layer (M6 blue, M7 red, stacks and pads black): r28-trunk.png.

.. image:: r28-trunk.png
   :width: 300

DRC seeds on this build
-----------------------

``signoff run signoff/icb.toml --only drc --seed N``, each with its own ``--out``, on r28's build. Each seed draws 50
of the die's 247 windows of 10 um. The machine stopped before seeds 32, 24, 37, 4 and 26 finished; their verdicts are
unknown and are not counted.

.. list-table::
   :header-rows: 1

   * - seeds
     - verdict
   * - 8, 31, 17, 14, 28, 13, 23, 35, 7, 33, 34, 5, 15
     - PASS
   * - 25, 18, 36, 20, 11
     - FAIL: one marker, V5.M5.EN.1 at (99.12, 126.87) um, an M5-M6 supply via on ``VSS`` at the end of an M5 strap
       without the kit's enclosure

The marker is a fault of the grid stage, left since release 1.0: its 60 nm end-of-line margin kept one strap end
short (the stage's log had said "1 left"). The fix and its check are in r31-strap-end.rst. The window coverage is an
estimate: window centres were mapped to the die by a script outside the repository, and the default windows and the
finished seeds drew about 212 of the 247; the 35 others lie over register files, in the ingress and egress macro
columns and the trackers' rows.
