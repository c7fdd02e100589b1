ICB design review
=================

The architecture was reviewed against the requirements before any design work, in passes for ordinary operation, for
limits and mode changes, and for budgets. Each finding was shown with a concrete failing case, and the architecture was
changed as stated. A second review of the changed architecture found three more cases (R2-1 to R2-3). No requirement
was eased. A review of the spare-cell plan of release 1.2 against the released block found five more (S-1 to S-5).
The fixes are part of *ICB specification*, and the rules for the chip around the block are in *ICB
integration notes*.

Test names are runs of the testbench (``test=...``), the project's own checks (``idle_power``, ``vt_mix``,
``trunk_layers``, ``clock_skew``), sign-off runs, the Murphi models run by ``make model``, and records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With two syncs pending and syncs at two heads, the arbiter grants both in consecutive cycles, because the first
       is still in the op register when the second is granted. A fourth marker enters the three-deep queue and the
       epoch tag aliases. The same lag writes a 65th token into a full tracker.
     - serious
     - Every stall term adds what the op register will add at the end of the cycle.
     - cycle-level Murphi model at queue depth 3, ``test=sync_limits``
   * - DR-2
     - Granting at one free entry lets an uncovered operation arrive when the only entry being freed is the leaving
       one, which is never a target, so it has nowhere to go. Granting at two gives 3 grants in 6 cycles at a full
       window of distinct pages.
     - serious
     - Grant while free entries, minus one for an invalidation in the op register, plus one for a valid leaving entry,
       are at least one.
     - ``test=workload``, ``test=throughput`` (distinct 4 KiB pages, high ``AGE_LIMIT``)
   * - DR-3
     - Entry 9 is picked to leave. In the same cycle an all-address operation replaces entry 3 and clears entry 9, and
       in the next a new operation takes entry 9 while emission loads and clears it. The new invalidation is lost.
     - serious
     - The pick acts only if its entry is still valid at the start of its cycle, and a cancelled pick loads and clears
       nothing. The leaving entry is never a target and is masked from the next pick.
     - ``test=coalesce``, mutants on the valid qualifier
   * - DR-4
     - An idle egress channel with full credit has its gate off through a ``rst_n`` pulse. Its counter sees no edge and
       keeps its credit, the stop returns it again, and the queue overruns the stop. Credit returned to a stopped
       counter is lost, and the block stalls after a few bursts.
     - serious
     - The synchronized reset holds every gate of its domain open. Credit counters and returns, acknowledgment
       counters, synchronizers and valid or pulse outputs run on the ungated clock.
     - ``test=reset_clk``, ``test=backpressure``
   * - DR-5
     - A cluster stop leaves reset one cycle before the ICB, and its first credit pulse meets a counter still held at
       zero. The link runs one credit short for good, which caps a three-entry stop at 0.67 items a cycle and hangs
       every sync behind a one-entry stop.
     - serious
     - A receiver returns its first credit four cycles after its own reset ends, and partners release ``rst_n``
       within two cycles of each other.
     - ``test=reset_clk`` (partners released 0, 1 and 2 cycles apart)
   * - DR-6
     - ``rsp0_credit`` stays low while 512 more syncs complete on channels 1 to 3. Channel 0's fully acknowledged head
       token then compares as not acknowledged and waits another 512 syncs, or forever.
     - serious
     - Syncs wait at the arbiter while their ordinal would lie too far past the oldest waiting token. A token holds the
       ordinal of the epoch it closes and completes when every count minus that ordinal, modulo 1024, lies in 1 to 511.
       R2-1 tightens the bound.
     - ``test=epoch_wrap`` (``rsp0_credit`` low through 600 syncs on the other channels)
   * - DR-7
     - Software disables channel 2. ``rst_n`` alone then resets the ``clk`` copy, which runs channel 2 again while the
       register reads disabled. ``presetn`` alone shows channel 2 enabled while the ``clk`` side keeps it disabled.
     - serious
     - The control handshake runs continuously, so the ``clk`` copy follows the APB registers after a write and after
       either reset. An access to ``clk``-side state during its reset completes with ``apb_pslverr``, except as given
       in *ICB interface*, Access timing.
     - ``test=reset_clk``, ``test=reset_apb``, ``test=registers``
   * - DR-8
     - Idle power was budgeted at TT, where the ratio reads 6%. At SS with 28% SLVT and LVT elsewhere, leakage is about
       0.9 mW against about 8 mW at full load, about 15% with no margin.
     - serious
     - RVT is the default for every cell, LVT and SLVT only where a path needs them. The ratio is measured at SS, TT
       and FF, with leakage on its own line.
     - ``idle_power``, ``vt_mix``
   * - DR-9
     - The register files' placeholder Liberty power is about 4.6 mW a macro, 94 mW for twenty. Sign-off adds the
       macro power to it, so IR would judge a grid at about 118 mW of macro power against the specification's 24 mW.
     - serious
     - Power and IR read a copy of that Liberty without its power groups, made by a committed script, and the locked
       macro power carries 1.5 and 1.0 mW. IR is judged at SS. Figures on these views are estimates.
     - ``signoff run --only power,ir``
   * - DR-10
     - The shift-mode entry for every port gave ``apb_pwdata`` 4 ns, while the requirement gives APB 5 ns each way.
     - serious
     - The locked APB entry applies in both modes at 5 ns, ahead of the shift entry.
     - ``signoff run --early`` in both modes
   * - DR-11
     - The emission pick reads registered state, so a sync decided in cycle 5 leaves in cycle 11, not 10.
     - minor
     - The pipeline table states 11 and forbids an added stage.
     - ``test=latency`` against the goal of 12
   * - DR-12
     - A pick that does not mask the leaving entry picks it again and drains one entry every two cycles, so a sync
       behind three entries misses 12 plus 3.
     - minor
     - The next pick masks the leaving entry.
     - ``test=latency`` (behind 1, 3 and one less than the depth, 27 entries at a depth of 28)
   * - DR-13
     - A token that stores the advanced epoch instead of the closed one leaves the last sync before idle unanswered.
     - minor
     - As DR-6.
     - ``test=latency`` (one sync into an idle block is answered)
   * - DR-14
     - An invalidation queued behind 100 entries on another channel is decided after its requester's sync on a short
       channel.
     - minor
     - No hardware fix, because ordering across channels would hold every channel behind each sync. The interface
       requires a requester's invalidations and sync on one channel.
     - ``test=workload`` (each requester on one channel, order checked per channel)
   * - DR-15
     - With an age test of equality, lowering ``AGE_LIMIT`` below the age of waiting entries strands them.
     - minor
     - Ages saturate, and an entry is old at or above the limit.
     - ``test=registers`` (the window empties after the limit is lowered)
   * - DR-16
     - A counter read across ``rst_n`` alone can return bits of two values.
     - minor
     - As DR-7, and the holding register is stable while ``pclk`` samples it.
     - ``test=reset_clk`` (counter read in mid ``rst_n``)
   * - DR-17
     - The loop ends at an entry gate's enable (64 ps setup, gate clock about 85 ps ahead of the flops), so about
       840 ps is left for cells and wire, not 1,060 ps.
     - minor
     - Budget corrected, to be replaced by the first placed run.
     - placed timing in runs/
   * - DR-18
     - Clock pins on M5 break the trunk rule, since the pin's net lies above the last buffer level.
     - minor
     - ``clk`` and ``pclk`` on M6 at the west edge.
     - ``trunk_layers``
   * - DR-19
     - The trunk definition left out the nets into clock gates.
     - minor
     - Every clock net is a trunk except leaf nets whose loads are only register and macro clock pins.
     - ``trunk_layers``, seen to fail once on a net routed low
   * - DR-20
     - Port registers behind many gates can fall outside sign-off's port skew window (5% of the period or 30 ps of the
       mean arrival).
     - minor
     - Port registers sit on branches that the tree builder balances.
     - ``clock_skew``, sign-off clocks check at every corner
   * - DR-21
     - The hold buffers at the macro inputs (50 ps of hold plus the derate of a typical-only view, about 1,500 inputs)
       were missing from the cell budget.
     - minor
     - Counted in the cell budget.
     - cell count by kind in runs/ after the first routed run
   * - R2-1
     - A sync granted 511 past the oldest waiting token makes the epoch 512 past it. Once all 512 are acknowledged,
       count minus ordinal is 512, the token reads as incomplete, and every later sync of that tracker hangs.
     - serious
     - A sync is granted only while its ordinal lies less than 511 past the oldest waiting token.
     - ``test=epoch_wrap`` (response credit held until the bound holds syncs, then released)
   * - R2-2
     - An acknowledgment from a cluster that was not reset arrives after ``rst_n`` and makes a later sync complete
       early.
     - serious
     - ``rst_n`` also resets the clusters and cluster stops (integration requirement). A pulse for cluster k is ignored
       while its count equals the markers emitted since reset. The guard misses a stale pulse that arrives while a later
       marker is outstanding at that cluster, so the integration requirement carries the rest.
     - ``test=reset_clk`` (stray acknowledgments after reset are ignored)
   * - R2-3
     - With pressure emission at fewer than two free entries, a covered operation followed by three uncovered ones
       costs a stall, and acceptance falls below 1.0 a cycle at a full window with a high ``AGE_LIMIT``.
     - serious
     - Pressure emission starts when fewer than three entries are free.
     - ``test=workload``, ``test=throughput``

