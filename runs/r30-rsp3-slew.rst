r30: why the rsp3_data nets' slew rises from global route to routing
=====================================================================

The slew margin at global route covers a routed-to-estimate ratio of 1.25, and r21 and r22 read up to 1.305 and 1.348
on the nets at the ``rsp3_data`` port buffers. Probe r30 read r27's build at SS: the global-route database with the
flow's wire model (``estimate_parasitics -global_routing`` on a fresh read), the guides, and the final database with
its extraction. It changed nothing in the flow.

The nets in question are the inputs of the synthesis buffers at the ports (``rsp3_data_BUFx2_ASAP7_75t_R_Y*/A``), not
the port nets, whose worst routed slew is 42.0 ps. Each is driven by an ``INVx1`` in tracker 3 (or, for ten bits, a
placement repair buffer) about 57 um from its port buffer.

.. list-table::
   :header-rows: 1

   * - net (load pin)
     - slew at SS, global route / routed
     - ratio
     - capacitance, estimate / routed (coupling)
     - resistance, estimate / routed
     - M4 length, guide / routed
   * - ``head_token[32]`` (``Y_22/A``)
     - 196.3 / 263.2 ps
     - 1.341
     - 12.00 / 15.85 fF (14.04)
     - 1,546 / 1,323 ohm
     - 57.0 / 56.9 um
   * - ``head_token[30]`` (``Y_20/A``)
     - 185.9 / 240.9 ps
     - 1.296
     - 11.33 / 14.51 fF (12.28)
     - 1,495 / 1,256 ohm
     - 54.1 / 54.2 um
   * - ``head_token[25]`` (``Y_15/A``)
     - 211.8 / 268.0 ps
     - 1.266
     - 12.86 / 16.05 fF (13.67)
     - 1,800 / 1,549 ohm
     - 56.4 / 56.5 um
   * - ``head_token[33]`` (``Y_23/A``), one bus neighbour
     - 195.7 / 207.8 ps
     - 1.062
     - 11.67 / 12.30 fF (8.42)
     - 1,503 / 1,274 ohm
     - 57.0 / 57.0 um
   * - ``head_token[26]`` (``Y_16/A``), on M6
     - 182.0 / 180.2 ps
     - 0.990
     - 11.20 / 10.90 fF (6.83)
     - 1,000 / 938 ohm
     - M6 57.0 / 57.1 um

Routing did not lengthen these nets or move them to other layers. Over all 24 nets the routed length is 1,756 um
against 1,739 um of guides, and on every net with a high ratio each layer's routed length is within 0.8 um of its
guide. The global router sent the high-ratio bits up into the strip above the last cell row (y 179.55 to 180.69 um),
where there are no cells and no pin access, and west along M4 for 48 to 57 um. The detailed router laid them there on
adjacent 48 nm tracks (sampled at x = 30 um), so an inner bit runs beside another bit of the bus on both sides over its
whole length. On ``head_token[32]`` 12.5 fF of 15.85 fF is coupling to bits 31 and 33. The estimate charges M4 at one
value per unit length and reads 12.0 fF. Its resistance is 14 to 17% high on these runs, so the slew ratio follows the
capacitance ratio (1.32 for 1.34). The bits at the edge of a group, with one bus neighbour, read 1.06 to 1.09, and bits
on M6 through the core 0.99 to 1.12. The same holds for ``rsp2_data`` on M6, where the one inner bit with 4 fF to each
neighbour reads 1.257. The absolute slew is high because an ``INVx1`` drives a 57 um wire while both buffers of each
bit stand at the port.

Fix, not yet made: a non-default rule with double spacing on these tracker-to-port nets at global route, so that no
bus bit runs on the track beside another. The trunk stage sets every non-default rule's M2 to M5 layer rules to the
layer's own width and spacing, so that loop must then be limited to the clock tree's rule. From the edge bits the
ratio is expected to fall to about 1.0 to 1.1; that is not measured. A stronger driver at the tracker end would lower
the slew but not the ratio.

Not measured: six nets of the bus read with EST-0026 (a route lacking a pin) in the fresh read, so their ratios are not
used; global route was not run again; only SS was read; the strip's track use was sampled at one x.
