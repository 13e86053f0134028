Lechwe-QPS specification
========================

Lechwe-QPS (``qps``) is the send-queue scheduler and completion engine of one
port of a dual-port 200G RoCE SmartNIC. Doorbells from the host mark queue
pairs (QPs) ready, a round-robin pick chooses the next one, and the block
reads the QP's context, fetches its next WQE from host memory and hands the
WQE to the transmit engine with its PSN. Completion records from the receive
engine become CQEs in host memory and, when the CQ is armed, events. The chip
carries two instances, one per port.

We build ``qps`` as one flat level in ASAP7 at 800 MHz (1.25 ns), with about
50,000 cells and 14 SRAM macros. Revision B is an ECO on the signed-off
revision A database. It moves the host write bus to the south edge and
tightens two port budgets, and both revisions ship.

What is seen at the ports (signals, record formats, registers, throughput and
the outcome wherever requests meet) is defined in the interface note,
*Lechwe-QPS interface*, and the signals between units in *Unit interfaces*.
This note gives the design behind them, its floorplan and clocking, and the
sizes and margins derived from it.

Data flow
---------

A doorbell on ``db_`` sets its QP's bit in the ready tree. The tree picks a
ready QPN, and the pick becomes an access of the context cache, which reads
the context, advances the fetch index and PSN, takes one send credit and sends
a fetch of one 64-byte WQE. The fetch leaves on ``rr_``, its data returns on
``rd_`` into staging, and WQEs leave on ``wqe_`` in pick order. Completion
records arrive on ``cmp_``, and the completion engine writes a CQE and, for an
armed CQ, an EQE through the single host write port ``hw_``. Configuration
packets share the doorbell stream, and their replies are host writes too.

The sustained rates are one doorbell per cycle, one WQE every two cycles and
one CQE every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Module
     - Function
     - Memories
   * - ``qps_db_merge``
     - Splits the ``db_`` stream into SQ doorbells, arm doorbells and
       configuration packets
     -
   * - ``qps_ready_tree``
     - Ready bits of 16,384 QPs, round-robin pick
     - 2 ``fakeregfile_128x64``
   * - ``qps_ctx_cache``, ``qps_ctx_update``
     - 256 cached contexts, lock slots, context updates
     - 4 ``fakeram7_64x21``, 4 ``fakeram7_64x256``
   * - ``qps_wqe_fetch``
     - ``rr_`` and ``rd_``, staging entry allocation
     -
   * - ``qps_wqe_stage``
     - 64 staged WQEs, issue on ``wqe_``, rewinds
     - 2 ``fakeram7_64x256``
   * - ``qps_cmp_engine``, ``qps_eq_engine``
     - ``cmp_``, CQ state, CQEs, EQ state, moderation and EQEs
     - 2 ``fakeram_256x64``
   * - ``qps_evt_timer``
     - 16 moderation timers on ``tmr_clk``
     -
   * - ``qps_cfg_decode``
     - Registers, QP, CQ and EQ commands, replies
     -
   * - ``qps_host_write``
     - ``hw_`` arbitration
     -

SRAMs, clock gates and synchronizers sit behind wrappers (``qps_sram_*``,
``qps_clock_gate``, ``qps_sync``, ``qps_reset_sync``). Every flop in both
domains has a synchronous reset, because the ASAP7 scan flops have no
asynchronous one. The raw reset pins reach only their synchronizers.

Every port is registered next to its pin with no logic between. Since the
incoming ready of an output interface is registered as well, each output has
a spare register behind its output register, so a beat presented while ready
falls is kept.

Doorbell merge
--------------

Each ``db_`` beat enters an input register with a skid register behind it, so
that ``db_ready`` comes from a flop. A framing state machine reads the type of
each packet's first beat and routes the packet:

* An SQ doorbell goes to the ready tree as a set. A second copy of its QPN
  goes to the staging in the same cycle, which marks the fetches of that QP
  in flight as having seen a doorbell. The staging therefore learns of a
  doorbell no later than the tree takes it.
* An arm doorbell goes to the completion engine.
* A configuration packet is assembled from its two beats and passed to the
  decoder.
* An error packet is dropped up to its last beat and passed to the decoder
  as a framing error, which the decoder answers.

The merge takes one beat every cycle. ``db_ready`` falls when the unit that
the next beat goes to cannot take it (an urgent clear or a refill set on the
write port of the doorbell's leaf macro, a full arm path, or the decoder
still busy with an earlier packet), and while the ``clk`` domain is in reset
or sweeping.

Ready tree
----------

The 16,384 ready bits are the leaves, held in two ``fakeregfile_128x64``
macros with one read port and one write port with a bit mask. QPN bits [13:6]
select a leaf row of 64 bits and bits [5:0] the bit. Even rows are in macro 0
and odd rows in macro 1, so the macro row is QPN [13:7]. A 256-bit summary in
flops marks the rows that may hold a set bit.

* A set (an SQ doorbell, a credit refill that raises the credit from zero, or
  a rewind that carries a doorbell) is one masked write of a 1, and marks the
  row in the summary in the same cycle. A set to a row whose summary bit is
  clear writes the whole row, because the row may still hold bits of clears
  that left without a write.
* A clear comes from the context cache (a pick at zero credit or of a
  disabled QP) or from the staging (an unposted WQE). It waits in the clear
  queue of its macro, which has sixteen entries. A set of the same bit in the
  same cycle or later turns every waiting clear of that bit into a bubble,
  which is popped without a write.
* The head clear first reads its row, ahead of the pick's read of that macro.
  In the next cycle, if the row read holds no set bit but the head's, the
  head leaves without a write and the row's summary bit is cleared, unless a
  set reaches the row in that cycle. Otherwise the head may now be written.
  A set written to the row in the cycle of the read takes the head into its
  write, and there is no check.
* Each macro's write port takes a set from the context cache (a refill, or a
  rewind that carries a doorbell) first, then the head clear if it is
  urgent, then the held sets if the doorbell goes to another row, then a
  head clear whose row holds other bits, then the held sets and the
  doorbell. The head becomes urgent once it has waited 255 cycles or
  fourteen entries, bubbles included, are queued, and is then written without the first read,
  so a doorbell in every cycle cannot hold clears off for good.
* Picks from the rows of a macro stop while eight entries are queued for
  it. The search passes over such a row without a read, and what is left
  of a row already read is dropped. Its bits stay in the leaf, and the
  search comes back to them. This bounds the clears on their way while
  doorbells to other rows keep the write port.
* A doorbell that does not get its macro's write port is taken and held,
  and later doorbells to the same row join it. Each macro holds the sets of
  one row. Doorbells to one row therefore leave the write port to the
  clears, and a doorbell to another row waits only while a set from the
  context cache or an urgent clear has the port.
* Requests for one row share a single masked write. The held sets, the
  doorbell and every waiting clear of the row being written join it, and
  the clears leave bubbles. A set beats a clear of the same bit.
* A head clear that wins the write port reads its row in the same cycle,
  ahead of the pick's read of that macro. In the next cycle, if the row read
  holds no set bit besides the clears written and a new head on that row,
  and no set reaches the row in that cycle, its summary bit is cleared. Each macro checks its own
  clears, so clears of both macros can be checked in one cycle.

The pick searches the summary round robin for the next marked row after the
last one, reads that row, and takes its set bits in QPN order, one each cycle,
first from the row read and then from what is left of it. A clear written to
the row, or a head clear that leaves it on an empty check, is removed from the
remainder. The next row is found ahead of its
read, so the pick yields up to one QPN every cycle into a two-entry pick
buffer in the context cache. A bit set after its row was read is found on the
next round.

A stale pick (a bit cleared after its row was read, or a bit left in a row
whose summary bit was cleared after the pick chose it) is harmless. The access
sees zero credit or fetches an unposted WQE again, and clears the bit again.

Context cache
-------------

The cache holds 256 contexts of 256 bits in 64 sets of four ways, and QP q
lives in set q mod 64. Way w has
its data in one ``fakeram7_64x256`` and its tag in one ``fakeram7_64x21``. A
tag word holds QPN bits [13:6] in [7:0], valid in [8] and dirty in [9]. Bits
[20:10] are written as zero.

The loop
~~~~~~~~

The macros are single-port, so the loop admits one access every two cycles.
The macros are read in even cycles and written in odd ones and never see a
read and a write in one cycle. An access is a pick, a rewind from the staging
or a QP command from the decoder (QP_SET_SQ, QP_SET_STATE, QP_CREDIT).

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - E0
     - even
     - Admits a rewind first, then a QP command, then a pick (only while
       ``ftc_space`` is high). Set address to all eight macros. QPN and set
       compared with the lock slots and with the access in E2.
   * - E1
     - odd
     - Tags and 1,024 bits of way data out. Tag compare, hit mux with the
       bypass, victim choice on a miss, replay decision. A miss sends its fill
       request and takes a lock slot. Result registered.
   * - E2
     - even
     - Update of the context (``qps_ctx_update``). Fetch, ready-bit and done
       pulses. Result into the write-data register.
   * - E3
     - odd
     - Write of the way's data and tag. A hit writes only when its update
       changed the context, and a fill always writes.

E0 of the next access shares its cycle with E2 of the one before. When two
accesses of one QP follow each other, the second reads the macros in the cycle
before the first writes them, so its E1 takes the first one's result from the
write-data register instead of the macro data. An update is therefore seen by
the same QP's next access, two cycles later. Every stage is one cycle. The
longest is E1 (macro access, tag compare, 4-to-1 way select over 256 bits and
the bypass), at about 790 ps of 1,250 ps, an estimate that rests on the
macros' typical-only view.

Lock slots and replay
~~~~~~~~~~~~~~~~~~~~~

``NUM_LOCK_SLOTS`` slots (default 6, accepted 4 to 12) hold misses. A slot
records the QPN, set and way of a miss, the access that waits for the fill,
and the QPN of a dirty victim. It holds the QPN and the way until the fill is
written, and the victim's QPN until the write-back has been accepted on
``hw_`` (``wb_done`` from the host write unit). A hit needs no slot, because
the one access that can be ahead of it in the loop sits in E2 and is compared
there.

An access is replayed at E1 when:

* its QPN is held by a slot (a miss pending) or is the victim of a
  write-back not yet accepted on ``hw_``,
* it hits a way that a slot holds for another QP,
* it misses and every way of its set is held, or no slot is free.

A replayed access makes no change. It stays in its request register (the
pick buffer, the rewind register or the command register) and is offered
again at the next E0, so it keeps its place ahead of later requests from the
same source.

Misses and single-pass fills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The victim of a miss is chosen among the ways that no slot holds and that the
access in E2 does not use. An invalid way goes first, otherwise the next free
way from a rotating pointer. The slot reserves the victim way. A dirty victim's
data waits in the slot until the write-back register takes it, and the
write-back goes to the host write unit, addressed to the victim's context in
host memory. The fill request (one beat, tag 64 plus the slot number) leaves
from E1.

The fill takes one pass only. Its data is held in the slot and is written
without a read, in the E2 and E3 of a pass that carries no hit. The waiting
access's update is applied in that E2, with all its pulses, and E3 writes the
way's data and its tag (valid, and dirty if the update changed the context).
If a fill finds no such pass, the next admission is blocked, which leaves the
following pass empty for it. The slot is then free, unless it still waits for
its victim's write-back.

