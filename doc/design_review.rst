Lechwe-QPS design review
========================

The plan was reviewed before any design work by readers who had no part in
it and were given only the requirements and the plan. Each reading was
independent and took its own angle: ordinary operation, limits with errors and
mode changes, and the budgets. The readers worked concrete cases through the
plan step by step, recomputed its area, pin counts, timing budgets and rates,
and reported only faults that they could show with a failing case. The plan
was then fixed, and the specification carries every fix. No requirement was
eased.

Bench runs are named as the ``+test=NAME`` plusargs of the top testbench. The
protocol models are ``message`` and ``loop``. Run 009 is the whole sign-off
of the first routed layout (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - QP A has credit and 500 posted WQEs, QP B has zero credit and 500
       posted WQEs. The pick alternates between them, B's picks fetch
       nothing, and A gets one loop pass in four cycles, 0.25 WQE a cycle.
       Clearing B's bit at zero credit alone would strand B, since a refill
       did not set it.
     - serious
     - A pick at zero credit fetches nothing and clears the ready bit. A
       refill that raises the credit from zero sets the bit and cancels a
       waiting clear, like a doorbell.
     - ``message``, ``ready_race``
   * - DR-2
     - Access q hits way 2 of set 5 and writes in cycle 3. A miss of r in set
       5 reads the tags in cycle 2 and picks way 2 as victim, so q's old
       image goes to the host, q's update is lost and a WQE is sent twice
       with a reused PSN. Two misses in one set also pick the same way.
     - serious
     - Slots record QPN, set and way. Victims come only from ways that no
       slot holds and the access in E2 does not use. An access whose four
       ways are held is replayed, and a miss keeps its way until its fill is
       written.
     - ``loop`` (both cases), ``collide``, ``misses``
   * - DR-3
     - Dirty QP V (fetch index 37) is evicted and ``hw_`` accepts its
       write-back. V misses again, and its fill read is served before the
       host has written the write-back, so index 30 comes back and WQEs 30
       to 36 are sent again. Nothing ordered ``rr_`` behind ``hw_``.
     - serious
     - The host must return data that includes every write accepted on
       ``hw_`` to the same 32 bytes before the read was accepted (interface
       note, integration notes). The block replays V's accesses until its
       write-back has been accepted on ``hw_``.
     - ``message``, ``misses`` with a host model that holds reads behind
       same-address writes, planted fault ``host_read_overtakes_write``
   * - DR-4
     - With the fill written by a second loop pass, a miss holds its slot
       about 22 cycles at a 12-cycle host latency. Four slots give 0.18 WQE
       a cycle, and two passes for each WQE cap any slot count at 0.25.
     - serious
     - The fill request leaves at E1, and the fill is written without a read
       in a pass that carries no hit, with the pick's update applied. The
       hold drops to about 16 cycles at a 10-cycle round trip, giving 0.25
       at 4 slots and the ``rd_`` limit of 0.33 from 6 slots.
     - ``misses``, lock-slot table of the specification
   * - DR-5
     - Every completion goes to CQ 6 at one every two cycles, which uses
       every cycle of its single-port CQ macro. An arm after every eight CQEs
       needs 18 port cycles in 16, so CQEs fall to 0.44 a cycle or arms back
       up into ``db_`` and stop doorbells.
     - serious
     - A four-entry CQ-state cache in flops, whose hits need no macro access.
       Arms, those to uncached CQs included, wait in order in a four-entry
       queue and are applied one by one in cycles without a record.
     - ``workload`` with arm doorbells (``cqes_per_cycle``,
       ``doorbells_per_cycle``)
   * - DR-6
     - With synchronous reset, ``db_ready`` is still high in the cycle the
       reset reaches the logic, so a doorbell accepted then is lost with the
       input register. Up to three beats a port are lost this way.
     - serious
     - Three-stage reset synchronizers. Port handshake flops are cleared from
       the second stage and the rest from the third.
     - ``rst_clk``, ``rst_tmr`` with valid held at reset entry, bench
       assertion on handshakes in reset
   * - DR-7
     - Tags, leaves and CQ state sit in SRAM that no reset touches. From all
       ones every tag is valid and dirty, the first miss of each set writes
       garbage over a real QP's context, and a doorbell makes the pick return
       all 64 QPNs of its row.
     - serious
     - After every ``clk`` reset the leaves, the tag valid and dirty bits and
       the CQ state are swept (256 cycles), with the ports closed until the
       sweep ends. SRAMs are disabled while ``scan_en`` or ``test_mode`` is
       high.
     - ``rst_clk`` with a transfer in the first open cycle. Sign-off gate
       simulation from random and all-ones starts, passed on the synthesized
       and final netlists in run 009.
   * - DR-8
     - At a ``clk`` reset the host still presents ``rd_`` beats of tag 5.
       After the reset tag 5 goes to another QP and the stale beats are taken
       as its WQE. A reset between the two beats of a configuration packet
       makes the payload decode as a header, and a half-sent WQE is followed
       by another beat 0.
     - serious
     - The neighbours share ``rst_n`` and drop their outstanding and part-sent
       transfers on it. ``db_last`` frames packets, and a packet out of frame
       is dropped and answered with a FRAMING reply.
     - ``rst_clk`` with neighbour models that reset with the block,
       ``config`` with framing errors
   * - DR-9
     - EQ 3 holds an EQE under moderation when ``tmr_rst_n`` pulses alone.
       Its counter restarts, its expiry toggle never changes, and the EQE is
       never written, so the host gets no interrupt. The other periods are
       lost too.
     - serious
     - Periods live in ``clk`` registers. A timer reset releases every held
       EQE, and expiries are ignored, with moderation bypassed, until all 16
       periods have been sent again and acknowledged.
     - ``rst_tmr``, ``moderation``
   * - DR-10
     - Each staging macro takes one write and one read for every WQE, so at
       0.5 WQE a cycle it is busy every cycle. Beats returned as 3.0, 5.0,
       3.1, 5.1 leave no cycle in which issue can read the pair, and issue
       falls to one WQE in four cycles.
     - serious
     - The two beats of a tag return on consecutive transfers (neighbour
       rule). Both beats are written in one cycle and read in one cycle.
     - ``workload`` with interleaved tags at the full ``rd_`` rate
       (``wqes_per_cycle``)
   * - DR-11
     - The context block holds 22 mW of macros and about 3 mW of logic in
       about 97 x 98 um, about 2.7 W/mm2. With each bump feeding the mesh at
       one point, the drop there reads about 5% against the 3% limit.
     - serious
     - The feed is stated as VDD and VSS bumps in a checkerboard, 50 um apart
       on each rail, each over its 16 um pad, with a denser M8 and M9 mesh
       over the context block. The 3% is the block's share of the chip's
       budget.
     - Sign-off static IR with the bump array as power sources: 2.36% on
       VDD and 1.50% on VSS in run 009
   * - DR-12
     - An EQE after every CQE, with moderation off, fills ``hw_`` with CQEs
       and EQEs. Replies and write-backs starve, a configuration packet
       blocks ``db_``, and victims hold lock slots.
     - minor
     - CQEs go first and the other sources share the rest round robin. An EQ
       writes at most one EQE every 16 cycles, with or without moderation.
     - ``backpressure`` with an arm after every CQE, ``moderation``

The readings found these sound, with the figures now in the specification:
the two-cycle visibility of an update, the even and odd macro phases, macro
and core area, pin counts against the M4 and M5 tracks in both revisions, the
first loop stage at about 790 ps of 1,250 ps, the port slack in both
revisions, the five stages of the completion path, the size of the revision B
ECO and the 128 read tags.

Review of later changes
-----------------------

The changes made to the architecture after the first review were reviewed in
the same way, by a reading independent of their design. It took the
requirements, the plan as first reviewed and the present specification, and
not the RTL or the testbench. Each change was compared with the plan, the
rates, budgets, latencies, north-edge pin counts and scan shift time that it
touches were recomputed, and concrete cases were stepped through, cycle by
cycle where timing mattered. The slot hold under misses was stepped with a
short cycle model of the loop and the host, which is not kept. No bench run
was made for this review. Only faults shown by a failing case are reported,
and the rows without one say what was checked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - Arms applied one by one from a four-entry queue. DR-5's case passes:
       CQ 6 stays cached, each arm takes one of the cycles without a record,
       and the queue never holds more than one arm. Arms that miss the
       CQ-state cache fail. Records rotate over CQs 0, 2, 4, 6 and 8 at one
       every two cycles, so with LRU replacement every record misses, evicts
       a changed entry and keeps CQ macro 0 busy in every cycle. An arm of
       another even CQ, one after every eight CQEs, needs a read and an
       eviction write on macro 0. If records keep the macro, the arm waits at
       the head, three more arms fill the queue, and the fifth, 64 cycles
       after the first, stops the SQ doorbells behind it on ``db_`` for as
       long as the records flow. If the arm takes the macro, each one costs a
       record slot and CQEs fall to 0.44 a cycle. Merging arms of one CQ
       would not have helped.
     - serious
     - An arm at the head that needs a macro cycle takes the next record slot
       (``cmp_ready`` stays low two more cycles), so arms never wait on
       records and ``db_`` keeps its rate. The interface states the CQE rate
       of one in two cycles for records that hit the CQ-state cache or spread
       over both macros, less one record slot for each arm that misses.
     - ``workload`` with records rotating over five even CQs and arms to
       other even CQs (``doorbells_per_cycle``, ``cqes_per_cycle``)
   * - LR-2
     - ``cmp_ready`` low after each transfer. This keeps CQEs to half the
       ``hw_`` beats only while ``hw_ready`` is high. With ``hw_ready`` high
       one cycle in two and ``cmp_valid`` held high, records arrive as fast as
       ``hw_`` drains. Once one other beat has gone, the CQE path stays full
       and a CQE waits at every arbitration, so replies, EQEs and write-backs
       get no beat. The reply to a QP_CREDIT never leaves, the decoder holds
       the next configuration packet and ``db_`` stops behind it, and a dirty
       victim's write-back keeps its lock slot.
     - minor
     - A reply, EQE or write-back that has seen two CQEs go ahead of it takes
       the next beat. A slow ``hw_`` then backs up into ``cmp_ready`` instead
       of starving the other sources. The uncontended CQE latency does not
       change.
     - ``backpressure`` with ``cmp_valid`` held high and ``hw_ready`` high one
       cycle in two
   * - LR-3
     - Ready-bit rules of the protocol models, checked. In M1, QP q fetches
       WQE 1 unposted with its last credit, the host posts and rings after the
       fetch, and a pick at zero credit clears the bit. The rewind carries the
       doorbell flag, sets the bit and returns the credit, and WQE 1 issues.
       In M2 the doorbell comes after the drop and cancels the staging's
       clear. Picks of q at zero credit from the cycle after the drop to the
       cycle after ``rew_done`` see ``rew_pending`` and leave the bit, a pick
       that waited for its fill included, and the clear of a pick in the drop
       cycle is followed by the doorbell's set, which wins. In L1, A hits way
       0 that D's miss holds and is replayed until D's fill is written. A then
       misses, and its fill returns its last image.
     - none
     - none needed
     - ``ready_race``, ``fetch_race``, ``collide``
   * - LR-4
     - Fetch reserve of ``NUM_LOCK_SLOTS`` + 2, checked. When pick P enters
       E0, at most ``NUM_LOCK_SLOTS`` earlier picks wait in slots for their
       fills, and one is in E2 sending a fetch that the free count, a cycle
       late, does not show yet. P thus makes at most ``NUM_LOCK_SLOTS`` + 2
       fetches that the count has not seen. At 6 slots the reserve is 8 of
       the 64 entries. About 10 entries are in use at 0.5 WQE a cycle with a
       10-cycle round trip, and the 56 left carry that rate up to a round
       trip of about 100 cycles.
     - none
     - none needed
     - ``misses``, ``backpressure``
   * - LR-5
     - WQE order between QPs by fetch, checked. Pick a1 of QP a misses and
       pick b1 of QP b hits in the next pass. b1 sends its fetch at once and
       a1 only when its fill is written, about 16 cycles later, so b1's WQE
       leaves first, as the interface now says. A later pick of a is replayed
       while a's miss is pending, so fetches, PSNs and WQEs of one QP stay in
       pick order. Fetches enter ``rr_`` in the order they were sent, so the
       testbench can take the order between QPs from the fetch requests on
       ``rr_``.
     - none
     - none needed
     - ``misses``, ``collide``
   * - LR-6
     - Send credit bounded by the SQ size, checked. An SQ of one entry (log
       0) has issued and completed WQE 0 and has two credits outstanding, so
       fetches of index 1 and 2 are in flight. The host serves the read of
       index 2 first, from memory that still holds WQE 0 with owner bit 1,
       which index 2 expects, then posts WQE 1 and serves index 1. Both read
       as posted, and WQE 0 goes out again as index 2. With at most one
       credit outstanding, index 2 is fetched only after WQE 1 has completed,
       so its read finds WQE 1 or WQE 2 and never an image two passes old.
     - none
     - none needed
     - ``fetch_race``
   * - LR-7
     - Scan in 30 chains. The figures hold. 16,246 registers give 29 ``clk``
       chains of 542 flops (516 in the last) and a ``tmr_clk`` chain of 556,
       all within 600, and the longest shifts in 5.6 us at 100 MHz. The north
       edge carries 66 pins on about 256 um, about 5,300 M5 tracks (1.2%),
       with the closest pins about 1 um (21 tracks) apart. The north-edge
       rows of the specification and of the integration notes still put chain
       19 beside ``tmr_clk``, and the pin table counts 46 north pins. Chain 29
       is the ``tmr_clk`` chain, so a chip-level hookup made from those rows
       shifts a ``clk`` chain on ``tmr_clk`` and the ``tmr_clk`` chain on
       ``clk``.
     - minor
     - Both rows name chains 0 to 14 west and 15 to 28 east of the centre
       group, with chain 29 next to ``tmr_rst_n`` as recorded, and the pin
       table counts 66 north pins.
     - open
   * - LR-8
     - Six lock slots. A miss holds its slot about 16 cycles at a 10-cycle
       round trip, and 6/16 = 0.375 against the ``rd_`` limit of 0.33, so the
       limit is reached while the slot period stays within 18 cycles. Stepped
       with fill beats contending with fetch beat pairs on ``rd_`` and for
       fill passes, the period settled at 18 cycles, so 6 slots give 0.32 to
       0.33 with no margin, and about 0.30 at a 12-cycle round trip, where 8
       slots still give 0.33. The reserve of LR-4 becomes 8 entries and the
       fill tags 64 to 69. The specification still gives 8 as the default
       and argues for it.
     - minor
     - The lock-slot section gives 6 as the default and states that it
       reaches the ``rd_`` limit at a 10-cycle round trip with no margin.
     - ``misses``
   * - LR-9
     - Arm merging left in the specification. Its completion engine still
       merges arms to cached CQs into the entry and arms of one uncached CQ
       in the queue, and its budget says the CQE rate holds because arms
       merge. CQ 20 is not cached and its producer index is 10. Arms with
       consumer index 8 and then 9 arrive back to back. The interface gives
       two events, the first at once and the second after the first has
       disarmed the CQ. The specification's queue merges them into one arm
       and one EQE.
     - minor
     - The completion engine section and the budget say that every arm waits
       in order in the four-entry queue and is applied alone in a cycle
       without a record, as the interface and the unit notes do.
     - ``backpressure`` (an arm after every CQE, EQEs checked against the
       reference model)
   * - LR-10
     - EQ spacing in DR-5's case. An arm after every eight CQEs to CQ 6
       raises one event every 16 cycles on one EQ, exactly the spacing limit.
       The specification bounds the spacing from below and counts it from
       ``eqe_done``, which comes in the cycle after the EQE leaves, but never
       says that an EQ sustains one EQE every 16 cycles. Counting 16 cycles
       from ``eqe_done``, with two cycles from the EQ engine to the port,
       spaces the EQEs 19 cycles apart. The six-entry event queue then gains
       an event about every 100 cycles and reaches five after about 500, the
       engine holds records, and CQEs settle at 8 in 19 cycles (0.42).
     - minor
     - The spacing counts from one transfer on ``hw_`` to the next. The next
       EQE of an EQ is picked 16 cycles after the last one left, less its
       shortest path from the EQ engine to the port, and the specification
       states that an EQ sustains one EQE every 16 cycles while ``hw_ready``
       is high.
     - ``workload`` with DR-5's case (``cqes_per_cycle``), ``moderation``
       (spacing of exactly 16 cycles reached)

Second review of the plan
-------------------------

A second reading of the plan and the requirements, without the RTL and with
no run, stepped six cases through the plan. Each was then turned into a
bench run and run on the design as it stood. Cases S-1 to S-3 were already
handled by the design, and each of their runs is also shown to fail on a
planted fault that removes the mechanism. Cases S-4 to S-6 failed and
changed the design, after the RTL freeze, with this review as the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Dirty QP V is evicted while ``hw_ready`` is low for 40 cycles, or
       while CQEs take the port, so its write-back still waits inside the
       block. V is picked again and misses, and its fill read is accepted
       on ``rr_`` before the write-back on ``hw_``. The host rightly returns
       the old context, and V sends a WQE again with a used PSN.
     - serious
     - Already in the design. The slot keeps the victim's QPN until
       ``wb_done``, which the host write unit pulses only once the beat has
       left its output register on ``hw_``. Every access of that QPN is
       replayed until then, wherever the write-back waits.
     - ``wb_overtake``, planted fault ``victim_compare_removed``
   * - S-2
     - QP N misses and takes V's way, and the tags still show V until N's
       fill is written. V is picked in the meantime, hits the old way, and
       its update is overwritten by N's fill. V's next access fetches its
       old PSN.
     - serious
     - Already in the design (loop model finding L1). An access that hits a
       way held by another QP's pending miss is replayed until that fill is
       written.
     - ``loop`` model, ``collide``, ``evict_hit``, planted fault
       ``held_way_hit_not_replayed``
   * - S-3
     - Credit 1, WQE k unposted. The fetch of k takes the last credit, the
       host posts k and rings, a pick at zero credit clears the ready bit,
       and the rewind restores the credit to 1 with the bit clear. A later
       refill raises the credit from 1, so nothing sets the bit again.
     - serious
     - Already in the design (protocol model finding M1). The rewind
       carries the doorbell-seen flag of the unposted entry and sets the
       ready bit when it restores the credit.
     - ``message`` model, ``fetch_race``, ``rewind_credit``, planted fault
       ``rewind_ignores_doorbell``
   * - S-4
     - 100 armed CQs on one EQ each get a record within one moderation
       period. The EQ's queue holds six events, and moderation releases
       them at the fifth, so none is lost. The 16-cycle spacing of one EQ's
       EQEs, however, drains the queue at one event in 16 cycles against
       one in two arriving, so ``evt_space`` holds ``cmp_`` for about 1,600
       cycles, and for about 8,000 with 512 CQs.
     - serious
     - The spacing is removed. EQEs of an EQ leave as fast as ``hw_`` takes
       them, and the share of the other sources on ``hw_`` (S-5) bounds what
       they take from replies and write-backs, which was the purpose of the
       spacing (DR-12, LR-10). A store of one waiting event for each CQ in
       flops, the other fix considered, synthesized to 19,197 cells for the
       EQ engine against 7,664, and was not taken.
     - ``event_storm``, ``moderation``, ``backpressure``
   * - S-5
     - As LR-2. CQEs at one every two cycles and ``hw_ready`` high one cycle
       in two leave a CQE waiting at every beat, so write-backs, EQEs and
       replies never leave.
     - serious
     - A reply, EQE or write-back that has seen two CQEs leave the transport
       register while it waited takes the next beat. A slow ``hw_`` then
       backs up into ``cmp_ready``.
     - ``hw_slow``
   * - S-6
     - As LR-1. Records over eight CQs of one CQ macro miss the CQ-state
       cache and keep the macro busy in every cycle. Arms to other CQs of
       that macro wait, fill the arm queue and stop ``db_``, or take record
       slots and the CQEs fall to 0.4 a cycle.
     - serious
     - An arm (or CQ_SET) refused once goes ahead of the next record, so
       ``db_`` never stops, and the interface states the CQE rate for this
       pattern: one record slot less for each such arm, 0.4 a cycle here.
       The requirement of one CQE every two cycles together with one
       doorbell a cycle is not met in this pattern. Meeting it would take
       each CQ's arm (consumer index and mode, 512 x 18 bits) in flops,
       because an arm to an uncached CQ needs its producer index from the
       macro. This stays open.
     - ``arm_macro`` (``doorbells_per_cycle_arm_macro``,
       ``cqes_per_cycle_arm_macro``)

Review of the event and arbitration changes
-------------------------------------------

The fixes for S-4 to S-6 were reviewed in the same way, twice, by readings of
the requirements, the plan and the specification only. A first proposal for S-4,
which kept one waiting event for each CQ in flops, drew five further faults
(an EQ_SET that never completes under steady events, events moved by CQ_SET,
the cell budget and the scan chain length, an EQ rate claim, outcomes that
the ports cannot show). That proposal was withdrawn for its size, so those
faults no longer apply. R-1 to R-3 held for the design as built and are
fixed. The second reading, of the design as built, found R-4 to R-7, where
the specification was silent or its rate conditions incomplete. One of its
steps used a short cycle model of the completion side, which is not kept.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - ``hw_ready`` high one cycle in two and ``cmp_valid`` held high keep a
       CQE in the engine's CQE register in every cycle. An EQE was picked
       only while that register was empty, so a queued EQE never left while
       the records flowed.
     - serious
     - The pick no longer waits for an empty CQE register. It counts the
       CQEs in that register and in the transport register, and the EQE is
       offered only after that many have left transport.
     - ``hw_slow``
   * - R-2
     - The claim that an EQE cannot pass its CQE rested on the CQE being in
       the transport register or beyond at the pick. With a CQE still in
       the engine's register and the transport register refilled a cycle
       late, the EQE could take the empty cycle by round robin ahead of its
       CQE.
     - minor
     - The count of R-1 covers the engine's CQE register too, so the order
       holds however the transport register refills.
     - ``hw_slow``, ``backpressure`` (EQE after its CQE checked by the
       reference model)
   * - R-3
     - Records keep one CQ macro busy as in S-6, and a CQ_SET for another
       CQ of that macro never finds a free cycle. Its reply is not written,
       the decoder holds the next packet and ``db_`` stops.
     - serious
     - CQ_SET takes the same rule as an arm: refused once, it goes ahead of
       the next record.
     - ``arm_macro``
   * - R-4
     - A moderated EQ at the full event rate: the fifth event releases five
       EQEs, and each picked EQE waits for the CQE ahead of it. If a picked
       EQE kept its queue entry while it waited, the queue would hold the
       record pipeline two cycles in every twelve, 0.42 CQE a cycle.
     - minor
     - The specification states that a picked EQE leaves its queue in the
       cycle after the pick and waits with its count in the stages before
       the host write unit. The ``event_storm`` run then still gave 0.42 CQE
       a cycle with six entries, because the fifth event filled the queue
       past the two-event margin. The queue now has eight entries, and the
       run gives 0.50.
     - ``event_storm`` (``cqes_per_cycle_event_storm``)
   * - R-5
     - Without the spacing, an EQE after every CQE fills ``hw_`` with 0.5
       CQEs and 0.5 EQEs. A reply every 16 cycles then takes its beat from a
       CQE, and CQEs settle at 0.47 a cycle. The rate table gave no
       condition for this.
     - minor
     - The CQE rate is stated for EQEs, write-backs and replies that need at
       most one beat in two, and the budget gives EQEs up to one a CQE.
     - none (a stated rate condition)
   * - R-6
     - An arm to an uncached CQ of the idle macro evicts a changed entry of
       the busy one, whose write then costs a record slot. The rate
       condition named only arms that read the busy macro.
     - minor
     - The condition counts every arm or CQ_SET that misses the CQ-state
       cache while records keep a macro busy, as at most one record slot
       each. In the ``arm_macro`` phase with arms to the idle macro the cost
       did not appear (0.50 CQE a cycle), because a later record evicts the
       arm's entry in place of a changed one of the busy macro.
     - ``arm_macro`` (``cqes_per_cycle_arm_idle_macro``)
   * - R-7
     - An arm to CQ 8 waits behind three others and a CQ_SET of CQ 8 that
       follows it on ``db_`` is refused once and goes first. The arm is then
       applied to the new state and raises an event at once for a CQ that
       was just reset. This order was open before the change too.
     - minor
     - The interface states that the order of an arm and a CQ_SET of the
       same CQ is free, and that the host stops arming a CQ before a CQ_SET
       of it, as it stops ringing a QP before QP_SET_STATE.
     - none needed (host rule)

S-4 supersedes the 16-cycle spacing that DR-12 and LR-10 gave as their fix.
DR-12's case is now covered by the share of the host write unit (S-5), and
LR-10's spacing no longer exists.

Attempts at S-6
---------------

Three fixes were built for the CQE rate with arms on a busy CQ macro. The
first two held the same macro bandwidth and differed in who waited. The third
keeps records off one macro for the CQ numbering that hosts use.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - Result
     - Run
   * - Arms queued in order, applied in cycles without a record (frozen RTL)
     - The arm at the head never found a free macro cycle, the queue
       filled and ``db_`` stopped for as long as the records flowed
     - LR-1 case, frozen RTL
   * - An arm or CQ_SET refused once goes ahead of the next record
     - ``db_`` takes every beat, CQEs 0.40 a cycle in ``arm_macro``
     - ``arm_macro``, run 014
   * - CQ state selected by the parity of the CQ number, and a three-entry
       write buffer that writes the oldest entry of a macro no operation
       wants
     - ``paired_cq`` 0.499 (0.483 to 0.486 with bit 0 as the select),
       ``arm_macro`` 0.50, every other CQE figure unchanged or higher;
       ``one_macro`` still 0.40
     - ``paired_cq``, ``arm_macro``, ``one_macro``, run 015

The third attempt was read in the same way as the earlier changes, by a
reader of the requirements and the specification only, who found three minor
faults:

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
   * - C-1
     - Records rotating over CQs 0, 3, 6 up to 18, with an arm to CQ 24 every
       ten cycles: every one lies in macro 0 under the parity select, and
       CQEs fall to 0.40 a cycle, where bit 0 split them over both macros.
       The specification claimed that strides spread.
     - minor
     - The specification now says that pairs and strides of a power of two
       spread and odd strides do not. No select of XORed bits spreads every
       stride. The rate condition covers the case, and ``one_macro`` runs it
       with CQs of one parity.
   * - C-2
     - A full buffer holding two entries of CQ A and one of another macro:
       if it wrote the newer entry of A first, A's row would end stale. The
       specification did not say which entry a full buffer writes.
     - minor
     - The specification states that a full buffer writes its oldest entry,
       as the RTL does.
   * - C-3
     - The cost was given as 48 flops.
     - minor
     - A buffered entry holds the 39 bits of CQ state that the macro row
       uses, its CQ number and a valid bit: 49 flops. Synthesis counts 49
       more registers (15,682 against 15,633).

The per-CQ arm store in flops (512 x 18 bits) was costed at about a fifth of
the cells and not built. With the parity select alone and the two-entry
buffer, two changed entries of one macro could fill the buffer while
operations wanted that macro, and ``arm_macro``'s phase with arms to odd CQs
fell from 0.500 to 0.499. The third entry and the choice of entry removed
that loss. The third attempt is kept. The requirement is still missed for
records that miss on CQs of one macro under the parity select, with arms to
that macro (``one_macro``), so S-6 stays open.

Review of the 1 GHz grade
-------------------------

One reading of the plan's section on the grade against its budgets, with
the release's figures. Its own arithmetic held: a worst path of about
1,141 ps at SS, 240 ps of SRAM access with the derate, and about 120 mW and
2.7% of drop at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The ready-tree search misses by about 141 ps at 1.0 ns. An RTL fix
       made for every configuration changes revision A's netlist and DEF, so
       revision B's frozen start, its disturbed share and its clock-cell
       comparison no longer refer to the released database.
     - serious
     - Revisions A and B stay on the frozen RTL and keep their final
       databases. An RTL change for the grade is a patch applied to a copy
       or a parameter whose default gives the frozen logic. None was
       needed: the grade closed on the frozen RTL.
     - revision A's final DEF compared with run 016's in the release 1.1
       run
   * - G-2
     - ``rr_ready`` to ``u_wqe_fetch.queue_count[4]`` has 569 ps inside
       revision A's layout, so at 1 GHz 1,000 - 448 - 569 = -17 ps. The
       ready inputs are not registered at the pin, and the plan timed only
       the data ports.
     - serious
     - Every port group and direction is timed at the grade's first
       placement and in its sign-off's timing. A ready input that misses
       would select between precomputed next states last. Synthesis at
       1.0 ns built the count faster, and ``rr_`` in kept +107.4 ps at the
       first placement and +75.2 ps at SS in sign-off.
     - runs 017 and 019, port slack tables
   * - G-3
     - A launching flop of a failing path drives its scan neighbour's scan
       input, the release's least hold (+7.9 ps at FF). An SLVT flop is 9
       to 10 ps faster there, and the flow repairs only to 5 ps against the
       6 ps kept for the chip.
     - minor (serious at the chip)
     - Scan flops are barred from repair, so no flop changes threshold
       after synthesis: the grade's final layout has the 51 SLVT and 65 LVT
       flops that synthesis chose, of 15,682. The grade repaired hold with 7
       and 18 ps of margin, with revision A's 5 and 15 ps since run 042,
       and the hold check holds FF to 6 ps on every final layout.
     - ``check-hold``, run 019 (+6.9 ps in sign-off)
   * - G-4
     - 15,682 registers need at least 27 chains of 600. The release has 30
       chains and 66 north pins against the plan's 20 and 46.
     - minor
     - The plan states 30 chains and 66 north pins, as built.
     - floorplan and scan check

Review of the compact outline
-----------------------------

Two readings of the plan's section on the compact outline against its
budgets, with the release's figures. Both found the outline (20,866 um2 at
65%, a 226.8 x 141.75 um core on 525 rows), the row area, the pin counts,
the macro fit and the record's crossing within the 5-cycle bound sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O-1
     - The drop was scaled by the block's average power density. The
       macros keep their power on the same area, so the cut comes out of
       the rows, and revision A's grid over rows that carry more power per
       area would leave less of the 3% limit than the plan gave.
     - serious
     - The M8 and M9 mesh has the context block's 6 um pitch over the whole
       core. With revision A's instance powers (run 021) the cells carry
       16.7 mW and the macros 79.7 mW, so the rows go from 0.62 to
       0.97 W/mm2 rather than 2.0 to 3.1. On the first placement the drop
       was 1.11% of VDD with the new grid and 1.76% with revision A's, and
       the worst row point fell from 4.9 to 1.8 mV. The grid takes 324 of
       2,282 M6 tracks, the same share as revision A, and 746 of 3,611 M7
       tracks.
     - run 022, drop map and worst points; the sign-off's IR item, run 024
   * - O-2
     - The band below the context block was both a corridor and ordinary
       rows: about 790 crossing wires against about 700 M4 tracks in the
       band and 208 in the gap.
     - serious
     - The crossing buses take M6 over the context block, where 547 nets
       cross the western ways at the first global route. The band's M4
       was 70.5% used there, with 279 of its 670 tracks carrying a net
       across, and the gap's 66.1%, with no edge over capacity. Keeping
       half of the band's and the gap's M4 from the global router took only
       24 nets off the band's M4 and cost 5.9 ps of setup, so it was not
       kept. The final layout's global route gives 508, 73.7% and 314, and
       its detailed route ended without a violation.
     - runs 022 and 023, route usage by layer
   * - O-3
     - 64.0%, inside "65% within one point", gives a 34,220 um2 die, over
       the locked 34,000.
     - minor
     - The floorplan check holds 64.5% to 65.5%. The outline is at 68.11%
       with the ready tree's changes since release 1.5, outside the band
       (pending row ``compact_utilization``, run 044).
     - ``check-floorplan``, and ``check-floorplan-band-bad`` on the
       floorplan redone at 63.95%
   * - O-4
     - The record path was called the one new long path. The stall back to
       ``cmp_ready`` and ``rd_`` to the middle register and the staging
       macros cross the block too.
     - minor
     - Every port group and direction and these paths are timed at the
       first placement. At SS the record kept +335.3 ps over 212 um, the
       stall +347.1 ps, ``cmp_ready`` +304.4 ps, ``rd_`` to the middle
       register +571.9 ps and on to the staging macros +831.1 ps. The final
       layout's placement gave +172.8, +215.9, +321.8, +547.7 and
       +832.1 ps.
     - ``make port-timing``, runs 022 and 023
   * - O-5
     - 728 west pins at 0.181 um, 3.8 M4 tracks a pin.
     - minor
     - Pin access is judged at the first detailed route. 37 of the 1,609
       violations after the router's first iteration lay within 6 um of the
       west edge, 9 after the fourth and none after the fifth.
     - ``make pin-access``, run 023
   * - O-6
     - Revision B's DEF was not named in the guard that keeps the released
       layouts.
     - minor
     - Run 016 holds both revisions' checksums, and the release compares
       all three released DEFs.
     - release 1.3's checksum table, run 025

