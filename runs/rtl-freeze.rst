RTL freeze
==========

The RTL is frozen at commit fce6ca3: every file under rtl/ and the register-file models under macros/ as they stand
there. The last three changes before it came from reports: the window's and arbiter's gate enables (ab2e92a, run
r04), the input registers on ``ack_valid`` and ``egr<e>_credit`` (6804e10, run r05) and the register files' write
mask held at ones (fce6ca3, run r07). At freeze the bench passes its eleven runs, coverage is 100% of lines and
branches, and 29 of 30 mutants are caught (19 of 20 in control logic).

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