A fill request for a QP can leave only after that QP's write-back has been
accepted on ``hw_``, because the access is replayed until then. Together with
the host's rule that a read accepted after a write to the same 32 bytes
returns that write, this keeps a fill from returning a stale context.

Updates
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Access
     - Update at E2
   * - Pick
     - With the QP enabled and credit above zero, fetch index + 1, PSN + 1,
       credit - 1, and a fetch (``ftc_*``) with the WQE address, index, PSN and
       the owner bit that marks the WQE as posted. Otherwise no change and a
       ready-bit clear, except at zero credit while the staging holds a rewind
       of the QP.
   * - Rewind
     - Fetch index and PSN set to the values given, and the credit raised by
       the difference between the old and the given fetch index. A ready-bit
       set if the unposted WQE saw a doorbell. ``rew_done``.
   * - QP_SET_SQ, QP_SET_STATE
     - The fields of the command written. ``qpcfg_done``.
   * - QP_CREDIT
     - Credit added, saturating. A ready-bit set if it was zero.
       ``qpcfg_done``.

The dirty bit is set when an update changes the context, and a context is
written back only when it is evicted dirty. Cached contexts are never written
back otherwise.

WQE fetch and staging
---------------------

``qps_wqe_fetch`` and ``qps_wqe_stage`` both take the fetches from the
context cache and allocate staging entries in the same order, so the tag of a
fetch is its entry number (0 to 63) without a further connection. The fetch
unit sends each fetch as one two-beat read on ``rr_``, with fill requests
ahead of fetches. The context cache starts a pick only while ``ftc_space`` is
high. Since a pick that has missed sends its fetch only when its fill is
written, up to ``NUM_LOCK_SLOTS`` picks can send a fetch after they were
admitted, so ``ftc_space`` must stay low unless at least
``NUM_LOCK_SLOTS`` + 2 entries are free. Two more cover the pick in E2 and the
delay of the signal itself. The same count of free places is needed in the
fetch queue in front of ``rr_``, because a fetch has no ready and ``rr_ready``
may stay low while fills are written.

Read data arrives at the ``rd_`` input register on the west edge. Beats of a
fill go to the context cache. Beats of a WQE cross the block to the staging
through one transport register in the middle.

Staging is 64 entries in two ``fakeram7_64x256``, beat 0 in one macro and
beat 1 in the other, at the row of the entry. The two beats of one tag arrive
on consecutive transfers (a neighbour rule), so beat 0 waits one cycle in a
register and both are written in one cycle. Issue reads both macros in one
cycle and beat 1 waits a cycle in a register. Each WQE thus takes one write
cycle and one read cycle of the pair, and a write goes ahead of a read in the
same cycle because read data cannot be held off.

Each entry keeps in flops its QPN, fetch index, PSN, expected owner bit,
whether its data has arrived and whether its beat 0 owner bit matched, a
doorbell-seen flag and a drop flag. Entries issue in allocation order from the
head:

* A posted entry leaves on ``wqe_`` as two beats, with the QPN and PSN of its
  pick.
* An unposted entry is dropped, and so is every later entry of its QP. One
  rewind with the unposted entry's index, PSN and doorbell-seen flag is sent
  to the context cache, and a ready-bit clear unless the flag is set.
  Until ``rew_done``, every new entry of that QP is dropped as well, so the
  rewind undoes exactly the picks whose WQEs were dropped.
* A dropped entry is freed only after its read data has arrived, because its
  tag is reused as soon as it is free.

The doorbell-seen flag is set for every entry of the QP that is in flight
when the doorbell is accepted, whether or not its read has been served,
since the staging cannot see when the host read it. A doorbell seen in the
cycle of the drop counts as well.

A rewind with the flag set sets the ready bit when it is applied. The
doorbell may have been followed by a pick at zero credit, because the
unposted WQE's own fetch took the last credit, and that pick cleared the bit
before the drop. The rewind then returns the credit to a QP whose bit is
clear, and without its own set the QP would stall with a posted WQE.

From the drop until ``rew_done`` the staging raises ``rew_pending`` and holds
the rewind's QPN, and a pick of that QP at zero credit leaves the ready bit
as it is. The dropped fetches still hold credit then, and the rewind returns
at least one. A doorbell seen after the drop sets the bit and cancels the
staging's clear, and such a pick would otherwise clear it again before the
credit is back. The compare is made at E2 against the staging's registers, so
it covers every pick whose update is applied between the drop and the
rewind, including one that waited in a lock slot for its fill.

Completion engine
-----------------

The engine takes at most one record every two cycles, because ``cmp_ready``
is low in the cycle after each transfer. This matches the sustained rate, leaves every
CQ macro a free cycle for each record, and keeps CQEs to half of the ``hw_``
beats so that the other sources always progress.

The state of the 512 CQs (64 bits each, fields in the interface note) lives in
two ``fakeram_256x64``. CQ n lies in the macro given by the parity of its nine
bits, at row n[8:1]. Hosts tend to number CQs in pairs or strides (a QP's send
and receive CQs as 2k and 2k + 1, say). The parity spreads pairs and strides
of a power of two over both macros, where bit 0 alone put every receive CQ in
one macro. Odd strides are not spread: CQs 0, 3, 6 up to 18 all lie in
macro 0, where bit 0 split them.
A four-entry CQ-state cache in flops stands in front of them:

* A record or arm whose CQ is cached needs no macro access. The entry is
  updated in place.
* On a miss the macro is read, the least recently used entry is evicted, and
  an evicted entry that changed waits in a three-entry write buffer until a
  free cycle of its macro. A miss of a buffered CQ takes the newest state
  from the buffer.
* The buffer writes the oldest entry whose macro no waiting operation wants.
  A full buffer writes its oldest entry, even into a wanted macro, and the
  operation waits a cycle. Entries of one macro, and so of one CQ, therefore
  leave in order.
* Arms wait in a four-entry queue in the order they were accepted and are
  applied one by one, in cycles with no record, each bringing its CQ into the
  cache like a record. They are never merged, because each arm whose
  consumer index is behind raises its own event.
* CQ_SET takes the same path and replaces the state.
* An arm or CQ_SET that has been refused once, because its macro was busy,
  goes ahead of the next record. Records that miss the cache on one macro can
  keep that macro busy in every cycle (a read and an eviction write for each
  record), and the arm or command would otherwise wait for as long as they
  flow, fill the arm queue or hold the decoder, and stop ``db_``. Each one
  costs a record slot instead.

A record is built into a CQE at its place in the CQ ring, and the producer
index advances. If the CQ is armed (and, for
solicited only, the record is solicited), the CQ is disarmed and an event goes
to its EQ. An arm whose consumer index differs from the producer index raises
its event at once.

The rate of one CQE every two cycles holds for records that hit the
CQ-state cache or spread over both macros. Its bound is the bandwidth of one
macro. A macro has a single port and no write mask, so a record that misses
takes a read of its CQ's row and, for a changed victim, a write of a whole
row. Records at one every two cycles that miss on CQs of one macro therefore
take every cycle of that macro, and each arm or CQ_SET to a CQ of that macro
that is not cached costs one record slot, whether it reads the macro or
evicts a changed entry of it. Records rotating over eight CQs of one macro,
with an arm to another CQ of that macro every ten cycles, give 0.40 CQE a
cycle (``one_macro``). With the parity select this takes CQ numbers chosen by
their parity. Paired numbering (``paired_cq``) and the strided CQs of
``arm_macro`` now spread over both macros and keep one CQE every two cycles.

An arm needs the CQ's producer index, which only the macro holds for a CQ
that is not cached, to decide whether its event is due at once. Holding arms
without a macro cycle would take the consumer index and mode of every CQ in
flops (512 x 18 bits), about a fifth of the cell budget, so the one-macro
rate is accepted and stated in the interface note. The register-file
derivative keeps the CQ state in two-port files and removes this bound
(see Register-file derivative).

``qps_eq_engine`` holds the state of the 16 EQs in flops and an event queue of
eight entries for each EQ. It takes an event only while every EQ can take two
more, and holds the record pipeline otherwise. Four entries are for held
events, and four leave room for the fifth event and those that follow it
while the released ones drain at one every two cycles, the pace of the CQEs
they wait for. With six entries the fifth event stopped the records for two
cycles in every twelve, 0.42 CQE a cycle (``event_storm``).
EQs are served round robin, one EQE a cycle, and an EQ can be picked again in
the cycle after its last pick. A picked EQE leaves its queue in the cycle
after the pick and then waits, with its count, in the stages before the host
write unit.
EQEs are not spaced in time. Holding the record pipeline never holds the
engine's CQE register, which drains to the host write unit on its own. Moderation holds
at most four events of an EQ, so the queues drain as fast as ``hw_`` takes
EQEs, and a slow ``hw_`` backs up into ``cmp_ready`` as CQEs do.

An EQE must reach ``hw_`` after the CQE that raised it. When an EQE is picked,
that CQE is in the engine's CQE register, in the host write unit's transport
register, or further on. The pick counts the CQEs in those two registers
(zero to two), and the EQE is offered to the host write unit only after that
many CQEs have left the transport register (``cqe_left``). The EQE never
waits for more than two CQEs, and with no CQE in flight it leaves at once.

Event timers and moderation
---------------------------

Each EQ has a moderation period in ``clk`` registers, set by EQ_SET. With a
nonzero period the EQ holds up to four events and releases them at the next
expiry of its timer, or when a fifth event arrives. Period 0 releases events
at once. An EQ_SET waits until the held and queued EQEs of its EQ have left.

``qps_evt_timer`` runs on ``tmr_clk`` and counts one timer for each active
EQ. Periods cross to it one at a time over a four-phase request and
acknowledge, with the EQN and period held stable from the rise of the request
until the acknowledge has been seen low again. Each expiry inverts a toggle,
and the 16 toggles cross back through two-flop synchronizers (``qps_sync``).
``tmr_alive``, low while the timer domain is in reset, crosses the same way.
After a reset of either domain every period is sent again, and STATUS bit 0
(``tmr_ready``) stays low, with moderation bypassed and expiries ignored,
until all 16 have been acknowledged.

Configuration decoder
---------------------

``qps_cfg_decode`` handles one packet at a time. It holds the global
registers and drives them to the units. READ_REG and WRITE_REG act at once.
QP commands enter the context loop and CQ and EQ commands the completion
engine, and the reply waits for their done pulse, so that a later access sees
the change. Framing errors, unknown commands and bad indices are answered
with the status of the interface note, and framing errors are counted in
STATUS. Every reply is a 32-byte host write to the reply ring.

Host write arbitration
----------------------

``qps_host_write`` owns ``hw_`` and takes one beat every cycle. A CQE comes
through a transport register placed between the CQ macros and the south-west
corner, and goes first. EQEs, context write-backs and replies share the
remaining beats round robin. Each of these three counts the CQEs that leave
the transport register while it waits, and one that has seen two takes the
next beat ahead of the CQE. With ``hw_ready`` high one cycle in two and
records at full rate, CQEs would otherwise take every beat, so the reply to
a configuration packet would never leave and ``db_`` would stop behind the
next packet. The ready to the CQE register is high only when the transport
register will be empty or will leave in the next cycle.

The output register and its spare sit at the south-west corner in both
revisions, and ``hw_ready`` reaches only those two banks. Write-backs leave in
the order they were taken, so each ``wb_done`` closes the oldest one.

Memories
--------