The first layouts found two more faults, each fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O-7
     - The 1 um strip between a facing pair of tag macros took 57% of
       cells under its 50% bound at the 0.68 target density, since a
       placement bin is wider than the strip.
     - minor
     - That strip is bounded at 30% in the compact outline, which left it
       at 44%.
     - ``check-floorplan``, runs 022 and 023
   * - O-8
     - The first layout kept +5.9 ps of FF hold on the sign-off's
       extraction, under the 6 ps kept for the chip. With more margin in
       the flow, the clock of the gated ``cmp_`` input register and the
       port budgets' reference register moved up to 22 ps apart between
       global and detailed routing, and ``cmp_data`` missed hold by 7.8 ps.
     - serious
     - Hold is repaired once more on the routed layout's extraction, in
       both modes, with the constraints read after the parasitics so that
       the port budgets count from the routed mean arrival. FF hold is
       +11.5 ps on the sign-off's extraction.
     - ``check-hold``, runs 023 and 024

Review of the register-file derivative
--------------------------------------

One reading of the plan's section on the derivative against ordinary
operation, limits and mode changes, and the budgets. Its figures held (16
macros, 11,269 um2, 45 mW of assumed macro power against 43, each port of a
file at most 0.6 busy in ``one_macro``), as did the CQ mapping, the 256-cycle
sweep into file r[7] and the scan enables. The plan's figure of about 700 ps
of read-path slack did not hold: the read data feeds the CQE address add in
the same cycle, and that path had +183.5 ps at SS in revision A's placement
and +116.5 ps with the 4:1 select in the derivative's first placement (run
026), met, with the file select register at +146.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - CQ_SET written straight into a file. CQ 6 is cached and changed with
       producer index 40, a CQ_SET with a new ring and index 0 writes row 3,
       and the next record hits the stale entry and writes its CQE at slot 40
       of the old ring. The later eviction writes the old state over the
       CQ_SET, and a record that misses on CQ 6 in the write cycle reads a row
       being written.
     - serious
     - CQ_SET takes a stage-A slot as in revision A and never writes a file.
       It replaces a cached entry, or takes a cache entry behind the buffered
       copy of its CQ, which is written first.
     - the CQ-state model (covers on a CQ_SET hitting a pending entry and
       meeting its buffered CQ), bench cases ``cq_set_meet`` and
       ``set_fill``, passed in revision A and the derivative (run 028)
   * - C-2
     - A lookup in the cycle after a miss on the same CQ reads the row again
       and leaves two copies in the cache, so a CQE slot is written twice or
       an arm is lost.
     - serious
     - The lookup takes the tag and the entry in stage A, so the next
       lookup of the CQ hits it and takes its state in its own stage B,
       after the row has arrived. The entry was used last and is never the
       victim.
     - the CQ-state model (cover on a lookup hitting a pending entry),
       bench cases ``arm_after_miss`` and ``miss_in_flight``, passed in
       revision A and the derivative (run 028)
   * - C-3
     - A parameter in ``qps_cmp_engine`` puts the released wrapper in a
       generate scope, which renames its macros in revision A's netlist and
       every released DEF.
     - serious
     - No parameter. The derivative's own ``qps_cmp_engine`` and
       ``qps_sram_256x64`` with the released module names, under
       ``rtl/cqrf/``, listed only in ``design_cqrf.json``.
     - checksums of revision A's synthesized netlist and the four released
       final DEFs, equal to release 1.3 (run 026) and again at release 1.4
       (run 029)
   * - C-4
     - The bench's runs keep each port of a file at most 0.6 busy and never
       look a victim up in its write cycle, so a design without the bypass
       would pass, and no case could be added to a locked bench.
     - serious
     - Directed cases valid in every configuration, written from the
       specification, and an assertion that fires when stage B uses read
       data of a row written in its read cycle.
     - fault ``cqrf_bypass_removed`` fails the bench, by the assertion and,
       with the assertion taken out, by stale CQEs (run 028); bench case
       ``rf_bypass`` from the model's counterexample; the derivative's
       coverage and mutants (run 028)
   * - C-5
     - With their pins on one long edge, four files around one channel need
       about 75 um of height against about 54 um free below the context
       block.
     - minor
     - One row of two facing pairs, each with a pin channel of its own, and
       the pair select and bypass between them.
     - ``check-floorplan`` of the derivative and its stacked-files bad
       case, the first placement's paths (run 026)

