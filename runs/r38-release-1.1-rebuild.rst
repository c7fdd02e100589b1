r38: release 1.1's build commit rebuilt, and the unread-input waiver by bit
===========================================================================

Sign-off's structure check fails on an input bit that the final netlist does not read unless an ``[[allow]]`` entry
names it. Its entry for ``unread_input`` held the patterns ``apb_pwdata[1*]`` and ``apb_pwdata[2*]``, which also match
``apb_pwdata[1]`` and ``apb_pwdata[2]``, two bits of ``AGE_LIMIT``. A netlist that lost either bit would have passed.
The entry now names ``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_pwdata[8]`` to ``apb_pwdata[31]`` one by one (commit
e0e44b7), and no name can match bits 0 to 7 of ``apb_pwdata``.

The build folders of earlier runs were not on this machine, so the newest routed build that ``make`` rebuilds from
committed files, r32's, was built again: a clean checkout of 0e505f7 (release 1.1's build commit) with an empty build
folder and an empty HOME, ``make final power-views THREADS=8``, started at 06:51 on 2026-12-26. A session's stop ended
it at about 12:35 in the route stage's fourth iteration. The next session ran the same command on the same build
folder at 12:46: every stage up to the trunk stage was current by its content stamps, so the route stage ran again from
its start, followed by the ECO, the final stage and the power views, which ended at 16:33. Release 1.2's tree stops in
the trunk stage (r36, r37), so it has no routed build.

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
     - 15,627, 1,889, 1,156, 32, 10, 10, 0
   * - route stage time
     - 6,934 s
     - 13,111 s
   * - ECO: cells guarded, cells swapped; hold at FF after the swaps
     - 431, 24; +0.70 ps
     - 431, 24; +0.70 ps
   * - final database and netlist, sha256
     - release 1.1's hand-off list: icb.odb 7e58b234..., icb.v 90f7b17a...
     - the same files, byte for byte

This machine is slower than r32's: the trunk pass took 2.6 times as long, and a CI run and a trunk trial on another
build shared it; the route stage took 1.9 times as long, with a CI run sharing the machine for its first 15 minutes.
The final database and the final netlist have the checksums that release 1.1's hand-off list gives for icb.odb and
icb.v (runs/release-1.1.rst), so this build's final netlist is release 1.1's.

Structure check
---------------

``signoff run signoff/icb.toml --only structure --out DIR`` ran with the waiver of e0e44b7 on the final database of
this build (``build/final/icb.odb``, with the power views of ``make power-views``), in the checkout of 0e505f7 with
the committed ``signoff/icb.toml`` of e0e44b7 in place of 0e505f7's. The two files differ only in the
``unread_input`` entry. Sign-off 1.6d read ``build/final/icb.odb`` (sha256 7e58b234...), ``build/synth/icb.v``, the two
register-file views and ``design.json``::

   PASS  structure    7 of 7 items passed, 37 s
           note: unread inputs that are listed: 26
   unread_input   0 unlisted unread inputs
   listed         0 [[allow]] names that match no finding

Each of the 26 names matched an unread input of the final netlist, and no other input is unread. So ``apb_pwdata[7:0]``,
``apb_paddr[11:2]`` and every other input are read. The same check on the trunk stage's database of this build, with
a copy of the file that differed only in ``files.odb``, had passed with the same items in 97 s.

Not run on this build: the rest of sign-off, the own scripts and the hand-off views other than the GDS, since
release 1.1's verdict stands on r32 and this run was made for the waiver alone.

DRC seeds on sign-off 1.6d
--------------------------

The README's 'tool:' row (seeds leave windows of the die undrawn) was tried again on this build's GDS, whose layout is
r32's: ``signoff run signoff/icb.toml --only drc`` on the default windows and with the 13 seeds of release 1.1
(41, 8, 31, 17, 14, 25, 28, 18, 36, 13, 55, 59, 54), each with its own ``--out``. A first attempt ran all 14 at once,
and the restart of the shell that held them ended them after 37 minutes with no verdict. They then ran three or four
at a time, from 17:26 to 18:24. Each drew 50 of the 247 windows, and each passed::

   default, seeds 25, 41:                      PASS  drc  3 of 3 items passed, 688 to 698 s
   seeds 8, 31, 17, 14, 28, 18, 36, 13, 55, 59, 54: PASS  drc  3 of 3 items passed, 837 to 1,007 s

``scripts/drc_window_map.py`` on the 14 run folders::

   drc_window_map: 14 draws, 700 windows, on a grid of 13 x 19 cells of 9.305 x 9.549 um
   drc_window_map: 193 of 247 grid cells drawn, 54 never drawn

This is release 1.1's figure for the same seeds on r32's layout (193 of 247), with 16 of the 54 undrawn cells in
column 2. Sign-off 1.6d draws as before, so the row stands, and ``drc_windows`` still stands in for those cells.
