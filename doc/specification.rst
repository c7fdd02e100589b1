ICB specification
=================

The invalidation coalescing buffer (ICB) takes broadcast TLB and instruction-cache invalidations from the mesh on four
ingress channels, drops those that an operation already waiting covers, and sends the rest to the sixteen core clusters
on four egress channels. Syncs order the stream. A sync closes the current epoch, leaves only after every older
operation has left, and is answered to its requester once all sixteen clusters have acknowledged it.

The block is one hardened level, ``icb``, closed flat in ASAP7 at 850 MHz (``clk``, 1.176 ns) with a 100 MHz APB clock
(``pclk``). The chip carries four copies, one for each quadrant's invalidation home. There is no inner partition,
because the one-cycle decision loop would cross any boundary drawn through the window. The ports, flit formats and
registers as seen from outside are given in *ICB interface*, and the requirements on the chip around the block in
*ICB integration notes*.

Targets
-------

The targets below are the specification's limits. They hold at SS 0.63 V 100 C with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - limit
   * - core clock ``clk``
     - 1.176 ns, setup uncertainty 35 ps, hold uncertainty 8 ps
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``, setup uncertainty 300 ps, hold uncertainty 8 ps
   * - scan shift
     - both clocks at 10 ns
   * - modes
     - ``func`` and ``shift``
   * - throughput
     - at least 1.0 accepted operation per cycle (``bench_accepted_per_cycle``)
   * - sync latency
     - at most 12 cycles behind an empty window, plus one cycle for each entry that the sync drains
       (``bench_sync_latency_cycles``)
   * - outline
     - rectangle two wide by three tall, 52% starting utilization, fixed at RTL freeze
   * - layers
     - signals on M1 to M7, supply on M8 and M9
   * - threshold mix
     - SLVT on at most 28% of cells
   * - static IR drop
     - 2.5% of supply on each rail at SS, with 1.5 mW for each ``fakeregfile_128x64`` and 1.0 mW for each
       ``fakeregfile_64x64``
   * - idle power
     - standard-cell power at idle at most 15% of that at full load, at SS, TT and FF

The port budgets are given with the ports in *ICB interface*, Ports.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - contents
   * - ingress, 4
     - ``icb_ingress``
     - input register, 128-entry FIFO in two ``fakeregfile_128x64`` (flit bits 63:0 and 127:64), two-entry prefetch
       buffer, pre-decode, head register, credit return
   * - arbiter
     - ``icb_arbiter``
     - round-robin grant over the four heads into the op register, which is replicated once for each group of four
       window entries
   * - window
     - ``icb_window``
     - 28 entries, containment compare, priority pick, entry update, epoch tags, age counters, pending-sync queue,
       emission pick, emission register
   * - egress, 4
     - ``icb_egress``
     - 64-entry queue in two ``fakeregfile_64x64``, output register, credit counter
   * - sync tracker, 4
     - ``icb_sync_tracker``
     - 64 tokens in one ``fakeregfile_64x64``, head register, response output under credit
   * - acknowledgments
     - ``icb_ack_counters``
     - one 10-bit count of acknowledgment pulses for each of the 16 clusters
   * - registers
     - ``icb_apb_regs``, ``icb_clk_bridge``
     - APB slave and control registers on ``pclk``, and the ``clk`` side of both crossings
   * - event counters
     - ``icb_event_counters``
     - seven 32-bit counters on ``clk``
   * - resets
     - ``icb_reset_sync``
     - one two-flop reset synchronizer for each domain
   * - wrappers
     - ``icb_rf128x64``, ``icb_rf64x64``, ``icb_clock_gate``, ``icb_sync_cell``
     - the only modules that name a kit macro or cell

The register files are the platform's two-port ``fakeregfile_128x64`` (8.36 x 33.6 um) and ``fakeregfile_64x64``
(8.36 x 28.0 um), 8 of the first and 12 of the second. Both ports are clocked by ``clk``. Their pins are all on the left
edge on M4. Their Liberty is typical only, and its power figures are placeholders (1.345 pJ on each clock pin and edge,
about 4.6 mW a macro at 850 MHz). Power and IR analysis therefore read a run-time copy of that Liberty with the power
groups removed and timing unchanged, and take the specification's 1.5 mW and 1.0 mW a macro instead. The platform's
Verilog model has the wrong ports, so the project simulates its own models with the LEF's pins. The macros have no GDS
and are black boxes in DRC and LVS. Every figure in this specification that rests on these views is marked as an
estimate.

A window entry holds 100 flops: valid, a 2-bit epoch tag, an 8-bit age and the 89-bit decoded scope (kind, stage, level,
group mask, both scope bits, VMID, ASID and address). The 28 entries hold 2,800 flops. The depth is the parameter
``WINDOW_DEPTH`` of ``icb``, and any depth from 24 to 48 is legal. It is 28, the depth at which the placed design
comes nearest the planned 47,000 cells (about 760 cells an entry, run r02 in runs/).

Pipeline
--------

An operation passes these stages when nothing contends for them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - 0
     - flit valid at the ingress port, captured at the end of the cycle
   * - 1
     - FIFO write
   * - 2
     - FIFO read addressed
   * - 3
     - read data leaves the macro, pre-decode into the head register
   * - 4
     - arbitration into the op register
   * - 5
     - decision and window update, sync pushed into the pending-sync queue
   * - 6
     - emission pick from registered state
   * - 7
     - picked item leaves and loads the emission register
   * - 8
     - egress queue write
   * - 9
     - egress queue read addressed
   * - 10
     - read data into the output register
   * - 11
     - flit valid at the egress port

A sync behind an empty window is decided in cycle 5, picked as a marker in cycle 6 and valid on all four egress ports in
cycle 11, one cycle under the limit of 12. Each older entry that the sync drains adds exactly one cycle, because the
pick for the next cycle masks the entry that is leaving. That one cycle is the only slack, so no stage can be added
between the ports without another being removed. A bypass of an empty egress queue that holds credit would save two
cycles if the margin were ever needed.

Operation format
----------------

Ingress and egress flits have 128 bits in one format.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 2:0
     - kind
     - 0 TLB invalidate, 1 instruction-cache invalidate, 2 sync, 3 to 7 reserved
   * - 4:3
     - stage
     - 1 stage 1, 2 stage 2, 3 both, 0 reserved (not read for a sync)
   * - 7:5
     - level
     - 0 4 KiB page, 1 2 MiB, 2 1 GiB, 3 512 GiB, 4 whole address space, 5 to 7 reserved
   * - 8
     - vmid_all
     - every VMID
   * - 9
     - asid_all
     - every ASID
   * - 15:10
     - reserved
     - written as 0 by the sender, not read on ingress, 0 on egress
   * - 31:16
     - vmid
     - VMID
   * - 47:32
     - asid
     - ASID
   * - 91:48
     - address
     - VA or IPA bits 55:12
   * - 101:92
     - requester
     - sync only
   * - 115:102
     - transaction
     - sync only
   * - 125:116
     - ordinal
     - egress sync marker only, the number of the epoch that the sync closes, not read on ingress
   * - 127:126
     - reserved
     - written as 0 by the sender, not read on ingress, 0 on egress

Pre-decode
----------

Pre-decode runs on the FIFO's read data and loads the head register, so the decision loop sees only decoded fields. An
operation is legal when it is a sync, or when its kind is 0 or 1, its stage is not 0 and its level is at most 4. An
illegal operation is granted like any other and its credit is returned as usual. Its decision takes no entry and no
sync resource, it never enters the window, and it is counted in ``DROPPED`` and has no other effect.

For an invalidation, pre-decode makes the fields canonical, so that equal scopes compare equal and the egress flit
carries exactly what the window compared:

* the VMID is cleared when ``vmid_all`` is set, and the ASID when ``asid_all`` is set,
* the address bits below the level are cleared (level 1 clears address bits 8:0, level 2 bits 17:0, level 3 bits 26:0,
  and level 4 all 44 bits),
* the level becomes a 5-bit group mask, in which bit g is set when g is at least the level, and which is empty at
  level 4.

The address field is compared in five groups.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - group
     - address field bits
     - VA or IPA bits
     - compared at levels
   * - g0
     - 8:0
     - 20:12
     - 0
   * - g1
     - 17:9
     - 29:21
     - 0, 1
   * - g2
     - 26:18
     - 38:30
     - 0 to 2
   * - g3
     - 35:27
     - 47:39
     - 0 to 3
   * - g4
     - 43:36
     - 55:48
     - 0 to 3

For a sync, pre-decode keeps requester and transaction, and the scope fields are don't-care.

Decision
--------

The decision for the operation in the op register, and the window update that it causes, take exactly one cycle, so
that back-to-back operations see each other. In that cycle the op register and every entry feed the compares, the drop
test and a priority pick, and the result is written into the entries at the end of the cycle. The op register is
replicated eight times, each copy serving an eighth of the entries (three or four at a depth of 28), to cut the
fan-out of its fields. Each entry's clock gate takes its enable
from registered state only (op register valid, entry valid, entry picked or leaving, reset), so the loop ends at the
entry flops and not at a gate enable.

Cover rule
~~~~~~~~~~

An entry E covers an operation O when all of the following hold:

* E is valid and its tag equals the current epoch's tag,
* E and O are of the same kind (TLB or instruction cache) and the same stage,
* ``E.vmid_all`` is set, or neither ``O.vmid_all`` is set and the VMIDs are equal,
* ``E.asid_all`` is set, or neither ``O.asid_all`` is set and the ASIDs are equal,
* E's level is at least O's level, which is the same as E's group mask being a subset of O's,
* every address group in E's group mask is equal in E and O.

O covers E under the same rule with the roles exchanged. One vector of group equalities serves both directions, because
each direction only selects the groups by its own mask and its own scope bits.

Decision steps
~~~~~~~~~~~~~~

A legal invalidation in the op register is decided in these steps when coalescing is enabled:

1. If any entry covers O, the leaving entry included, O is dropped and ``DROPPED`` counts it. Every other valid entry
   of the current epoch that O covers, the leaving entry excluded, takes O's scope and keeps its valid bit, tag and age.
   While coalescing stays enabled no waiting entry covers another, so such an entry already equals O and nothing
   changes. After coalescing was disabled and enabled again, an entry can wait inside a wider one, and a dropped
   operation that lies between them widens the inner entry. The rule only widens, and it lets an entry's content load
   without waiting for the drop test.
2. Otherwise let C be the entries that O covers, the leaving entry excluded. If C is not empty, O is written into the
   lowest-numbered entry of C, which keeps its age, and every other entry of C is cleared. ``REPLACED`` counts one for
   the decision, however many entries it clears.
3. Otherwise O takes the lowest-numbered free entry (invalid, and not the leaving entry) with age 0 and the current
   epoch's tag. The arbiter's free-entry term guarantees that one exists.

With coalescing disabled, steps 1 and 2 are skipped and every legal invalidation takes a free entry. Entries already
waiting are kept and leave as usual.

A sync never takes an entry. Its decision writes the token (requester, transaction, and the current epoch number as the
ordinal) into the tracker of the sync's ingress channel, advances the epoch number, and pushes the closed epoch into the
pending-sync queue. ``SYNCS`` counts it.

Epochs and pending syncs
------------------------

The epoch number is a 10-bit count of syncs decided since reset, modulo 1024, and it is 0 after reset. It names the
current epoch, which is open and newest. An entry's tag is the two low bits of the number of its epoch, and only
entries of the current epoch are compared.

The pending-sync queue holds the syncs that are decided but whose markers have not left, at most three. With p pending
syncs, the oldest pending marker's ordinal is the epoch number minus p, modulo 1024. The oldest open epoch is the
oldest pending marker's epoch when p is above 0, and the current epoch otherwise.

The 2-bit tag never aliases. Entries exist only in the current epoch and in the epochs of pending markers, because a
marker leaves only after every entry of its epoch has left. With at most three pending syncs, the live epochs are at
most four consecutive numbers, whose two low bits all differ. A fourth pending sync would give the oldest live epoch
the current epoch's tag, and its entries would then be compared with new operations across four syncs. The arbiter's
pending term (see Arbitration) keeps the count at most three, counting a sync still in the op register.

A marker that leaves and a sync that is decided in the same cycle leave the pending count unchanged. The queue is never
full when a sync is decided, because the registered pending term does not count a leaving marker.

Emission
--------

Emission sends one item a cycle, an entry or a sync marker, to all four egress queues at once. It serves the oldest
open epoch first, its entries and then its marker.

Pick
~~~~

The item for cycle t+1 is picked in cycle t from registered state only, and the result is a registered entry index and
marker flag. A pick is made only when every egress queue reports room, that is, holds at most 61 items. The picked item,
the item leaving in cycle t and the item in the emission register can all still arrive at a queue after room was seen,
and 61 plus those three is the queue's 64 entries.

* A marker that is leaving in cycle t no longer counts as pending for the pick of cycle t, so the next epoch is already
  the oldest open one. The pending count used by the pick is the registered count less one for a leaving marker.
* With pending syncs so counted, the pick is the lowest-numbered valid entry whose tag equals the oldest pending
  marker's tag, the leaving entry excluded. If there is none, the pick is that marker.
* With no pending sync, the pick is the lowest-numbered valid entry of the current epoch, the leaving entry excluded,
  that is old (its age at least ``AGE_LIMIT``). When fewer than three entries are free, the pick is the lowest-numbered
  such entry, old or not. The free count is that of invalid entries, registered.

Leaving and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~

A picked entry leaves in cycle t+1 only if it is still valid at the start of that cycle. It then carries its content
of cycle t+1, so an entry that a decision in cycle t replaced leaves with the new scope. It loads the emission
register at the end of cycle t+1 and is cleared at the end of that cycle. A decision in cycle t+1 can drop an
operation because the leaving entry covers it, but never writes or clears the leaving entry, and the pick made in
cycle t+1 masks it.

A pick whose entry a decision cleared in cycle t is cancelled. It loads nothing and clears nothing, so a free entry that
a new operation takes in cycle t+1 is never emitted or cleared by mistake. A pick can be cancelled only when the picked
entry is old and a younger, lower-numbered entry of the current epoch is replaced in the same cycle by an operation that
covers both, because the pick and the replacement both take the lowest-numbered candidate. A marker that leaves pops the pending count
and advances the count of markers emitted. ``EMITTED`` counts one for every item loaded into the emission register. The
emission register writes all four egress queues at the end of cycle t+2.

Because a leaving marker is not counted, markers and the entries of the next epoch leave in consecutive cycles, and a
sync costs exactly one emission cycle, that of its marker.

Age
~~~

Each entry has an 8-bit age that is 0 when the entry is written into a free place, counts every cycle while the entry
is valid, and saturates at 255. A replacement keeps the age of the entry it is written into. An entry is old when its
age is at least ``AGE_LIMIT``. The test is "at least" and the counters saturate, so a newly lowered ``AGE_LIMIT`` makes
every older entry old at once and the window drains. With ``AGE_LIMIT`` at 0 every entry is old as soon as it is
written.

Arbitration
-----------