Review of the spare cells and the metal-only change
---------------------------------------------------

One reading of the plan's section on spare cells and the first metal-only
change, against ordinary operation, limits and mode changes, and the
budgets. Its own figures held for the first mix (about 44 clusters, 88
spare flops, chains of about 526 flops with them, 0.1 to 0.3 mW of clock
power for the flops). The base as built has 49 clusters and 98 spare flops
on a grid of at most 25 um, with chains of 522 flops and 560 in the
``tmr_clk`` chain (run 035). The timing figures below are estimates from
the kit's slow Liberty with an assumed wire load.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The change's nets are routed incrementally on the routed base. The
       router also moves neighbouring wires and clock trunks and cannot
       lower its top layer on that database, so held M5 to M7 fail the
       frozen check, a layer list chosen after the route could never fail,
       and moved clock trunks shift arrivals at base flops with little FF
       hold.
     - serious
     - The held layers are named in the change's configuration before the
       first route. The change is routed in a scratch session from the
       base DEF with every other net, clock nets included, held as special
       wiring, only the changed nets routed up to the named top layer, and
       their wiring spliced into the patched DEF.
     - the change's frozen check with its layer list (0 changes on M5 to
       M9 and V4 to V8) and its FF hold of +7.8 ps, and the layer report
       (run 038)
   * - E-2
     - The drop crosses up to about 300 um on spare ``BUFx2`` (0.6 to
       1.0 ns at SS) into a 16-stage ripple incrementer whose bits lie in
       clusters 25 um apart (about 1.0 ns), 1.9 to 2.4 ns in one cycle.
     - serious
     - The drop is registered in a spare flop at the CQ stage and again at
       the decoder, so the count lags the record's retirement by two
       cycles, as the interface note states. The incrementer has 4-bit
       carry-lookahead groups with saturation from the group carries, and
       the bound netlist is timed before routing.
     - the change's timing on the bound netlist and its sign-off, +60.6 ps
       at SS (run 038)
   * - E-3
     - With lookahead, reset, saturation and a read mux of AOI22 and INV,
       the change needs about 120 cells and 18 flops, about 72 of them
       NAND2 and NOR2, against about 70 gates from about 8 clusters.
     - minor
     - Four each of NAND2 and NOR2 in a cluster, about 9 clusters around
       the decoder for the counter, and the paths timed with that spread.
     - the base's floorplan check (mix of every cluster, run 035); the
       change's run record, spares used by type and cluster (run 038)
   * - E-4
     - ``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``
       and ``XNOR2xp5`` match the ``xp`` pattern of the dont-use list, so
       a synthesis onto the spare types through the flow's settings has
       only ``INVx1`` and ``BUFx2`` and cannot map the change.
     - minor
     - The x1 sizes of those gates, which the list allows. ``HB1xp67``
       stays and is bound by hand.
     - the base's floorplan check (run 035); the change's synthesis onto
       the spare types (run 038)
   * - E-5
     - A late fix in the event timers needs a ``tmr_clk`` flop. Every spare
       flop is a ``clk`` sink, and moving one changes both trees' sinks,
       which the frozen clock-tree check fails.
     - minor
     - The clusters nearest the event timers put their flops on
       ``tmr_clk``, in that domain's chain.
     - the base's floorplan check (4 spare flops on ``tmr_clk``, 94 on
       ``clk``) and scan shift simulation through every chain (runs 035
       and 036)
   * - E-6
     - ``hw_`` back pressure holds a record for a disabled CQ in the CQ
       stage for k cycles, or it waits on a pending entry. A drop taken
       from "valid and not enabled" counts k, and no planned case stalls
       the stage.
     - minor
     - The drop is taken where the record retires without a write. STATUS
       is read at the end of the backpressure run and of the register-file
       directed runs with disabled-CQ records mixed in, and a fault that
       counts a stalled record in every cycle must fail the bench.
     - those bench reads and the fault
       ``stalled_record_counted_each_cycle`` in the change's sign-off
       (run 038)