The kit's SRAM macros come with a typical view only, so every timing and power
figure that rests on them is an estimate. The power below is assumed, and the
sign-off power analysis adds it to each instance.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Power (mW, each)
   * - Ready leaves
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 562
     - 2.5
   * - Context tags
     - ``fakeram7_64x21``
     - 4
     - 5.51 x 11.2
     - 247
     - 1.5
   * - Context data
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - 6,224
     - 4.0
   * - WQE staging
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 3,112
     - 4.0
   * - CQ state
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404
     - 4.0
   * - Total
     -
     - 14
     -
     - 11,550
     - 43 in all

Every macro has its signal and clock pins on its west edge in R0, on M4, and
obstructs M1 to M4 only, so signals on M5 to M7 run over it. The
``fakeram7_64x256`` has its 522 signal pins on every M4 track of their groups
(48 nm), which the logic next to it must escape on M5 at once. The macros
need 50 ps of hold at every corner (typical view). A macro is enabled only
while ``scan_en`` and ``test_mode`` are low.

Floorplan
---------

The core is a rectangle of 1.6:1, long side east-west, at a starting
utilization of 50% (cells and macros over the core). With the estimate of
8,500 um2 of cells it is about 253 x 158 um (see Sizes and margins). The
outline was fixed at 262.710 x 165.780 um (core 258.390 x 161.460 um inside a
2.16 um margin), the outline that 50% gave for the netlist of the RTL in use
when it was fixed (commit 1ca498b), and it is a limit of the specification
since. The floorplan sets it as figures, so a netlist change moves the
utilization and not the outline.

.. code-block:: text

                  north: scan ports, test, resets, clk at the centre
        +--------------------------------------------------------------+
   db_  |  leaf 0   [D0 MY][T0 T1][D1 R0 ]        [S0 MY] wqe_ out    | wqe_
   rr_  |  leaf 1   [D2 R180] mux [D3 MX ]        [S1 MY]             |
   rd_  |  rd_ in  ----------- transport ----------> staging          |
   hw_  |  hw_ out       [CQ0 MY] cache [CQ1 R0]       cmp_ in        | cmp_
        +--------------------------------------------------------------+
               south: hw_ in revision B (western third)

Macros and orientation:

* Context data in a 2 x 2 block at the north centre around a 30 um channel.
  Ways 0 and 1 form the north row, ways 2 and 3 the south row. The western
  column is mirrored so that all four pin edges face the channel, and the south
  row is flipped as well (R180 west, MX east), so that the read data pins of
  all four ways meet at the middle of the channel next to the hit mux. The
  channel holds the tag macros in facing pairs at its two ends, the hit mux,
  the update and the lock slots.
* Ready leaves west of the context block, stacked, R0, pins facing west to the
  doorbell merge and the summary.
* WQE staging east of the context block, stacked, MY, pins facing east to the
  issue port.
* CQ state at the south centre, on the path from ``cmp_`` (east) to ``hw_``
  (south-west), in a facing pair (MY west, R0 east) across a 16 um channel
  that holds the CQ-state cache.
* No macro is turned by 90 degrees, because its M4 pins would then run
  against the layer's direction.
* Every macro has a 2 um halo, and a 6 um strip along each pin edge takes
  cells at half density, leaving room for hold buffers.

Pins by edge and interface (the exact per-bit order is generated by the
floorplan script and listed in the hand-off):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - Revision A
     - Revision B
   * - West, north to south
     - ``db_``, ``rr_``, ``rd_``, ``hw_``
     - ``db_``, ``rr_``, ``rd_``
   * - East, north to south
     - ``wqe_``, ``cmp_``
     - ``wqe_``, ``cmp_``
   * - North, west to east
     - Scan ports of chains 0 to 28 spread along the edge. ``test_mode``,
       ``scan_en``, ``rst_n``, ``clk`` (centre), ``tmr_clk``, ``tmr_rst_n``,
       then the ports of chain 29, at the centre.
     - As revision A
   * - South
     - none
     - ``hw_`` on the western third, west to east

Within an interface the handshake comes first, then the address or tag, then
data bits in ascending order. West and east pins are on M4, north and south
pins on M5. The ``hw_`` pins run from the south-west corner outward in the
same bit order in both revisions, so the ``hw_`` output registers, placed
near that corner in revision A, stay where they are in revision B.

Clocks and test
---------------

``clk`` enters at the centre of the north edge, right above the context
channel, where the loop registers, the lock slots and eight macros make the
densest load. One tree serves the registers and the SRAM clock pins, with no
separate macro tree. Skew is at most 80 ps and insertion delay at most 350 ps
at every corner, measured by our own script. ``tmr_clk`` has its own small
tree to the timer registers, which are placed next to the completion engine.

Clock gates (``qps_clock_gate`` around the kit's integrated clock gate, test
enable on ``scan_en``) sit on the wide banks: the lock slot data, the loop's
E2 and write-data registers, the fetch register, the transport registers and
the output registers.

Scan is full, with 30 chains stitched by location after the first global
placement. Chains 0 to 28 hold the ``clk`` registers and chain 29 holds the
``tmr_clk`` registers alone, so its ports are timed against ``tmr_clk``. No
chain ends on a synchronizer's first stage. Shift runs at 100 MHz on both
clocks with ``scan_en`` and ``test_mode`` high, when every clock gate is open
and every SRAM is disabled. The modes are ``func`` and ``shift``.

The target is at most 600 flops a chain. The trial synthesis gave about
16,250 registers, of which about 550 are in the ``tmr_clk`` domain, so the
``clk`` domain needs at least 27 chains. We use 29, about 540 flops a chain,
which leaves room for the registers that later RTL fixes add. The plan's
figure of about 20 chains rested on a smaller register count. A chain of 600
flops shifts in 6 us.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh that
carries only power and is denser over the context block. Signal routing uses
M1 to M7. The macros' M4 supply pins are reached by the M5 straps over them.

The block is fed from the chip's bump array above it, with VDD and VSS bumps
in a checkerboard, 50 um apart on each rail, each feeding the mesh over its
16 um pad on the top layer. Over the core that is about 16 bumps on each rail, and
about four over the context block.

The static IR drop must stay within 3% of each rail at the workload's power.
Drops at the chip level (package, bumps) and in the block add, so the chip
counts the block's 3% inside its own total. The power density is highest over
the context block, with 22 mW of macros (assumed) and about 3 mW of logic in
about 97 x 98 um, about 2.7 W/mm2, against about 1.5 W/mm2 (about 60 mW) over the
whole block. Both are estimates that rest on the assumed SRAM power. Fed at
one point per bump, that density would read about 5%, so the analysis must
feed each bump over its pad.

Resets
------

``rst_n`` and ``tmr_rst_n`` are asynchronous at the pins. Each passes a
three-stage synchronizer (``qps_reset_sync``) on its own clock. The second
stage clears the ready and valid flops of the ports and the third stage the
rest of the domain. The ports therefore close one cycle before the logic
enters reset, so no port accepts a transfer in the cycle its logic enters
reset.

A reset of the ``clk`` domain alone has these effects:

* Every ``clk`` register is cleared. The configuration registers return to
  their reset values, every CQ and EQ is disabled, and the queues, staging
  entries, lock slots, the CQ-state cache and the summary are empty.
* Once the reset ends, the SRAM state is swept with all macros in parallel.
  The CQ state takes 256 cycles (256 rows), the ready leaves 128 and the tag
  valid and dirty bits 64, so the sweep takes 256 cycles.
* ``db_ready``, ``rd_ready`` and ``cmp_ready`` stay low and no pick starts
  until the sweep has ended (``ports_open``).
* Every cached context is lost, with changes not yet written back. The host
  must set up its QPs again.
* Every moderation period (now 0) is sent to the timer domain again, which
  keeps running. STATUS bit 0 is low until they are acknowledged.

The data and staging macros are not swept, because invalid tags and empty
entries leave their contents unused. The neighbours share ``rst_n`` and drop their
outstanding and part-sent transfers on it (a neighbour rule).

A reset of the ``tmr_clk`` domain alone clears the timers and their copies of
the periods. The ``clk`` side sees ``tmr_alive`` fall, releases every held EQE
at once, bypasses moderation
and ignores expiries, and sends all 16 periods again once the domain is out of
reset. Moderation resumes and STATUS bit 0 rises after the last acknowledge.
No port closes, since no port depends on the timer domain.

Sizes and margins
-----------------

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Macros
     - 11,550 um2
     - LEF sizes, table above
   * - Standard cells with scan
     - 8,000 to 9,000 um2
     - estimate, replaced by the trial synthesis
   * - Core at 50%
     - 39,100 to 41,100 um2
     - (cells + macros) / 0.5
   * - Core outline
     - about 253 x 158 um
     - 1.6:1 at 8,500 um2 of cells, on the site and row grid
   * - Die
     - core + 2.16 um on each side
     -
   * - Cell density outside the macros and halos
     - about 34%
     - 8,500 um2 in about 25,300 um2

Pins against tracks
~~~~~~~~~~~~~~~~~~~

Track capacity is the usable edge (die edge less 4 um at each corner) over the
pin layer's pitch, 48 nm for both M4 and M5. Pins are kept at least four
tracks apart on the north edge, and every other edge has more than four tracks
for each pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Usable (um)
     - Tracks
     - Rev A pins
     - Rev A use
     - Rev B pins
     - Rev B use
   * - West
     - M4
     - 154
     - 3,200
     - 728
     - 23%
     - 406
     - 13%
   * - East
     - M4
     - 154
     - 3,200
     - 427
     - 13%
     - 427
     - 13%
   * - North
     - M5
     - 250
     - 5,200
     - 66
     - 1%
     - 66
     - 1%
   * - South, western third
     - M5
     - 86
     - 1,790
     - 0
     - 0
     - 322
     - 18%

The counts are ``db_`` 67, ``rr_`` 74, ``rd_`` 265, ``hw_`` 322, ``wqe_`` 297,
``cmp_`` 130, and 66 clock, reset and test pins (30 scan port pairs). The densest stretch is the
revision A west edge at one pin every 0.21 um (4.4 tracks). Revision B puts
322 pins on 86 um of the south edge, one every 0.27 um (5.6 tracks), and
they must keep clear of the M5 straps.

Port slack
~~~~~~~~~~

Port budgets are taken against the mean clock arrival at the port registers.
The time left inside is the period less the outside delay and the 38 ps setup
uncertainty. The inside path is one register and a buffer near the pin, about
150 to 200 ps at the slow corner with the register's own clock offset from the
mean (estimate).

.. list-table::
   :header-rows: 1

   * - Ports
     - Rev A outside
     - Rev A inside
     - Rev B outside
     - Rev B inside
     - Expected slack A / B
   * - ``db_`` in, ``wqe_`` out
     - 500 ps
     - 712 ps
     - 625 ps
     - 587 ps
     - about 500 / 375 ps
   * - ``db_ready``, ``wqe_ready``, ``cmp_``
     - 500 ps
     - 712 ps
     - 500 ps
     - 712 ps
     - about 500 ps
   * - ``rr_``, ``rd_``, ``hw_``
     - 560 ps
     - 652 ps
     - 560 ps
     - 652 ps
     - about 450 ps

Revision B takes 125 ps from ``db_`` in and ``wqe_`` out and moves no flop, so
revision A must keep at least 150 ps of setup slack on those ports to leave
25 ps in revision B. The ``hw_`` registers are up to about 85 um from their
pins in revision B, which the 652 ps covers. The minimum outside delay is 0,
so hold at input registers is repaired with delay cells where the register's
clock arrives later than the mean.

