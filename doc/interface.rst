Lechwe-QPS interface
====================

This note defines what is seen at the ports of ``qps``: the signals, the
formats of every record that crosses them, the configuration registers, and
the outcome wherever two requests can meet on one address or resource. A
testbench can be written from it alone.

All bit numbers are little-endian. A 32-byte record is one 256-bit beat, with
byte 0 in bits [7:0]. Host addresses are byte addresses, and every host read
and write is aligned to 32 bytes.

Ports
-----

Every interface is valid/ready. A transfer happens on a rising edge of
``clk`` where valid and ready are both high. Once valid is high it stays high,
with the same payload, until the transfer. Ready may be low for any number of
cycles, and the block never makes its own valid depend on the neighbour's
ready.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Main clock, 800 MHz.
   * - ``tmr_clk``
     - in
     - 1
     - Timer clock, 100 MHz, asynchronous to ``clk``. Drives only the event
       moderation timers.
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asynchronous at the pin.
       Must stay low for at least four ``clk`` cycles.
   * - ``tmr_rst_n``
     - in
     - 1
     - Reset of the ``tmr_clk`` domain, active low, asynchronous at the pin.
       Must stay low for at least two ``tmr_clk`` cycles.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - High during scan test. Low in functional operation.
   * - ``scan_in``
     - in
     - 30
     - Scan chain inputs. Unused in functional operation.
   * - ``scan_out``
     - out
     - 30
     - Scan chain outputs. Low in the RTL.
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1, 1
     - Doorbell and configuration stream handshake.
   * - ``db_last``
     - in
     - 1
     - Last beat of a packet.
   * - ``db_data``
     - in
     - 64
     - Doorbell or configuration beat.
   * - ``rr_valid``, ``rr_ready``
     - out, in
     - 1, 1
     - Host read request handshake.
   * - ``rr_addr``
     - out
     - 64
     - Byte address of the first beat, 32-byte aligned.
   * - ``rr_tag``
     - out
     - 7
     - Request tag. Tags 0 to 63 are WQE fetches, 64 and up context fills.
   * - ``rr_len``
     - out
     - 1
     - 0 for one beat (32 bytes), 1 for two beats (64 bytes).
   * - ``rd_valid``, ``rd_ready``
     - in, out
     - 1, 1
     - Host read data handshake.
   * - ``rd_tag``
     - in
     - 7
     - Tag of the request that the beat answers.
   * - ``rd_data``
     - in
     - 256
     - One 32-byte beat of read data.
   * - ``hw_valid``, ``hw_ready``
     - out, in
     - 1, 1
     - Host write handshake.
   * - ``hw_addr``
     - out
     - 64
     - Byte address of the 32 bytes written.
   * - ``hw_data``
     - out
     - 256
     - 32 bytes of write data.
   * - ``wqe_valid``, ``wqe_ready``
     - out, in
     - 1, 1
     - WQE issue handshake to the transmit engine.
   * - ``wqe_last``
     - out
     - 1
     - High on the second beat of a WQE.
   * - ``wqe_qpn``
     - out
     - 14
     - Queue pair of the WQE, the same on both beats.
   * - ``wqe_psn``
     - out
     - 24
     - Packet sequence number given to the WQE, the same on both beats.
   * - ``wqe_data``
     - out
     - 256
     - Beat 0 (bytes 0 to 31) or beat 1 (bytes 32 to 63) of the WQE.
   * - ``cmp_valid``, ``cmp_ready``
     - in, out
     - 1, 1
     - Completion record handshake from the receive engine.
   * - ``cmp_data``
     - in
     - 128
     - One completion record.

Every port is registered next to its pin. ``db_ready``, ``rd_ready`` and
``cmp_ready`` are low while the ``clk`` domain is in reset and until the
SRAM sweep after reset has ended (see Reset). ``rd_ready`` is otherwise high:
the block only issues reads that it has room for. ``cmp_ready`` is high at
most every other cycle, also when the block is idle.

Doorbell and configuration stream
---------------------------------

``db_last`` frames the stream into packets: a packet is every beat up to and
including one with ``db_last`` high. Bits [63:60] of a packet's first beat give
its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Beats
     - Fields of the first beat
   * - 4'h1
     - SQ doorbell
     - 1
     - [13:0] QPN
   * - 4'h2
     - CQ arm doorbell
     - 1
     - [8:0] CQN, [31:16] consumer index, [32] solicited only
   * - 4'h8
     - Configuration packet
     - 2
     - [59:56] command, [47:32] sequence number, [15:0] index
   * - others
     - none
     -
     - Error

