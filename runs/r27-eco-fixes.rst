r27: r26's two sign-off misses fixed, from the route stage on
=============================================================

Run r26 (clean checkout of ef78126) failed sign-off on hold at FF (-2.41 ps, one endpoint) and on three M5
end-of-line markers in front of a trunk pad. Run r27 is ``make signoff THREADS=8`` on a copy of r26's build with two
changes to the flow, so that only the stages from the route on ran again (the stamps of every earlier stage were
unchanged): it is not a clean checkout, and release 1.1 still needs one.

* **Route stage:** an obstruction over the kit's M5 end-of-line keep-out (48 nm forward, 24.25 nm to each side) at
  each end of every vertical M5 shape of a trunk net, abutting the end, for the route only::

     route: 6102 end-of-line obstructions at the trunk's M5 ends
     router violations by iteration: 15627, 1889, 1156, 32, 10, 10, 0
     route: written after 6360 s        (r26: 5431 s, with a CI run and other work sharing the machine)

* **ECO:** flops are guarded for hold at twice the margin (20 ps at FF), since r26's swap of a flop from RVT to
  SLVT took over 12 ps of hold::

     eco: hold at FF before the swaps: worst 0.70 ps, 0 failing endpoints
     eco: 431 cells with an output under 10 ps of hold slack at FF, ... left out of the setup repair   (r26: 72)
     eco_apply: 24 cells swapped in threshold                                                            (r26: 40)
     eco: hold at FF after the swaps: worst 0.70 ps, 0 failing endpoints

  Setup at SS in the ECO went from -88.35 ps to +21.59 ps.

Verdict
-------

::

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   trunk_layers: PASS      23,010 trunk shapes, 13,750 pin landings, 0 exceptions
   padding, reserved_tracks, utilization, clock_skew (SS and FF), xprop, vt_mix: PASS

``scan_shift`` and ``idle_power`` were still running when this record was first written; both then passed in the
same run::

   scan_shift: PASS
   idle/load SS: 6.85% (limit 15%)
   idle/load TT: 6.01% (limit 15%)
   idle/load FF: 6.00% (limit 15%)
   idle_power: PASS

``--record``, ``--release`` and ``make handoff`` were not run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, or clock_skew on the final extraction)
     - r26
     - r27
   * - setup at SS
     - +25.4 ps
     - +21.6 ps
   * - hold at SS / TT / FF
     - +18.2 / +4.2 / -2.41 ps
     - +27.8 / +13.9 / **+0.70** ps
   * - routing check
     - 3 M5 end-of-line markers
     - none
   * - clock slew at TT; port window
     - 50.0 ps; 26.8 ps
     - 49.0 ps; 27.7 ps
   * - insertion SS / FF; register clock spread SS / FF
     - 511.3 / 282.4 ps; 86.0 / 62.1 ps
     - 510.1 / 281.8 ps; 85.8 / 62.0 ps
   * - IR drop; power
     - 0.72%; 39.7 mW
     - 0.72% (4.53 mV); 39.7 mW
   * - cells; SLVT, LVT
     - 50,713; 0.36%, 1.12%
     - 50,713; 0.33%, 1.13%

Hold at FF is met by 0.70 ps, on the same egress scan link (``egr_valid`` to ``egr_flit[41]/SI``) that the ECO read
at +0.70 before and after its swaps: thin, and a weakness until the global route's hold margin is set from the
correlation (finding T-4).
