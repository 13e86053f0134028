Protocol models
===============

A QP context lives in one of three places at a time: host memory, a way of
the context cache, or a hazard-lock slot of the context pipeline while an
access is in flight. Around it run the ready bit, the send credit, the fetch
index and PSN, and the rewind after an unposted WQE. We check this protocol
with small Murphi models before the RTL is trusted. The message model
follows the messages between the units and the host, one access at a time.
The loop model follows the context pipeline cycle by cycle. A third model
follows the CQ-state pipeline of the register-file derivative cycle by cycle
(section CQ-state pipeline model). All three are checked with rumur and run
by ``make model``, outside CI.

Message model
-------------

``model/message.m`` holds two QPs and a context cache of one set with one
way, so every miss evicts the other QP. The host posts WQEs and then rings
the doorbell, sends QP_CREDIT, returns reads in any order and completes
host writes in order. Each QP starts with credit 2, gets one refill of one
credit and has two WQEs posted over the run.

The units exchange these messages, each taken at a point the model chooses:

* doorbell to the ready tree (a set, which cancels a queued clear)
* ready-bit clears from a pick at zero credit and from an unposted WQE,
  waiting in the clear queue
* pick, rewind and credit refill, as accesses of the context pipeline
* fill request and fill data, with the waiting access applied to the fill
* write-back of a dirty victim into the host-write queue
* WQE read and its data (posted or not), into two staging entries
* rewind from staging to the context pipeline, and the rewind's completion
  back to staging

The model covers the zero-credit ready bit (design review DR-1) and a fill
overtaking the write-back of its QP (DR-3).

A message that arrives in a state that does not expect it stops the check.
Fill data must find its way waiting for that QP, a rewind completion must
find its QP dropping, and a second fill request or a second rewind of one QP
is an error.

We check:

* ownership: a cached context has no write-back in flight, the cache holds
  the current context while it is cached, and otherwise the newest write in
  flight or host memory holds it
* data: every fill returns the current context, the credit plus the fetch
  index equals the credit given so far, and the PSN follows the fetch index
* order: WQEs of a QP issue exactly once, in index order, with consecutive
  PSNs, and none that was unposted when read
* deadlock: a state with no rule enabled is an error unless the host has
  posted and refilled all it will and every posted WQE with credit has
  issued, and from every reachable state such a WQE can still be issued (a
  rumur liveness property)

Loop model
----------

``model/loop.m`` is one set of two ways with three lock slots and four QPs,
each making three accesses. It starts warm, with two QPs cached clean.
Reads happen in even cycles and writes in odd ones, so an access enters E0
every other cycle and the single-port tag and data macros see one read or
one write a cycle.

* E0 compares the QPN with the lock slots. An access whose QP has a miss
  pending is replayed. One whose QP has an access in E2 joins that slot.
  Otherwise the access takes a free slot.
* E1 compares the tags and takes the data from the slot (the bypass) when
  the access joined one, or from the way. A miss picks its victim among the
  ways no slot holds, sends a dirty victim to the host, reserves the way in
  its slot and requests the fill. A miss with every way held is replayed.
* E2 applies the update and puts the result into the slot.
* E3 writes the way and its tag and frees the slot after the last access
  that holds it.
* A fill is written without a read in the next odd cycle whose E3 has
  nothing to write, with the access's update applied, and frees its slot.

The context is reduced to a count of its updates, and each access chooses
whether it changes the context, so victims come both dirty and clean. The
host returns a fill after any delay. Replayed accesses go back to their
source and enter again later.

The model covers victim choice against the lock slots (design review DR-2)
and the fill written in one loop pass (DR-4).

We check that no two slots hold one way, that no QP holds two slots or two
ways, that every access reads the current context (no lost update, and the
data read equals the last write), that every victim written back or dropped
matches the current context, and that from every reachable state all
accesses can complete.

