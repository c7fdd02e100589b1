ICB interface
=============

The ICB meets the mesh router on its west edge, the cluster stops on its east edge, and the APB fabric, the resets and
scan on its south edge. Every link to the router and the stops is a credited valid link on ``clk``. Registers are
reached over APB on ``pclk``. The design behind these ports is given in *ICB specification*.

Ports
-----

A budget is the delay outside the block, counted from the clock edge at the port, so an input budget of 500 ps leaves
676 ps of the ``clk`` period inside. The budgets below are those of the ``func`` mode. Every minimum delay is 0 ns. Every
port is driven by ``BUFx4_ASAP7_75t_R``. Outputs see 5 fF on the west and south edges and 10 fF on the east edge. In
``shift``, the APB ports keep 5 ns each way and every other port has 4 ns each way against the 10 ns clocks. In
``func``, the scan ports have 40% of the period each way.

West edge
~~~~~~~~~

Pins on M4 and M6, with c from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 40

   * - port
     - dir
     - bits
     - clock
     - budget
   * - ``ing<c>_valid``
     - in
     - 1
     - ``clk``
     - input 500 ps
   * - ``ing<c>_flit``
     - in
     - 128
     - ``clk``
     - input 500 ps
   * - ``ing<c>_credit``
     - out
     - 1
     - ``clk``
     - output 470 ps
   * - ``rsp<c>_valid``
     - out
     - 1
     - ``clk``
     - output 470 ps
   * - ``rsp<c>_data``
     - out
     - 24
     - ``clk``
     - output 470 ps
   * - ``rsp<c>_credit``
     - in
     - 1
     - ``clk``
     - input 500 ps
   * - ``clk``
     - in
     - 1
     - clock
     - 1.176 ns, on M6 near the middle of the edge
   * - ``pclk``
     - in
     - 1
     - clock
     - 10 ns, on M6 near the middle of the edge

East edge
~~~~~~~~~

Pins on M4 and M6, with e from 0 to 3. Egress channel e serves clusters 4e to 4e+3, and ``ack_valid[k]`` comes from
cluster k.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 40

   * - port
     - dir
     - bits
     - clock
     - budget
   * - ``egr<e>_valid``
     - out
     - 1
     - ``clk``
     - output 600 ps
   * - ``egr<e>_flit``
     - out
     - 128
     - ``clk``
     - output 600 ps
   * - ``egr<e>_credit``
     - in
     - 1
     - ``clk``
     - input 600 ps
   * - ``ack_valid``
     - in
     - 16
     - ``clk``
     - input 600 ps

South edge
~~~~~~~~~~

Pins on M5, off the reserved tracks.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 40

   * - port
     - dir
     - bits
     - clock
     - budget
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous, to its synchronizer
   * - ``presetn``
     - in
     - 1
     - none
     - asynchronous, to its synchronizer
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - input 5 ns
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - input 5 ns
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - input 5 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - input 5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - input 5 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - output 5 ns
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - output 5 ns
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - output 5 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - 40% of the period
   * - ``scan_in``
     - in
     - 17
     - ``clk`` (15:0), ``pclk`` (16)
     - 40% of the period
   * - ``scan_out``
     - out
     - 17
     - ``clk`` (15:0), ``pclk`` (16)
     - 40% of the period

The north edge has no pins. In ``func``, ``scan_en`` is held low, ``scan_in`` is not read and ``scan_out`` is 0.

Links
-----

Transfers
~~~~~~~~~

A transfer on ``ing<c>``, ``egr<e>`` or ``rsp<c>`` is one cycle in which the valid bit is high, and the flit or data of
that cycle belongs to it. Transfers can come in consecutive cycles. A sender holds no transfer back for a handshake and
sends only on credit. The flit and data outputs are defined only in cycles in which their valid bit is high.

Credits
~~~~~~~

Each credit is a one-cycle pulse on the link's credit wire, and each pulse is one credit. Every link starts with no
credit after reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - link
     - credit rule
   * - ``ing<c>``
     - The ICB returns 128 credits after reset, one pulse a cycle, the first in the fifth cycle after its synchronized
       reset ends, and then one for each flit that leaves its FIFO. A flit leaves the FIFO for the prefetch buffer and
       the head register, so a channel that is not granted holds 131 flits. A sender with no credit must not send, and a
       flit sent without credit is a protocol error that the ICB does not check.
   * - ``egr<e>``
     - The ICB counts pulses from its first cycle out of reset, up to 64, and sends a flit only on credit received in an
       earlier cycle.
   * - ``rsp<c>``
     - The ICB counts pulses from its first cycle out of reset, up to 64, and sends a response only on credit received in
       an earlier cycle.

