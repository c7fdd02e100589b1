r21: the slew margin and the pending rows from a clean checkout
================================================================

r21 was one ``make signoff`` from a clean checkout of 34139e8, on 8 threads: the repeatable netlist of 9bdac58, slew
repaired at global route to 20% under the limit (ef7266e, from r19's correlation), and signoff/pending without the
rows of r18's two misses, which r19 had met. It is the latest clean-checkout run and the source of the README's
figures. It ran beside r20 and the start of another run, and took 162 minutes.

Sign-off
--------

::

  FAIL  clocks       14 of 16 items passed, 1177 s
        fail slew/func/TT: 62.485 ps (at most 60), u_window.g_entry[25].u_entry.tag[0]_reg/CLK; 2 of 7436 pins over
        fail slew/shift/TT: 62.485 ps (at most 60), u_window.g_entry[25].u_entry.tag[0]_reg/CLK; 2 of 7436 pins over
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL icb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. Own scripts: padding, reserved_tracks, utilization, clock_skew, xprop, vt_mix, scan_shift
and idle_power pass; trunk_layers fails with 3,220 segments on 466 trunk nets and stays the listed miss.

::

  eco: hold at FF before the swaps: worst 8.10 ps, 0 failing endpoints
  eco: 74 cells with an output under 10 ps of hold slack at FF, of 52045 output pins, left out of the setup repair
  eco: 2154 cells held: hold cells and 74 guarded for hold at FF
  eco: 0 clock buffers swapped to LVT for the clock spread
  eco: 28 cells swapped in threshold, none added, removed or resized
  eco: hold at FF after the swaps: worst 8.10 ps, 0 failing endpoints

The ECO read setup at SS at -101.35 ps before its swaps and +20.20 ps after; sign-off found +20.2 ps.

The miss
--------

It is r20's miss again, as the tree predicted: r21's placement and tree stage repeated r20's up to the tree stage's
last detailed placement (see r20-leaf-slew), and the same leaf net,
``clknet_3_2_0_u_window.g_entry[25].u_entry.entry_clk``, takes the clock to 62.5 ps at ``tag[0]`` and ``tag[1]``,
with 66 um of routed wire (43 um on M3, 22 um on M2). Its global-route estimate at TT was 59.7 ps at ``tag[1]``, where
r20's was 56.5 ps. The leaf stage of 9ba5140, written after r20 and judged on r20's tree only, splits this leaf and
its neighbour of entry 26.

Worst paths
-----------

Setup at SS, +20.2 ps: ``u_arbiter.copy[577]_reg`` to ``u_window.g_entry[1].u_entry.current_reg``, the window's
current-entry select as in r19 and r20. Launch clock 526.8 ps, clock to QN 114.5 ps, D at 1,532.7 ps; capture clock
1,612.7 ps, with 35 ps of uncertainty and 37.7 ps of setup time.

Hold at FF, +8.1 ps: ``g_ingress[1].u_ingress.input_flit[125]_reg`` to the write data of
``g_ingress[1].u_ingress.u_fifo_high.u_macro``; launch clock 250.7 ps, D at 319.7 ps, 50.0 ps of hold time in the
register file's typical-only view. The worst hold of all corners is at SS, +7.4 ps, ``scan_in[9]`` to
``g_ingress[2].u_ingress.input_flit[68]_reg/SI``.

Slew at SS
----------

The 20% margin repaired 73 pins at global route where the 10% margin of r20 repaired 46 (147 buffers in 70 nets
against 85 in 46). The routed worst was 299.2 ps at ``scan_out_gate_7/A``, 249.6 ps at global route (ratio 1.199).
Of the 318 pins over 200 ps both at global route and routed, the highest ratio was 1.305 (``rsp3_data`` output
buffer's input, 206.3 to 269.2 ps), above the 1.25 that the margin holds: a pin repaired to exactly 256 ps with that
ratio would read 334 ps. It is listed in the README as a weakness.

Figures
-------

The r20 column is from runs/r20-leaf-slew.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (clean checkout of 9bdac58)
     - r21 (clean checkout of 34139e8)
   * - setup at SS, TT, FF
     - +20.4, +221.0, +328.9 ps
     - +20.2, +235.5, +339.6 ps
   * - hold at SS, TT, FF
     - +23.3, +14.6, +7.8 ps
     - +7.4, +9.3, +8.1 ps
   * - clock slew at TT, worst
     - 63.0 ps, 2 pins over 60 ps
     - 62.5 ps, 2 pins over 60 ps, the same two
   * - slew at SS, worst
     - 302.0 ps
     - 299.2 ps
   * - port register skew at SS (sign-off)
     - 41.4 ps
     - 24.0 ps
   * - register clock spread (``clock_skew``), late, SS and FF
     - 99.8 and 66.1 ps, no pin over
     - 89.4 and 57.6 ps, no pin over
   * - insertion delay at SS and FF
     - 529.8 and 294.2 ps
     - 511.9 and 282.8 ps
   * - IR drop, VDD and VSS; power at SS
     - 0.74%, 0.72%; 39.8 mW
     - 0.75%, 0.72%; 39.7 mW
   * - idle against full load, SS, TT, FF
     - 7.01%, 6.03%, 6.00%
     - 6.84%, 6.02%, 6.00%
   * - SLVT and LVT share
     - 
     - 0.28% and 1.19%
   * - trunk segments below M6
     - 3,225 on 466 nets
     - 3,220 on 466 nets
   * - cells, taps and filler aside
     - 51,084: 2,474 hold cells
     - 50,765: 2,090 hold cells (135 chain links, 815 port paths, 1,140 functional), 1,538 tie cells, 1,059 clock
       tree buffers and gates

The routed layout is in r21-routed.png and the trunk wiring by layer in r21-trunk.png (M6 blue, M7 red, below M6
black). ``make handoff RUN=r21`` ran on r21's build; its file list is in release-1.0.
