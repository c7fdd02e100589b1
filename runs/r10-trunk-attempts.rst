r10: trunk routing attempts on the global route of r09
=======================================================

The detailed router has no layer range for a single net, and on r09 it left 2,812 segments of trunk nets on M2 to M5
away from their pins. Three ways of holding the trunk to M6 and M7 were tried on a copy of r09's global-routed
database (stage ``grt`` of the r07 flow at fce6ca3, 220 trunk nets by the rule of ``trunk_layers``), on 4 threads,
each judged by ``trunk_layers`` on its own output database. The scripts of these attempts were experiments and are
not part of the flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - ``trunk_layers`` exceptions
     - router violations at the end
     - time
   * - 1 (r09 route)
     - whole design in one detailed route, trunk guides on M6 and M7 from global routing
     - 2,756 on this database (2,812 after r09's ECO and final stage)
     - 0
     - 64 min, 8 threads
   * - 2
     - trunk nets routed alone first, on their own global-route guides, every other net's guides cleared
     - 2,681
     - 0 (330, 4, 0 over three iterations)
     - 23 min
   * - 3
     - as 2, with M2 to M5 obstructed everywhere except within 0.2 um of a trunk pin, two iterations
     - 850
     - 258 (1,584, then 258)
     - 38 min

Attempt 2 shows that isolation alone does not keep the router on the guides. It treats them as a preference, so a
trunk net still jogs on M2 to M5 inside each pin's 0.57 um routing cell, and ``pclk`` runs on M5 along its M7 guide
column. Attempt 3 cuts the exceptions by two thirds but does not converge in two iterations: most of the 258
violations are M4 and M5 spacing and shorts against the obstructions at the window edges. An uncapped run of it was
stopped after 40 minutes in its second iteration.

Attempt 3 also found the cause that no routing method can remove. Of the 947 trunk pins, 39 have no free M6 track
within 0.2 um of the pin box, because a pair of M6 supply straps (two straps of 0.288 um, 0.096 um apart, every 5.4
um) lies over them, for example ``delaybuf_4_clk/A``. A via stack from those pins must reach M6 beside the strap pair,
further than the landing window allows. Keeping clock tree cells out of the rows under the M6 pairs, or a grid with
a gap over them, is the change that the rule needs first; neither was tried.

The holding step for a two-pass route was shown to work: with the trunk of attempt 2 kept as special wiring and a
detached copy of each wire, the signal nets of a 30 x 30 um window routed around it with no violation, and the trunk
came back with all 9,290 shapes and the same exception list. Two traps were met on the way. Marking nets special in
a session read from the database crashed the router at its end (``updateDbAccessPoints``) unless it ran with
``-no_pin_access``, and the router drops the regular wire of a special net, so the copy is needed.

No whole-design route was run with attempts 2 or 3, so the flow's route stage is unchanged, and ``trunk_layers``
stays a listed miss with the best figure of a routed, violation-free design and the cause above.