The synchronized reset ends at the second ``clk`` edge that samples ``rst_n`` high. The first ``ing<c>_credit`` pulse comes
four cycles later, so that a partner whose reset is released up to two cycles after the ICB's still counts it. A pulse
that would raise the ICB's count above 64 is a protocol error that the ICB does not check.

Flits
-----

Bit positions are given in *ICB specification*, Operation format.

Ingress
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - kind
     - fields read
     - fields not read
   * - 0, 1 invalidation
     - kind, stage, level, ``vmid_all``, ``asid_all``, VMID unless ``vmid_all``, ASID unless ``asid_all``, address bits at
       and above the level
     - address bits below the level, requester, transaction, ordinal, reserved bits
   * - 2 sync
     - kind, requester, transaction
     - every other field
   * - 3 to 7
     - kind
     - every other field

An operation is illegal when its kind is 3 to 7, or when it is an invalidation with stage 0 or a level of 5 to 7. An
illegal operation is accepted and its credit returned as usual, counted in ``ACCEPTED`` and ``DROPPED``, and it has no
other effect.

Egress
~~~~~~

Every item is written into all four egress queues in the same cycle and leaves every channel in the same order, each
channel at the pace of its own credit. An invalidation carries the canonical scope of the window entry that left,
which is that of one accepted invalidation.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - fields
     - every other bit
   * - invalidation
     - kind 0 or 1, stage, level, ``vmid_all``, ``asid_all``, VMID (0 when ``vmid_all``), ASID (0 when ``asid_all``),
       address with the bits below the level cleared
     - 0
   * - sync marker
     - kind 2, ordinal (the number of the epoch that the sync closes)
     - 0

Every invalidation granted before a sync, which includes every one received on the sync's own channel ahead of it, is
covered by an egress invalidation that leaves before the sync's marker. Nothing granted after the sync is merged into an
invalidation that leaves before its marker. The ordinals of successive markers rise by one, modulo 1024,
starting from 0 after ``rst_n``.

Responses
~~~~~~~~~

``rsp<c>_data`` holds the requester in bits 23:14 and the transaction in bits 13:0 of a sync received on ingress channel
c. Each sync gets exactly one response, on its own channel, after all sixteen clusters have acknowledged its marker.
Responses on one channel come in the order of their syncs on that channel. The order across channels is free. The time
from the last acknowledgment to the response is not fixed.

Acknowledgments
~~~~~~~~~~~~~~~

Each cluster acknowledges every marker it receives once, in order, with a one-cycle pulse on its bit of ``ack_valid``.
Pulses of one cluster can come in consecutive cycles, and any number of bits can pulse in one cycle. A pulse from a
cluster that has acknowledged every marker emitted since ``rst_n`` is ignored. A marker is outstanding at every cluster
from the cycle it leaves the window, so a pulse that comes while it waits for egress is taken as its acknowledgment.

APB
---

Access timing
~~~~~~~~~~~~~

The slave follows APB with ``apb_pready`` and ``apb_pslverr``. A transfer has a setup phase (``apb_psel`` high,
``apb_penable`` low) followed by an access phase (both high) that lasts until ``apb_pready`` is high. ``apb_pslverr``,
and ``apb_prdata`` for a read, are valid in the cycle in which ``apb_pready`` is high. ``apb_paddr`` is a byte address
and bits 1:0 are not read. Writes are always of the whole word.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - access
     - completion
   * - ``CONTROL``, ``AGE_LIMIT``, an address not in the map
     - no wait state, ``apb_pslverr`` low
   * - read of ``STATUS`` or an event counter
     - at least two wait states while the value crosses from ``clk``, and complete within eight ``pclk`` cycles of the
       start of the access phase while both clocks run, ``apb_pslverr`` low
   * - write of ``STATUS`` or an event counter
     - ignored, ``apb_pslverr`` low, with or without wait states
   * - access to ``STATUS`` or an event counter while the ``pclk`` side sees the ``clk`` domain in reset, or during
       which the ``clk`` domain enters reset
     - ``apb_pslverr`` high, read data 0. An access that completes within three ``pclk`` cycles after ``rst_n`` falls,
       or four after a metastable sample, can instead complete normally, a read with a value from before the fall.
   * - any access while the synchronized ``presetn`` is active
     - does not complete, ``apb_pready`` low

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 16 45

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x0000_00F1
     - bit 0 ``COALESCE_EN``, bits 7:4 ``INGRESS_EN[3:0]`` (one bit per ingress channel), other bits read 0
   * - 0x004
     - ``AGE_LIMIT``
     - RW
     - 0x0000_0040
     - bits 7:0 age limit in ``clk`` cycles, other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_000F
     - bit 0 window empty, bit 1 ingress empty, bit 2 egress empty, bit 3 trackers empty, other bits read 0
   * - 0x010
     - ``ACCEPTED``
     - RO
     - 0
     - 32-bit count
   * - 0x014
     - ``DROPPED``
     - RO
     - 0
     - 32-bit count
   * - 0x018
     - ``REPLACED``
     - RO
     - 0
     - 32-bit count
   * - 0x01C
     - ``SYNCS``
     - RO
     - 0
     - 32-bit count
   * - 0x020
     - ``RESPONSES``
     - RO
     - 0
     - 32-bit count
   * - 0x024
     - ``EMITTED``
     - RO
     - 0
     - 32-bit count
   * - 0x028
     - ``STALL_CYCLES``
     - RO
     - 0
     - 32-bit count