Cover properties in both models name the cases that must be reached, and an
unreached one fails the run. Among them are the bypass through the lock
slot, a hit and a miss in one set, two misses pending in one set, a miss
replayed with all ways held, a fill that waits for a free write cycle, a
fill requested while its own write-back is in flight, a doorbell while a
fetch of its QP is in flight, a doorbell that cancels a queued clear, picks
between an unposted WQE and its rewind, and a pick at zero credit followed by
a refill.

Running
-------

``make -C model`` generates the checkers into ``build/model/`` (or the
folder given as ``BUILD``), compiles them with ``cc -O2 -mcx16 -pthread`` and
runs each under a time limit of 300 s (``TIME_LIMIT``). A model fails when
its checker reports an error, leaves a cover property unreached or does not
finish in time. The checkers use 4 threads (``THREADS``), and the times
below are the range over our runs on one machine. rumur is the Debian
package ``rumur``, and the Makefile stops with an error when it is missing.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Memory
   * - message
     - 2 QPs, 1 way, 2 staging entries, 1 write-back in flight
     - 6,599,100
     - 34,782,103
     - 98 to 115 s
     - 452 MB
   * - loop
     - 1 set, 2 ways, 3 slots, 4 QPs, 3 accesses each
     - 3,343,740
     - 8,412,914
     - 67 to 76 s
     - 229 MB
   * - cq_pipeline
     - 3 CQs in one file, 2 cache entries, 2 queued arms, 3 operations a
       CQ and 5 in all
     - 195,972
     - 996,223
     - 45 s
     - 14 MB
   * - cq_pipeline_bad
     - as cq_pipeline, bypass removed; must fail
     - 91,463 at the error
     - 392,635
     - 2 s
     -

The whole of ``make model``, the four checkers with their generation and
compilation, took 250 s in one run (``cq_pipeline`` at 45 s), inside the
five minutes that the requirements give.

These are the smallest sizes at which the requests collide. In the message
model one way makes every miss an eviction, and credit 2 with two staging
entries is the least that lets a pick of the same QP follow an unposted WQE
before its rewind. In the loop model two misses
pending in one set need two more QPs than ways, because the old owner of a
reserved victim is replayed. A miss that finds every way held needs one
slot more than ways. The third access of a QP is what lets a miss be
followed by a hit and then by a joined access.

We cut the message model down to fit the limit with a margin:

.. list-table::
   :header-rows: 1

   * - Model and size
     - States
     - Time
     - Result
   * - message, 3 staging entries, 2 write-backs in flight
     - 23,325,380
     - 460 s
     - no error, over the limit
   * - message, 2 staging entries, 2 write-backs in flight
     - 9,511,211
     - 171 s
     - no error
   * - message, 2 staging entries, 1 write-back in flight (kept)
     - 6,599,100
     - 98 s
     - no error
   * - loop, 4 ways, 5 slots, 5 QPs, 2 accesses each
     - 10,529,290
     - 167 s
     - no safety or liveness error, two covers unreached

The larger runs were made once and are not part of ``make model``. With four
ways the loop model reaches neither a miss with every way held nor two
misses pending in one set, which need six QPs and five slots, so we keep two
ways.

What the models found
---------------------

Run against the rules as the interface states them, the message model
deadlocks and the loop model breaks its lock invariant. Each fault below was
fixed in the model by the rule given under Rules for the specification.

.. list-table::
   :header-rows: 1

   * - Case
     - As specified
     - With the rule added
   * - Message, neither R1 nor R2
     - deadlock after 3,456,016 states, 18 s
     -
   * - Message, R1 only
     - deadlock after 418,914 states (M2)
     -
   * - Message, R2 only
     - deadlock after 1,117,214 states (M1)
     -
   * - Message, R1 and R2
     -
     - no error, 6,599,100 states
   * - Loop, without R3
     - ``invariant "no two slots hold one way" failed`` after 153 states (L1)
     - no error, 3,343,740 states

**M1.** A pick at zero credit clears a bit that a doorbell needed. QP q has
fetched WQE 0 (posted) and WQE 1 (not yet posted when read), and its credit
is 0. The host posts WQE 1 and rings, after the read request, so the
staging entry is marked and will not clear the bit. The next pick of q finds
zero credit and clears the bit. The rewind then returns one credit, and q is
left with credit, a posted WQE and its bit clear, and nothing will set it.