Release 1.1 review
------------------

The plan for release 1.1, the clock trunk on M6 and M7 only, was reviewed against the released block (flow,
specification, runs r10 and r22), looking for faults between the trunk route step and the other parts. Each finding
has its failing case and the fix that the plan took.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T-1
     - A mixed clock net (buffer or gate loads and flop clock pins) is a trunk by the rule, but the global router
       gives the clock layer range only to clock nets with no register clock pin, so a trunk pass that selects by the
       router's notion leaves it out.
     - serious
     - The trunk stage selects its nets by the rule of ``trunk_layers``, with the same walk of the clock network, and
       writes their names. On r22's global route no trunk net had a register clock pin (0 of 466).
     - ``trunk_layers`` compares the trunk stage's list with the trunk nets that it finds (466 and 466 on run r25's
       trunk stage), and ``make check-trunk-layers-list-bad`` fails on a list without the net from ``clk``
       (runs/r25-trunk-guides.rst)
   * - T-2
     - A via stack drawn straight up from an M1 pin puts its M5 part on the nearest M5 track, one in four of which
       is reserved, and script-drawn M7 wire meets reserved tracks and strap pairs.
     - serious
     - The script draws only each pin's pad (a VIA56 with its M5 and M6 pieces), at a site on an M5 track that is
       not reserved, 72 nm from every strap and 24 nm from every track obstruction, and a VIA67 on the pad where the
       trunk pass's M7 wiring reaches the pad's M7 access piece, which lies on an M7 track 64 nm from every strap
       and track obstruction (Clocking in the specification). The router draws every stack below the pad and every
       M6 and M7 wire, with the reserved tracks blocked as in every route.
     - ``reserved_tracks``, ``trunk_routing`` (the trunk pass's router violations, at sign-off; it failed on release
       1.2's four in r40, runs/r40-trunk-stage.rst, and passes on r42 with the access pieces,
       runs/r41-trunk-access.rst; r42's sign-off fails on 12 V6 markers at VIA67s that the merge draws) and the router's violations on every trial, runs/r23-trunk-stage.rst,
       runs/r24-trunk-pads.rst and runs/r25-trunk-guides.rst (trunk pass on M6 and M7 with no violation)
   * - T-3
     - Without M6 straps nothing joins the vertical M5 and M7 straps and the register files' grid to M8 and M9; a gap
       over tree cells cannot be drawn at the grid stage, before the tree; the headroom is the block's released share
       of the drop (4.68 mV on VDD, 4.50 mV on VSS), not 2.5% less the block's own.
     - serious
     - The grid does not change. The tree cells move instead (T-5), so the IR drop and its share stand as released.
       The grid stage's strap-end fix of run r31 adds one 22 nm piece of M5 and no strap.
     - sign-off IR at SS of runs r28 and r32 (``make ir-budget``), equal in both: 3.62 mV on ``VDD`` and 4.53 mV on
       ``VSS``, against 4.68 and 4.50 mV at release 1.0. The ``VSS`` drop is 0.03 mV over the share released to the
       block, a change to the hand-off that the integration notes (Supply) and runs/release-1.1.rst name
   * - T-4
     - r22's worst chain link read +10.7 ps at global route and +1.8 ps routed, because its two clocks moved by
       different amounts. The error adds, so a ratio of slacks near zero predicts nothing, and a correlation read on
       the old trunk does not carry to the new one.
     - serious
     - The global-route stage writes the FF hold slack of every endpoint within 40 ps, with ``scan_en`` free, in its
       own session, and the ECO's check writes the routed figures. The margin is to be the worst difference, read on
       a whole route with the new trunk, plus a stated allowance.
     - ``scripts/hold_correlation.py`` on whole-design attempt 1 (runs/r24-trunk-pads.rst): up to 27.6 ps lost to
       routing, and the ingress port registers over 53 ps; on run r26, the chosen trunk method from a clean checkout:
       18.64 ps at worst, 0.63 ps median over 1,960 endpoints, the ECO's swaps included (runs/r26-clean-signoff.rst);
       on run r27, with the ECO's flop guard, 13.74 ps at worst, 0.67 ps median. A margin of 20 ps (r27's worst plus
       6.26 ps) on the global-route stage left 20 FF hold misses on window entries' scan enables, up to -14.27 ps,
       which 10 ps does not, and cost 20.5 ps of setup there (runs/r29-hold-margin-trial.rst), so it was not taken.
       Open: a margin by endpoint class, or a hold repair on the routed extraction, has not been run
   * - T-5
     - Moved tree cells that stay PLACED can be pushed back under a strap pair by the global-route stage's hold
       repair and legalization, and a session without the padding set can put a buffer into a flop's padded site.
     - serious
     - The move runs in the global-route stage's own session, with the padding set, and then every tree cell is
       FIRM. ``trunk_landing`` runs on that stage's output and fails the stage on any pin.
     - ``trunk_landing`` on the global-route database (70 pins on v1.0's, none after the move),
       ``make check-trunk-landing-bad`` (a cell moved under an M6 strap pair, and an M7 obstruction over a cell's
       windows that leaves its pads no access piece), ``padding``
   * - S-1
     - The island mix named a cell that the kit lacks (NOR2xp5) and kinds that the flow's ``*xp*`` dont-use pattern
       bars and that are slow at SS (XNOR2xp5 96.5 ps against XNOR2x1 66.0 ps at 11.5 fF), so creating the spares
       fails or gives slow gates.
     - serious
     - The islands hold x1 kinds that synthesis and repair use, RVT, and the hold cell that hold repair uses
       (HB4xp67).
     - ``spare_check``, which fails on an island without a kind of the plan or with another master, and lists every
       kind with its count (r33: 43 islands, 881 cells)
   * - S-2
     - Spare flops tied low stop the stitch and tree-order chain steps, which trace every scan flop's clock to a
       port, and ``scan_shift`` fails on them as scan flops on no chain with SE off ``scan_en``.
     - serious
     - The chain steps leave an unused spare flop (named ``spare_*_flop*``, clock on a tie cell) off the chains and
       still stop on any other flop on no known clock; ``scan_shift`` judges spare flops apart and still fails on any
       other flop off a chain. A spare flop in use gets its leaf clock, SE and a chain link.
     - r33's stitch and tree logs (102 spare flops left off), ``scan_shift`` on r33's stitched and tree netlists,
       ``make check-scan-shift-bad`` (a functional flop off its chain, and a clocked spare on a chain, with spares
       present)
   * - S-3
     - About 12 islands over the window's rows give 12 XNOR2 and 24 flops, too few for a one-bit change to the cover
       rule, age test or entry state in each of the 28 entries.
     - serious
     - Islands over the window hold three XNOR2x1, three NAND2x1 and three SDFHx1.
     - ``spare_check``'s count over the window (r33: 16 islands, 48 XNOR2, 48 NAND2 and 48 flops against 28
       entries)
   * - S-4
     - A metal-only change can neither swap a threshold nor resize a cell, and a spare gate with its detour costs
       about 70 ps at SS, while the routed design meets setup with +21.6 ps and hold at FF with +0.70 ps.
     - serious
     - The specification states what the spares serve, with each unit's worst setup slack at SS and hold slack at
       FF and the decision loop apart, and each island holds a hold buffer.
     - ``make unit-slack`` and the specification's table (Spare cells), from the release's sign-off run
   * - S-5
     - An ECO's router moves clock trunks despite FIXED wiring, so rerouting reconnected spares can push trunk wire off
       M6 and M7 and bring back the M5 end-of-line markers of r26.
     - serious
     - A metal-only change routes only its own nets, with every other net held as special wiring, and places the
       trunk's keep-outs again.
     - answered by the first metal-only change on release 1.2's database (release 1.3): ``trunk_layers``,
       ``padding``, ``reserved_tracks`` and sign-off's routing on its database