Every other address reads 0, ignores writes and completes without error. ``CONTROL`` and ``AGE_LIMIT`` are reset by
``presetn``, and take effect on ``clk`` within five ``pclk`` cycles after a write completes. ``STATUS`` and the counters are
reset by ``rst_n``, and the counters wrap and are cleared only by ``rst_n``. ``STATUS`` reads 0x0000_000F whenever the
block holds nothing.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - field
     - meaning
   * - ``COALESCE_EN``
     - 1: an invalidation that an entry covers is dropped, and one that covers entries replaces them. 0: every legal
       invalidation takes an entry of its own.
   * - ``INGRESS_EN[c]``
     - 1: channel c is granted. 0: channel c's operations stay queued, and no credit is returned beyond what its FIFO
       frees.
   * - ``AGE_LIMIT``
     - an entry of the current epoch is sent once its age reaches this many cycles (0 sends every entry at once)
   * - window empty
     - no valid entry, no pending sync, no item being emitted
   * - ingress empty
     - no flit in any ingress channel's input register, FIFO, prefetch buffer or head register
   * - egress empty
     - no item in any egress queue or output register
   * - trackers empty
     - no sync token waiting for acknowledgments or response credit

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - counter
     - counts
   * - ``ACCEPTED``
     - every grant into the op register: invalidations, syncs and illegal operations
   * - ``DROPPED``
     - every invalidation dropped because an entry covers it, and every illegal operation
   * - ``REPLACED``
     - every decision that writes an invalidation into covered entries, once however many it clears
   * - ``SYNCS``
     - every sync decided
   * - ``RESPONSES``
     - every response sent, on all four channels together
   * - ``EMITTED``
     - every item sent, entries and markers, once for all four egress channels
   * - ``STALL_CYCLES``
     - every cycle in which some enabled channel has an operation at its head and nothing is granted

When the block holds nothing, each egress channel has sent ``EMITTED`` flits since ``rst_n``, ``SYNCS`` of them markers,
and ``RESPONSES`` equals ``SYNCS``.

Ordering
--------

A sync orders the operations decided before it. The ICB keeps the order of one ingress channel, but an operation on
another channel can be decided after a sync that arrived later. A requester must therefore send its invalidations and
the sync that orders them on one ingress channel (DR-14).

Meeting requests
----------------