Completion path
~~~~~~~~~~~~~~~

The bound is 5 cycles from the ``cmp_`` transfer (cycle 0) to ``hw_valid``,
without contention. The path crosses the block from the east edge to the
south-west corner, about 250 um, in five register stages.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Cycle
     - Place
     - Work
   * - 0
     - east edge
     - Transfer on ``cmp_``. The record enters the input register.
   * - 1
     - east edge to CQ channel
     - CQN compared with the four cached entries. On a miss, the macro's
       address is captured at the end of the cycle.
   * - 2
     - CQ channel
     - State from the cache or the macro (218 ps access, estimate). CQE
       address, owner bit, producer index and arm test. New state into the
       cache, CQE into the build register.
   * - 3
     - CQ channel to the south-west
     - CQE transport register.
   * - 4
     - south-west corner
     - CQE goes first in the arbiter and enters the ``hw_`` output register.
   * - 5
     - west edge (A) or south edge (B)
     - ``hw_valid`` is high.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Demand at 0.5 WQE and 0.5 CQE a cycle
     - Capacity
   * - ``rd_`` beats
     - 2 a WQE and 1 a fill, 1.0 with a warm cache
     - 1 a cycle
   * - ``hw_`` beats
     - 0.5 CQEs, then up to 0.5 EQEs (one a CQE), write-backs and replies
     - 1 a cycle
   * - Context loop
     - 1 pass a pick, rewind, refill or QP command, 0.5
     - 0.5 a cycle
   * - Each staging macro
     - 1 write and 1 read cycle a WQE, 1.0
     - 1 a cycle
   * - Each CQ macro
     - 1 read and 1 write a cache miss with eviction, none on a hit
     - 1 a cycle
   * - Leaf write ports
     - 1 a doorbell, plus clears and refill sets
     - 1 a cycle in each of the two macros

The sustained WQE rate therefore holds with a warm context cache, backlogged
send queues and read data at the full ``rd_`` rate. Fills, rewinds, refills
and replays take ``rd_`` beats or loop passes and lower it. The CQE rate holds
with arm doorbells in the traffic, because arms to cached CQs are applied in
the CQ-state cache and need no macro cycle. With an EQE after every CQE the
``hw_`` beats are full, and each reply or write-back then takes its beat from
a CQE through the share of the host write unit, so the CQE rate holds only
while EQEs, write-backs and replies need at most one beat in two.

Clear queues
~~~~~~~~~~~~

A clear queue takes at most two clears in a cycle, one from the context
cache and one from the staging. Clears and sets from the context cache leave
one loop pass each, so they come at most every second cycle, and a cycle in
which such a set is written brings no clear from the cache. A staging clear
opens a rewind window, and the next one waits for the rewind's loop pass.
Once fourteen entries are queued, the head is written or popped in every
cycle without a set from the context cache to its macro, so a queue holds at
most fifteen entries and sixteen are enough.

Doorbells have the write port before every clear that is not urgent. A clear
whose row holds other bits therefore waits until a doorbell joins the held
sets or goes to the other macro, or until the held sets of its own row are
written and it joins them. A head that leaves on an empty check takes no
write. A doorbell loses a cycle only to a refill set or an urgent clear of
its macro. An urgent head takes at most one cycle in 256 of its macro, unless
fourteen entries wait. The context cache sends at most one clear or set every
two cycles, so doorbells are taken at 0.5 a cycle or more in any traffic.

The picks pay for the waiting clears. While eight entries wait in a macro's
queue its rows are not picked, so QPs with work in those rows issue more
slowly while doorbells to other rows of that macro keep its port busy. In
the testbench's ``row_changes`` run, 128 QPs with work beside 128 QPs rung
in turn issue 0.122 WQE a cycle (run 043).

The doorbell rates below were measured on the ready tree alone, with a
doorbell offered in every cycle, a pick taken every second cycle and each
pick returned as a clear three cycles later, over 16,000 cycles (``make
ready-tree-rates``, run 043). The same run checks every pattern against a
reference of the bits: after the doorbells stop, every bit last set is
picked and cleared. The testbench measures the rate through the whole block
in its ``clears`` and ``row_changes`` runs (Verification).

.. list-table::
   :header-rows: 1

   * - Doorbells offered
     - Taken a cycle
   * - Random over QPs 0 to 255, over all 16,384 QPs, or over 256 QPs in
       the rows of one macro
     - 1.000
   * - QPs 0 to 255, QPs 0 to 16,383, or 256 QPs in the rows of one macro,
       in turn
     - 1.000
   * - QPs 128r + r mod 64 (r = 0 to 127, each alone in a row of macro 0),
       in turn and at random
     - 1.000
   * - The same, with a second QP in each row that keeps its bit, in turn
       and at random
     - 1.000 and 0.9998
   * - Random over 256 QPs packed into 16, 32, 64 or 128 rows of macro 0
     - 1.000, 1.000, 1.000 and 0.9995
   * - The 256 QPs in 128 rows of macro 0, row by row
     - 1.000
   * - Random, nine in ten to 128 QPs in 64 rows of macro 0, the rest to
       128 QPs in 64 rows of macro 1
     - 1.000
   * - Doorbells in 70% of cycles over the 64 QPs of rows 0 to 7, with
       refill sets, staging clears and picks that keep their bits
     - 0.9971

Lock slots
~~~~~~~~~~

A miss holds its slot from E0 until its fill is written. The fill request
leaves E1 (cycle 1) and is accepted on ``rr_`` in cycle 3. With a host round
trip of 10 cycles the fill beat is accepted in cycle 13, and the fill is
written two or three cycles later, depending on the loop's phase. That is
about 16 cycles in all.
With every access missing, issue is the least of slots/16 (slots), 1/3 (three
``rd_`` beats for each WQE) and 1/2 (the loop).

.. list-table::
   :header-rows: 1

   * - ``NUM_LOCK_SLOTS``
     - Slots/16
     - Issue (WQE a cycle)
     - Limited by
   * - 4
     - 0.25
     - 0.25
     - slots
   * - 5
     - 0.31
     - 0.31
     - slots
   * - 6
     - 0.38
     - 0.33
     - ``rd_``
   * - 7
     - 0.44
     - 0.33
     - ``rd_``
   * - 8
     - 0.50
     - 0.33
     - ``rd_``
   * - 9 to 12
     - 0.56 to 0.75
     - 0.33
     - ``rd_``

The table is the plan's estimate. The ``misses`` run of the testbench
measures the hold as built: 0.334 WQE a cycle at 8 slots and 0.278 at 6
slots, so a miss holds its slot about 21.6 cycles rather than 16. The fill
request, the read request and the read data each pass a port register, and
the fill waits for a free write cycle. At 4 slots the measured hold would
give about 0.19 WQE a cycle.

``NUM_LOCK_SLOTS`` defaults to 6, the count whose synthesis comes nearest
the planned 50,000 cells (49,893 cells, against 51,896 at 8 slots). Each slot
carries 256 bits of context with its compares, about 1,000 cells. The
miss-heavy rate falls from 0.334 to 0.278 WQE a cycle for that, and the
sustained rate with a warm cache is unchanged.

Speed grade at 1 GHz
--------------------

The grade is the same block for a faster part: the frozen RTL, the same
macros and outline, and revision A's pins, with ``clk`` at 1.0 ns. Its
configuration is ``qps_1g``, built in ``build/qps_1g`` by ``make qps_1g``.
Every cycle figure of this specification holds unchanged. ``tmr_clk``
stays at 10 ns and scan shift at 100 MHz, so a moderation period, counted in
``tmr_clk`` cycles, keeps its length in time and spans 10 ``clk`` cycles a
``tmr_clk`` cycle instead of 8. The bench names the ``tmr_clk`` period
beside the ``clk`` period that ``+period_ns`` sets, and counts every span of
``tmr_clk`` time in ``clk`` cycles through their ratio, which need not be a
whole number (9.09 at 1.1 ns). Every run of the bench therefore holds at
1.0 ns with the same checks and tolerances, in ``tmr_clk`` terms, as at
1.25 ns.

The neighbours run on the same clock, so every port budget scales with the
period. The inside time is the period less the outside delay and the 38 ps
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Revision A inside
   * - ``db_``, ``wqe_``, ``cmp_``
     - 400 ps
     - 562 ps
     - 712 ps
   * - ``rr_``, ``rd_``, ``hw_``
     - 448 ps
     - 514 ps
     - 652 ps
   * - Test ports on ``clk``
     - 400 ps (40%)
     - 562 ps
     - 712 ps
   * - Chain 29 on ``tmr_clk``
     - 4,000 ps (40%)
     - 5,962 ps
     - 5,962 ps

The reset pins and the crossings between ``clk`` and ``tmr_clk`` are bounded
by one ``clk`` period, 1,000 ps. An SRAM read takes 218 ps, 240 ps with the
derate, which leaves about 700 ps to the next register at SS. The ready
inputs are not registered at the pin, because they pop queues and move
counts in the cycle they arrive. ``rr_ready`` to the fetch queue count had
569 ps inside revision A's layout, 55 ps more than the grade's 514 ps, so
every port group and direction is timed at the grade's first placement.

The assumed SRAM power scales with the clock (5.0 mW for each 64x256 and
256x64 macro, 3.125 mW for each 128x64 and 1.875 mW for each 64x21), and the
block's power with it from 96.4 mW to about 120 mW, which raises the static
drop from 2.17% to about 2.7% of VDD against the 3% limit. FF hold keeps
6 ps for the chip's flat timing, as in the revisions. SLVT stays within 35%
of cells and LVT is unrestricted. Threshold swaps go to the combinational
cells of failing paths first, because a faster launching flop also takes
hold slack from its scan neighbour.

Closure goes from implementation to RTL. A change of the RTL for the grade
needs a path report as its reason, keeps every cycle figure, leaves the
bench as it is, and never reaches revisions A and B. No such change was
needed: the grade closed on the frozen RTL.

Compact outline
---------------

The compact outline is the same block for a chip floorplan that needs area
back: the frozen RTL, bench, macros, clocks, modes and revision A's port
budgets and pin order at 800 MHz, on a core sized at 65% starting
utilization instead of 50%. Its configuration is ``qps_compact``, built in
``build/qps_compact`` by ``make qps_compact``. Revisions A and B and the
1 GHz grade build exactly as before.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Cells with scan twins
     - 9,316.5 um2
     - frozen netlist, each register at the size of its scan twin
   * - Macros
     - 11,549.7 um2
     - LEF sizes
   * - Core at 65%
     - 32,102 um2, 226.6 x 141.6 um at 1.6:1
     - (cells + macros) / 0.65
   * - Core on the grid
     - 226.800 x 141.750 um (4,200 sites, 525 rows)
     - nearest row count to 141.6 um
   * - Starting utilization
     - 64.91%
     - own check holds 64.5% to 65.5%
   * - Die
     - 231.120 x 146.070 um, 33,760 um2
     - core + 2.16 um on each side; limit 34,000 um2, 22.5% below
       revision A's 43,552 um2
   * - Rows after halos
     - 17,275 um2
     - against 26,848 um2 in revision A

A band of 64.5% to 65.5% is needed because 64.0% would give a 232.7 x
147.1 um die of 34,220 um2, over the limit (design review O-3).

