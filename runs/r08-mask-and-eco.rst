r08: write mask at ones, and the first threshold-swap ECO
=========================================================

``make signoff`` ran on a fresh clone of 049a3a0: the RTL of fce6ca3, whose register files take a write mask of ones,
and an ECO stage that repairs setup on the routed database by threshold swaps alone. A clone of fce6ca3 without the
ECO stage had been started first and was stopped at the clock tree, to take the stage in. The run took 135 minutes,
with two other runs sharing the machine for part of it.

With the mask at ones, the write enables no longer run along the register files' edges, and global routing ended
near timing::

  r07 grt, after repair:  worst slack max -71.87   tns max -713.31   failing setup endpoints: 10
  r08 grt, after repair:  worst slack max -10.49   tns max -10.49    failing setup endpoints: 1
  r08 eco, before swaps:  worst slack max 0.59     worst slack min -3.05
  r08 eco, after swaps:   worst slack max 20.43    (66 cells swapped in threshold)

The ECO's database was broken, so this run's layout checks do not judge the design::

  FAIL  routing      4 of 19 items passed
  FAIL  parasitics   0 of 3 items passed
  FAIL  lvs          5 of 7 items passed
  routing: 197 of 53465 signal nets open

Detailed routing had ended with no violation, and the routed database held 53,166 nets with wires; the ECO's held
52,969. The 197 nets are those of the 66 swapped cells. The swap move needs the global router in its incremental
state in the same session (without it, ``swapMaster`` stopped with a segmentation fault in the global router's
callback), and the global router takes the wires off every net it was told of when the increment ends. The stage
was split (7696667): the repair session writes the chosen swaps to a list, and a second session, with no global
router, makes them on the routed database and stops if a net loses its wires. Made that way on this run's routed
database, the 66 swaps left all 53,166 nets wired, and ``signoff run --only routing`` passed.

This run also showed the crossing entry and the ``scan_shift`` trace of r07 failing again, since its clone predates
their fixes, and the two V5.M5.EN.1 markers, since its supply grid predates b1d70fc. The hold misses (-13 ps at SS,
12 endpoints at FF) and the clock slew at TT (145 pins, worst 219 ps) were measured on the broken database and are not
taken as figures of the design.