The arbiter grants one head a cycle into the op register, round robin over the eligible heads, starting after the
channel of the last grant (channel 0 first after reset). A head is eligible when its channel is enabled and the terms
below hold. Every term is computed from registered state, counts what the op register and the leaving entry will do at
the end of the cycle, and never depends on the cycle's compare.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - head
     - granted when
     - review
   * - invalidation or illegal
     - free entries, minus one if the op register holds a legal invalidation, plus one if the leaving entry is valid, is
       at least 1
     - DR-2
   * - sync
     - pending syncs, plus one if the op register holds a sync, are fewer than 3
     - DR-1
   * - sync
     - the tokens in the tracker of its channel, plus one if the op register holds a sync from that channel, are fewer
       than 64
     - DR-1
   * - sync
     - for every tracker holding tokens, the epoch number, plus one if the op register holds a sync, minus the tracker's
       oldest ordinal, modulo 1024, is below 511
     - DR-6, R2-1

The free-entry term counts an invalidation in the op register as taking an entry even when its compare will drop it,
and it holds an illegal operation to the same term although its decision takes no entry. Without the op register's
share, two grants in a row would each see the same free entry, and the second operation could find no place.

Each tracker's oldest ordinal is a registered value that can be older than the tracker's true oldest token for a few
cycles after a response. The bound is then stricter, never looser.

The three sync terms are computed one cycle ahead and registered, so that the grant does not wait for their adders.
Each registered term is worked out from the current state and from whether a sync is granted in the current cycle. It
leaves out a marker that leaves and a response that is sent in the current cycle, both of which could only lower the
counts, and a tracker's oldest ordinal only moves to a newer token. The registered terms can therefore only be
stricter than the exact ones, and a sync may wait one extra cycle after a marker leaves or a response is sent. After
reset the three registered sync terms allow a grant, because the block holds no sync.

``ACCEPTED`` counts every grant. ``STALL_CYCLES`` counts every cycle in which some enabled channel has a valid head and
nothing is granted. A disabled channel's head is never granted, and its operations stay queued.

Syncs and acknowledgments
-------------------------

Each sync carries an ordinal, the 10-bit number of the epoch that it closes. Its token in the tracker holds the same
ordinal, and its egress marker carries it in the ordinal field. Every cluster acknowledges every marker once, in order,
with a one-cycle pulse on its bit of ``ack_valid``. Egress channel e serves clusters 4e to 4e+3, and every egress channel
carries every item.

``icb_ack_counters`` counts the pulses of each cluster k in a 10-bit count, modulo 1024. Each pulse passes an input
register first and is counted one cycle after it arrives, because the east-edge budget leaves too little of the period
for the count's increment behind the port (run r05 in runs/). A tracker's head token with
ordinal n is complete when, for all sixteen clusters, the count minus n, modulo 1024, lies between 1 and 511. The
tracker then sends requester and transaction on its ``rsp`` channel under credit and frees the token. Tokens of one
tracker complete in order, and the four trackers run independently.

Completion test
~~~~~~~~~~~~~~~

The test is exact as long as every waiting token lies within 511 syncs of the newest. Let o be the oldest waiting
ordinal over all trackers and d = (count of cluster k) - n as a plain integer for a waiting token n.

* Every sync older than o has been answered, so every cluster has acknowledged at least o markers, and d is at least
  o - n.
* A cluster cannot acknowledge a marker that was not sent, so d is at most the epoch number minus n.
* The epoch bound of the arbiter grants a sync only while its ordinal lies less than 511 past o. After its decision the
  epoch number is then at most o + 511, so d lies between -510 and 511.

Over that range, d modulo 1024 lies in 1 to 511 exactly when d is at least 1, which is when cluster k has acknowledged
marker n. With a bound of 512 the epoch number could reach o + 512. A token whose sixteen acknowledgments had all arrived
would then read d = 512, fail the test forever, and hold every later sync of its tracker (review case R2-1). The same
bound keeps the test exact while one ``rsp`` channel has no credit and the others go on answering (DR-6).

Acknowledgment guard
~~~~~~~~~~~~~~~~~~~~

A pulse on ``ack_valid[k]`` is ignored when the count of cluster k equals the number of markers loaded into the
emission register since reset, modulo 1024. No sync is then outstanding at that cluster, so the pulse can only be an
acknowledgment of a sync sent before the last ``rst_n``. The guard covers a stray pulse while cluster k has nothing
outstanding, not one that arrives while a later marker is outstanding, which would let that sync complete early. The
chip therefore resets the clusters and cluster stops with ``rst_n`` (see *ICB integration notes*, Resets), so that no
acknowledgment of a sync sent before a reset arrives after it (review case R2-2).

Ordering
~~~~~~~~

A sync orders only the operations decided before it. An operation queued on another ingress channel can be decided
after the sync, however early it arrived. A requester therefore sends its invalidations and its sync on one channel,
as *ICB interface*, Ordering, requires (DR-14).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 14 20 22

   * - clock
     - port
     - ``func``
     - ``shift``
     - uncertainty
     - domain
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - hold 8 ps, setup 35 ps
     - every unit but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - hold 8 ps, setup 300 ps
     - ``icb_apb_regs``

The two clocks are asynchronous. ``rst_n`` resets the ``clk`` domain and is shared with the mesh router and the cluster
stops on the links. ``presetn`` resets the ``pclk`` domain alone. Each reset passes an ``icb_reset_sync`` in its own
domain, two flops that assert at once and release on the second clock edge that samples the reset high. The
synchronized reset acts on the registers as a synchronous reset, because the ASAP7 scan flops have no asynchronous
reset, and units may keep a registered copy of it. It also holds every clock gate of its domain open, unit and entry
gates alike, so that gated registers see it. Credit counters, credit returns, the acknowledgment counters, the
synchronizers and every valid or pulse output flop run on the ungated clock, because their inputs arrive whether or not
their unit has work (DR-4).

Crossings
~~~~~~~~~

Control crosses from ``pclk`` to ``clk``, and register values from ``clk`` to ``pclk``, by toggle handshakes with two-flop
synchronizers (``icb_sync_cell``), and the data is held stable while it is sampled.

The control word (``COALESCE_EN``, ``INGRESS_EN`` and ``AGE_LIMIT``, 13 bits) crosses continuously. Whenever the
synchronized acknowledge equals its request, the ``pclk`` side loads a holding register from the APB registers and
toggles the request. Whenever the synchronized request differs from its acknowledge, the ``clk`` side copies the holding
register into the ``clk`` copy and toggles the acknowledge. One round trip takes at most four ``pclk`` cycles, so the
``clk`` copy takes a written value within five ``pclk`` cycles of the write. The ``clk`` copy's values after ``rst_n``
are given in Reset of the clk domain alone.

A read of a ``clk``-side register toggles a read request with the register's index. The ``clk`` side copies the value into
a holding register, which then stays stable while ``pclk`` samples it, and toggles its acknowledge. The ``pclk`` side
starts a read only when the synchronized acknowledge equals its request.

Reset of the clk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the first ``clk`` edge after ``rst_n`` falls until the synchronized reset ends, every valid and credit output is
low, and every valid, credit and acknowledgment input is ignored. Everything held in the ``clk`` domain is discarded:
flits in the ingress FIFOs, prefetch buffers and head registers, the op register, the window's entries, pending syncs
and emission register, the egress queues and output registers, and the waiting tokens. No response is sent for a
discarded token. Because ``rst_n`` also resets the router and the cluster stops, neither partner counts a transfer of
the cycle in which ``rst_n`` fell, and both start again from no credit.

