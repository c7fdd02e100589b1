ICB integration notes
=====================

The ICB is one hardened block, ``icb``, and the chip carries four copies, one for each quadrant's invalidation home.
Each copy sits between the mesh router on its west edge and the cluster stops on its east edge, with the APB fabric,
the resets and scan on its south edge. Its ports, protocols and registers are given in *ICB interface*, and its design
in *ICB specification*.

Views
-----

Every view is built by make from a clean checkout with the installed tools, and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - notes
   * - routed database
     - OpenROAD database of the final routed block
   * - GDS
     - the block's layout, in which the 20 register files have no GDS and stand as black boxes, as they do in the block's own
       DRC and LVS
   * - LEF abstract
     - outline, pins, obstructions on M1 to M7 with the reserved M5 and M7 tracks left open, supply pins on M8 and M9
   * - Liberty
     - one timing model for each corner (SS and FF), each written in a session with that corner alone from an SDC without
       the clock port's driving cell, which would otherwise add about 25 ps to every arc
   * - netlist
     - final Verilog with scan chains stitched
   * - SPEF
     - parasitics of the final layout, one file for each corner
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - reports
     - trunk layers, padding and reserved tracks on the routed database, each listing every exception

The register files' Liberty is typical only, so every arc of the block's Liberty that passes through a macro is an
estimate, with a 10% derate on the macros in the block's own sign-off. A chip-level simulation uses the project's
register-file models under macros/, because the platform's Verilog models have the wrong ports. The chip is timed by the
block's Liberty, which leaves out paths inside the block, so flat timing of the chip reads the block's netlist and
SPEF under its instance path.

Resets
------

The chip must meet these requirements:

* ``rst_n`` is shared with the mesh router and the cluster stops on the ICB's links, and it must also reset the clusters
  themselves. Otherwise an acknowledgment of a sync sent before a reset can arrive after it and let a later sync complete
  early, which the block's own guard catches only while nothing is outstanding at that cluster.
* The releases of ``rst_n`` at the ICB and at each link partner lie within two ``clk`` cycles of each other, because
  the first credit pulse comes four cycles after a receiver's own reset ends and must find its partner out of reset.
* A partner counts credit pulses from its first cycle out of reset, and returns its own credit no earlier than four
  cycles after its reset ends.
* ``rst_n`` is held low for at least 50 ns (five ``pclk`` cycles) with both clocks running, so that the APB side sees the
  ``clk`` domain's reset and the control word is reloaded before the first operation can be granted.
* ``presetn`` is held low for at least 20 ns (two ``pclk`` cycles) with ``pclk`` running.

Either reset may be asserted alone. What each does, traffic in flight included, is given in *ICB specification*,
Clocks and resets.

Ordering
--------

A sync orders only the operations decided before it, and operations on different ingress channels can be decided in
either order. Every requester must send its invalidations and the sync that orders them on one ingress channel, and it
receives the response on that channel's ``rsp`` link.

Clocks and pins
---------------

``clk`` and ``pclk`` enter on M6 near the middle of the west edge, so that the clock nets stay on M6 and M7 from the
pin. The chip's clock route to those pins must also keep to M6 and M7. The two clocks are asynchronous. The signal pins
are on M4 and M6 at the west and east edges and on M5 at the south edge, and the north edge has none. The port budgets
that the chip must meet at each pin are those of *ICB interface*, Ports.

Routing over the block
----------------------

Every fourth track on M5 and M7, counted from the block's lower-left corner, holds no block wire, via or supply shape,
and is free for the chip's own routing across the block. No other M1 to M7 resource over the block is free. The block's
vertical track grids coincide with the chip's when its origin lies on a multiple of 192 nm in x (four M5 pitches and
three M7 pitches) and it is placed in R0 or MX. For any other offset or orientation the reserved tracks must be checked
against the chip's track grid.

Supply
------

The supply pins are straps on M8 and M9. Static IR drop is judged at SS, and the specification's limit of 2.5% of
supply on each rail covers the whole path from the chip's supply to the block's cells. The block's own drop, measured
from its M8 and M9 pins with 1.5 mW for each ``fakeregfile_128x64`` and 1.0 mW for each ``fakeregfile_64x64``, is given
in runs/ and the README. The chip's drop to those pins must stay within the limit minus that figure. The block draws
about 38 mA for its macros and about 13 mA for its cells at full load at 0.63 V (estimate).

Scan
----

The block has 17 scan chains, 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``pclk``
(``scan_in[16]`` to ``scan_out[16]``). Both clocks shift at 10 ns in the ``shift`` mode. ``scan_en`` drives the scan
flops and also the test enable of every clock gate, so that every gate is open while it is high. In ``func``,
``scan_en`` must be held low. The ``clk`` chains hold 459 or 460 flops each and the ``pclk`` chain 75. The order
within each chain follows the clock tree and is listed in the clock-tree stage's log (``build/cts/cts.log``, lines
that begin with ``chains:``) and in the final netlist.

Open items
----------

The block's measured figures (timing at each corner, power at idle and at full load, IR drop, area and cell count) and
whether it is signed off are given in runs/ and the README, and every miss still open stands in signoff/pending with its
figure. Figures that rest on the register files' typical-only or placeholder views are estimates.
