r31: an M5 strap end left without via enclosure by the grid stage
==================================================================

The DRC seed 25, run on r28's build for release 1.1, found one marker outside the deck's 50 default windows::

   FAIL  drc          3 of 4 items passed, 961 s
         fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (99.12, 126.87) in icb; stock blocks have none

Cause
-----

At x = 99.108 um two supply straps share one M5 track and end facing each other across an M6 strap pair: ``VSS``
from y = 98.880 up to 127.017 um, ending at its last M5-M6 via (126.729 to 127.017), and ``VDD`` from 127.113 up,
starting at its first via (127.113 to 127.401). pdngen trims a strap to the edge of its last via, and the grid stage
then lengthens each such end by 22 nm when no other strap on its track comes within a margin. With a margin of 60 nm
it lengthened the ``VDD`` end down to 127.091 and then found that piece 74 nm from the ``VSS`` end, so it left the
``VSS`` via with enclosure on one side only. Its log said so in every run since the rule came in (b1d70fc), release
1.0 included::

   pdn: 128 M5 strap ends lengthened past their last via, 1 left for a strap within 60 nm

The deck's default windows do not cover the spot, so no sign-off run saw it.

Fix
---

The margin is now the kit's M5 end-of-line keep-out, 48 nm, which is wider than the deck's M5 tip-to-tip spacing of
40 nm. Both facing ends are lengthened and keep 52 nm. The stage now fails when an end is left:

::

   pdn: 129 M5 strap ends lengthened past their last via, 0 left for a strap within 48 nm

On the floorplan of r28 the stage's output differs from r28's grid by exactly one box (``VSS`` M5 at x 99.108 to
99.132, y 127.017 to 127.039 um), read by a dump of every supply shape of both databases. With the old margin planted
back, the stage failed as intended::

   pdn: FAIL 1 M5-M6 vias without the kit's enclosure at a strap end

Trial
-----

The same box was added to a copy of r28's final database, the GDS written again by the flow's own recipe, and DRC seed
25 run on it::

   PASS  drc          3 of 3 items passed, 1000 s
         note: 25026 markers lie in 14 rules that stock blocks break too, and are not judged

This trial is not a clean checkout and is not a sign-off of the fix: release 1.1 needs a clean ``make signoff`` with
it. The piece lies inside the M6 strap pair, where no pad or signal wire on that track can stand, so the later
stages are not expected to change, but that is not shown until the run.
