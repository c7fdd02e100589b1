r22: the leaf stage from a clean checkout, signed off
====================================================

r22 was one ``make signoff`` from a clean checkout of 1865e89, on 8 threads: the flow of r21 with the leaf stage of
9ba5140 between the clock tree and global route, and signoff/pending without the row for clock slew, which the leaf
stage was expected to meet. It ran alone on the machine and took 140 minutes. It is the run that release 1.0 rests
on and the source of the README's figures.

Sign-off
--------

::

  PASS  clocks       16 of 16 items passed, 1151 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed. Own scripts: padding, reserved_tracks, utilization, clock_skew, xprop, vt_mix, scan_shift and
idle_power pass; trunk_layers fails with 2,365 segments on 466 trunk nets and stays the listed miss. The same build
then gave:

::

  signoff run signoff/icb.toml --record:   SIGNOFF PASS icb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff run signoff/icb.toml --release:  SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesis netlist was the same file as r20's and r21's (MD5 fde0c336...). The ``--record`` run wrote
runs/signoff.csv (setup slack 0.021634 ns, hold slack 0.001838 ns, power 39.6186 mW, cell area 7,005.85 um2, wire
length 355,168 um), which the commit that adds this record carries.

The leaf stage
--------------

::

  leaves: leaf clknet_3_2_0_u_window.g_entry\[26\].u_entry.entry_clk split, 9 of 18 sinks moved to a copy of its buffer, worst clock slew 62.3 ps at SS
  leaves: leaf clknet_3_2_0_u_window.g_entry\[25\].u_entry.entry_clk split, 10 of 20 sinks moved to a copy of its buffer, worst clock slew 70.6 ps at SS
  leaves: 2 leaves split for clock slew

It split the two leaves of window entries 25 and 26 that its test on r20's tree had split; the leaf of entry 25 is
the one that held r20's and r21's two pins over 60 ps. Global route then read setup at -79.4 ps before its repair and
-16.9 ps after it, with 10 failing endpoints, as in the test. After detailed routing the worst clock slew at TT was
41.3 ps at ``u_arbiter.copy[61]_reg/CLK``, with no pin over 60 ps (``make tree-report``: 47.4 ps at SS, the same
pin). The split leaves are no longer the worst.

::

  eco: hold at FF before the swaps: worst 1.84 ps, 0 failing endpoints
  eco: 13 cells with an output under 10 ps of hold slack at FF, of 51930 output pins, left out of the setup repair
  eco: 2039 cells held: hold cells and 13 guarded for hold at FF
  eco: 10 cells swapped in threshold, none added, removed or resized
  eco: hold at FF after the swaps: worst 1.84 ps, 0 failing endpoints

The ECO read setup at SS at -44.28 ps before its swaps and +21.63 ps after; sign-off found +21.6 ps.

Worst paths
-----------

Setup at SS, +21.6 ps: ``u_arbiter.copy[62]_reg`` to ``u_window.g_entry[13].u_entry.valid_reg``, the window's entry
update from the arbiter's copy of the op, as in r19 to r21. Launch clock 514.7 ps (through the arbiter's unit gate),
clock to QN 114.1 ps, 17 stages of logic to D at 1,545.4 ps; the capture clock passes the window's unit gate.

Hold at FF, +1.8 ps: ``g_egress[0].u_egress.egr_valid_reg`` QN to ``g_egress[0].u_egress.egr_flit[41]_reg/SI``, a
chain link with no cell between the two flops. Launch clock 238.8 ps through the port-register branch, QN at 289.3 ps;
capture clock 277.7 ps through the egress unit gate, with 8 ps of uncertainty and 1.8 ps of hold time. It is met, but
by less than r21's +8.1 ps: the two flops sit on different branches of the tree, the capture 38.9 ps later. The
worst hold at SS is +17.9 ps, ``scan_in[9]`` to ``g_ingress[2].u_ingress.input_flit[68]_reg/SI``; at TT +13.5 ps.

Read at FF on the global-route database (a probe outside the flow, in a session of its own), the same link had
+10.7 ps, just over the flow's hold margin of 10 ps, so the hold repair left it without a delay cell. Routed, its
launch clock came 14.2 ps earlier and its clock-to-QN 5.9 ps faster (less wire load), against a capture clock 13.2 ps
earlier, and 8.8 ps of the margin went. The margin of 10 ps was not set from a correlation of routed to global-route
hold slack, as the slew margin was; that is listed in the README as a weakness.

Slew at SS
----------

The routed worst was 285.5 ps at ``rsp3_data_BUFx2_ASAP7_75t_R_Y_15/A``, the input of an ``rsp3_data`` port buffer.
Read at SS on the global-route database and on the routed extraction (a probe outside the flow, as for r21), that pin
went from 211.8 to 285.5 ps, a ratio of 1.348, the highest of the 429 pins over 200 ps in both; the next were 1.337
and 1.309, also on the ``rsp3_data`` port buffers' nets, and all others were under 1.22. The 20% margin holds up to
1.25, so the weakness listed after r21 stands, with a higher figure: a pin repaired to exactly 256 ps at that ratio
would read 345 ps.

The probe reads the global-route database in a session of its own. There the stored route lacks a pin on 459 nets
(487 warnings EST-0026, 1,001 in r21's probe), where the flow's own session, which routed them incrementally, has none.
None of those nets is the net of the three highest-ratio pins above, but the ratios of pins on those nets are not
sound, and the correlations of r19 to r22 were read this way.

Figures
-------

The r21 column is from runs/r21-clean-signoff.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (clean checkout of 34139e8)
     - r22 (clean checkout of 1865e89)
   * - setup at SS, TT, FF
     - +20.2, +235.5, +339.6 ps
     - +21.6, +238.3, +342.3 ps
   * - hold at SS, TT, FF
     - +7.4, +9.3, +8.1 ps
     - +17.9, +13.5, +1.8 ps
   * - clock slew at TT, worst
     - 62.5 ps, 2 pins over 60 ps
     - 41.3 ps, no pin over
   * - slew at SS, worst
     - 299.2 ps
     - 285.5 ps
   * - port register skew at SS (sign-off)
     - 24.0 ps
     - 23.7 ps
   * - register clock spread (``clock_skew``), late, SS and FF
     - 89.4 and 57.6 ps, no pin over
     - 88.6 and 57.4 ps, no pin over
   * - insertion delay at SS and FF
     - 511.9 and 282.8 ps
     - 507.7 and 280.1 ps
   * - IR drop, VDD and VSS; power at SS
     - 0.75%, 0.72%; 39.7 mW
     - 0.74%, 0.71%; 39.6 mW
   * - idle against full load, SS, TT, FF
     - 6.84%, 6.02%, 6.00%
     - 6.85%, 6.03%, 6.01%
   * - SLVT and LVT share
     - 0.28% and 1.19%
     - 0.26% and 1.08%
   * - trunk segments below M6
     - 3,220 on 466 nets
     - 2,365 on 466 nets
   * - cells, taps and filler aside
     - 50,765: 2,090 hold cells (135 chain links, 815 port paths, 1,140 functional), 1,538 tie cells, 1,059 clock
       tree buffers and gates
     - 50,650: 2,038 hold cells (123 chain links, 823 port paths, 1,092 functional), 1,538 tie cells, 1,061 clock
       tree buffers and gates

The routed layout is in r22-routed.png and the trunk wiring by layer in r22-trunk.png (M6 blue, M7 red, below M6
black). ``make handoff RUN=r22`` ran on r22's build; its file list is in release-1.0.