Review of the clear queues
--------------------------

One reading of the ready tree's clear queues, write-port order and summary
check, against ordinary operation, limits and the budgets. The reader built
small cycle models of the queues and searched arrival sequences for an
overflow, and found none over six entries. The first version of the change
wrote one clear at a time, with the head urgent after seven cycles or five
queued clears.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q-1
     - The pick takes one row's bits in turn, so its clears reach one macro
       at up to 0.5 a cycle for 64 to 128 cycles. Doorbells to that macro
       then leave too few free cycles, and clears written one at a time
       hold the doorbell rate under 0.99: about 0.96 over all 16,384 QPs,
       0.72 with QPs 0 to 255 rung in turn, 0.50 with all QPs in one macro.
     - serious
     - Every waiting clear of the row being written joins the write, and
       the head turns urgent after 15 cycles or six queued clears. Doorbells
       that follow the pick in QPN order stay at 0.935 to 0.980, which the
       specification lists.
     - ``make ready-tree-rates`` (run 039); the bench's ``clears`` run
   * - Q-2
     - The plan said a set "in that cycle" keeps a row marked after a
       clear's check. A set in the cycle after the clear's write, when the
       read data returns, would otherwise clear the summary under a set
       bit.
     - minor
     - No change to the design, which joins a set of the write cycle to the
       write and lets a set of the check cycle win at the summary. The
       specification now names both cycles.
     - no directed test
   * - Q-3
     - A clear from a pick at zero credit and a staging clear of the same
       QP can wait together. If a doorbell turned only one of them into a
       bubble, the other would clear the doorbell's bit.
     - minor
     - No change to the design: a set turns every waiting clear of its bit
       into a bubble, in both queues. The specification says so.
     - the bench's ``ready_race`` and ``fetch_race`` runs, which do not
       build this exact sequence
   * - Q-4
     - A doorbell written to the leaf before the staging learns of it lets
       an unposted drop clear its bit.
     - minor
     - No change: the merge sends the staging its copy in the cycle it
       offers the doorbell to the tree, so the staging never learns later
       than the tree takes it, and a clear queued before the doorbell's
       arrival becomes a bubble. The specification says so.
     - ``fetch_race`` (model findings M1 and M2)
   * - Q-5
     - The order between a clear's read of its row and the pick's read on
       the same port was not given.
     - minor
     - A clear written alone reads first, and only such a clear reads.
     - specification
   * - Q-6
     - The write-port order and the queue bound named refill sets only,
       not rewinds that carry a doorbell.
     - minor
     - Both are named as sets from the context cache.
     - specification
   * - Q-7
     - No run measured the doorbell rate while picks clear their bits.
     - minor
     - The bench's ``clears`` run.
     - sign-off goal ``bench_doorbells_per_cycle_clears`` (run 040)

