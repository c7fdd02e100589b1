r11: the clock tree rebuilt for slew and balance, chains stitched by the tree
=============================================================================

The flow of 3dc522f (RTL of fce6ca3) ran stage by stage in the working build on 8 threads: ``make grt``, ``make
final`` and ``make signoff``. Its tree has leaf clusters of 20 sinks within 30 um, delay buffers in front of early
leaves, and chains stitched again in the order of the built tree. Detailed routing took 68 minutes and ended with no
violation.

Tree
----

Clock slew at TT in r09 sat on leaf nets of up to 30 sinks spread over 60 um, where the wire, not the buffer, sets
the slew. The tree builder's ``-balance_levels`` was tried first on the placed design of r09 and built exactly the
same tree as without it, so levels are balanced by the flow's own pass instead. The clusters were made smaller, and
early leaves were delayed toward the mean arrival at SS, estimated with the clock wire on M5. Of three placement
estimates, that one came nearest to sign-off's arrivals on r09's routed design::

  clock wire     spread of estimate   sign-off spread   rms error   correlation
  platform       116.4 ps             102.1 ps          16.3 ps     0.54
  M5              98.3 ps             102.1 ps          12.3 ps     0.73
  M6              95.7 ps             102.1 ps          13.1 ps     0.71

  balance: round 1, mean clk arrival 521.2 ps over 7397 clock pins, 65 leaves more than 20 ps early, 65 delay buffers added
  balance: round 2, mean clk arrival 524.2 ps over 7397 clock pins, 18 leaves more than 20 ps early, 18 delay buffers added
  balance: round 3, mean clk arrival 525.4 ps over 7397 clock pins, 9 leaves more than 20 ps early, 9 delay buffers added

The first form of the pass put the delay buffer in front of a net's driver even when that net also fed further
buffers, and so delayed whole subtrees (clk_regs leaves went from +48 to +77 ps). Only the early clock pins of such a
net now move behind the new buffer. The gate enables, registered one cycle ahead since r04, keep 16.5 ps of setup at
the tree with all levels as built, so they do not stop a deeper tree.

At the tree stage (placement estimate, after repair), r09 against r11:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - register clock pins over 60 ps at TT
     - 78, worst 82.4 ps
     - 39, worst 83.6 ps
   * - clk spread, clock wire on M5, SS
     - 98.2 ps
     - 87.5 ps
   * - clk spread, clock wire on M5, FF
     - not measured
     - 50.7 ps
   * - worst setup slack at the 49 gate enables, SS
     - -6.7 ps
     - +16.5 ps
   * - insertion delay at SS (``clock_skew``'s estimate)
     - 547.9 ps
     - 554.0 ps
   * - hold cells after the tree's repair
     - 3,033 (1,356 chain links, 760 port paths, 917 functional)
     - 2,029 (105, 932, 992)

Chains
------

After the tree the chains are stitched again: 7,357 flops on clk in 558 leaf clusters and 75 on pclk in 8. Each
chain of 459 or 460 flops changes leaf cluster 27 to 47 times, and none ends on a synchronizer's first stage. The
chains are longer in wire than the serpentine of placement (961 to 1,847 um against 961 to 1,407 um), but a link now
joins flops whose clocks arrive together. The 16 buffers that the stitch stage had put on the former links were
left without a load and are removed. Removed in the session that built the tree, they made ``repair_design`` crash
(a stale pin in ``findFlatDbNet``), both through the database and through the timer's ``delete_instance``, so the
tree stage now writes the tree and repairs it in a second session.

The scan inputs take 15 ps more hold margin at repair. Its first form lowered the minimum delay of every input port,
which put 224 ps of hold cells on ``rsp2_credit``'s path to its credit counter and left setup at -110.6 ps at global
route, so the wider margin is kept to the scan inputs, which carry no functional path.

Routed design
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - setup at SS (sign-off)
     - +20.5 ps
     - +20.5 ps (33 threshold swaps in the ECO)
   * - hold, worst of SS, TT, FF (sign-off)
     - -2.6 ps, ``scan_in[15]``
     - +3.4 ps at FF
   * - clock pins over 60 ps at TT (sign-off)
     - 184, worst 92.9 ps
     - 35, worst 118.5 ps
   * - slew over 320 ps at SS (sign-off)
     - 1 pin, 322.5 ps
     - none
   * - clock skew, port skew (sign-off)
     - 102.1 ps, 52.8 ps
     - 87.2 ps, 44.8 ps
   * - register clock spread, SS and FF (``clock_skew``)
     - 112.6 ps (30 pins over), 79.0 ps
     - 89.3 ps, 53.3 ps, passes
   * - trunk segments below M6 (``trunk_layers``)
     - 2,812 on 245 nets
     - 3,026 on 337 nets
   * - cells, taps and filler aside
     - 51,914
     - 50,540
   * - hold cells
     - 3,690 (1,791 chain links, 762 port paths, 1,137 functional)
     - 2,140 (118, 933, 1,089)
   * - clock tree buffers and gates
     - 776
     - 921

The worst setup path at SS runs from ``u_window.g_entry[18].u_entry.valid_reg`` to ``u_arbiter.copy[392]_reg``,
+20.5 ps: the launch clock arrives at 512 ps through the window's unit gate and the entry's gate, clock to output
takes 79 ps, and 24 stages of the decision loop take 924 ps. At FF the worst setup is 360 ps on ``rsp1_credit`` to a
tracker's credit counter. The worst hold is +3.4 ps at FF (+27.5 ps at SS) from ``u_arbiter.copy[335]_reg`` to
``u_window.g_entry[12].u_entry.scope[62]_reg``, a three-stage path from the arbiter's gated branch (clock at 242 ps)
into a window entry's gated branch.

The 35 clock pins over 60 ps at TT lie on six leaf nets. Four are window-entry, egress and tracker leaves whose routed
wire is longer than the 30 um cluster diameter gave at the tree (worst 118.5 ps on a leaf of window entry 16, 9 pins
over 41 um); one is a balancing buffer that took four clock pins of a higher net spread over 93 um (83.3 ps). A leaf
split by a second buffer at the same depth, and balancing that takes such pins only where they lie together, are
the next changes. The trunk nets grew by the 92 balancing buffers and the smaller clusters, and so did the segments
below M6.

Sign-off on this build gave SIGNOFF FAIL: clocks open on the clock slew at TT, and slack and electrical failed only
because their pending rows no longer had a miss under them. Own scripts: padding, reserved_tracks, utilization,
clock_skew (SS and FF), xprop, vt_mix, scan_shift and idle_power pass; trunk_layers fails.
