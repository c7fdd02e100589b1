r20: the repeatable netlist from a clean checkout, and a leaf net's clock slew
===============================================================================

r20 was one ``make signoff`` from a clean checkout of 9bdac58 (synthesis names the buffers that ``insbuf`` adds after
the nets they drive, so that the netlist repeats), on 8 threads, for most of its 172 minutes beside r19 and r21. Its
checkout still held the pending rows of r18's two misses, and its slew margin at global route was still 10%.

Sign-off
--------

::

  FAIL  electrical   13 of 14 items passed, 155 s
        fail pending/*: nothing fails under the pending row icb:electrical: remove the row
        fail slew/func/TT: 62.999 ps (at most 60), u_window.g_entry[25].u_entry.tag[0]_reg/CLK; 2 of 7436 pins over [open: ...]
        fail slew/shift/TT: 62.999 ps (at most 60), u_window.g_entry[25].u_entry.tag[0]_reg/CLK; 2 of 7436 pins over [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL icb (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The ``open`` text is the pending row of r18's cause, which no longer fits: this miss has another. Slew at SS was met,
302.0 ps at worst (``_76394_/B``). Setup at SS +20.4 ps (``u_arbiter.copy[377]_reg`` to
``u_window.g_entry[18].u_entry.current_reg``), hold at FF +7.8 ps. Own scripts as in r19: all pass but trunk_layers,
3,225 segments on 466 trunk nets.

The clock slew miss
-------------------

Both pins, ``u_window.g_entry[25].u_entry.tag[0]_reg/CLK`` and ``tag[1]``, hang on the leaf net
``clknet_3_2_0_u_window.g_entry[25].u_entry.entry_clk``, driven by a ``BUFx16f`` at x = 58.4, y = 75.9 um. It is a
leaf that the tree builder made, not a balancing net: 20 registers of one window entry between x = 44 and 54 um and
y = 66 and 92 um, the two tag registers 14 um north of the rest, under the 20 um gap at which a leaf is split. Its
routed wire is 67 um, 45 um of it on M3 and 17 um on M2, and it takes the clock from 19.0 ps at the buffer to 63.0 ps
at the far pins; eight more pins of the net lie between 58 and 60 ps.

How each estimate read this net at TT (register clock pins, 7,436):

.. list-table::
   :header-rows: 1

   * - estimate
     - ``tag[0]``
     - ``tag[1]``
     - ``age[7]``
     - worst pin of the design
   * - placement (the tree stage's, on the tree stage's database)
     - 27.0 ps
     - 27.0 ps
     - 38.9 ps
     - 38.9 ps, ``age[7]``
   * - global route (on the global-route database)
     - 17.1 ps
     - 56.5 ps
     - 54.0 ps
     - 56.5 ps, ``tag[1]``
   * - routed extraction (as sign-off)
     - 63.0 ps
     - 62.9 ps
     - 59.9 ps
     - 63.0 ps, ``tag[0]``

On the 40 clock pins over 40 ps at global route, the routed extraction read 1.110 times the global-route estimate at
the median and 1.148 at most. ``tag[0]`` is the exception: the global route read it at 17.1 ps, its neighbour
``tag[1]``, 0.8 um away, at 56.5 ps. The tree stage, which judges and repairs the clock on the placement estimate,
cannot see this leaf: it read the whole design under 39 ps. A repair of the leaves on the global-route estimate, to
60 / 1.148 = 52 ps at TT, would have taken the five pins over 52 ps in r20 and left ``tag[0]`` to its neighbour's
repair. This is the next change; it has not been written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (clean checkout of 33fb8fb)
     - r20 (clean checkout of 9bdac58)
   * - setup at SS, TT, FF
     - +21.1, +229.2, +335.7 ps
     - +20.4, +221.0, +328.9 ps
   * - hold at SS, TT, FF
     - +9.8, +3.9, +1.6 ps
     - +23.3, +14.6, +7.8 ps
   * - clock slew at TT, worst
     - 50.6 ps
     - 63.0 ps, 2 pins over 60 ps
   * - slew at SS, worst
     - 293.5 ps
     - 302.0 ps
   * - port register skew at SS (sign-off)
     - 25.2 ps
     - 41.4 ps
   * - register clock spread (``clock_skew``), late, SS and FF
     - 73.4 and 55.8 ps
     - 99.8 and 66.1 ps, no pin over
   * - insertion delay at SS and FF
     - 501.6 and 277.1 ps
     - 529.8 and 294.2 ps
   * - IR drop, VDD and VSS; power at SS
     - 0.67%, 0.68%; 39.6 mW
     - 0.74%, 0.72%; 39.8 mW
   * - idle against full load, SS, TT, FF
     - 7.07%, 6.23%, 6.22%
     - 7.01%, 6.03%, 6.00%
   * - trunk segments below M6
     - 3,240 on 374 nets
     - 3,225 on 466 nets
   * - cells, taps and filler aside
     - 50,260: 1,819 hold cells
     - 51,084: 2,474 hold cells (150 chain links, 833 port paths, 1,491 functional), 1,538 tie cells, 1,059
       clock tree buffers and gates

Repeatability
-------------

r20's synthesis netlist was the same file as the four test runs of 9bdac58's synthesis (MD5 fde0c336...), and r21,
a clean checkout of a later commit with the same synthesis, gave it again. r21's placement and tree stage
repeated r20's to the digit until the tree stage's last detailed placement, whose HPWL after mirroring differed by
0.2 um (299,278.8 and 299,279.0 um); from there the runs part. The flow is not yet repeatable end to end.