Review of the held sets and row checks
--------------------------------------

One reading of the ready tree's held sets, the head clear's first read and
the whole-row write, against the clear queues' rules above and the
reference of ``make ready-tree-rates``. The Murphi models take a doorbell
as a set at a point they choose and do not model the held sets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Q-1's rest: clears of rows that the doorbells leave still cost the
       doorbell a cycle when urgent, 0.50 with QPs each alone in a row of
       one macro and 0.935 with the QPs of four rows of one macro, rung in
       turn.
     - serious
     - A head whose row holds no other bit leaves without a write, and a
       doorbell that does not get the port is held with the sets of its
       row.
     - ``clears`` (six patterns), ``make ready-tree-rates`` (run 041)
   * - H-2
     - A clear that leaves without a write leaves its bit in the macro. A
       later set that writes only its own bit would bring it back.
     - serious
     - A set to a row whose summary bit is clear writes the whole row.
     - ``make ready-tree-rates`` reference; the bench's ``clears`` run
   * - H-3
     - The first read of a head returns the row from before that cycle's
       write. A set written to the row in that cycle would be missed, and
       the row taken as empty under a set bit.
     - serious
     - The check is dropped when a set reached the row in the cycle of the
       read.
     - no directed test
   * - H-4
     - A first read in a cycle in which other clears join a write to
       another row must not take those clears' bits as its own.
     - serious
     - Only a head that wins the write port removes the clears written
       from its check.
     - no directed test; found in the first version of the change, before
       any run
   * - H-5
     - A clear arriving after a doorbell that is still held is beaten by
       the held set, as one arriving behind a doorbell that waits for the
       port always was. The bit then stays set one round too long.
     - minor
     - No change: the stale pick is allowed, and the interface note's
       order for a doorbell and a clear of one QP is kept.
     - ``ready_race``, ``fetch_race``
   * - H-6
     - A pick that chose a row before its summary bit was cleared reads the
       bits that left without a write.
     - minor
     - No change: those picks are stale picks, which the specification
       allows. A head leaving on an empty check is removed from the
       remainder of the row being picked.
     - no directed test
   * - H-7
     - Doorbells that go to another row of one macro in every cycle, while
       the clears fall in rows that keep another bit, need a write each:
       0.826 a cycle with 128 rows rung in turn.
     - serious
     - Clears wait for the port much longer, and the picks stop instead
       (P-1).
     - ``make ready-tree-rates`` patterns 8 and 9, ``row_changes``