After the release, the epoch number, the counts of markers emitted and of acknowledgments, and the event counters are
0, the egress and response credit counters are 0, and each ingress owes 128 credits. The ``clk`` copy of the control
word holds coalescing enabled, ``AGE_LIMIT`` 64 and all four channels disabled until the handshake reloads it from the
APB registers, so a channel that software disabled is never granted after a reset of the ``clk`` domain alone (DR-7).
The reload follows within three ``pclk`` and three ``clk`` cycles of the release, or one cycle of each more after a
metastable sample. Operations that arrive before it wait in their FIFOs.

APB transfers go on. An access to a ``pclk``-side register completes as usual. An access to a ``clk``-side register that
starts while the ``pclk`` side sees the ``clk`` domain in reset, or during which the ``clk`` domain enters reset,
completes with ``apb_pslverr`` set and read data 0, except as given in *ICB interface*, Access timing (DR-7, DR-16).
The ``pclk`` side sees the ``clk`` domain's reset through a synchronizer, two to three ``pclk`` cycles after the ``clk``
side.

Reset of the pclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the synchronized ``presetn`` is active, ``apb_pready`` is low and no transfer completes. A transfer in progress is
abandoned, and a read handshake in flight has no effect after the reset. The APB registers return to their reset values
(coalescing enabled, all four channels enabled, ``AGE_LIMIT`` 64). The ``clk`` domain goes on with its copy of the
control word until the running handshake delivers the reset values, at the latest five ``pclk`` cycles after the
release.
Traffic in flight, the window, the trackers and the event counters are not affected, except through the changed
enables and age limit. The first access after the release completes normally, a ``clk``-side read possibly after one
extra round trip while the read handshake settles.

Link credits
------------

Every link is credited and starts with no credit. A receiver returns credit as one-cycle pulses, one a cycle, starting
four cycles after its own reset ends, so that a pulse never reaches a partner still in reset while the releases of
``rst_n`` at the two ends lie within two cycles of each other (DR-5). A sender counts pulses from its first cycle out of
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - link
     - ICB role
     - count
     - rule
   * - ``ing<c>``
     - receiver
     - 128 owed after reset
     - first pulse in the fifth cycle after the synchronized reset ends, then one pulse a cycle while credit is owed,
       and one more owed each time an entry leaves the FIFO
   * - ``egr<e>``
     - sender
     - 0 to 64, 7 bits
     - counts pulses from the first cycle out of reset, takes one credit for each flit read from the queue
   * - ``rsp<c>``
     - sender
     - 0 to 64, 7 bits
     - counts pulses from the first cycle out of reset, takes one credit for each response

A pulse that would raise a count above 64 is a protocol error, which the ICB does not check. A pulse in cycle t
allows a response from cycle t+2 and an egress flit from cycle t+4. A response waits for the counter and the output
register. An egress flit also waits for the input register, which egress pulses pass for the same reason as the
acknowledgments, and for the queue read. A disabled ingress channel returns no credit beyond what its FIFO frees, so its
sender runs out of credit once the FIFO is full.

Registers
---------

The APB slave on ``pclk`` holds ``CONTROL`` and ``AGE_LIMIT``, which complete with no wait state. ``STATUS`` and the
seven event counters live on ``clk`` and are read through the read handshake, with wait states while the value crosses.
The event counters are 32 bits wide, wrap, and are cleared only by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - address
     - register
     - side
   * - 0x000
     - ``CONTROL``
     - ``pclk``, crosses to ``clk`` in the control word
   * - 0x004
     - ``AGE_LIMIT``
     - ``pclk``, crosses to ``clk`` in the control word
   * - 0x008
     - ``STATUS``
     - ``clk``
   * - 0x010 to 0x028
     - event counters
     - ``clk``

Fields, reset values and access are given in *ICB interface*, Registers. The control crossing runs continuously, so the
``clk`` copy follows the APB registers after a write and after a reset of either domain alone (DR-7). A counter read is
copied on ``clk`` into a holding register in one cycle and cannot return bits of two values, and a read that meets a
``clk`` reset completes with an error, except as given in *ICB interface*, Access timing (DR-16).

Clock gating and idle power
---------------------------

Idle means clocks running, no traffic and an empty window, and the block spends nearly all of its life there.
Standard-cell power at idle must be at most 15% of that at full load (the activity of ``test=workload``) at SS 100 C as
well as at TT and FF. Leakage is the same in both states and is largest at SS, where SLVT cells leak about forty times as
much as RVT. With 28% SLVT and LVT elsewhere, leakage at SS would be about 0.9 mW against about 8 mW at full load, an
idle ratio of about 15% with no margin (estimate, DR-8). RVT is therefore the default threshold for every cell, the flops
and the clock tree included. LVT and SLVT are used only where a path needs them, chiefly in the decision loop, and SLVT
stays at most 28% of cells.

Every unit has its own ``icb_clock_gate`` near the root of the tree, enabled while the unit has work or its domain is in
reset: each ingress channel, the arbiter, the window, each egress channel, each tracker, the event counters and the
register crossing. The ingress input register has a gate of its own whose enable is ``ing<c>_valid`` directly. Each window
entry has a gate under the window's. Every gate is ``ICGx*_ASAP7_75t_R`` with ``SE`` on ``scan_en``. At idle only the trunk
to those gates, the gates and the ungated control flops toggle.

A gate's clock arrives ahead of its own flops by the depth of the branch below it, and every path into its enable
loses that lead. Two enables are therefore kept off long paths:

* The arbiter's gate is open while any head register is valid, which includes every cycle with a grant. The grant
  itself comes through the round-robin pick and would arrive too late.
* The window's gate takes its enable from a register that is set one cycle ahead: it is set after a cycle with a grant,
  an op in the op register, a valid entry, a pending sync, a pick or a valid emission register, because every window
  register that changes in a cycle does so for one of these reasons in the cycle before. The window therefore stays
  open one cycle longer than it needs, and the wide OR over the entries stays off the gate's enable.

Both gates are forced open by their domain's synchronized reset, as every gate is.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle two wide by three tall, sized for 52% utilization (synthesized cell area plus macro area,
over the core) and fixed at RTL freeze. The macros take 8 x 8.36 x 33.6 = 2,247 um2 and 12 x 8.36 x 28.0 = 2,809 um2,
5,056 um2 in all. The cells take about 5,800 um2 with the padding of the manufacturability rules (estimate, about 47,000
cells with the hold buffers at the macro inputs). At 52%, the core is 10,856 / 0.52 = 20,877 um2, which with a side ratio
of 1.5 is about 118 x 177 um. The macros fill 24% of it. Data flows from west to east.

Macro placement
~~~~~~~~~~~~~~~

Every macro stands in a back-to-back pair. In each pair the low half of the word faces west and the high half faces
east (mirrored), so the pins of both macros are free, and a pair is 16.72 um wide.

* West: the four ingress channels' pairs of ``fakeregfile_128x64`` stand in one column, channel 0 at the south, 4 x 33.6 =
  134.4 um tall. A channel of standard-cell rows at least 15 um wide between the west pins and the column holds the input
  registers and the credit logic. The head registers and the arbiter sit east of the column.
* North-west: the four trackers stand as two pairs of ``fakeregfile_64x64`` along the north edge above the ingress column,
  28.0 um tall. The gap between the two pairs is under 15 um and is blocked for cells. With channel 0 at the south edge
  the column ends 134.4 um up and the tracker pairs start 149.0 um up, so the 14.6 um between them is blocked too.
* Centre: the window, with the op register copies on its west side and the emission register on its east side. It is
  about 118 - 2 x (15 + 16.72) = 54.6 um wide between the two macro columns and their pin channels.
* East: the egress channels' pairs of ``fakeregfile_64x64`` stand in one column, 4 x 28.0 = 112 um tall, with a channel
  at least 15 um wide between the column and the east edge for the output registers, the credit counters and the
  acknowledgment inputs.
