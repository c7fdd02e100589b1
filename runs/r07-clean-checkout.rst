r07: first make signoff from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of 98f15ff, with an empty build folder and an empty ``HOME``, on 8 threads. It
rebuilt every stage from synthesis to GDS and the views, ran the whole ``signoff run signoff/icb.toml`` and every own
script, and took 114 minutes (detailed routing 58 of them, the sign-off run 18). The RTL is that of 6804e10, with the
input registers that r05 called for.

Changes since r05
-----------------

The flow of 98f15ff buffers every ``scan_in`` port and puts an AND gate with ``scan_en`` in front of every
``scan_out`` at stitching, gives each register file a clock buffer of its own beside its clock pins, fed from the
net that feeds the nearest leaf buffer of its branch, and runs the M7 straps to the die's edge. In r05 the register
files hung on leaf nets up to 60 um from their buffer, which gave those leaves up to 232 ps of clock slew at TT and
made the register files and the flops on those leaves late.

::

  cts, before repair:  worst slack max -184.97  tns max -6933.66   worst slack min -74.58
  grt, after repair:   worst slack max -71.87   tns max -713.31    worst slack min 10.01
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

::

  OPEN  crossings    7 of 8 items passed
  OPEN  electrical   11 of 13 items passed
  OPEN  slack        35 of 42 items passed
  OPEN  drc          3 of 4 items passed
  FAIL  record       17 of 21 items passed
  SIGNOFF FAIL icb (not signed off): 23 passed; failed: record; open: crossings, drc, slack, clocks, electrical

.. list-table:: r05 against r07
   :header-rows: 1

   * - item
     - r05
     - r07
   * - setup at SS, ``func``
     - -106 ps, 35 endpoints (input ports)
     - -49 ps, 25 endpoints (an ingress FIFO's write enable)
   * - hold
     - +1.0 ps
     - -2.1 ps on one endpoint (``scan_in[7]`` to its first flop)
   * - port registers beyond 58.8 ps of the mean
     - 35 of 1,381
     - 0 of 1,197 (worst 48.1 ps)
   * - clock pins over 60 ps of slew at TT
     - 306, worst 232 ps
     - 191, worst 86.5 ps
   * - DRC markers beyond a stock block's
     - 3 V5.M5.EN.1, 15 V7.M7.EN.1
     - 2 V5.M5.EN.1
   * - ports without a buffer
     - ``scan_in[16]``
     - none
   * - slew over 320 ps at SS
     - 2 pins
     - 3 pins (worst 372 ps, one buffer chain)
   * - register clock spread at SS (``clock_skew``)
     - 170 ps, 400 pins over
     - 92.5 ps, 4 pins over (register-file clock pins)
   * - ``scan_out`` unknown in function (``xprop``)
     - 13 bits
     - none
   * - cells
     - 52,338
     - 50,438

The setup misses are the write enable of ``g_ingress[1]``'s high-priority FIFO. The enable also drove the 64 mask
pins of the register file, along its edge, through a hold cell and seven buffers of 110 to 120 ps each. The hold
cell was there because the first mask pins of that chain met the enable within the register file's 50 ps hold time
at FF. The mask is now held at ones (fce6ca3), since every write is a whole word.

``crossings`` failed on its own configuration: with the ``pclk`` chain's ports timed against ``pclk``, the shift-mode
entry's third name (``u_apb_regs.*``) matched no crossing. With the entry naming ``rst_n`` and ``presetn`` only
(c898aac), ``signoff run --only crossings`` on this database passed every item. ``record`` failed because the
figures moved from r05's. ``scan_shift`` failed on all 17 chains: its trace stopped at the new ``scan_out`` gate.
With the trace passing that gate (e157dd0) it passes on this netlist, with 64 bits through each chain and no
mismatch. ``xprop``, ``vt_mix`` (SLVT 0.20%, LVT 1.03%), ``padding``, ``reserved_tracks``, ``utilization`` and
``idle_power`` (SS 6.61%, TT 5.81%, FF 5.80%) passed; ``trunk_layers`` failed with 2,734 segments of 223 trunk nets
below M6.

The two V5.M5.EN.1 markers stand where a register file's M5 strap ends flush with its last M5-M6 via, since pdngen
trims a strap to that via. The supply grid of b1d70fc lengthens such ends by 22 nm.