Review of the pick pause
------------------------

One reading of the ready tree with clear queues of sixteen entries, heads
urgent after 255 cycles or with fourteen entries queued, and no picks from
a macro's rows while eight entries are queued for it, against the rules
above and the reference of ``make ready-tree-rates``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - H-7's rest: a clear whose row keeps other bits gets the port only
       in a cycle whose doorbell joins the held sets, or once urgent. With
       doorbells at random over 16 to 128 rows of one macro, 0.85 to 0.97
       doorbells a cycle, and 0.78 with 128 rows rung row by row.
     - serious
     - A clear waits up to 255 cycles for its row to be written with the
       held sets, and picks from the macro's rows stop while eight
       entries wait, so the clears on their way stay within the queue.
     - ``clears`` (eleven patterns), ``row_changes``, ``make
       ready-tree-rates`` patterns 11 to 16 (run 043)
   * - P-2
     - While picks from a macro's rows stop, the QPs with work in those
       rows issue more slowly: 0.122 WQE a cycle in ``row_changes``.
     - minor
     - No change: sets keep the write port first, as the plan has it. The
       interface note's WQE condition states the pause.
     - ``row_changes`` prints the rate; no bound is checked
   * - P-3
     - A row dropped from the pick while its macro is paused must not lose
       its bits.
     - serious
     - The bits stay in the leaf and the summary bit stays set, so the
       search returns to the row.
     - ``make ready-tree-rates`` reference (every bit last set is picked)
   * - P-4
     - Bubbles count towards the pause and the urgent limit until they
       reach the head, so a long wait at the head can pause the picks with
       few live clears.
     - minor
     - No change: the head leaves within 255 cycles.
     - no directed test
   * - P-5
     - A QP whose clear waits still reads as set in the leaf, so a pick can
       take it again and queue a second clear of the same bit. Both join
       the same write.
     - minor
     - No change: such picks are stale picks, which the specification
       allows, and the pause bounds them.
     - ``clears``, ``row_changes`` (no fetch and no WQE of those QPs)