* South: the APB slave, the control and counter registers, the crossings and the reset synchronizers.

A channel between macros is either at least 15 um wide, with rows and taps, or blocked for cells.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - edge
     - layers
     - ports
     - pins
   * - west
     - M4 and M6
     - ``ing<c>_valid``, ``ing<c>_flit``, ``ing<c>_credit``, ``rsp<c>_valid``, ``rsp<c>_data``, ``rsp<c>_credit``, and
       ``clk``, ``pclk`` on M6 near the middle
     - 4 x 130 + 4 x 26 + 2 = 626
   * - east
     - M4 and M6
     - ``egr<e>_valid``, ``egr<e>_flit``, ``egr<e>_credit``, ``ack_valid``
     - 4 x 130 + 16 = 536
   * - south
     - M5, off the reserved tracks
     - ``rst_n``, ``presetn``, 81 APB pins, ``scan_en``, ``scan_in``, ``scan_out``
     - 2 + 81 + 35 = 118
   * - north
     - none
     - none
     - 0

The west edge offers 3,687 M4 tracks and 2,765 M6 tracks over 177 um, so 626 pins use under a tenth of them. The south
edge offers 2,458 M5 tracks over 118 um, of which one in four is reserved, and 118 pins take about one in sixteen of
the rest.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

These rules were adopted for yield on the product and are applied by script to the kit:

* Clock nets above the last buffer level are routed only on M6 and M7. These are every clock net, the net from the
  clock pin included, except the leaf nets whose loads are only register and macro clock pins (DR-18, DR-19).
* Every scan flop, and every standard cell with five or more signal pins, has one site of padding on each side. Only
  filler may stand in a padded site.
* Every fourth track on M5 and M7, counted from the die's lower-left corner, holds no block wire, via or supply shape
  anywhere in the outline. The flow blocks those tracks before the grid is built, and the pins on M5 sit off them.

Each rule has its own report script, run on the routed database, which lists every exception and fails on any
(``trunk_layers``, ``padding``, ``reserved_tracks``). The padding raises the effective density of the flop-heavy window,
and the reserved tracks cut a quarter of the M5 and M7 capacity where the wide buses turn into the macro columns on the
long edges. How both turned out is given in Known risks as built.

Supply grid
~~~~~~~~~~~

The grid uses M1 and M2 rails, vertical straps on M5 and M7 that keep off the reserved tracks, M6 straps, and M8 and M9
straps that carry the block's supply pins. Reserved tracks lie 4 x 48 = 192 nm apart on M5 and 256 nm apart on M7. With
a 24 nm or 32 nm chip wire on a reserved track and 40 nm spacing, a strap between two of them can be at most 88 nm wide
on M5 and 144 nm on M7, which is about one track. Most of the grid's vertical supply width is therefore on M9.