Other bits of the first beat are ignored. A packet is an error packet when
its type is not one of the three above, or when its length does not match
its type (a doorbell of two or more beats, a configuration packet of one or
of three and more beats). An error packet is dropped whole and answered with
exactly one reply of status FRAMING, written after its last beat. Doorbells
never get a reply. Every configuration packet gets exactly one reply.

SQ doorbell
~~~~~~~~~~~

A doorbell tells the block that QP ``QPN`` may have new WQEs. It sets the
QP's ready bit. Whether a WQE is posted is decided by its owner bit, not by
the doorbell, so doorbells carry no count and may be merged.

CQ arm doorbell
~~~~~~~~~~~~~~~

The arm doorbell writes the CQ's consumer index and arms the CQ for one
event. With solicited only set, only a completion record with its solicited
bit set raises the event. If the CQ's producer index already differs from
the consumer index given, the event is raised at once, with solicited only
set or not. An event disarms the CQ. An arm of a CQ that is not enabled has
no effect.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

The second beat is the 64-bit payload.

.. list-table::
   :header-rows: 1

   * - Command
     - Name
     - Index
     - Payload
   * - 0
     - WRITE_REG
     - register number
     - value
   * - 1
     - READ_REG
     - register number
     - ignored; the reply carries the value
   * - 2
     - QP_SET_SQ
     - QPN
     - [63:6] SQ base address bits [63:6], [4:0] log2 of the SQ entries (0 to 15)
   * - 3
     - QP_SET_STATE
     - QPN
     - [15:0] fetch index, [39:16] next PSN, [55:40] send credit, [56] enable
   * - 4
     - QP_CREDIT
     - QPN
     - [15:0] send credit added
   * - 5
     - CQ_SET
     - CQN (0 to 511)
     - [15:0] producer index, [31:16] consumer index, [35:32] EQN, [36] enable
   * - 6
     - EQ_SET
     - EQN (0 to 15)
     - [15:0] moderation period in ``tmr_clk`` cycles (0 turns moderation off),
       [31:16] producer index, [32] enable
   * - 7 to 15
     - none
     -
     - Status BAD_COMMAND

An index out of range (a register number that does not exist, a QPN above
16,383, a CQN above 511, an EQN above 15) gives status BAD_INDEX and changes
nothing. A WRITE_REG of STATUS is answered OK and changes nothing.

QP_SET_SQ and QP_SET_STATE write those fields of the context and leave the
rest. QP_SET_STATE does not touch the ready bit. QP_CREDIT adds to the send
credit and saturates at 65,535. If it raises the credit from zero, it sets
the QP's ready bit as a doorbell does. CQ_SET writes the whole CQ state and
disarms the CQ. EQ_SET writes the EQ state, and a held EQE of that EQ is
released first.

The reply to a configuration packet is written once its command has taken
effect: a later access of the same QP, CQ or EQ sees the change.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Reset
     - Meaning
   * - 0
     - CTX_BASE
     - 0
     - Base of the context table. The context of QP q is at CTX_BASE + 32 q.
   * - 1
     - CQ_BASE
     - 0
     - Base of the CQ rings.
   * - 2
     - CQ_LOG
     - 0
     - log2 of the entries in each CQ ring, [3:0]. Other bits are ignored
       and read 0. CQ c's ring starts at CQ_BASE + 32 c 2^CQ_LOG.
   * - 3
     - EQ_BASE
     - 0
     - Base of the EQ rings.
   * - 4
     - EQ_LOG
     - 0
     - log2 of the entries in each EQ ring, [3:0]. Other bits are ignored
       and read 0. EQ e's ring starts at EQ_BASE + 32 e 2^EQ_LOG.
   * - 5
     - REPLY_BASE
     - 0
     - Base of the reply ring.
   * - 6
     - REPLY_LOG
     - 0
     - log2 of the entries in the reply ring, [3:0]. Other bits are ignored
       and read 0.
   * - 7
     - STATUS
     - read only
     - Status fields, in the table below. With the decoder idle, the block
       accepts a packet two cycles after the ``db_`` transfer of its last beat
       and decodes it in the next cycle.

