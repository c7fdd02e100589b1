r39: the trunk pass with the router's whole schedule, stopped unfinished
========================================================================

The trunk pass ends its detailed route at 20 iterations, and in r37 its four M6 markers stood from the 6th iteration
on. The router's later iterations raise the cost of fixed shapes, which the pads are in that pass, and of markers, so
the trial let the pass run the router's whole schedule of 64 iterations (``detailed_route`` without
``-droute_end_iter``). The change was made in a trial branch and is not in the flow.

A clean checkout of aa2c2b5 (release 1.2's tree with the pads of two nets 168 nm apart on M6) built every stage to
global route on 8 threads with an empty build folder and an empty HOME. The global route repeated r37: setup +0.10 ps,
hold +10.14 ps (estimates), 1,026 tree cells FIRM and 133 moved by the landing move, none without a free site. The
trunk stage then ran with the trial change on 8 threads, at the lowest priority and in a memory group of 22 GB, beside
run r38's route.

::

   trunk: 427 trunk nets, 1453 trunk pins, 42889 supply shapes and obstructions on M5 and M6, 1453 pads
   trunk: stacks pass, router violations 0 after 831 s

The trunk pass's violations, as the router reports them by iteration, were 692, 55, 34, 20, 20, 5, 4, 4, 4, 4, 4, 4, 4,
5, 5, 4 and 4, the same as r37's, through the 20th iteration, about 10,000 s after the pass began (15 minutes of it
with the run suspended while r38's route ran alone). The session's stop ended the run in the 21st iteration, at about
12:35, so the iterations from the 21st to the 64th were not seen.

The markers were not read again, since r37 gives them for the same database. The trial shows that the router's
iterations up to the 20th do not clear the four, so the trunk stage of release 1.2 still fails. Not yet tried: a
wider pad clearance across tracks than along them, and a second pass that takes the wires of the nets in violation
off and routes them again.