The outcome wherever two requests meet on one address or resource is given below. Where the order is free, every order
listed is correct, and a testbench accepts any of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two channels' invalidations on one address, decided in consecutive cycles
     - The second decision sees the first's entry. Equal scopes, or a wider first, drop the second (``DROPPED``). A wider
       second replaces the first's entry (``REPLACED``), unless that entry is leaving in the same cycle, when both leave,
       the first one first. Which channel is granted first is free, so either case can occur, and egress covers both
       either way.
   * - two channels' operations arriving in the same cycle
     - The grant order is free (round robin over eligible heads), with the outcome of the order taken.
   * - a sync and an invalidation granted back to back
     - An invalidation granted after the sync belongs to the new epoch, is never dropped by or merged into an entry from
       before the sync, and leaves after the sync's marker. One granted before it belongs to the closed epoch and is
       covered by an invalidation that leaves before the marker. Between two channels, which is granted first is free.
   * - two syncs granted back to back
     - They take consecutive ordinals in grant order, and their markers leave in that order.
   * - an invalidation covered by the entry leaving in its decision cycle
     - The invalidation is dropped, and the leaving entry's flit covers it.
   * - an invalidation that covers the entry leaving in its decision cycle
     - The leaving entry leaves unchanged. The invalidation replaces another entry it covers or takes a free one, so both
       appear on egress, the leaving entry first.
   * - a decision that clears the entry picked to leave next
     - The pick is cancelled, nothing leaves in that cycle, and a new invalidation may take that entry. A decision that
       replaces the picked entry's scope sends the new scope.
   * - APB write of ``AGE_LIMIT`` while entries wait
     - The new limit applies on ``clk`` within five ``pclk`` cycles, at a cycle that is free. Entries keep their ages. With
       a lower limit, every entry of the current epoch whose age is at or above it is sent, one a cycle, lowest-numbered
       first.
   * - APB write of ``INGRESS_EN`` while entries wait
     - From the cycle the ``clk`` copy changes, the channel's head is no longer (or again) granted. An operation already
       granted is decided as usual. Waiting entries are not affected.
   * - APB write of ``COALESCE_EN`` while entries wait
     - Waiting entries are kept and leave as usual. Clearing it stops dropping and replacing from the cycle the ``clk``
       copy changes, and setting it compares again with every entry of the current epoch.
   * - read of a counter while it counts
     - The value is the counter's at one ``clk`` cycle between the start of the access phase and its completion, all 32 bits
       from that cycle. Which cycle is free.
   * - ``egr<e>_credit`` or ``rsp<c>_credit`` pulse in the cycle a flit or response is sent
     - Both count, and the credit count is unchanged. The transfer used a credit received earlier. A pulse in cycle t
       allows a response from cycle t+2 and an egress flit from cycle t+4. Transfers up to any cycle never exceed the
       pulses received before it.
   * - ``ing<c>_credit`` pulse in the cycle the router sends a flit
     - Independent. The flit is taken, and the pulse is one more credit.
   * - acknowledgment in the cycle a response leaves
     - The response is not affected. The pulse is counted one cycle after it arrives and serves later tokens from then.
   * - acknowledgment from a cluster with nothing outstanding
     - Ignored, as given in Acknowledgments.
   * - ``rst_n`` during any transfer
     - See Resets.
   * - ``presetn`` during any transfer
     - See Resets.

Resets
------

``rst_n`` resets the ``clk`` domain, and ``presetn`` the ``pclk`` domain. Each acts through a two-flop synchronizer in its
own domain and needs its clock running. Neither port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``rst_n`` low
     - From the first ``clk`` edge after ``rst_n`` falls until the synchronized reset ends, every valid and credit output is
       low and every valid, credit and acknowledgment input is ignored. Every flit, operation, entry, marker, queued item
       and token in the block is discarded, and no response is sent for a discarded sync.
   * - end of ``rst_n``
     - Credit counts are 0, 128 ingress credits are returned from the fifth cycle after the synchronized reset ends,
       counters and ``STATUS`` hold their reset values, and the marker ordinals start again from 0. The ``clk`` copy of
       ``CONTROL`` and ``AGE_LIMIT`` starts with every channel disabled, coalescing enabled and ``AGE_LIMIT`` 64, and
       takes the APB registers' values before the first operation can be granted.
   * - APB access during ``rst_n``
     - ``CONTROL`` and ``AGE_LIMIT`` complete as usual. ``STATUS`` and the counters complete with ``apb_pslverr`` high and
       read data 0, also when ``rst_n`` falls during the access, except as given in Access timing. The ``pclk`` side
       sees the ``clk`` domain's reset two to three ``pclk`` cycles late, so an access that starts in the first ``pclk``
       cycle after ``rst_n`` rises completes with the error, one that starts four ``pclk`` cycles or more after it
       completes normally, and one that starts in the second or third can complete either way.
   * - ``presetn`` low
     - ``apb_pready`` stays low and a transfer in progress is abandoned. ``CONTROL`` and ``AGE_LIMIT`` return to their
       reset values, and the ``clk`` side takes them at the latest five ``pclk`` cycles after the release. Traffic, the window,
       the trackers and the counters are affected only through those values.
   * - end of ``presetn``
     - An access in the first cycle after the synchronized reset ends completes normally, and a read of a ``clk``-side
       register may take one extra round trip of wait states within the eight-cycle bound.