STATUS has the fields below, and its other bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 52

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - Timer domain ready
     - 0
     - All moderation periods delivered (see Reset). Falls only on a reset
       of either domain.
   * - [31:16]
     - Error packets
     - 0 on a ``clk`` reset, kept on a ``tmr_clk`` reset
     - Error packets counted, saturating at 65,535.
   * - [47:32]
     - Disabled-CQ records
     - 0 on a ``clk`` reset, kept on a ``tmr_clk`` reset
     - Reads 0 except in ``qps_cqrf_eco``, the metal-only change made on
       the register-file derivative's layout of release 1.5. There it counts the completion records consumed
       without a write because their CQ is not enabled, each once, and
       stays at 65,535 once it gets there. A record is counted two cycles
       after it leaves the CQ stage, the point where a record of an enabled
       CQ enters the CQE register. A READ_REG takes STATUS in the cycle
       after the decoder accepts the packet. A read taken in the cycle in
       which a record is counted returns the value before it, and a read
       taken in any later cycle includes it. Without contention, a record
       taken on ``cmp_`` in cycle 0 is counted in cycle 4 (*Lechwe-QPS
       specification*, Disabled-CQ record count).

Register writes change the addresses of later writes and fetches only. The
host must quiesce the block before it moves a table that is in use.

Reply
~~~~~

A reply is 32 bytes, written to REPLY_BASE + 32 (p mod 2^REPLY_LOG), where p
counts replies since reset. The reply to a WRITE_REG of REPLY_BASE or
REPLY_LOG goes to the new ring.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - First beat of the packet, as received
   * - [127:64]
     - READ_REG: the register value, or 0 for a bad index; otherwise the
       payload as received, or 0 for an error packet
   * - [135:128]
     - Status: 0 OK, 1 FRAMING, 2 BAD_COMMAND, 3 BAD_INDEX
   * - [143:136]
     - 0
   * - [159:144]
     - p, the reply's own count, modulo 2^16
   * - [254:160]
     - 0
   * - [255]
     - Owner bit: 1 on even passes of the ring, 0 on odd ones

Contexts and WQE fetch
----------------------

Each QP has a 32-byte context in host memory. The block caches 256 of them
and writes a context back when it evicts it and it has changed. Fields that
the block does not use are kept as read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - SQ base address, 64-byte aligned ([5:0] are 0)
   * - [79:64]
     - Fetch index: the next WQE to fetch
   * - [103:80]
     - Next PSN
   * - [119:104]
     - Send credit, in WQEs
   * - [124:120]
     - log2 of the SQ entries (0 to 15)
   * - [125]
     - Enable
   * - [255:126]
     - Kept as read

The cache has 64 sets of four ways, and QP q belongs to set q mod 64. A
QP with its ready bit set is picked round robin among all ready QPs. A pick
of an enabled QP with nonzero credit fetches the WQE at SQ base + 64 (fetch
index mod 2^log), gives it the next PSN, and advances fetch index and PSN by
one and lowers the credit by one. A pick at zero credit, or of a QP that is
not enabled, fetches nothing and clears the ready bit.

Each fetch is one two-beat read (``rr_len`` = 1) with a tag from 0 to 63. A
context fill is one one-beat read of the context with a tag of 64 and up.

WQE
~~~

A WQE is 64 bytes. Bit [7] of beat 0 is its owner bit. The WQE at fetch index
i is posted when its owner bit equals 1 - ((i >> log) mod 2), that is 1 on the
first pass of the ring, 0 on the second, and so on. Everything else in the
WQE is passed to ``wqe_data`` unchanged.

Posted WQEs leave on ``wqe_`` as two beats, beat 0 first, with ``wqe_last``
on beat 1. ``wqe_qpn`` and ``wqe_psn`` are those of the pick. WQEs of one QP
leave in the order of their picks, with consecutive PSNs. Between QPs they
leave in the order in which their fetches were sent, so a pick that missed the
context cache can leave after a later pick that hit.

A WQE that is not posted is dropped, and so is every later fetched WQE of
the same QP. The QP's fetch index and PSN are returned to those of the
unposted WQE, and its credit is raised by the number of dropped fetches. Its
ready bit is cleared, unless an SQ doorbell for that QP was accepted after the
unposted WQE's fetch was made. In that case the rewind sets the ready bit when
it is applied, and while the rewind is outstanding a pick of the QP at zero
credit leaves the bit set. The host posts a WQE by writing it with the right
owner bit and then ringing the doorbell, so a posted WQE is always fetched
again.