**M2.** The same stall, reached after the drop. WQE 1 of q is dropped with no
doorbell seen, so staging queues a clear and sends the rewind. The host
posts WQE 1 and rings, and the doorbell's set cancels the queued clear.
Before the rewind is applied, a pick of q still sees the credit held by the
dropped fetch, finds zero and clears the bit. The rewind returns the credit
and q is stuck as in M1.

**L1.** A tag hit on a reserved victim. QP D misses and reserves way 0,
which holds QP A, clean. Two cycles later A enters, and at E1 its tag
compare hits way 0, because the tag still names A until D's fill is written.
A's slot and D's slot now both hold way 0. A's write would then be
overwritten by D's fill, and A's update lost.

The decisions that the model had to make, where the interface and the unit
notes leave the behaviour open, are listed with these three fixes below.

Rules for the specification
---------------------------

These rules should be added to the interface (section Where requests meet)
or to the unit interfaces (Context cache, WQE fetch and staging).

R1. A rewind whose unposted WQE saw a doorbell sets the QP's ready bit when
the rewind is applied in the context pipeline. (M1)

R2. While a rewind of a QP is outstanding, from the drop of its unposted WQE
until the rewind is applied, a pick of that QP at zero credit fetches nothing
and leaves the ready bit as it is. The dropped fetches still hold credit
then, and the rewind returns at least one. (M2)

R3. A tag hit at E1 on a way that a lock slot of another QP holds is
replayed. The way is a victim waiting for its fill and its tag still names
the old QP. (L1)

R4. A doorbell marks every fetch of its QP that holds a staging entry,
including one whose read request has not yet left on ``rr_``. The mark must
reach the staging entries before any read data that the host returns after
the doorbell was accepted. A mark too many costs one extra pick, and a mark
too few can strand a posted WQE.

R5. Fetches and rewind completions reach staging in the order the context
pipeline made them, so staging knows which fetches the rewind undoes.

R6. A dropped staging entry is freed only after its read data has returned,
because its tag is reused as soon as it is freed.

R7. WQEs of one QP leave in the order of their picks. A pick that misses
sends its fetch when its fill is written, so a later pick of another QP that
hits can leave first. The interface says "in the order of their picks" and
should say which order holds between QPs.

R8. A miss whose victim is dirty enters only when the host-write queue can
take the write-back, and is replayed otherwise.

R9. An access that enters E0 while an access of the same QP is in E2 joins
that access's lock slot and takes its data through the slot. The slot is
freed by the write of the last access that holds it, so no QP holds two
slots and no two slots hold one way.

R10. E1 uses the lock slots as they stand at the start of its cycle. A slot
freed by the E3 write or the fill of that cycle still counts as held.

R11. A fill is written in an odd cycle whose E3 has nothing to write (empty,
a miss or a replayed access). Fills wait in their slots until then, and the
order among waiting fills is free.

R12. A rewind adds the old fetch index minus the rewind's index to the
credit. The model asserts that this is never negative, which holds while
QP_SET_STATE is used only on a quiet QP, as the interface already requires.

Injected faults
---------------

To show that the checks catch real faults, we injected one fault at a time into a scratch
copy under ``build/model/``, ran it and removed it. None of these copies is
kept.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Report
     - States
   * - loop
     - victim chosen among all ways, ignoring the slots (I1)
     - ``Assertion failed: ... clean victim differs from the host``
     - 49
   * - loop
     - joined access reads the way instead of its slot (I2)
     - ``Assertion failed: ... access read a stale context``
     - 65
   * - message
     - host returns a fill ahead of a write to the same address (I3)
     - ``Assertion failed: ... fill returned a stale context``
     - 85,831