A 24 nm M5 strap that ends at its last M5-M6 via gives the via no enclosure at that end, and the kit wants 11 nm on two
opposite sides. The grid stage lengthens every such end by 22 nm when no other strap on the track comes within the
kit's M5 end-of-line keep-out of 48 nm, so two facing ends across an M6 strap pair, 96 nm apart, are both lengthened
and keep 52 nm (the deck's tip-to-tip spacing is 40 nm). The stage fails on an end that it cannot lengthen.

Static IR drop is judged at SS, where the macros' fixed power draws the most current. The limit is 2.5% of 0.63 V, about
15.8 mV, on each rail. The macros draw 8 x 1.5 + 12 x 1.0 = 24 mW, about 38 mA at 0.63 V, and the cells add about 8 mW at
full load (estimate). The share of the drop between this block and the chip is given in *ICB integration notes*,
Supply.

Clocking
~~~~~~~~

The core clock enters at the middle of the west edge on M6. Its trunk runs east on M6 to the centre and branches on M7
and M6 to the unit gates, so every net above the last buffer level stays on the two trunk layers. The macros' clock pins
hang on the register tree. The registers at the ports sit on branches that the tree builder balances, because sign-off
holds them within 5% of the period or 30 ps of the mean arrival (DR-20). ``pclk`` enters beside ``clk`` on M6 and runs
on M6 and M7 to the south region.

The rule on M6 and M7 governs the nets above the last buffer level, whose pins are still cell pins on M1. Such a
net reaches each of its pins by a via stack from M6, and the stack's vias and the metal that joins them on M2 to M5
count as reaching the pin when they lie wholly within 0.2 um of the pin's box. That is about three M6 pitches, enough
for the offsets between the tracks of M2 to M6 and for no wire that runs between two pins. This window is fixed and
is the one that ``trunk_layers`` applies.

Each stack ends in a pad: a VIA56 at a site whose x is an M5 track that is not reserved and whose y is an M6 track,
with an M5 piece of 24 x 84 nm and an M6 piece of 72 x 32 nm around it (each the layer's minimum area), both wholly
inside the window. A site is free when the M5 piece keeps 72 nm from every supply shape and macro obstruction (the
kit's spacing to wide metal, and every strap is wider than 24 nm) and 24 nm from a track obstruction, and the M6
piece keeps 72 nm and 32 nm likewise. Pads keep 72 nm apart on M5 and 96 nm on M6 (one free track, so that the
tree's double spacing holds on M6 and M7, and no notch between two pads of one net), and pads of two nets 168 nm on
M6. The M5 piece also keeps 72 nm from the window's top and bottom edges, one M4 pitch and a VIA45's enclosure:
the stack reaches its pad along M5, so its VIA45 can stand on the next M4 track past the pad's end. Each pad has an
M7 access piece, the M7 enclosure of a VIA67 on an M7 track that crosses the M6 piece, where the VIA67 keeps the
tree's double spacing (64 nm) on M7 from supply straps and track obstructions, 168 nm from another net's access
piece and 96 nm from its own net's, and its M6 enclosure, where that reaches past the M6 piece, keeps the M6
piece's clearances. With the reserved tracks and the double spacing, the only M7 track that the trunk can use in
each four is the middle one between two reserved tracks, so a site lies under such a track. The rule is in
``scripts/trunk_pads.tcl`` and is the one used by the global-route stage, the trunk stage and ``trunk_landing``.

A pin under a pair of M6 supply straps, or beside an M5 strap, has no free site within its window, so no router
can meet the rule there. The flow moves such tree cells rather than the grid. M6 is the only layer that joins the
vertical M5 and M7 straps and the register files' grid to M8 and M9, so it stays whole, and a gap over a tree cell
could be drawn only after the tree is final, long after the grid stage, and would change the block's IR drop and
its share in *ICB integration notes*. At the start of the global-route stage, each tree cell with a trunk pin
without a free site moves to the nearest site, within four rows and twelve sites, where every one of its trunk pins
has one. The pads are then assigned as the trunk stage assigns them (the pins with the fewest sites first, each at
its nearest free site, neighbouring pads lifted and placed again where every site is taken), and a cell with a pin
left without a pad moves likewise, up to three rounds. The placer then legalizes the cells around them with the
padding set. Every tree cell is then FIRM, so that hold repair and legalization at global route cannot move it
back. The own script ``trunk_landing`` counts the trunk pins without a free site or without a pad on that stage's
output, and fails the stage on any.

The trunk is routed in a stage of its own between global and detailed routing (``make trunk``), and the route
stage reads its output. The stage selects the trunk nets by the rule of ``trunk_layers``, with the same walk of the
clock network, writes their names, and assigns the pads; ``trunk_layers`` compares that list with the trunk nets
that it finds. For the pass, each trunk pin is taken off its net onto a stack net of its own that ends in a terminal
on the pin's M5 pad, and each trunk net gets a terminal on each of its M6 pads, which holds the pad's M7 access
piece too. The global router routes these nets
again, incrementally, the trunk nets first with every layer range set to M6-M7 and then the stack nets, and the
detailed router routes the stacks alone on the signal layers, each from its pin to its pad inside the pin's window.
For the trunk pass, in a session of its own with the layer range M6-M7 (the router takes its layer range once a
session), each trunk net's guides are the routing cells that its guides from the global-route stage cross, on both
M6 and M7, and the cells of each pad and its pin. The trunk then follows the tree that the global-route stage timed
and repaired: with a global route of its own between the pads, the trunk joined the loads of one net in another
order and moved the ingress port registers' clock late (runs r24 and r25), and the global-route stage's own guides
run partly on M5 where M7 is short, which the footprint on both layers moves to M7. The pass stops at 20 iterations. The router
enters a block terminal only along one of its own layers, never by a via onto it, so a trunk net reaches each pad
either down its access piece's M7 track or along the pad's M6 track. Without the access piece, a net climbed to M7
only where an M7 track was free with the double spacing, and where that run passed beside another net's pad the
double spacing on M6 was broken; the router's later iterations did not move such a run (runs r37, r39 and r40).
Each trunk net's wiring then becomes one FIXED wire of its own: the pass's M6 and M7 wiring, each pad's VIA56 with
its M5 and M6 pieces, the access piece's M6 enclosure where it reaches past the pad, the access piece and a VIA67
where the pass's M7 wiring reaches it, and each pin's stack. The pad's M6 and the access piece are drawn split at
every end of the pass's wiring on them, since the detailed router joins a net's segments only at shared end points
or at an end point inside another segment, and reads a wire that merely touches a pad as apart (run r41). The pins go back to their trunk net, the pass's nets and terminals are removed, and every net's guides
are restored as the global route left them. The detailed router keeps FIXED wiring, so the route stage routes every
other net around the trunk; it holds them off the trunk's shapes by the spacing rules but not out of the end-of-line
keep-out in front of their M5 ends (run r26), so for the route each end of a trunk net's vertical M5 shape gets an
obstruction over the kit's M5 keep-out (48 nm forward, 24.25 nm to each side), removed after. The stage fails on any router violation left by the stacks pass. Router violations left by the trunk pass stay in
the database, listed in the pass's report, and ``trunk_layers`` runs on the stage's output with its report beside
it; in both cases the flow goes on, so that it reaches sign-off, where the own checks ``trunk_routing`` and
``trunk_layers`` fail on them with each marker and each exception named. The tree's double spacing, the tree builder's rule on the root net of each branch,
is kept on M6 and M7; on M2 to M5 the stage sets it to the layers' own width and spacing, since a trunk net has only
its stacks there, each within 0.2 um of its pin, and double spacing would leave no pad beside a strap.

The tree is built in the flow's clock-tree stage as follows:

* Every clock gate is sized to ``ICGx4_ASAP7_75t_R`` before the tree, so that it drives its branch with few buffer
  levels and its lead over its own flops stays small.
* The register files' clock pins are taken off their nets while the tree is built, because the tree builder would
  otherwise give them a macro tree of their own, clocked apart from the flops that feed and read them. Each is then
  connected to the nearest leaf net of its own branch.
* The buffers are RVT ``BUFx4`` to ``BUFx16f``, with ``BUFx24`` at the root, in leaf clusters of at most 20 sinks
  within 30 um. A leaf net's slew at TT is set mostly by its wire: clusters of 30 sinks within 60 um reached 93 ps
  at TT against the limit of 60 ps.
* After the tree is built, early leaves are delayed toward the mean arrival. A leaf whose clock pins arrive on average
  more than 20 ps before the mean of all ``clk`` clock pins at SS gets a ``BUFx4`` in front of its leaf buffer, in up
  to three rounds. Where the early pins hang on a net that also feeds further buffers, only those pins move behind
  the new buffer. The arrivals are estimated from placement with the clock wire on M5, which of the placement
  estimates came nearest to sign-off's arrivals on the routed design (run r09).
* Trunk nets, every clock net that does not only clock registers and register files, are routed on M6 and M7, and leaf
  nets on the signal layers.

Every register and register-file clock pin of ``clk`` lies within 5% of the period (58.8 ps) of the mean arrival at
each corner. The own script ``clock_skew`` holds the tree to this on the routed database at SS and FF.

Scan
~~~~

Every flop is a scan flop (``SDFH``), swapped for its functional twin after the grid is built, except the four flops of
the two reset synchronizers. Those have an asynchronous clear, for which the kit has no scan flop, and they stay out of
the chains. There are 17 chains: 16 on ``clk`` and one on ``pclk``, from ``scan_in[k]`` to ``scan_out[k]``. They are
stitched twice. After placement the flops of each clock are ordered along a serpentine over horizontal bands of
4.32 um. Once the clock tree is built they are stitched again in the order of the tree, because a link between two
distant leaves is a hold path in shift. The leaf clusters (the flops on one leaf net) are taken along a serpentine of
their centres over bands of 21.6 um, and within a cluster each flop links to its nearest unvisited neighbour, starting
beside the previous cluster's last flop. The ``clk`` order is cut into 16 chains of equal length. ``SDFH`` has only an inverted output, so every stage of a chain inverts. No chain ends on a synchronizer's first
stage. ``SE`` of every scan flop and of every clock gate is on ``scan_en``, which opens every gate during shift. Each
``scan_in`` port meets a buffer, and each chain reaches its ``scan_out`` through an AND gate with ``scan_en``, so that
``scan_out`` is 0 in function although the last flop of a chain may have no reset. The own script ``scan_shift``
shifts a pattern through every chain of the final netlist.

Known risks as built
--------------------

Three risks were known before layout: the padded density of the window, the reserved M5 and M7 tracks where the wide
buses turn into the register-file columns, and the idle limit with unit gates under a trunk that stays on M6 and M7.
The figures below are those of run r32 (see runs/), the run of release 1.1, printed by ``make window-density``, ``make column-congestion``,
``make gate-depth`` and ``make power-table``.

Window density
~~~~~~~~~~~~~~

The window region is the box of the middle 90% of the window entries' register centres, x = 46.90 to 108.51 um and
y = 23.89 to 120.83 um. The entries spread east past the egress column into the east channel, so the box takes in the
egress macros, which hold no rows and count for nothing here. On the routed design every free site holds filler, so
a region's row area is its cells and its filler together. The densest tile is the densest 10.8 um square that lies
wholly inside or wholly outside the region.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 16 16

   * - region
     - row area, um2
     - cell density
     - with padding
     - densest tile
     - densest tile with padding
   * - window
     - 4,694.8
     - 59.7%
     - 62.9%
     - 72.0%
     - 75.8%
   * - rest of the core
     - 9,944.4
     - 42.8%
     - 44.5%
     - 80.6%
     - 83.4%

The padding adds 3.2 points in the window (5,121 padded cells) against 1.7 elsewhere (5,703). Global placement aims
at a density of 0.60. The densest tile of the block is not in the window but in the west pin channel
(x = 2.16 to 12.96 um, y = 99.36 to 110.16 um). ``padding`` found no exception among the 10,824 padded cells, and
detailed routing ended with no violation.

Reserved tracks at the column pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Congestion is measured on the global route, after repair, in strips 5.7 um deep in front of each pin edge of the
register-file columns, along the macros that the edge serves. Resource is the tracks that cross gcell edges after the
reserved tracks, supply straps and other blockages and the router's 25% layer adjustment have been taken out, and
usage is the route's demand over that resource. A gcell is full when the route takes every free track, and overflows
when it needs more.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 12 10 10

   * - pin edge
     - gcells
     - M5 usage
     - M5 full
     - M7 usage
     - M7 full
     - overflow
   * - ingress column and tracker 0, west face (x = 18.48 um)
     - 2,840
     - 25.3%
     - 38
     - 8.0%
     - 14
     - 0
   * - ingress column and tracker 1, east face (x = 35.21 um)
     - 2,840
     - 36.5%
     - 232
     - 6.9%
     - 19
     - 0
   * - tracker 2, west face (x = 41.71 um)
     - 490
     - 47.7%
     - 102
     - 16.8%
     - 0
     - 0
   * - tracker 3, east face (x = 58.44 um)
     - 490
     - 13.7%
     - 0
     - 5.0%
     - 18
     - 0
   * - egress column, west face (x = 85.87 um)
     - 1,970
     - 51.6%
     - 414
     - 19.6%
     - 60
     - 0
   * - egress column, east face (x = 102.60 um)
     - 1,970
     - 28.3%
     - 129
     - 9.5%
     - 2
     - 0
   * - whole block
     - 67,416
     - 22.4%
     - 3,757
     - 7.5%
     - 391
     - 0

No gcell overflows on M5 or M7. The router's report of its first pass, before repair, agrees (M5 22.06%, M7 8.05%, no
overflow). The egress column's west face and tracker 2's west face are the busiest edges on M5 (51.6% and 47.7%, more
than twice the block's usage) and on M7 (19.6% and 16.8%, more than twice), with one gcell in five of the egress
column's west face full on M5. The reserved tracks therefore cost no overflow at the columns.

Idle power and gate depth
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit gates do not sit near the root. Most stand 7 to 10 buffer levels below the ``clk`` pin, with 2 to 4 levels
under them, and only the window's gate is high, 3 levels down. Levels count the buffers and inverters of the routed
tree, and the clock pins include the register files' (two on each macro).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 18 24

   * - gate
     - levels above
     - levels below
     - clock pins
     - buffers below
   * - ingress unit, 4
     - 7 or 8
     - 3 or 4
     - 375 each
     - 25 to 42
   * - ingress input register, 4
     - 8 or 9
     - 2 or 3
     - 128 each
     - 17 to 25
   * - arbiter
     - 7
     - 3 or 4
     - 756
     - 51
   * - window
     - 3
     - 7
     - 146
     - 43
   * - window entry, 28
     - 6 or 7
     - 2 or 3
     - 2,828 in all
     - 444 in all
   * - egress, 4
     - 7 to 9
     - 2 to 4
     - 152 each
     - 19 to 37
   * - sync tracker, 4
     - 9 or 10
     - 2
     - 111 each
     - 10 or 11
   * - event counters
     - 9
     - 3
     - 224
     - 15
   * - register crossing
     - 10
     - 2
     - 45
     - 5
   * - APB slave (``pclk``)
     - 2
     - 2
     - 45
     - 5

Of the 998 buffers and inverters of the ``clk`` tree, 71 lie under no gate and toggle at idle. They drive the 48 gates
and the 336 register clock pins under no gate, which sit 12 levels down. The ``pclk`` tree has 9 such buffers
and 32 clock pins under no gate. The idle limit of 15% holds with a wide margin at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - full load, mW
     - idle, mW
     - clock tree at idle, mW
     - idle share
   * - SS
     - 15.810
     - 1.083
     - 0.659
     - 6.85%
   * - TT
     - 19.958
     - 1.200
     - 0.820
     - 6.01%
   * - FF
     - 25.728
     - 1.543
     - 1.069
     - 6.00%

These are standard-cell figures from ``idle_power``. The clock tree and gates take about three fifths of the idle
power at SS and about seven tenths at TT and FF. Leakage at idle is 0.149 mW at SS, far below the 0.9 mW that 28% SLVT
would have cost (see Clock gating and idle power).

Decision-loop budget
--------------------

The decision loop runs from the op register's and entries' clock-to-output through the fan-out of the op fields, the
group equalities, the cover terms, the drop test and priority pick, and the entry write enables. It ends at the entry
flops, whose gates take their enables from registered state.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ps
     - running
   * - period
     - 1,176
     - 1,176
   * - setup uncertainty
     - -35
     - 1,141
   * - op register clock-to-output
     - -100
     - 1,041
   * - entry gate enable setup
     - -64
     - 977
   * - entry gate clock about ahead of the flops
     - -85
     - 892
   * - 5% OCV on launch and data
     - about -50
     - about 840

Against about 840 ps, the cells take about 710 ps (fan-out 150, group equality 120, cover terms 90, pick and drop 200,
write enable 150), which leaves about 130 ps for wire (DR-17). These figures are estimates until the first placed run
replaces them (see runs/).

Spare cells
-----------

Spare cells are placed after global placement, so that a logic change after tape-out can be made in the metal layers
alone. The die is divided into a grid of about 20.16 um, and each grid cell takes one island at the legal spot nearest
its centre, clear of fixed cells, macros, blockages and a 5 um strip in front of each macro's pin edge. An island holds
a tie-low and a tie-high cell and the gates below. Every input is tied low or high, the flops' clock pins included, and
every cell but the flops is marked do-not-touch, because a do-not-touch flop stops the clock tree builder. An island whose grid cell holds more window flops than other flops carries three
XNOR2x1, three NAND2x1 and three SDFHx1, enough for a one-bit change in each entry.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - kind
     - cell
     - each island
     - over the window
   * - inverter
     - INVx2
     - 2
     - 2
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - 2 each
     - 3 NAND, 2 NOR
   * - AND, OR, XOR, XNOR
     - AND2x2, OR2x2, XOR2x1, XNOR2x1
     - 1 each
     - 3 XNOR, 1 of the others
   * - complex gates
     - AOI22x1, OAI22x1, AO22x1
     - 1 each
     - 1 each
   * - buffer, hold buffer
     - BUFx4f, HB4xp67
     - 1 each
     - 1 each
   * - scan flop
     - SDFHx1
     - 2
     - 3

A metal-only change keeps the base layers, so it can neither swap a cell's threshold nor resize it. It can only rewire
cells and take in spare gates. A spare gate in a path, with the detour to its island and back, costs about 70 ps at SS
(estimate). A change therefore fits only where the setup slack at SS of the paths that it touches is 70 ps or more. A
change that shortens a path or adds one is held to the hold slack at FF, which the island's hold buffer can restore.

The table gives each unit's worst slack over the endpoints of its registers and register files, because combinational
cells carry no unit in their names. The decision loop (paths from the op register copies to the entry registers) has a
row of its own, and the window's row leaves its paths out. The figures are those of release 1.1's run r32 (see runs/),
which has no spare cells, printed by ``make unit-slack`` on its final database and extraction. The sign-off run of
release 1.2 replaces them. The worst of the rows agrees with sign-off's own on r32 to the tenth of a picosecond.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - unit
     - setup at SS, ps
     - hold at FF, ps
     - change at the worst endpoint
   * - ``g_ingress[0].u_ingress``
     - 39.5
     - 13.3
     - all-layer release
   * - ``g_ingress[1].u_ingress``
     - 38.6
     - 10.1
     - all-layer release
   * - ``g_ingress[2].u_ingress``
     - 25.6
     - 15.7
     - all-layer release
   * - ``g_ingress[3].u_ingress``
     - 54.4
     - 12.5
     - all-layer release
   * - ``g_egress[0].u_egress``
     - 141.0
     - 0.7
     - spares
   * - ``g_egress[1].u_egress``
     - 134.1
     - 13.6
     - spares
   * - ``g_egress[2].u_egress``
     - 190.4
     - 16.0
     - spares
   * - ``g_egress[3].u_egress``
     - 182.6
     - 15.6
     - spares
   * - ``g_tracker[0].u_tracker``
     - 47.3
     - 6.9
     - all-layer release
   * - ``g_tracker[1].u_tracker``
     - 38.0
     - 14.8
     - all-layer release
   * - ``g_tracker[2].u_tracker``
     - 53.9
     - 11.5
     - all-layer release
   * - ``g_tracker[3].u_tracker``
     - 78.7
     - 17.3
     - spares
   * - ``u_arbiter``
     - 27.3
     - 9.4
     - all-layer release
   * - ``u_window``, without the decision loop
     - 34.7
     - 7.9
     - all-layer release
   * - decision loop
     - 21.6
     - 6.4
     - all-layer release
   * - ``u_ack_counters``
     - 198.8
     - 19.9
     - spares
   * - ``u_event_counters``
     - 61.5
     - 12.7
     - all-layer release
   * - ``u_apb_regs``
     - 4,091.6
     - 18.9
     - spares
   * - ``u_clk_bridge``
     - 260.9
     - 19.0
     - spares
   * - ``u_reset_sync``
     - 1,005.3
     - 21.9
     - spares
   * - ``u_preset_sync``
     - 9,563.7
     - 21.7
     - spares
   * - output ports
     - 271.7
     - 51.0
     - spares

On r32 the spares serve the egress units, tracker 3, the acknowledgment counters, the APB registers, the register
crossing, both reset synchronizers and the logic in front of the output ports. The decision loop closes with 21.6 ps
and takes no spare gate. The ingress units, trackers 0 to 2, the arbiter, the rest of the window and the event counters
have less than 70 ps as well, so a change in any of them needs an all-layer release.

Throughput
----------

One operation is accepted in every cycle when all four channels offer, egress credit is available, and the stream holds
covered operations as ``test=workload`` does, a full window and a high ``AGE_LIMIT`` included. The argument rests on the
three-free pressure rule.

Let F(t) be the registered free count in cycle t, and consider cycles with egress room and no pending sync. A decision
takes at most one entry, so F(t-1) is at most F(t) + 1. The claim is that F(t) is never 0, and that an entry leaves in
every cycle in which F(t) is at most 1.

* If F(t) is at most 1, then F(t-1) was at most 2, fewer than three, so a pick was made in cycle t-1. It is cancelled
  only when the decision of cycle t-1 cleared the picked entry in a replacement, which takes no entry, so that F(t)
  would exceed F(t-1), which is at least 1. Hence the pick stands and an entry leaves in cycle t. This rests on the
  mask of the leaving entry, since a pick that named the leaving entry again would be cancelled with no replacement.
  The argument needs a window of at least three entries.
* F(t) = 0 would need F(t-1) = 1 with an entry taken and none leaving, but an entry leaves in every cycle with F at
  most 1.
* A non-sync head is therefore always granted, since F(t) - 1 + 1 is at least 1 for F(t) = 1, and F(t) - 1 is at least
  1 for F(t) of 2 or more.

With a threshold of two, F(t-1) = 2 allows no pick. A covered operation takes no entry while one leaves and raises F
from 1 to 2, the pick stops, and the next uncovered operation lowers F to 1 with nothing leaving. The operation after it
then stalls, and acceptance falls below 1.0 a cycle (review case R2-3).

While a sync is pending, the pick serves the oldest epoch's entries in every cycle regardless of F, so an entry still
leaves in every cycle until the marker is picked.

A sync takes no entry and its marker takes one emission cycle, in which no entry leaves. The sync's own decision
cycle allocates nothing, which balances that cycle, so a stream with no covered operation at a full window and a sync
as every 64th operation, evenly spaced, still keeps 1.0 accepted a cycle. A fourth sync waits at its head until the
oldest pending marker has left, which with egress credit is at most ``WINDOW_DEPTH`` + 2 cycles after that marker's
sync was decided, and nothing is granted while every enabled head holds such a sync.

Verification
------------

The testbench is self-checking and written from this specification and *ICB interface*. It checks that every accepted
invalidation is covered by an egress operation of the same epoch, that nothing crosses a sync, that every response
follows all sixteen acknowledgments, and that the counters agree. ``test=workload`` offers an operation on every ingress
channel in every cycle, a quarter of them covered by a waiting entry and one in 64 a sync, with every egress channel
holding credit and clusters acknowledging within 20 cycles. It prints ``FIGURE accepted_per_cycle``, the grants over
4,096 cycles after the first 256, and gives the activity for power. ``test=latency`` prints
``FIGURE sync_latency_cycles``, the worst latency of a sync behind an empty window without contention. The runs that
cover each review finding are listed in *ICB design review*.

Own checks
~~~~~~~~~~

Sign-off is the ``signoff`` command. The targets that it does not measure are held by the project's own scripts, which
``make signoff`` runs after it. Each prints one line ``NAME: PASS`` or ``NAME: FAIL`` with its reason, fails on a
missing input or a line it cannot read, and has a bad input under tests/cases that it is seen to reject
(``make check-NAME-bad``).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - script
     - rule
     - input
   * - ``trunk_layers``
     - every shape of a trunk net below M6 lies within 0.2 um of one of the net's own pins, the landing of a via
       stack, and none lies above M7; the trunk stage's list of nets equals the trunk nets found
     - routed database and the trunk stage's list
   * - ``trunk_routing``
     - the trunk stage's trunk pass left no router violation, and its report holds as many markers as the pass
       counted; each marker is named
     - the trunk stage's pass_last.txt and router reports
   * - ``trunk_landing``
     - every trunk pin's 0.2 um window holds a free pad site (Clocking) and the pad assignment gives every trunk pin
       a pad
     - global-route database, in that stage
   * - ``padding``
     - the site on each side of every scan flop and every cell with five or more signal pins holds only filler
     - routed database
   * - ``reserved_tracks``
     - no wire, via, supply shape or pin on a reserved M5 or M7 track
     - routed database
   * - ``utilization``
     - outline 2:3 within one site and one row, starting utilization 52% within one point
     - routed database and synthesized netlist
   * - ``clock_skew``
     - every register and register-file clock pin of ``clk`` within 58.8 ps of the mean arrival, at SS and FF
     - routed database with extracted parasitics
   * - ``xprop``
     - no control output (valid, credit, ``apb_pready``, ``apb_pslverr``, ``scan_out``) unknown from the second edge
       after reset, in a four-state Icarus run from unknown flops with unknown data inputs
     - final netlist
   * - ``vt_mix``
     - SLVT on at most 28% of standard cells, taps and filler aside
     - final netlist
   * - ``scan_shift``
     - the chains traced from each ``scan_in``, every scan flop on exactly one, and a pattern shifted through each
     - final netlist
   * - ``idle_power``
     - standard-cell power in the idle stretch of ``test=workload`` at most 15% of that under load, at SS, TT and FF,
       leakage on its own line
     - final netlist, parasitics, activity of a gate-level run

The data outputs (``egr<e>_flit``, ``rsp<c>_data``, ``apb_prdata``) are not judged by ``xprop``, because each has a
meaning only while its valid or ``apb_pready`` is high.

Model checking
~~~~~~~~~~~~~~

The ordering rules of syncs, epochs and acknowledgments are model-checked by two Murphi models under model/, run by
``make model`` outside CI. One models the messages between the ingress channels, the window, the egress channels, the
clusters and the trackers, and treats a message that a state does not expect as an error. The other models the window
and emission cycle by cycle, with the stall terms and the pick, leaving and cancellation rules of this specification and
no other bypass. Both check order and deadlock at the smallest size at which requests collide. Their sizes, what they
leave out and their results are given in *ICB model checking*.