The owner bit tells passes of the ring apart only while no more than 2^log
WQEs of a QP are fetched and not yet issued. The host must therefore keep
the send credit it grants, less the credit returned by completed WQEs, at
most the SQ size. A QP given more credit than that can issue the contents of
an earlier pass.

Completions
-----------

A completion record is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [13:0]
     - QPN
   * - [24:16]
     - CQN
   * - [47:32]
     - WQE index
   * - [55:48]
     - Opcode
   * - [63:56]
     - Status
   * - [95:64]
     - Byte count
   * - [96]
     - Solicited
   * - [127:97]
     - Passed on unchanged

Each record writes one CQE to its CQ, at CQ_BASE + 32 (CQN 2^CQ_LOG + (pi mod
2^CQ_LOG)), where pi is the CQ's producer index, which then advances by one.
A record for a CQ that is not enabled is consumed and writes nothing. In
``qps_cqrf_eco`` it is counted in STATUS [47:32].

CQ state
~~~~~~~~

Each of the 512 CQs has a 64-bit state: [15:0] producer index, [31:16]
consumer index, [35:32] EQN, [36] armed, [37] solicited only, [38] enable.
It is cleared by a ``clk`` reset.

CQE
~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - The completion record as received
   * - [143:128]
     - Producer index of this CQE, modulo 2^16
   * - [254:144]
     - 0
   * - [255]
     - Owner bit: 1 on even passes of the CQ ring, 0 on odd ones

Events
~~~~~~

After a CQE is written to an armed CQ (and, with solicited only, the record is
solicited), the CQ is disarmed and raises one event on its EQ. Each event
writes one EQE to EQ_BASE + 32 (EQN 2^EQ_LOG + (eq_pi mod 2^EQ_LOG)), and the
EQ's producer index advances. An EQE is always written after the CQE that
raised it. An EQ that is not enabled drops its events.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - CQN
   * - [15:9]
     - 0
   * - [19:16]
     - EQN
   * - [31:20]
     - 0
   * - [47:32]
     - Producer index of this EQE, modulo 2^16
   * - [254:48]
     - 0
   * - [255]
     - Owner bit: 1 on even passes of the EQ ring, 0 on odd ones

Each EQ has a moderation timer in the ``tmr_clk`` domain, which expires every
period. With a nonzero period, events of that EQ are held, up to four, and
their EQEs are all released at the next expiry, or when a fifth event
arrives. With period 0, EQEs are released at once. Released EQEs of one EQ
leave in the order of their events, as fast as ``hw_`` takes them. An EQ
never holds more than four events for its timer, so moderation never holds a
completion back.

Host writes
-----------

Each ``hw_`` transfer writes 32 bytes. Four sources share it: CQEs, EQEs,
context write-backs and replies. A waiting CQE goes first, unless a reply,
EQE or write-back has seen two CQEs leave ahead of it, in which case that
source takes the next beat. The other three take turns among themselves, so
none waits behind more than two of the others once it is at the head of its
queue. With ``hw_ready`` high only part of the time, CQEs thus get at most two
beats in three while another source waits, and ``cmp_ready`` falls back
instead.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - SQ doorbells
     - 1 per cycle
     - sustained, also while picks clear ready bits (QPs at zero credit or
       not enabled). A doorbell gives a cycle of its leaf macro's write
       port (QPN bit 6) only to a credit refill set, and to the clear at
       the head of that macro's clear queue once it has been there 255
       cycles or fourteen clears are queued. The context cache sends at
       most one clear or refill set every two cycles, so doorbells are
       taken at 0.5 a cycle or more in any traffic. The testbench
       measures 1.000 a cycle in each of the 13 patterns of its
       ``clears`` and ``row_changes`` runs, on one leaf macro and on both
       (runs 043 and 044)
   * - WQEs issued
     - 1 per 2 cycles
     - warm context cache, one or more backlogged SQs, ``wqe_ready`` and
       ``rr_ready`` high, read data returned at the full ``rd_`` rate, and
       picks that find work. A pick of a QP at zero credit or not enabled
       takes a loop pass and issues nothing, and picks from the rows of a
       leaf macro stop while eight clears wait for its write port, which
       doorbells to other rows of that macro can keep busy
   * - CQEs written
     - 1 per 2 cycles
     - sustained, with arm doorbells in the traffic, ``hw_ready`` high and
       EQEs, write-backs and replies together needing at most one ``hw_``
       beat in two. In every configuration but the register-file
       derivative, less at most one record slot (two cycles) for each arm
       or CQ_SET that misses the CQ-state cache while records keep a CQ
       macro busy
   * - ``cmp_`` to CQE
     - 5 cycles at most
     - no contention: the cycle of the ``cmp_`` transfer counts as 0, and
       ``hw_valid`` rises for the CQE in cycle 5 or earlier

