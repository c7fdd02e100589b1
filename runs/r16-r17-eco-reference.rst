r16 and r17: the release commit from a clean checkout, and the ECO's port-budget reference
===========================================================================================

r16 was the run that release 1.0 lacked: one ``make signoff`` from a clean checkout of 5490bc7, on 8 threads. It
took 135 minutes. Placement and the tree did not repeat r14's exactly, so the routed design differs from r15's.

Sign-off of r16
---------------

::

  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.003271 ns (at least 0), rsp1_credit to g_tracker[1].u_tracker.credit_count[6]_reg/D; 2 of 16239 endpoints miss, by 0.004402 ns in all
  FAIL  record       20 of 21 items passed
        fail setup_slack_ns: -0.003271, recorded as 0.02488 (within 0.0235)
  SIGNOFF FAIL icb (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and every own script but ``trunk_layers`` (3,465 segments on 403 trunk nets, the listed
miss). The ``record`` item failed only through the same setup figure.

Cause
-----

The ECO had read this path at +23.4 ps. Its data path agreed with sign-off's: from the reference register's clock to
the D pin, 1,055.5 ps in both. The two differed in the port budget's reference register. The constraints take as the
reference of every port delay the register nearest the mean clock arrival (``at_mean_arrival``), measured when they
are read. The ECO read them before the routed parasitics, and so took ``g_egress[0].u_egress.egr_flit[119]_reg`` at
516.0 ps, where sign-off, with the parasitics in, takes ``g_egress[1].u_egress.egr_flit[101]_reg`` at 542.7 ps:
26.7 ps later, which moves every input budget by as much.

::

  ECO (r16):    egr_flit[119]_reg/CLK  516.01  input external delay 1016.01  D 1571.54  required 1594.94  slack +23.40
  sign-off:     egr_flit[101]_reg/CLK  542.70  input external delay 1042.70  D 1598.20  required 1594.90  slack  -3.27

The path starts at ``rsp1_credit``, passes two buffers and a hold cell (``HB4xp67``, 128.5 ps at SS) that hold
repair placed on it, and 10 gates of the credit count's update. Its capture clock is the port registers' tree, behind
eight delay buffers at the root.

Change (a9f4e96)
----------------

* ``eco.tcl`` reads the constraints after the parasitics, and loads SS alone, as sign-off times one corner at a time.
* ``eco_hold.tcl``, in sessions of their own with FF alone: before the swaps it extracts the routed wires once and
  lists every cell with an output under the 10 ps hold margin at FF (145 cells on r16's route), which the setup repair
  leaves as they are; after the swaps it reports hold at FF again.

On r16's routed database, the ECO then took ``egr_flit[108]_reg`` at 542.75 ps as the reference, found the path at
-65.5 ps before the swaps (r16's ECO, with the earlier reference, had not listed it among its 20 worst endpoints),
and swapped 49 cells in threshold (43 before, the six more on the credit paths), with the
worst setup at +21.1 ps and hold at FF at +1.66 ps before and after the swaps.

r17: the change on r16's route
------------------------------

r17 was ``make signoff`` at a9f4e96 on a copy of r16's build, reusing its stages through detailed routing, whose inputs
are the same by content. It took 32 minutes on 6 threads.

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - setup at SS
     - -3.3 ps, ``rsp1_credit`` to ``g_tracker[1].u_tracker.credit_count[6]_reg``
     - +21.1 ps, ``u_arbiter.copy[340]_reg`` to ``u_window.g_entry[11].u_entry.current_reg``; the ECO had read
       +21.135 ps
   * - setup at TT and FF
     - not read
     - +221.7 ps (``rsp2_credit``), +322.5 ps (``ack_valid[0]``)
   * - hold at SS, TT, FF
     - +20.4, +13.9, +1.7 ps
     - +20.4, +13.9, +1.7 ps: at FF ``g_egress[3].u_egress.egr_valid_reg`` to the scan input of
       ``g_egress[1].u_egress.queue_count[5]_reg``, a chain link
   * - clock slew at TT, worst
     - 58.6 ps
     - 58.6 ps, ``u_window.g_entry[23].u_entry.scope[84]_reg``
   * - port register skew at SS
     - 38.4 ps
     - 38.4 ps
   * - register clock spread (``clock_skew``), late, SS and FF
     - 89.2 and 61.1 ps, no pin over
     - 89.2 and 61.1 ps, no pin over
   * - IR drop, VDD and VSS; power
     - 0.68%, 0.67%; 39.8 mW
     - 0.68%, 0.67%; 39.8 mW
   * - idle against full load, SS, TT, FF
     - 7.12%, 6.14%, 6.11%
     - 7.12%, 6.14%, 6.11%
   * - SLVT and LVT share
     - not read
     - 0.88% and 1.14%
   * - cells, taps and filler aside
     - 51,075: 2,632 hold cells (178 chain links, 1,120 port paths, 1,334 functional), 1,538 tie cells, 1,000 clock
       tree buffers and gates
     - 51,075, the same cells, 49 of them in another threshold

The worst hold, +1.7 ps at FF, is a chain link in ``func``, from one egress unit's register to the scan input of
another's. The ECO's own reading of hold at FF was the same before and after its swaps.

Weakness found
--------------

The tree and global-route stages also read the constraints before they estimate parasitics, so their repairs judge
the port paths against a reference register chosen without wire delay (before the tree the budgets have no reference
register). The ECO is the last repair and now reads them as sign-off does; the earlier stages were not changed, since
that would change every stage of the release run.
