RTL freeze
==========

The RTL is frozen at commit fce6ca3: every file under rtl/ and the register-file models under macros/ as they stand
there. The last three changes before it came from reports: the window's and arbiter's gate enables (ab2e92a, run
r04), the input registers on ``ack_valid`` and ``egr<e>_credit`` (6804e10, run r05) and the register files' write
mask held at ones (fce6ca3, run r07). At freeze the bench passes its eleven runs and coverage is 100% of lines and
branches. The sign-off run of 9bd1471 from a clean checkout reports 28 of 30 mutants caught, one more proved
equivalent, and 19 of 20 in control logic. The survivors were 15 (a window entry gate's test enable stuck at 1), 21
(``|head_valid`` stuck at 1 in the arbiter's unit enable) and 99 (``credit_count[6]`` stuck at 0 in a tracker's
credit update). Since ba50cb9 the bench holds the credits at 64 through a send and a credit return in one cycle, and
a second bench checks the clock gates themselves. Sign-off then reports 30 of 30 and 20 of 20, and 28 of 30 by the
design's own bench alone, the figure that binds at a release, where 15 and 21 survive.

A later change to the RTL needs a reason from a report, a review finding or a failing test, named in its commit.

Outline at freeze
-----------------

The outline is sized for 52% starting utilization, the synthesized netlist's cell area (LEF) plus the register
files, over the core, at a width to height of 2:3 and a core margin of 2.16 um. The figures are those of the
floorplan and the ``utilization`` check of runs r08 and r09, whose synthesized netlists are that of fce6ca3.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area
   * - die
     - 120.960 x 181.440 um
     - 21,947.0 um2
   * - core
     - 116.640 x 177.120 um, at (2.160, 2.160)
     - 20,659.3 um2
   * - standard cells, synthesized (44,394 cells)
     -
     - 5,607.9 um2
   * - register files (20)
     -
     - 5,056.1 um2
   * - starting utilization
     -
     - 51.62%
