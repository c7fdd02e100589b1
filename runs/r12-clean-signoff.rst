r12: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of 83508bb (RTL of fce6ca3, the flow of r11), with an empty build folder and an
empty ``HOME``, on 8 threads, from synthesis to GDS, the whole sign-off run and every own script. It took 144
minutes, with r11's sign-off and a CI run sharing the machine for part of it; detailed routing took 80.

Flow
----

::

  chains: 14 of 33 buffers on the former links removed, as left without a load
  balance: round 1, mean clk arrival 528.6 ps over 7397 clock pins, 118 leaves more than 20 ps early, 118 delay buffers added
  balance: round 2, mean clk arrival 534.4 ps over 7397 clock pins, 20 leaves more than 20 ps early, 20 delay buffers added
  balance: round 3, mean clk arrival 535.2 ps over 7397 clock pins, 7 leaves more than 20 ps early, 7 delay buffers added
  cts, before repair:       worst slack max -106.41   worst slack min -66.95
  grt, after repair:        worst slack max -97.75    tns max -2382.15   failing setup endpoints: 51
  [INFO DRT-0199]   Number of violations = 0.      (detailed routing, 80 minutes)
  eco, before swaps:        worst slack max -95.92    worst slack min 2.60
  eco_apply: 53 cells swapped in threshold, 52653 nets keep their wires
  eco, after swaps:         worst slack max 21.22     worst slack min 2.60

The run did not repeat r11 exactly, although synthesis gave the same 44,394 cells: the stitch stage removed 14
buffers against 16, balancing added 145 delay buffers against 92, and global routing left 51 setup endpoints failing
against 20. The ECO's threshold swaps closed setup in both.

Sign-off
--------

::

  FAIL  electrical   13 of 14 items passed     (pending row left over, nothing else fails)
  FAIL  slack        42 of 43 items passed     (pending row left over, nothing else fails)
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 116.17 ps (at most 60), u_window.g_entry[17].u_entry.scope[9]_reg/CLK; 25 of 7436 pins over
  PASS  record       21 of 21 items passed
  SIGNOFF FAIL icb (not signed off): 26 passed; failed: slack, electrical; open: clocks

Setup and hold are met at every corner in both modes, and no slew, capacitance or fanout limit is broken, so the
pending rows of r09 for slack and electrical judged nothing and were removed (e53769f). ``signoff run
signoff/icb.toml --record`` then ran on this build with that pending list and wrote r12's figures into
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r12
   * - setup at SS
     - +20.5 ps
     - +11.3 ps, ``rsp2_credit`` to ``g_tracker[2].u_tracker.credit_count[6]_reg``
   * - hold, worst of SS, TT, FF
     - -2.6 ps, ``scan_in[15]`` to its first flop
     - +2.6 ps at FF, ``g_egress[3].u_egress.credit_count[0]_reg`` to its queue's read enable; +28.4 ps at SS
   * - clock pins over 60 ps at TT
     - 184, worst 92.9 ps
     - 25, worst 116.2 ps
   * - slew over 320 ps at SS
     - 1 pin, 322.5 ps
     - none
   * - clock latency, clock skew, port skew (sign-off, SS)
     - 473.0, 102.1, 52.8 ps
     - 508.2, 86.9, 39.9 ps
   * - register clock spread, SS and FF (``clock_skew``)
     - 112.6 ps (30 pins over), 79.0 ps
     - 96.0 ps, 75.4 ps, no pin over
   * - trunk segments below M6 (``trunk_layers``)
     - 2,812 on 245 trunk nets
     - 2,881 on 380 trunk nets
   * - cells, taps and filler aside
     - 51,914
     - 51,063
   * - hold cells
     - 3,690 (1,791 chain links, 762 port paths, 1,137 functional)
     - 2,584 (145, 982, 1,457)
   * - clock tree buffers and gates
     - 776
     - 964
   * - IR drop on VDD, power
     - 0.68%, 39.2 mW
     - 0.64%, 39.6 mW
   * - idle power, SS
     - 6.65%
     - 6.91%

The worst setup path at SS starts at ``rsp2_credit`` (input delay 500 ps after the mean clock arrival) and runs
through the port buffer and the credit update logic into a tracker's credit counter. The worst hold path at FF is a
register's path into a register file's read enable; sign-off marks paths that touch the register files as
estimates, since their timing views are typical only. At the tree
stage of this run, 43 register clock pins were over 60 ps at TT (estimate), and the gate enables kept 0.7 ps of
setup at SS.

The clock slew misses sit on two leaf nets whose routed wire is longer than the 30 um cluster diameter gave: 9 pins
over 42 um in window entry 17 (116.2 ps, 8 pins over) and 24 pins over 63 um in tracker 1's token branch (73.2 ps, 17
pins over). Own scripts: padding, reserved_tracks, utilization, clock_skew (SS and FF), xprop, vt_mix (SLVT 0.54%,
LVT 0.74%), scan_shift and idle_power (SS 6.91%, TT 6.05%, FF 6.02%) pass; trunk_layers fails with 2,881 segments.
The routed layout is in r12-routed.png and the trunk wiring by layer in r12-trunk.png (M6 blue, M7 red, below M6
black).
