r38: release 1.1's build commit rebuilt, and the unread-input waiver by bit
===========================================================================

Sign-off's structure check fails on an input bit that the final netlist does not read unless an ``[[allow]]`` entry
names it. Its entry for ``unread_input`` held the patterns ``apb_pwdata[1*]`` and ``apb_pwdata[2*]``, which also match
``apb_pwdata[1]`` and ``apb_pwdata[2]``, two bits of ``AGE_LIMIT``. A netlist that lost either bit would have passed.
The entry now names ``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_pwdata[8]`` to ``apb_pwdata[31]`` one by one (commit
e0e44b7), and no name can match bits 0 to 7 of ``apb_pwdata``.

The build folders of earlier runs were not on this machine, so the newest routed build that ``make`` rebuilds from
committed files, r32's, was built again: a clean checkout of 0e505f7 (release 1.1's build commit) with an empty build
folder and an empty HOME, ``make final power-views THREADS=8``, started at 06:51. The session's stop ended it in the route stage's fourth
iteration, at about 12:35, so the build has no final database. Release 1.2's tree stops in the
trunk stage (r36, r37), so it has no routed build.

Repeat of r32
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r32
     - r38
   * - global route: setup at SS, hold (estimates)
     - -75.48 ps, +10.01 ps
     - -75.48 ps, +10.01 ps
   * - landing move
     - 1,061 tree cells FIRM, 103 moved
     - 1,061 FIRM, 103 moved, none without a free site
   * - trunk stage: stacks pass, trunk pass
     - 0 violations after 491 s, 0 after 1,517 s
     - 0 violations after 906 s, 0 after 3,887 s
   * - route: router violations by iteration
     - 15,627, 1,889, 1,156, 32, 10, 10, 0
     - 15,627, 1,889, 1,156, then stopped in the fourth iteration
   * - ECO: cells guarded, cells swapped
     - 431, 24
     - not reached

This machine is slower than r32's: the trunk pass took 2.6 times as long, and a CI run and a trunk trial on another
build shared it.

Structure check
---------------

``signoff run --only structure`` ran with the waiver of e0e44b7 on the trunk stage's database of this build, in the
checkout of 0e505f7, from a copy of ``signoff/icb.toml`` that differs from the committed one only in ``files.odb``
(``build/trunk/icb.odb`` in place of ``build/final/icb.odb``)::

   PASS  structure    7 of 7 items passed, 97 s
           note: unread inputs that are listed: 26
   unread_input   0 unlisted unread inputs
   listed         0 [[allow]] names that match no finding

Each of the 26 names matched an unread input and no other input is unread, so ``apb_pwdata[7:0]``,
``apb_paddr[11:2]`` and every other input are read. The route stage keeps the trunk stage's netlist and the ECO
only swaps thresholds, so the final netlist is expected to read the same, but the check has not run on a final
netlist: the route did not finish before the session's stop. That run stays to be made.

Not run on this build: the rest of sign-off, the own scripts and the views, since release 1.1's verdict stands on
r32 and this run was made for the waiver alone.