In I1, QP B hits way 1 and updates its context in E2. QP D misses in the
next pass and takes way 1 as its victim in B's write cycle, while the tag
still reads clean. The victim is dropped, and B's update with it. In I2 two
accesses of one QP in consecutive passes both read the value the first one
started from. In I3 the QP evicted dirty is picked again and its fill
returns the image from before the write-back, which would send WQEs again
with reused PSNs.

Scenarios for the testbench
---------------------------

Each counterexample above becomes a directed test. The bench checks the
issued WQEs (each once, in order, consecutive PSNs) and the context images
in host memory at the end of each test.

1. (M1) QP q with credit 2, WQE 0 posted and WQE 1 not. Ring q. Hold
   ``wqe_ready`` low so that WQE 0 stays in staging. Once the read of WQE 1
   has been answered, post WQE 1 and ring q again. Keep other QPs idle so
   that q is picked at zero credit. Raise ``wqe_ready``. WQE 1 must issue
   after WQE 0 with the next PSN, with no further doorbell or QP_CREDIT.
2. (M2) As test 1, but ring q for WQE 1 only after WQE 1 has been dropped,
   and sweep the doorbell over every cycle until the rewind completes,
   with q picked at zero credit in between. WQE 1 must issue in every run.
3. (L1) Fill set 5 with QPs 5, 69, 133 and 197. Pick QP 261 (a miss) and in
   the next loop pass each resident in turn, one run for each, with posted
   WQEs on all of them. Every WQE must issue once with its PSN, and every
   context written back must carry its last update.
4. (I1) In a full set, pick a resident QP A (a hit) and in the next loop
   pass a QP B of the same set (a miss), for A in each of the four ways.
   A's next WQE must carry the next PSN, and A's context when evicted must
   carry the update.
5. (I2) One backlogged QP alone with a warm context, so that it is picked
   in consecutive loop passes. Its PSNs must be consecutive.
6. (I3) Make QP V dirty, evict it by misses of four other QPs of its set,
   and ring V at once. The host model accepts V's write-back on ``hw_`` but
   completes it late, and returns the fill read quickly. V's fill must carry
   the written image. With the host fault planted (fill answered from memory
   ahead of the write) the bench must report the repeated WQEs.
7. (R4) Hold ``rr_ready`` low after a pick of q so that its read request has
   not left, then post the WQE and ring q. The WQE must issue.
8. (R6) Make WQE i of q unposted while the reads of WQE i+1 and i+2 of q
   are delayed past the rewind. Their tags must not be reused until their
   data has returned, and no data of theirs may reach another WQE.

CQ-state pipeline model
-----------------------

``model/cq_pipeline.m`` follows the CQ-state pipeline of the register-file
derivative (specification, section Register-file derivative) cycle by cycle,
with only the stalls and bypasses that the specification states:

* the input register of ``cmp_`` with its ready, the arm queue and the
  CQ_SET command register, and the pick among them: a record first, an arm
  or CQ_SET refused once goes ahead of the next record, and with the event
  queue full (a free choice of the environment) only a CQ_SET issues
* stage A: lookup in the cache and in the write buffer, the victim by least
  recent use, the tag written at the end of stage A with the entry marked
  pending, the changed victim into the write buffer at the same edge, and a
  read of the file on a miss that the buffer does not serve
* stage B: the old state from the entry, the buffer's copy taken in stage A,
  the read data or the command; the operation applied and written into the
  entry; stage B held while the CQE register is full (a free choice)
* one file with one read port and one write port; the write buffer written
  into it in the cycle after it was loaded
* records, arms and CQ_SETs on three CQs, at most three operations a CQ and
  five in all, so that every run ends

The state of a CQ is its producer and consumer index, its armed bit and its
enable. A reference state of each CQ is updated when stage B applies an
operation. The checks are:

* data: stage B's old state equals the reference (no CQE at a stale
  producer index, no lost arm or CQ_SET), and stage B never uses read data
  whose row was written in the cycle it was read
* order: the operations of each CQ are applied in the order they were
  picked
* the cache holds each CQ once, no CQ is both cached and in the buffer, at
  most one entry is pending, a pending entry is never the victim nor the
  entry that stage B writes, and the cache, buffer and file hold the
  current state wherever the CQ lies