.. code-block:: text

                  north: scan ports, test, resets, clk at the centre
        +-------------------------------------------------------------+
   db_  | db_ rr_  leaf 0  [D0 MY][T0 T1][D1 R0 ]  [S0 MY]  wqe_ out   | wqe_
   rr_  | rd_ in   leaf 1  [D2 R180] mux [D3 MX ]  [S1 MY]             |
   rd_  | hw [CQ0 MY] cache [CQ1 R0]                                   |
   hw_  | out                 band below the context block   cmp_ in   | cmp_
        +-------------------------------------------------------------+

Revision A's centre column, the context block (about 108 um from the core's
top edge with its gap and halos) over the CQ pair (42 um and its halos),
needs about 154 um, and the core is 141.75 um tall. The CQ pair therefore
sits at the south-west, east of the host write outputs and below the ready
leaves, with its east halo against the context block's west halo. The
completion record crosses the block once, from the ``cmp_`` input register
to the CQ state macros, in one cycle, and the CQEs no longer cross it. The
context block, tags, leaves and staging keep their places relative to each
other and to the edges. The host write output registers take a strip of
9.7 x 60 um along their pins, between the west edge and the CQ pair's halo,
in place of revision A's 24 x 30 um corner. Every other floorplan rule is
revision A's. The strip between a facing pair of tag macros is 1 um wide,
narrower than a global placement bin, and at the compact density it took
57% of cells under a 50% bound (run 022), so it is bounded at 30%, which
left 44% (run 023).

Pins keep revision A's order by edge and interface, spread by the same rule
over the shorter edges (``doc/pin_order_compact.txt``). The west edge has
132.1 um for 728 pins once 4 um is kept at each corner and 2 um between
interfaces, 0.181 um a pin or 3.8 M4 tracks, against 0.21 um in revision
A. The router found access to every pin: 37 of the 1,609 violations after
its first iteration lay within 6 um of the west edge, and none from the
fifth on (O-5, run 023).

Power density in the rows rises from 0.62 to 0.97 W/mm2 of row with
revision A's instance powers (16.7 mW of cells, run 021), and the macros
keep their 79.7 mW on the same area. The M8 and M9 mesh therefore has the
context block's 6 um pitch over the whole core. It takes 746 of the 3,611
M7 tracks for its bridging straps, against 425 of 4,104 in revision A, and
the M5 and M6 straps keep revision A's pitch, 324 of 2,282 M6 tracks. On
the first placement, with revision A's instance powers, the static drop was
1.11% of VDD with this grid against 1.76% with revision A's (O-1, run 022),
and the sign-off read 1.31% on the final layout (run 024).

The buses across the centre column (``rd_``, ``cmp_`` and the context
write-back) cross the block on M6, where 508 nets cross the western ways.
The band below the block keeps 670 M4 tracks, of which 314 carry a net
across it, and no global route edge is over capacity (O-2, runs 022 and
023). Every port group and direction and the record, stall and ``rd_``
paths across the block were timed at the first placement (O-4, run 022).

Placement's target density is 0.68: the pin strips at half density and the
context gap at 30% leave about 15,500 um2 of the rows for 9,317 um2 of
cells, about 63% once placement's repair has sized and buffered them, and
five points are kept for legalization. Hold repair keeps 7 ps after the
tree and 18 ps at global route. Between global and detailed
routing, the clock of the gated ``cmp_`` input register and the reference
register of the port budgets moved up to 22 ps apart, so hold is repaired
once more on the routed layout's extraction, in the functional and then the
shift mode, with 8 ps of margin (run 023).

Register-file derivative
------------------------

The derivative keeps the CQ state in two-port register files, for a chip
that needs one CQE every two cycles in every traffic pattern. In revision A
records that miss the CQ-state cache on CQs of one macro, with arms to other
CQs of it, give 0.40 CQE a cycle (``one_macro``, pending row
``cqe_rate_busy_cq_macro``), because the single port of ``fakeram_256x64``
takes a read and a write for each such record. The kit's
``fakeregfile_128x64`` has a read port and a masked write port with the same
218 ps access time, so reads and writes of one file can go in the same
cycle. Its configuration is ``qps_cqrf``, built in ``build/qps_cqrf`` by
``make qps_cqrf``. Revisions A and B, the 1 GHz grade and the compact outline
build exactly as before.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Derivative
   * - CQ-state macros
     - 2 x ``fakeram_256x64``, 16.72 x 42.0 um
     - 4 x ``fakeregfile_128x64``, 8.36 x 33.6 um
   * - All macros
     - 14, 11,550 um2, 43 mW assumed
     - 16, 11,269 um2, 45 mW assumed
   * - Write buffer
     - three entries, full-buffer stall
     - one entry, never stalls
   * - Outline, pins, budgets, clocks, modes
     - 262.710 x 165.780 um
     - revision A's
   * - CQEs in ``one_macro``
     - 0.40 a cycle
     - the record rate, one every two cycles

Only the completion engine's CQ-state access and its memory wrapper
change. The derivative has its own ``qps_cmp_engine`` and
``qps_sram_256x64`` under ``rtl/cqrf/`` with the released module names and
ports towards the rest of the block, and its design file
(``design_cqrf.json``) lists them in place of the released two. No parameter
selects between them, because a conditional generate would put the released
wrapper's instances in a generate scope and rename the macros of every
released layout. Revision A's synthesized netlist and the four released
final DEFs are compared by checksum with release 1.3 at the derivative's
first synthesis and at each release.

Mapping
~~~~~~~

A CQ's pair is chosen by the parity of its nine bits and its row is n[8:1],
as in revision A. Row bit 7 (CQ bit 8) chooses the file of the pair and
row[6:0] addresses it, so the two files of a pair are the two halves of
revision A's macro in depth. CQs below 256 of one parity lie in one file.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pair (parity of n)
     - File (n[8])
     - Rows
   * - ``u_cmp_engine.u_state_even.u_low``
     - even
     - 0
     - n[7:1]
   * - ``u_cmp_engine.u_state_even.u_high``
     - even
     - 1
     - n[7:1]
   * - ``u_cmp_engine.u_state_odd.u_low``
     - odd
     - 0
     - n[7:1]
   * - ``u_cmp_engine.u_state_odd.u_high``
     - odd
     - 1
     - n[7:1]

The wrapper of a pair has one read port and one write port of 256 rows.
A read enables the file given by address bit 7 only, and a register loaded
with that bit on each read selects the file's read data in the next cycle.
Read data of a file holds between reads. A write enables the file given by
its address bit 7, with every mask bit set, because an entry is always a
whole row and nothing else shares the row. Both clock pins of a file take
the clock that revision A's macro took, and both enables are low while
``scan_en`` or ``test_mode`` is high.

CQ-state pipeline
~~~~~~~~~~~~~~~~~

The pipeline keeps revision A's two stages, the four-entry cache with least
recently used replacement, the arm queue and the order of picks (a record
first, an arm or CQ_SET refused once ahead of the next record).

* Stage A picks one operation, looks its CQ up in the cache and the write
  buffer, and on a miss reads the CQ's row. The looked-up or chosen cache
  entry takes the CQ's tag at the end of stage A. The victim, when it has
  changed, enters the write buffer at the same edge.
* Stage B takes the old state from the cache entry, the buffer's copy taken
  in stage A, the read data, or the CQ_SET's command, applies the
  operation and writes the new state into the cache entry at its end.
* The write buffer holds one entry, written into its file in the cycle after
  it entered and cleared at the end of that cycle. Each lookup evicts at
  most one entry and the write port is free in every cycle after the sweep,
  so the buffer never holds a second entry and never stops a lookup.
  Revision A's three entries and full-buffer stall have no counterpart.
* A lookup of a CQ that is in the write buffer, including the entry being
  written in that cycle, takes the buffer's copy and reads no file. The read
  of a row therefore never meets its write, whose result the kit's view
  leaves undefined. An assertion in the engine fires when stage B uses read
  data that was read in the cycle its row was written.
* A miss marks its entry pending from its lookup until its row arrives in
  stage B. An arm, CQ_SET or record that looks the same CQ up in the next
  cycle hits the entry's tag, takes no read, and takes its old state in its
  own stage B, after the row and the first operation's change have been
  written into the entry. The wait is therefore zero cycles. The pending
  entry has just been used, so it is never the least recently used one and
  never a victim.
* CQ_SET takes a stage-A slot as in revision A and never writes a file. On
  a hit it replaces the entry. Otherwise it takes a cache entry behind every
  older copy of its CQ: a copy in the write buffer is written before any
  later eviction of the new entry can enter the buffer.
* While stage B holds a record because the CQE register is full, nothing
  is read, so the read data and its file select hold.

Reset and sweep
~~~~~~~~~~~~~~~

The sweep still takes 256 cycles, writing row r of both pairs in cycle r
into file r[7], row r[6:0], with zeros. The ports open 256 cycles after the
reset ends, as in revision A, and the first lookup finds every row written.

Rate
~~~~

Records come at most one every two cycles. In ``one_macro`` every record
misses and evicts a changed entry, so one file takes 0.5 reads and 0.5
writes a cycle, and an arm to another CQ of the same file every ten cycles
adds 0.1 of each. Each port of the file is at most 0.6 busy, and reads and
writes no longer share a port, so no lookup waits for a memory. Arms and
CQ_SETs take the cycles between records, and the CQE rate is the record
rate, one every two cycles, in every pattern with ``hw_ready`` high and
events within the EQ engine's bound.

Timing
~~~~~~

The read path from a file to the CQE build is revision A's, with a 4:1
select (pair and file) in place of 2:1 after the 218 ps access. It ends in
the CQE address add of the same cycle, which had +183.5 ps at SS in
revision A's placement and +116.5 ps in the derivative's first placement
(run 026). The new paths are the buffer compare against the looked-up CQ
in the cycle of the buffer's write, the file select register to the read
data select, read from the far file of the row, and the write address and
data from the buffer register to the four files. Run 026 gives each at
every corner.

Floorplan
~~~~~~~~~

The four files take the CQ pair's place in the south-centre, on the path
from the ``cmp_`` input register to the ``hw_`` corner. Their pins lie on
one long edge, so only two files can face one channel, and a 2 x 2 group
around one channel would need about 75 um of height against about 54 um
free below the context block. The files therefore stand in one row as two
facing pairs, each with a pin channel of its own, with the select and
bypass logic between the pairs (design review C-5).

Protocol model
~~~~~~~~~~~~~~

``model/cq_pipeline.m`` checks this pipeline cycle by cycle before the RTL
(``make model``): the ``cmp_`` input register, the arm queue and the CQ_SET
command, the cache with its pending entries, the write buffer and one file
with its read and write ports, on three CQs with at most five operations.
It checks that stage B never applies an operation to a stale state, never
uses a read of a row written in its read cycle, applies each CQ's
operations in pick order, and can always empty. It leaves out the sweep
(every row starts at zero), the second file and pair, two of the four
cache entries, the EQ engine and the CQE ring, whose back pressure and
refusals are free choices, and producer indices beyond three. Its writer
had to decide that stage B's entry write lands before stage A's tag
write in one cycle, that a read of a row being written returns the old
row but is marked and never used, and that a CQ_SET that misses takes an
entry without a read while its buffered copy is written first. Its one
counterexample, from a copy without the bypass, is the bench run
``rf_bypass``. The protocol model notes give the sizes, covers and times.