With every pick missing the context cache and a host round trip of 10
cycles, issue falls to about 0.28 WQE a cycle with six lock slots
(*Lechwe-QPS specification*, Sizes and margins, Lock slots).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two accesses of one QP (picks, rewind, credit, configuration)
     - Applied in the order they enter the context pipeline. Each sees every
       change made by the ones before it.
   * - SQ doorbell and ready-bit clear of the same QP
     - A doorbell accepted after the unposted WQE's fetch was made, or after
       the zero-credit pick, keeps the bit set, and so does one accepted while
       the rewind is outstanding. One accepted before may be cleared with
       it.
   * - Credit refill and zero-credit pick of the same QP
     - In pipeline order. A refill after the pick sets the bit again, a
       refill before it means that the pick sees nonzero credit.
   * - Context fill and write-back of the same QP
     - The host must return data that includes every write accepted on
       ``hw_`` to the same 32 bytes before the read was accepted on ``rr_``.
   * - Completion and arm doorbell of the same CQ
     - Order free, in every configuration. Exactly one event results if the
       arm's consumer index is behind the producer index after both. Arms
       are applied one by one in the order they were accepted and are never
       merged, so every arm whose consumer index is behind raises its own
       event. In the register-file derivative an arm may be applied in the
       cycle after the record's lookup, while the record's CQ state is
       still being read, and it then sees the record's change.
   * - CQ_SET or EQ_SET and completions of that CQ or EQ
     - Order free between ``db_`` and ``cmp_``, in every configuration. Each
       completion sees either the old or the new state in whole, and a
       completion applied after a CQ_SET writes its CQE into the new ring at
       the new producer index.
   * - Arm doorbell and CQ_SET of the same CQ
     - Order free: an arm accepted before the CQ_SET may be applied after it.
       The host must stop arming a CQ before it sends CQ_SET for it.
   * - Configuration of a QP and its traffic
     - Applied in pipeline order. The host must stop ringing a QP and wait for
       its WQEs to leave before QP_SET_SQ or QP_SET_STATE, or the WQEs in
       flight may be issued with the old state.
   * - Doorbell or arm and QP_SET_SQ, QP_SET_STATE or CQ_SET of its QP or CQ
     - A doorbell or arm accepted before the reply to a QP_SET_SQ,
       QP_SET_STATE or CQ_SET of its QP or CQ may be applied before the
       command. The host waits for that reply.
   * - Two host writes to one address
     - Written in ``hw_`` order.

Neighbour rules
---------------

The neighbours must keep these rules. The testbench's models keep them.

* Read data of different tags may return in any order. The two beats of one
  tag return on two consecutive ``rd_`` transfers, beat 0 first, with no beat
  of another tag between them.
* A read accepted on ``rr_`` after a write accepted on ``hw_`` to the same 32
  bytes returns data that includes that write.
* The host interface and the transmit and receive engines share ``rst_n``.
  On it they drop every outstanding read, every part-sent packet and every
  part-received WQE.

Reset
-----

A ``clk`` reset (``rst_n`` low) clears every register of the ``clk`` domain.
The block then sweeps its SRAM state: all ready bits, the valid and dirty bits
of the context tags and the CQ state are cleared, which takes 256 cycles.
``db_ready``, ``rd_ready`` and ``cmp_ready`` stay low, and no pick starts,
until the sweep has ended. Cached contexts are lost, including changes not
yet written back. Registers return to their reset values and every CQ and EQ
to disabled. No port accepts a transfer while the logic behind it is in
reset.

A ``tmr_clk`` reset (``tmr_rst_n`` low) alone clears the moderation timers.
Every held EQE is released at once. Until the timer domain is out of reset
and every EQ's period has been delivered to it again, moderation is off and
events are not held. STATUS bit 0 shows when moderation is back. Nothing else
changes.

While ``scan_en`` or ``test_mode`` is high the SRAMs are not enabled.