* deadlock: every state has a successor (rumur's stuck check), and from
  every reachable state all operations can be applied and the pipeline can
  empty (liveness)

Fourteen cover properties name the cases that must be reached, among them
a lookup that hits a pending entry, a CQ_SET that hits one, a lookup that
takes the buffer's copy, a CQ_SET whose CQ is in the buffer, a victim that
enters the buffer in the cycle the buffer writes, stage B held on its read
data or as the buffer writes, and a refused arm or CQ_SET ahead of a
record. Each is reached.

The Makefile also builds ``cq_pipeline_bad``, a copy with the bypass
removed (``BYPASS`` false), and passes only when its checker stops on the
assertion ``read data of a row written in its read cycle used``.

What the model had to decide where the specification is silent:

* In one cycle stage B's write of its entry lands before stage A's tag and
  age writes. They never touch the same fields, and the new tag of an entry
  stage B writes never arises, since stage B's entry is never a victim.
* The kit's view gives no defined data for a read of the row being
  written. The model reads the old row and marks it, and any use of a
  marked read is an error, so the result does not depend on the choice.
* A CQ_SET is applied in stage B, and its command register is freed there.
  A CQ_SET that misses takes a cache entry without a read, also when its CQ
  is in the write buffer, whose copy is then written to the file first.
* The environment chooses in each cycle whether the CQE register is full
  and whether the event queue refuses, but holds the CQE register full
  only while stage B holds a record, and refuses only while something
  waits.

The model as checked found no error. Its one counterexample is that of the
bad copy: an arm to CQ 1 misses and reads its row; a record of CQ 0 misses;
an arm to CQ 2 evicts CQ 1, changed, into the write buffer; in the next
cycle a record of CQ 1 is looked up while the buffer writes CQ 1's row.
Without the bypass it reads the file, and stage B would apply the record to
the old row, which lacks the arm. The bench run ``rf_bypass`` builds this
case in the RTL, with the arm to the evicted CQ swept across the cycle in
which its entry leaves the buffer. The runs ``cq_set_meet``,
``arm_after_miss``, ``miss_in_flight`` and ``set_fill`` drive the covered
cases of a CQ_SET or an arm meeting a record of its CQ, a lookup hitting a
pending entry, and CQ_SETs that keep the write buffer busy (specification,
section Verification).

What the models leave out
-------------------------

The message model leaves out:

* pipeline timing and lock slots (the loop model has them) and more than
  one set
* the enable bit, QP_SET_SQ and QP_SET_STATE
* the SQ ring, its wrap and the owner bit polarity (a WQE counts as posted
  when its index is below the host's count)
* credit saturation, PSN wrap, two-beat reads and the order on ``rr_``
* the round robin of the ready tree, since picks are a free choice. The
  liveness property shows that every posted WQE can still issue, not that
  the round robin will serve it
* staging deeper than two entries and more than one write-back in flight
* resets and the completion side

The loop model leaves out:

* more than one set. The set compare at E0 is trivial, and because every
  busy slot then holds a way of the one set, a slot is always free at E0.
  The model asserts this, and the replay at E0 for want of a slot is not
  covered
* four ways, which a single run covered without the two collision cases
* the meaning of the update (pick, rewind, refill and configuration all
  count as one change)
* the host-write queue, whose write-back is seen by the host at once, and
  the ready tree and staging

The CQ-state pipeline model leaves out:

* the sweep after reset: every row starts written with zeros and the ports
  open at once
* the second file of a pair and the second pair: all three CQs share one
  file, which is the case where reads and writes meet
* two of the four cache entries; two are the least that give a victim
  that is neither pending nor stage B's entry
* the EQ engine, events and moderation: an event raised is computed but not
  delivered, and the event queue's refusal is a free choice
* the CQE ring, its wrap and the host writes; the CQE register's back
  pressure is a free choice
* producer indices beyond three and CQ_SETs with any producer index but 0
* the timing of the configuration decoder ahead of the CQ_SET command