Spare cells
~~~~~~~~~~~

The derivative is the configuration that a chip would take next, so its
base layers hold spare cells, and a late functional change can be made in
metal only. The cells stand in clusters, one at the centre of each cell of
a grid drawn over the rows, unless that centre falls on a macro or its
halo. The grid divides the rows into equal cells of at most 25 um, so that
no point of a cell is more than about 17 um from its centre. On the
derivative's outline that gives 11 x 7 cells of 23.49 x 23.07 um, of which
28 fall on macros, and 49 clusters remain. A centre that falls in a pin
strip moves out over the strip's nearest edge, because the strips must keep
their low density. The clusters are created after global placement, before
the scan chains are stitched, and are legalized with the rest.

.. list-table::
   :header-rows: 1

   * - Cell (``_ASAP7_75t_R``)
     - In a cluster
     - In the base
     - Use
   * - ``NAND2x1``
     - 4
     - 196
     - logic
   * - ``NOR2x1``
     - 4
     - 196
     - logic
   * - ``INVx1``
     - 2
     - 98
     - logic
   * - ``BUFx2``
     - 2
     - 98
     - long nets and slew
   * - ``AOI22x1``
     - 2
     - 98
     - logic, select
   * - ``OAI22x1``
     - 2
     - 98
     - logic, select
   * - ``XOR2x1``
     - 2
     - 98
     - adders, compares
   * - ``XNOR2x1``
     - 2
     - 98
     - adders, compares
   * - ``HB1xp67``
     - 1
     - 49
     - hold
   * - ``SDFHx1``
     - 2
     - 98
     - registers
   * - ``TIELOx1``
     - 1
     - 49
     - inputs of the cluster
   * - ``TIEHIx1``
     - 1
     - 49
     - inputs of the cluster

A cluster holds 25 cells in about 3.1 um2, so the base holds 1,225 spare
cells in about 151 um2, 0.36% of the core. The gates are the x1 sizes
because the flow's dont-use list bars the ``xp`` sizes from synthesis, and
a change is synthesized onto these types (design review E-4). Only the
hold cell is an ``xp`` size, and it is bound by hand. Each cluster has four
NAND2 and four NOR2 because the first planned change needs about 72 of
them within reach of the decoder (E-3). The gates' inputs are tied, those
of NOR2, OAI22 and XNOR2 high and the rest low, so that every output rests
at a fixed value. The gates and ties are dont_touch, so that repair never
takes them.

The two flops of a cluster are scan flops of the design's own type, with
D tied low. Their clock pins are on the clock net before the tree is
built, so the tree drives them as sinks and a later change adds none. The
two clusters nearest the middle of the ``tmr_clk`` registers put their
flops on ``tmr_clk`` (spare_10_1 and spare_10_2 in the layout of run 044,
4 flops), and every other
spare flop is on ``clk`` (94 flops), so that a fix in either domain can
take a flop without moving a sink between trees (E-5). The flops are
stitched into the chains like any register. The 29 ``clk`` chains then
hold 545 flops (one 532), and the ``tmr_clk`` chain 560, within 600
(run 044).

The floorplan check holds the clusters: their count against the grid drawn
from the rows and macros, the mix of each cluster, the spare flops on each
clock, no spare cell under a macro or its halo, and the farthest row point
from a cluster's centre. That distance may exceed the pitch only where grid
points fall on macros, and is bounded at 2.5 pitches. On the base it is
58.2 um, in the row sliver between the staging macro and the die's north
edge.

Hold repair at the loads
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's hold ECO on the routed layout puts a delay cell in front
of each register input under its 8 ps margin, the smallest of ``HB2xp67``,
``HB3xp67`` and ``HB4xp67`` that clears the margin without costing setup.
The repair's own buffering at a shared driver delayed every load of that
driver, 1,470 register inputs for 52 under the margin in release 1.4
(run 031), most of which had the margin already.

Disabled-CQ record count
------------------------

A completion record for a CQ that is not enabled is consumed and writes
nothing. A driver that tears a CQ down while completions are in flight
therefore loses them without a trace. The configuration ``qps_cqrf_eco``
counts these records in STATUS [47:32]. It is the register-file derivative
(``qps_cqrf``, the base below) with this one change, made in metal only on
the spare cells of the base's final layout of release 1.5, and it is built
at commit 7634c57, since the base's present layout differs in its ready
tree. The base's rates, cycle figures,
outline and pins hold unchanged. The change's RTL is kept apart
from the base's, so no source of the base or of the released configurations
changes. In ``qps_cqrf`` and in the other configurations the decoder drives
zeros in STATUS [47:32], and the count is always 0 there.

Counted records
~~~~~~~~~~~~~~~

A record leaves stage B of the CQ-state pipeline in the cycle in which
``b_move`` is high with ``b_kind`` at ``OP_CMP``. When the enable bit of its
old state (``cq_enabled``) is low, the record writes no CQE, raises no event
and leaves the CQ state as it was. We call this a drop, and the change counts
it. In the completion engine's terms the condition is

.. code-block:: verilog

   b_move & (b_kind == OP_CMP) & ~cq_enabled

which equals ``b_move & ~changed``. It holds for the retiring records whose
``write_cqe`` is low.

A record for a disabled CQ waits in stage B while the CQE register is full
(``b_stall``), as any record does, because the stall does not look at the
enable. No operation is issued while it waits, and the cache entry, held read
data or buffer copy that it takes its state from cannot change. The outcome
of the record is thus settled for as long as it stalls, and since ``b_move``
is high only in the cycle it leaves, it is counted once however long it
stalled. A lookup that hits a pending entry adds no wait in stage B (see
CQ-state pipeline), and the time a record spends in the input register ahead
of stage A has no effect on the count.

Whether a record counts follows the state it is applied to in pick order. A
record applied after a CQ_SET that disables its CQ is counted, and one
applied after a CQ_SET that enables the CQ writes its CQE.

Timing
~~~~~~

A drop reaches STATUS through three registers: one beside stage B in the
completion engine, one at the decoder at the far end of the crossing, and
the count itself. A STATUS read is a READ_REG of register 7. The decoder
takes its value from the register read mux in the packet's decode cycle,
which is the cycle after the decoder accepts the packet. Below, a read in
cycle c is one decoded in cycle c, and the record retires in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - State
   * - t
     - The record leaves stage B with the drop condition true.
   * - t + 1
     - ``u_cmp_engine.disabled_drop`` is high and crosses the block.
   * - t + 2
     - ``u_cfg_decode.disabled_drop_seen`` is high. The drop is counted, and
       ``u_cfg_decode.disabled_count`` takes the new value at the end of the
       cycle.
   * - t + 3
     - ``disabled_count`` holds the new value.

The count therefore moves two cycles after the retirement. A STATUS read in
cycle t + 2, the cycle in which the drop is counted, returns the old value,
and a read in cycle t + 3 or later is the first to return the new one.
Without contention a record taken on ``cmp_`` in cycle 0 leaves stage B in
cycle 2 (see Completion path), is counted in cycle 4 and first shows in a
read in cycle 5. Two records can leave stage B in consecutive cycles when a
stall ends with a record waiting behind it. Each register of the path
carries one drop a cycle, so consecutive drops are counted in consecutive
cycles and none is lost.

Saturation and reset
~~~~~~~~~~~~~~~~~~~~

The count stops at 65,535 and stays there until a ``clk`` reset. Drops after
that are not counted, and the count does not wrap.

The three registers are in the ``clk`` domain, with a synchronous reset on
``rst``, the third stage of the ``clk`` reset synchronizer.

* A ``clk`` reset (``rst_n``) clears them. A drop that is still in
  ``disabled_drop`` or ``disabled_drop_seen`` when ``rst`` rises is lost with
  the count. The field reads 0 in the first cycle after the reset ends, and
  it stays 0 until a drop is counted after the ports open. No STATUS read can
  be decoded in that first cycle, because the decoder takes no packet before
  the sweep has ended.
* A ``tmr_clk`` reset (``tmr_rst_n``) alone does not touch them, and records
  go on being counted through it. A STATUS read in the first cycle after it
  ends returns in [47:32] the count as if there had been no reset, with each
  drop that retired three or more cycles before the read. Bits [31:16] are
  unchanged, and bit 0 is low until the 16 periods have been acknowledged
  again.

Logic
~~~~~

The change adds these registers, all clocked by ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 32

   * - Register
     - Place
     - Bits
     - Next value
   * - ``u_cmp_engine.disabled_drop``
     - Beside stage B, in the channel of the CQ-state files
     - 1
     - The drop condition
   * - ``u_cfg_decode.disabled_drop_seen``
     - At the decoder
     - 1
     - ``disabled_drop``
   * - ``u_cfg_decode.disabled_count``
     - At the decoder
     - 16
     - One more while ``disabled_drop_seen`` is high and the count is below
       65,535

The engine drives ``disabled_drop`` on an output of the same name, and the
top connects it to an input of that name on the decoder.

* The drop condition is formed from signals that stage B already has, and
  ``disabled_drop`` takes it at the end of the retirement cycle.
* The wire from ``disabled_drop`` crosses the block in a cycle of its own
  and ends in ``disabled_drop_seen``. Neither the drop condition nor the
  counter shares a cycle with the crossing.
* The counter is built of four 4-bit carry-lookahead groups. Each group forms
  its propagate (all four bits set) and increments locally from its carry
  in. The carry into group k is the increment enable and the propagates of
  groups 0 to k - 1. The count is saturated when all four propagates are
  high, which is the carry out of group 3, and the increment enable is
  ``disabled_drop_seen`` while the count is not saturated. A ripple
  incrementer spread over spare clusters about 25 um apart would not meet
  1.25 ns.
* STATUS [47:32] joins the decoder's read mux. The STATUS arm of the
  register read (``register_value``) takes ``disabled_count`` in [47:32],
  where it has zeros in the base. The mux feeds the payload register in the
  decode cycle of a READ_REG, and the reply carries the count in its bits
  [111:96].

The plan counted about 120 cells and 18 flops. As synthesized onto the
spare types the patch has 177 gates and the 18 flops (below), and the run
record lists the spares it took by type and cluster.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The netlist has no named nets inside the units, so the change is written
once more as a patch over the base's registers and pins
(``eco/qps_cqrf_eco/patch.v``), with the same registers and the same
function, which the final equivalence proves against the patched RTL.

* The drop condition is taken from registers of stage B and the CQE
  register with the CQE clock gate's enable: a record of kind ``OP_CMP``
  leaves stage B when ``b_valid`` is set and the CQE register is not full
  and waiting (``cqe_held`` without ``cqe_ready_q``), and the ones among
  them that do not enable the CQE register are drops.
* The STATUS join is made at the D pins of ``payload[47:32]``. In the
  base the payload takes zeros there in exactly the case of a STATUS read
  (decode state, READ_REG, no framing error, index 7, no packet accepted
  in the cycle), so the new D value is the base's value or'ed with that
  case and the count.
* The spare flops have QN only, so the patch reads the inverted value of
  every register and drives every D pin with the true value.

