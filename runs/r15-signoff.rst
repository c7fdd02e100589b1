r15: the ECO's clock-spread swap, signed off
============================================

``make signoff`` ran at 61ea6ad on the build of run r14 (a ``make signoff`` from a clean checkout of cfe2f3d, see
r13-r14-leaf-buffers). Every stage through detailed routing was reused, since its inputs are the same by content;
the ECO stage, with its new clock-spread swap, the final stage (which now writes the abstract with the reserved
tracks open), the GDS and the views were rebuilt, and the whole sign-off run and every own script ran again. It took
34 minutes on 8 threads, beside the sign-off run of ``--record``.

ECO
---

::

  eco: g_tracker\[2\].u_tracker.u_tokens.u_macro/wclk 59.6 ps after the mean clock arrival 513.7 ps, its buffer clkbuf_macro_18 swapped to BUFx24_ASAP7_75t_L
  eco: g_tracker\[2\].u_tracker.u_tokens.u_macro/rclk 59.5 ps after the mean clock arrival 513.7 ps, its buffer clkbuf_macro_18 left as BUFx24_ASAP7_75t_L
  eco: 1 clock buffers swapped to LVT for the clock spread
  eco_apply: 43 cells swapped in threshold, 52349 nets keep their wires

The ECO's own extraction gave the same arrivals as ``clock_skew`` (513.7 ps mean, +59.5 and +59.6 ps), so no other
pin stood within 8.8 ps of the limit.

Sign-off
--------

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup at SS
     - +24.9 ps, ``u_arbiter.copy[4]_reg`` to ``u_window.g_entry[17].u_entry.current_reg``
     - +24.9 ps, the same path
   * - hold, worst of SS, TT and FF
     - +6.6 ps at FF
     - +6.6 ps at FF, ``u_window.g_entry[5].u_entry.scope[58]_reg`` into its entry; +14.5 ps at SS, ``scan_in[9]``
       to its chain's first flop
   * - clock slew at TT, worst
     - 47.5 ps
     - 47.5 ps
   * - clock latency, skew, port skew (sign-off, SS)
     - 478.9, 60.5, 28.8 ps
     - 478.9, 60.5, 28.8 ps
   * - register clock spread (``clock_skew``), SS and FF
     - 93.7 ps, 2 pins over; FF passes
     - 82.7 ps and 55.2 ps, no pin over
   * - IR drop, VDD and VSS; power
     - 0.59%, 0.61%; 39.7 mW
     - 0.59%, 0.61%; 39.7 mW
   * - cells, taps and filler aside
     - 50,759
     - 50,759: 2,207 hold cells (139 chain links, 949 port paths, 1,119 functional), 1,538 tie cells, 1,008 clock
       tree buffers and gates

The worst setup path at SS runs from an arbiter copy register through the window's match logic into an entry's
``current`` register: the launch clock reaches ``u_arbiter.copy[4]_reg`` at 538.0 ps through the arbiter's gate,
clock-to-output takes 117.8 ps, and 20 gates of match and update logic take 887.7 ps to 1,543.5 ps, against a
capture clock that passes the window's gate, entry 17's gate and a leaf-balancing buffer. The worst at TT and FF
starts at ``rsp0_credit``. The worst hold at SS and TT is the scan input
``scan_in[9]`` to its first flop, and at FF a path inside a window entry. Own scripts: padding, reserved_tracks (the
routed design and the abstract), utilization, clock_skew (SS and FF), xprop, vt_mix (SLVT 0.42%, LVT 0.64%),
scan_shift and idle_power (SS 6.82%, TT 6.00%, FF 5.99%) pass; trunk_layers fails with 3,336 segments on 413 trunk nets, the listed miss.

``signoff run signoff/icb.toml --record`` on the same build then wrote r15's figures into runs/signoff.csv, and
``--release`` ran after it (release-1.0). The routed layout is in r15-routed.png and the trunk wiring by layer in
r15-trunk.png (M6 blue, M7 red, below M6 black).
