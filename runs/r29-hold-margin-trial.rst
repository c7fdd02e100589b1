r29: a hold margin at global route set from the correlation, on trial
=====================================================================

Finding T-4 asks for the global route's hold margin to be the worst FF hold slack that routing takes, read on whole
routes with the chosen trunk method, plus a stated allowance. Two such routes exist. In r26 routing and the ECO took
up to 18.64 ps (one flop swapped to SLVT included, which the ECO's flop guard no longer allows); in r27, with the ECO
as on main, up to 13.74 ps, median 0.67 ps over 1,959 endpoints. The trial took 20 ps: r27's worst plus an allowance
of 6.26 ps, which also covers r26's worst.

Run r29 is the global-route stage alone, twice, on a copy of r26's build from the leaf stage (clean checkout of
ef78126, whose global-route stage is that of main). One run used main's stage (10 ps), the other the same stage with
20 ps for its hold repair only. Both ran on 6 threads, since a clean run of main held 8 of the machine's cores, so
their starting point is not r26's (the global route differs with the thread count) but is the same for both::

   setup at global route before repair: worst slack max -255.63, tns max -80189.20
   hold at global route before repair:  worst slack min -28.28

Results
-------

.. list-table::
   :header-rows: 1

   * - global-route stage, 6 threads
     - hold margin 10 ps (main)
     - hold margin 20 ps (trial)
   * - endpoints under the margin before hold repair
     - 961
     - 2,194
   * - hold repair
     - 28 cells resized, no buffer
     - 92 resized, 3 buffers; the worst endpoint not improved (RSZ-0064)
   * - FF hold with ``scan_en`` free, after the stage
     - met, worst +10.06 ps
     - **20 endpoints fail**, worst -14.27 ps
   * - setup at SS after the stage
     - -93.76 ps, 64 endpoints failing
     - -114.30 ps, 110 endpoints failing

The endpoints left failing are the scan enables of window entries 4 to 6 (``u_window.g_entry[4].u_entry.scope[49]_reg/SE``
at -14.27 ps). Their paths start at the ``scan_en`` port and reach the pin through three ``BUFx16f`` of the port's
buffer tree. The resizer stopped on them with the worst slack unchanged::

        0 |       0 |       0 |            0 |    +0.0% | -29.621 | -3100.213 | u_window.g_entry[4].u_entry.scope[49]_reg/SE
    final |      92 |       3 |            0 |    +1.0% | -29.620 |  -455.227 | u_window.g_entry[4].u_entry.scope[49]_reg/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Decision
--------

A single margin of 20 ps for every endpoint is not taken. The stage's own hold repair cannot reach it, and it leaves
real FF hold misses that the 10 ps margin does not, while it costs 20.5 ps more setup at global route that the ECO
would have to recover. The losses are not spread evenly: r27's worst lie on the window entries' scope registers
launched by arbiter copy registers and on two egress scan links, and the median is under 1 ps. Release 1.1 therefore
keeps the 10 ps margin (run r28), and T-4 stays open. The routes that fit the correlation are a margin by endpoint
class, or a hold repair in the ECO on the routed extraction with an incremental route; neither has been run.

Not checked: the trial's databases were not routed, so the routed hold and setup that a 20 ps margin would give are
not known.