The patch is synthesized onto the spare gates' types only, for its
shallowest logic and a fan-out of at most four, and binds to free spares
(``flow/eco_bind.tcl``). A spare of another type can take an INV, NAND2,
NOR2 or BUF with some of its inputs on its cluster's tie nets (a NAND2 on
an AOI22 with one pair tied low, an INV on an XOR2 with one input tied
high), because INV, NAND2 and NOR2 make 164 of the patch's 177 gates, where
they are 10 of a cluster's 20 gates. Each gate then moves to
another free spare, or swaps with a bound gate of its function, while that
shortens the patch's wires, weighed by how late each net's paths are on
the placement estimate at SS. A patch net whose estimate leaves a load over
240 ps of transition then takes a spare buffer halfway to its loads,
because the sign-off bars 320 ps; a spare flop's own net hands the buffer
only the patch's loads, so that its scan chain stays as it was. The drop's first flop stays at the spare
flop nearest stage B, and the other 17 flops move with the gates.

The change's nets are routed in a session of their own, started from the
bound layout's DEF, in which every other net, clock nets included, is held
as fixed wiring. A changed net that had wiring keeps it, less the paths to
pins that left it, and the router adds only the wiring to its new pins on
M2 to M4. The routed wiring of the changed nets is spliced into the bound
DEF, and a report from the base and final DEFs holds every layer above M4
and every other net unchanged (``make CONFIG=qps_cqrf_eco eco-layers``).
The bound netlist's changed nets, 270, set the ceiling of nets routed
again in the change's sign-off.

Metal-only rule
~~~~~~~~~~~~~~~

The change starts from the base's final layout and alters spare cells and
wiring only:

* Every base cell stays, with its place and orientation, and so do the fill,
  the clock tree and its sinks, the pins and the outline. The 18 flops must
  therefore be spare flops that the clock tree already reaches.
* M5 and the layers above, with their vias, are held. They are named as held
  before the change is first routed.
* Spare cells are connected, and base nets are cut and joined again below
  M5 where the change meets them (the inputs of the drop condition beside
  stage B and the STATUS arm of the read mux).

Verification
------------

The reference model (``model/qps_ref.sv``) is a transaction-level
SystemVerilog model written from this note and the interface note. It predicts
every host read and write, every WQE issued and every reply. The self-checking
top-level testbench (``tb/qps_tb.sv``) is written from the specification by
someone other than the RTL's author. It drives the ports through neighbour
models that keep the neighbour rules, compares against the reference model,
and asserts that no handshake completes while the logic behind the port is in
reset. Runs are chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Traffic
     - Checks and figures
   * - ``workload``
     - Sustained doorbells, WQEs and completions with arm doorbells, warm
       cache, backlogged SQs, read data with interleaved tags at the full
       ``rd_`` rate
     - ``doorbells_per_cycle``, ``wqes_per_cycle``, ``cqes_per_cycle``, and
       the activity for power
   * - ``latency``
     - Single completions with no other traffic
     - ``cqe_latency_cycles``
   * - ``misses``
     - Working set above 256 QPs, host round trip of 10 cycles, reads held
       behind earlier writes to the same address
     - Issue rate against the lock-slot table
   * - ``backpressure``
     - Random ready on every output, an arm after every CQE
     - Replies and write-backs complete
   * - ``config``
     - Every command, bad commands and indices, framing errors; twelve
       doorbells behind a READ_REG that waits for the decoder while a
       QP_CREDIT waits for its held context fill
     - Replies, STATUS; the doorbells are taken within 60 cycles while the
       fill is held
   * - ``rst_clk``
     - ``clk`` reset alone in mid-traffic, valid held at reset entry, a
       transfer in the first cycle the ports open
     - No lost or extra transfer, state after the sweep
   * - ``rst_tmr``
     - ``tmr_clk`` reset alone with moderation running and events held
     - Held EQEs released, STATUS bit 0
   * - ``ready_race``
     - Doorbells against ready-bit clears, credit at zero and refills
     - No QP left with work and a clear bit
   * - ``collide``
     - QPs packed into few sets: a hit and a miss in one set, two misses in
       one set, all four ways held
     - Replays, no lost update
   * - ``moderation``
     - Periods, held events, a fifth event, EQ_SET with events held
     - Release times, against each period in ``tmr_clk`` cycles times the
       ``clk`` cycles in one ``tmr_clk`` cycle
   * - ``fetch_race``
     - Doorbells racing unposted fetches (model findings M1 and M2), held
       reads, rings of one and two entries answered out of order, then two
       sweeps that put a QP's unposted WQE in each of the 64 staging
       entries, once with no doorbell after it and once posted and rung
       while its read is held
     - Every posted WQE leaves exactly once, no QP stalls, a QP with no
       doorbell after its unposted WQE is not fetched again, and each
       sweep covers an entry only with its own QP's fetch
   * - ``wb_overtake``
     - A dirty QP evicted while ``hw_ready`` is low for 40 cycles and while
       CQEs hold the port, then picked again
     - No fill read before its write-back leaves, no PSN used twice
   * - ``wb_order``
     - For each even lock slot, dirty evictions in that slot and the next
       whose write-backs wait together on a held ``hw_``, the next slot's
       first, with clean misses in other sets holding the lower slots. Once
       the first write-back has left, the even slot's victim is rung, and
       later every victim again
     - The victim waits until its own write-back leaves, every victim is
       served again, contexts in host memory
   * - ``evict_hit``
     - A QP picked again while another QP's miss holds its way and the fill
       has not been written
     - Replay until the fill, no lost update
   * - ``rewind_credit``
     - Credit 1, an unposted fetch, the WQE posted and rung while the fetch
       is out, a pick at zero credit, then the rewind
     - The WQE leaves without a further doorbell
   * - ``event_storm``
     - 100 armed CQs on one EQ with a 10 us period, and with moderation off,
       a record for each at the full rate. Then, with ``hw_ready`` low,
       arms whose consumer index is behind fill each EQ's queue to eight in
       turn
     - Every event gets its EQE, CQEs keep one every two cycles
       (``cqes_per_cycle_event_storm``)
   * - ``hw_slow``
     - ``hw_ready`` high one cycle in two, ``cmp_valid`` held high, with
       configuration packets, write-backs and events
     - Replies, write-backs and EQEs complete, no EQE ahead of its CQE
   * - ``arm_macro``
     - Records rotating over the even CQs 2 to 16, arms to the even CQs 100
       to 130 every ten cycles, SQ doorbells in the other cycles of ``db_``,
       then CQ_SETs of even CQs. A second phase sends the arms to the odd
       CQs 101 to 131. Written when bit 0 selected the macro, so under the
       parity select both phases spread over both macros
     - ``doorbells_per_cycle_arm_macro``, ``cqes_per_cycle_arm_macro``,
       ``cqes_per_cycle_arm_idle_macro``, against the stated rate
   * - ``paired_cq``
     - 48 QPs with CQs 2k for sends and 2k + 1 for receives, three records
       in four to receive CQs at the full rate, each CQ armed again after
       every eighth CQE, SQ doorbells in every free ``db_`` slot
     - ``cqes_per_cycle_paired_cq`` at least 0.49,
       ``doorbells_per_cycle_paired_cq``
   * - ``one_macro``
     - Records rotating over eight CQs of one macro under the parity select,
       arms to 16 other CQs of that macro every ten cycles
     - ``cqes_per_cycle_one_macro`` against the stated rate (0.40 in the
       released configurations, 0.50 in the register-file derivative),
       ``doorbells_per_cycle_one_macro``
   * - ``cq_rows``
     - For each CQ-state macro and each row bit, two CQs whose rows differ
       in that bit alone, recorded in turn with 31 other CQs between two
       records of one CQ, so that every record misses and reads its row
     - No two CQs share a row: every CQE at its own ring and index, every
       event on its own EQ
   * - ``rf_bypass``
     - Records at the full rate rotating over six CQs of one file (one
       macro in revision A), each a miss that evicts a changed entry, and
       every 14 cycles an arm to the CQ just evicted, swept from one record
       before to four after, so that for one offset the arm is looked up in
       the cycle its entry leaves the write buffer (the protocol model's
       counterexample)
     - No CQE at a stale producer index, no lost or extra event
   * - ``cq_set_meet``
     - A record and a CQ_SET of one CQ in both orders 0 to 5 cycles apart,
       with the CQ cached, in the write buffer behind busy arms, or not
       cached, armed on odd gaps
     - Each CQE wholly in the old or the new ring; both orders seen; the
       next record, arm and record follow the new state
   * - ``arm_after_miss``
     - A record that misses and an arm of its CQ taken from eight cycles
       before to six after the record, so that the arm is looked up in the
       cycle after the record's miss for some offset, armed and not
     - Exactly the events of one order; both orders seen on armed CQs
   * - ``miss_in_flight``
     - As ``arm_after_miss`` with two records of the CQ back to back, the
       second looked up while the first one's row is on its way
     - As above; the arm ahead of both records and later both seen
   * - ``set_fill``
     - CQ_SETs of uncached CQs every six cycles among records that miss and
       evict at the full rate, then CQ_SETs of CQs just evicted, 0 to 3
       cycles after their CQE
     - Every later CQE and event follows the new state
   * - ``idle_credit``
     - Six QPs with more send credit than posted WQEs, each rung once; two
       more rung again while the reads of their unposted WQEs are held;
       then every QP posts and is rung again
     - No fetch for 400 cycles once the drops have landed, with credit
       left; the QPs rung after their unposted fetch are fetched again
       after the rewind; every later WQE leaves
   * - ``clears``
     - Warm QPs, half enabled at zero credit and half not enabled, so that
       every pick clears its bit. Eleven patterns of 4,000 SQ doorbells,
       back to back, each QP set from a reset: QP 128r + r mod 64 (r = 0
       to 127, each alone in a row of macro 0) in turn and at random, the
       QPs of rows 0, 2, 4 and 6 in turn and at random, QPs 0 to 255 in
       turn, 256 QPs packed n to a row into 256/n rows of macro 0 (QP
       128i + (ni + j) mod 64, n = 16, 8, 4 and 2) at random, 128 QPs in
       64 rows of macro 0 and 128 in 64 rows of macro 1 at random, nine
       doorbells in ten to the first, and 256 QPs each alone in a row of
       either macro at random. Then two QPs are granted credit and rung in
       every cycle
     - ``doorbells_per_cycle_clears``, the least rate of the eleven, at
       least 0.99; no fetch and no WQE of the QPs at zero credit or not
       enabled; 0.45 WQEs a cycle or more from the two QPs
   * - ``row_changes``
     - As ``clears``, with every doorbell going to another row of macro 0:
       the 256 QPs of two to a row rung row by row, and the QPs alone in
       their rows rung in turn beside a QP in each row with 40 WQEs and
       credit for 40, rung once before the doorbells
     - ``doorbells_per_cycle_row_changes``, the least rate of the two, at
       least 0.99; only the QPs with WQEs fetch and issue; their WQE rate
       is printed

``+test=`` also takes a list of runs separated by commas, each started from
a reset of both domains with a fresh host memory and reference model. The
sign-off runs the last sixteen rows as one such list, because its bench
list holds at most twelve entries, so one failure there is reported for the
list and the log names the run. The five rows from ``rf_bypass`` to
``set_fill`` are the register-file derivative's directed cases (design
review C-1 to C-4) and run in every configuration. While one of them has a record and an arm or CQ_SET of one
CQ close together, the bench holds that CQ's records, doorbells, CQEs,
EQEs and replies back from the reference model until the traffic settles,
then applies the first order allowed by the interface note (order free,
but a record whose CQE was written before a doorbell was taken stays ahead
of it) that gives exactly the CQEs written and the EQEs on each EQ, and
checks the held writes against the model in the order they were written.
All twelve runs took 2.8 s of simulation in the derivative's sign-off bench
and 2.4 s in revision A's (run 032, the runs' own wall times added up).

The metal-only change (``qps_cqrf_eco``, see Disabled-CQ record count)
adds eight runs to the end of that list, in its own bench patch
(``eco/qps_cqrf_eco/tb.patch``), and every STATUS read of every run checks
[47:32] against the model. The model bounds the count at each read by the
records that may and must have been counted by then, since the ports show
neither the cycle a record leaves stage B nor the cycle a read is decoded,
so a read after a quiet record path is exact.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Traffic
     - Checks and figures
   * - ``drop_count``
     - Records for disabled CQs between records for enabled ones at the
       full rate, STATUS read every 23 cycles, CQ_SETs that enable and
       disable CQs next to records in both orders, records held in stage B
       while ``hw_ready`` is low
     - Every read within the model's bounds, exact once settled
   * - ``drop_reset``
     - A ``tmr_clk`` reset alone, without and with records flowing, then a
       ``clk`` reset alone with a record for a disabled CQ in flight
     - The count kept through the first and cleared by the second, read
       as early as the ports allow after each
   * - ``drop_saturation``
     - 65,535 and more records for disabled CQs and as many framing errors
     - Both STATUS counts read one short of 65,535, at it and 40 past it
   * - ``backpressure_drops``, ``cq_rows_drops``, ``rf_bypass_drops``,
       ``cq_set_meet_drops``, ``set_fill_drops``
     - The runs of those names with records for disabled CQs mixed in
     - An exact STATUS read at the end, records taken less CQEs written

Arms to a disabled CQ are not part of the change's runs, and the
specification gives them no rule of their own.

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic. In run 013 (RTL of 1ca498b) the bench caught 27 of 30 and 20
of 20, and at the grade's 1.0 ns it caught the same 27 of 30 and 20 of 20
(run 021). There a fourth mutant survived until the ``config`` run checked
the doorbells behind a packet that waits for the decoder: the doorbell
merge's pop made to wait for a free packet register on every beat, which at
1.25 ns only the EQE delay bound of ``hw_slow`` had caught. The ``config``
run now catches it at both periods.

A third survivor, the doorbell-seen compare of one staging entry stuck at
true, kept that entry's mark set, so a QP whose unposted WQE was dropped
there kept its ready bit with no doorbell and was fetched a third time.
``fetch_race`` sweeps an unposted WQE through every staging entry to catch
exactly this, but it credited each round to the tag of the last WQE fetch
of any QP. Fetches of other QPs still arriving from the run's earlier parts
took that tag in the sweep's first round, so at the sign-off's seed the
faulty entry was counted without being tested. The sweep now waits until
the other QPs' reads have settled, credits an entry only to the swept QP's
own fetch, and pads with fetches of another QP to the next entry not yet
swept. It catches the mutant, and the bench catches 28 of 30 and 20 of 20
in every configuration (run 032). The two survivors, and why the bench
does not see them:

* An inverted clock on the clock gate of one staging entry makes that entry
  take its doorbell-seen mark half a cycle early. A QP then keeps its ready
  bit more often, which costs extra fetches and is allowed by the interface
  note.
* The sweep-done product of the top stuck at true opens the completion port
  on its own sweep alone, which is the longest of the three, so nothing
  changes after any reset.

With the ready tree's held sets and row checks (3f8e64f) the draw changed.
In revision A it left a compare of the context cache's write-back
completion queue alive, which closed the wrong lock slot's write-back, and
the ``wb_order`` run now catches it (84b6db9). The bench then catches 28 of
30 and 19 of 20 in revision A (run 042), and again with the clear queues
of sixteen entries (run 044). The control survivor is the write
enable of ready leaf 0 stuck at true. With nothing taken the leaf's write
mask is all zero, so that write changes nothing, and no bench can see it.

Array index ranges
~~~~~~~~~~~~~~~~~~

Synthesis warns that four reads could index past the end of their arrays.
The simulator returns X for such a read and the equivalence check takes X as
don't-care, so neither would show one. In each case the logic that forms the
index keeps it in range, as the table gives. An assertion in
``tb/qps_index_bounds.sv`` checks each index at every ``clk`` edge once the
synchronized reset has been seen, against the size of its own array, so the
bound follows ``NUM_LOCK_SLOTS``. The assertions are bound into the two
modules and run with every test of the bench (``make check-index-bounds``).
They are kept out of the sign-off bench, which may not reach inside the
design. A planted case forces each index out of range for one cycle, and
``make check-index-bounds-bad`` passes only when all four assertions fail on
it. In the register-file derivative, synthesis warns of the first read
alone: its write buffer has one entry and no index, and the assertions,
which bind into the released completion engine, run with revision A's RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Read
     - Why the index stays in range
     - Assertion
   * - ``done_queue[done_head]`` in ``qps_ctx_cache``, six entries with
       ``NUM_LOCK_SLOTS`` = 6, 3-bit head
     - The head is reset to 0 and moves on by one with each ``wb_done`` that
       finds the queue not empty. At the last entry (``LAST_SLOT``, 5) it
       returns to 0 instead, so it never holds 6 or 7.
     - ``done_queue_index``
   * - ``entry_macro[write_entry]`` in ``qps_cmp_engine``, bits 2 to 0
     - ``write_entry`` is the lowest valid write-buffer entry whose macro no
       waiting completion or arm is about to read, and 0 when there is none
       (a full buffer then writes its oldest entry). The search covers
       entries 0 to 2 and gives only those numbers, so 3 cannot arise in any
       state.
     - ``entry_macro_index``
   * - ``buffer_cqn[write_entry]``, entries 0 to 2
     - The same index as the row above.
     - ``buffer_cqn_index``
   * - ``buffer_state[write_entry]``, entries 0 to 2
     - The same index as the row above.
     - ``buffer_state_index``

Other checks
~~~~~~~~~~~~

The protocol models run by ``make model`` check the protocol before the RTL:
``model/message.m`` covers the messages between the units for one or two QPs,
``model/loop.m`` the context loop cycle by cycle with its slots, bypass
and replays, and ``model/cq_pipeline.m`` the register-file derivative's
CQ-state pipeline cycle by cycle with its pending entries, write buffer and
bypass. The protocol model notes say what they leave out, what their writer
had to decide and what they found; the CQ-state model's one counterexample,
from a copy without the bypass, is the bench run ``rf_bypass``. Gate simulation from random and all-ones starts, coverage and mutants
run in sign-off. Our own scripts add a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, the clock skew and insertion delay at every corner, hold with
6 ps kept at FF, and for revision B the comparison of its clock cells with
revision A and the share of instances disturbed.

Status
------

The RTL was frozen at 63b4931, the commit of its last change, and its first
routed layout passed every check of a whole sign-off run but the record of
its figures (run 009). From there on an RTL change needs a reason from a
report, a review finding or a failing test, and each one is listed here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Reason
     - Covered by
   * - Other host-write sources take a beat after two CQEs
     - LR-2, S-5 in the design review
     - ``hw_slow``
   * - An arm or CQ_SET refused once goes ahead of the next record
     - LR-1, S-6, and R-3 of the review of the event and arbitration
       changes
     - ``arm_macro``
   * - No 16-cycle spacing of EQEs; an EQE waits only for the CQEs ahead of
       it at its pick
     - S-4, R-1 and R-2
     - ``event_storm``, ``moderation``, ``backpressure``
   * - Event queues of eight entries instead of six
     - R-4, failing ``event_storm`` run (0.42 CQE a cycle)
     - ``event_storm``
   * - CQ state in the macro given by the parity of the CQ number, and a
       three-entry write buffer that writes the oldest entry of a macro no
       operation wants
     - S-6, failing ``paired_cq`` run (0.483 to 0.486 CQE a cycle)
     - ``paired_cq``, ``arm_macro``, ``one_macro``
   * - A clear queue for each leaf macro, every waiting clear of the row
       being written joins the write, and an urgent head goes before the
       doorbell
     - Failing ``clears`` run (0.8995 doorbells a cycle), Q-1
     - ``clears``, ``ready_race``, ``fetch_race``, ``make ready-tree-rates``
   * - A head clear reads its row first and leaves without a write when
       the row holds no other bit; a doorbell that does not get its macro's
       write port is held with the other sets of its row
     - Failing ``clears`` run (0.5015 doorbells a cycle with QPs each alone
       in a row of one macro, rung in turn), Q-1
     - ``clears``, ``ready_race``, ``fetch_race``, ``make ready-tree-rates``
   * - Clear queues of sixteen entries, a head urgent only after 255
       cycles or with fourteen entries queued, and no picks from a macro's
       rows while eight entries are queued for it
     - Failing ``clears`` run (0.8457 doorbells a cycle with 256 QPs in
       128 rows of one macro at random), P-1
     - ``clears``, ``row_changes``, ``make ready-tree-rates``

Revision B was made from revision A's final database by the ECO stage, with
the RTL unchanged, and both revisions passed a whole sign-off in one run of
``make signoff`` (run 016).

The 1 GHz grade is built from the same RTL with no change. Its layout
passed every layout, timing, power and structure check of its sign-off
(run 019). The bench's ``moderation`` run counted a ``tmr_clk`` cycle as
8 ``clk`` cycles and so failed at 1.0 ns, where the timers release events
10 x (12 + 3e) cycles apart, exactly their period. The bench now takes the
ratio from the two clock periods, and the grade passed its whole sign-off
with ``--release`` in release 1.2 (run 021), bench, netlist simulation,
coverage and mutants included.

The compact outline is revision A's netlist on a core sized at 65%
starting utilization. Its first layout passed every check of its sign-off
but the record, which had no row yet, and kept +5.9 ps of FF hold, under
the 6 ps kept for the chip. With a hold repair on the routed layout it
passed its whole sign-off (run 024) and, with the other three
configurations, release 1.3 (run 025).

The register-file derivative is a fifth configuration with its own
completion engine and CQ-state wrapper under ``rtl/cqrf/``; no released
source changed, and revision A's synthesized netlist and the four released
final DEFs stayed byte for byte those of release 1.3 (run 026). Its first
layout needed a hold repair on the routed layout (run 027), and it passed
every check of its sign-off but power and IR drop, which its locked limits
stop with an assumed power for ``fakeram_256x64``, a macro it does not
hold (run 028). Its bench, netlist simulation, coverage and mutant checks
run on its own RTL. Release 1.4 (run 029) signed off the four released
configurations again, with the derivative's directed runs in their bench,
and left the derivative open on the same two checks. The project's own
estimate stands in for them (run 030): 114.0 mW on the workload window,
15.1 mW over revision A by the same method, all in the register files'
Liberty views and assumed power, and a static drop of 2.28% of VDD and
2.23% of VSS at that power.

The miss-heavy issue rate with six lock slots is about 0.28 WQE a cycle.
In the four released configurations, with arms to a CQ macro that records
keep busy, the CQE rate falls below one every two cycles (S-6, open).
Under the parity select that takes records on CQs of one macro
(``one_macro``, 0.40 CQE a cycle). The register-file derivative keeps 0.50
there (run 028). Figures that rest on the SRAMs' typical-only
views (macro timing with a 10% derate, macro power, IR drop) are estimates.
