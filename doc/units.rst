Unit interfaces
===============

The units of ``qps`` talk over the signals below. Each table lists a
connection from the producing unit's side. Every valid/ready pair follows the
rule of the ports: valid, once high, holds with its payload until ready. A
connection without ready must be taken in the cycle it is valid.

Common signals
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Meaning
   * - ``clk``, ``tmr_clk``
     - pins
     - Clocks
   * - ``rst``
     - ``qps_reset_sync`` (third stage)
     - Synchronous reset of the ``clk`` domain, active high
   * - ``port_rst``
     - ``qps_reset_sync`` (second stage)
     - Clears the ready and valid flops of the ports
   * - ``tmr_rst``
     - ``qps_reset_sync`` on ``tmr_clk``
     - Synchronous reset of the timer domain
   * - ``ports_open``
     - ``qps``
     - High once every SRAM sweep has ended. Input ready signals stay low
       while it is low.
   * - ``test_hold``
     - ``qps``
     - ``scan_en | test_mode``, to the SRAM wrappers
   * - ``scan_en``
     - pin
     - Test enable of the clock gates
   * - ``sweep_done``
     - each unit with SRAM state
     - High once the unit's sweep after ``rst`` has ended, until the next
       ``rst``

Configuration values
--------------------

``qps_cfg_decode`` holds the registers and drives them to the units that use
them: ``cfg_ctx_base[63:0]``, ``cfg_cq_base[63:0]``, ``cfg_cq_log[3:0]``,
``cfg_eq_base[63:0]``, ``cfg_eq_log[3:0]``. It reads ``tmr_ready`` (STATUS bit
0) from ``qps_cmp_engine``. It takes one packet at a time: ``pkt_ready`` stays
low from the packet's transfer until its reply has been taken on ``rep_``. A
QP command's reply waits for ``qpcfg_done``, and a CQ or EQ command's reply
for the ``cqcfg_`` transfer.

Doorbell merge
--------------

``qps_db_merge`` owns the ``db_`` port.

.. list-table::
   :header-rows: 1

   * - Connection
     - To
     - Signals
   * - SQ doorbell
     - ``qps_ready_tree``
     - ``sqdb_valid``, ``sqdb_ready``, ``sqdb_qpn[13:0]``
   * - SQ doorbell seen
     - ``qps_wqe_stage``
     - ``sqdb_seen_valid``, ``sqdb_seen_qpn[13:0]`` (no ready): pulses when an
       SQ doorbell is accepted on ``db_``, in the first cycle of its
       ``sqdb_valid``
   * - Arm doorbell
     - ``qps_cmp_engine``
     - ``arm_valid``, ``arm_ready``, ``arm_cqn[8:0]``, ``arm_ci[15:0]``,
       ``arm_solicited``
   * - Packet
     - ``qps_cfg_decode``
     - ``pkt_valid``, ``pkt_ready``, ``pkt_header[63:0]``,
       ``pkt_payload[63:0]``, ``pkt_framing_error``

Ready tree
----------

.. list-table::
   :header-rows: 1

   * - Connection
     - To
     - Signals
   * - Pick
     - ``qps_ctx_cache``
     - ``pick_valid``, ``pick_ready``, ``pick_qpn[13:0]``

It takes sets from ``sqdb_*`` and from ``qps_ctx_cache`` (``rt_set_valid``,
``rt_set_qpn``, credit raised from zero or a rewind that carries a doorbell),
and clears from ``qps_ctx_cache`` (``rt_clr_valid``, ``rt_clr_qpn``, pick at
zero credit) and ``qps_wqe_stage`` (``st_clr_valid``, ``st_clr_qpn``,
unposted WQE). These three have no ready. A set cancels a queued clear of the
same bit, and a clear that arrives in the same cycle as a set of the same
bit.

The staging counts every doorbell seen up to the clock edge at which it
raises ``st_clr_valid``, and sends the same count with the rewind as
``rew_doorbell``. ``sqdb_seen_valid`` is high in the first cycle in which the
tree can take the same doorbell, so a doorbell seen after that edge reaches
the tree together with the clear or later. It then cancels the clear or is
written after it, and the bit stays set.

Context cache
-------------

.. list-table::
   :header-rows: 1

   * - Connection
     - To
     - Signals
   * - Fetch
     - ``qps_wqe_fetch``
     - ``ftc_valid``, ``ftc_qpn[13:0]``, ``ftc_index[15:0]``,
       ``ftc_psn[23:0]``, ``ftc_addr[63:0]``, ``ftc_owner`` (no ready). It
       starts a pick only while ``ftc_space`` from ``qps_wqe_fetch`` is high.
       A pick that misses sends its fetch when its fill is written.
   * - Fill request
     - ``qps_wqe_fetch``
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_addr[63:0]``,
       ``fill_req_tag[6:0]`` (64 plus the lock slot)
   * - Write-back
     - ``qps_host_write``
     - ``wb_valid``, ``wb_ready``, ``wb_addr[63:0]``, ``wb_data[255:0]``;
       ``wb_done`` back, one pulse for each write-back accepted on ``hw_``,
       in the order of the ``wb_`` transfers and never in the cycle of the
       transfer itself
   * - Configuration done
     - ``qps_cfg_decode``
     - ``qpcfg_done`` pulses once the command has been applied
   * - Ready-bit requests
     - ``qps_ready_tree``
     - ``rt_set_*``, ``rt_clr_*`` above

It takes fill data from ``qps_wqe_fetch`` (``fill_valid``, ``fill_tag[6:0]``,
``fill_data[255:0]``, no ready), rewinds from ``qps_wqe_stage``
(``rew_*``, listed under WQE fetch and staging) and commands from
``qps_cfg_decode`` (``qpcfg_valid``, ``qpcfg_ready``, ``qpcfg_op[1:0]``: 0
QP_SET_SQ, 1 QP_SET_STATE, 2 QP_CREDIT; ``qpcfg_qpn[13:0]``,
``qpcfg_data[63:0]``). Fill data whose tag names a slot that is not waiting
for a fill is ignored. A victim's QPN is replayed until its ``wb_done``, so
its fill cannot be read before its write-back has reached ``hw_``.

A rewind sets the fetch index and PSN to the values given and adds the
difference between the old and the given fetch index to the credit. Picks of
the same QP that pass the pipeline between the unposted WQE and the rewind
are therefore undone with it, provided ``qps_wqe_stage`` drops their WQEs.
``rew_done`` pulses to ``qps_wqe_stage`` when the rewind has been applied. A
rewind with ``rew_doorbell`` high also raises ``rt_set_valid`` for its QP.
While ``rew_pending`` is high, a pick of the QP named by ``rew_qpn`` that
finds zero credit raises no ``rt_clr_valid``.

WQE fetch and staging
---------------------

``qps_wqe_fetch`` owns ``rr_`` and ``rd_``. It allocates staging entries in
order, so the tag of a fetch is its staging entry, and sends fetches and
fills on ``rr_`` (fills first). It passes read data of tags 0 to 63 to
``qps_wqe_stage`` (``stg_wr_valid``, ``stg_wr_tag[5:0]``, ``stg_wr_beat``,
``stg_wr_data[255:0]``) through a transport register, and tags 64 and up to
``qps_ctx_cache`` as ``fill_*``. ``ftc_space`` is high only while at least
``NUM_LOCK_SLOTS`` + 2 staging entries and as many places of the fetch queue
in front of ``rr_`` are free, which covers the picks already admitted,
including those waiting for a fill. ``qps_wqe_fetch`` takes the parameter
``NUM_LOCK_SLOTS`` for this.

``qps_wqe_stage`` owns ``wqe_``. It takes ``ftc_valid``, ``ftc_qpn``,
``ftc_index``, ``ftc_psn`` and ``ftc_owner`` from ``qps_ctx_cache`` and
allocates its entries in the same order as ``qps_wqe_fetch``, so both agree
on the tag without a further connection. ``ftc_owner`` is the owner bit that
marks the WQE at ``ftc_index`` as posted, 1 - ((index >> log) mod 2), because
the stage does not see the SQ size. The stage keeps each entry's QPN, index,
PSN and state in flops, issues in allocation order, and frees entries back to
``qps_wqe_fetch`` (``stg_free_valid``, one pulse for each entry, in order). It
sends rewinds and ready-bit clears. At most one rewind is outstanding. Until
its ``rew_done`` every new entry of that QP is dropped, and an unposted WQE of
another QP waits at the head.

.. list-table::
   :header-rows: 1

   * - Connection
     - To
     - Signals
   * - Rewind
     - ``qps_ctx_cache``
     - ``rew_valid``, ``rew_ready``, ``rew_qpn[13:0]``, ``rew_index[15:0]``,
       ``rew_psn[23:0]``, ``rew_doorbell``. Index and PSN are those of the
       unposted WQE. ``rew_doorbell`` is high when an SQ doorbell of the QP
       was seen from the entry's allocation up to and including the cycle of
       the drop.
   * - Rewind pending
     - ``qps_ctx_cache``
     - ``rew_pending`` (no ready), high from the cycle after the drop until
       the cycle after ``rew_done``. ``rew_qpn`` holds the rewind's QPN all
       that time.
   * - Ready-bit clear
     - ``qps_ready_tree``
     - ``st_clr_valid``, ``st_clr_qpn[13:0]`` (no ready), sent with the rewind
       when ``rew_doorbell`` is low
   * - Entry free
     - ``qps_wqe_fetch``
     - ``stg_free_valid`` (no ready)

Completion side
---------------

``qps_cmp_engine`` owns ``cmp_``. It takes arm doorbells from
``qps_db_merge`` and CQ and EQ commands from ``qps_cfg_decode``
(``cqcfg_valid``, ``cqcfg_ready``, ``cqcfg_is_eq``, ``cqcfg_index[8:0]``,
``cqcfg_data[63:0]``), and writes CQEs (``cqe_valid``, ``cqe_ready``,
``cqe_addr[63:0]``, ``cqe_data[255:0]``) and EQEs (``eqe_*`` alike) to
``qps_host_write``. ``cqcfg_ready`` rises only in the cycle in which the
command takes effect, so ``cqcfg_index`` and ``cqcfg_data`` must hold until
then. An EQ_SET waits until the held and queued EQEs of its EQ have left.
``qps_cmp_engine`` drives its own ``sweep_done`` and reads ``ports_open``.
``arm_ready`` is low while four arms wait. Arms are applied in the order
they were taken and are never merged, even for one CQ.
``qps_host_write`` pulses ``wb_done`` in the cycle after each write-back
leaves on ``hw_``. It drives ``cqe_in_transport`` (a CQE waits in its
transport register) and ``cqe_left`` (a CQE left that register in the cycle
before) to ``qps_cmp_engine``, which holds each EQE until the CQEs ahead of
it at its pick have left.

The engine talks to ``qps_evt_timer`` over the signals below. Each is driven
from a flop of its own domain and synchronized by ``qps_sync`` on the
receiving side.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``tmr_period_req``
     - ``qps_cmp_engine``
     - Four-phase request: a period is offered while it is high
   * - ``tmr_period_eqn[3:0]``, ``tmr_period_value[15:0]``
     - ``qps_cmp_engine``
     - EQ and period of the request, stable from the rise of the request
       until the acknowledge has been seen low again
   * - ``tmr_period_ack``
     - ``qps_evt_timer``
     - Follows the synchronized request once the period has been taken
   * - ``tmr_expiry[15:0]``
     - ``qps_evt_timer``
     - One toggle for each EQ, inverted at each expiry of its timer
   * - ``tmr_alive``
     - ``qps_evt_timer``
     - Low while the timer domain is in reset

``qps_host_write`` owns ``hw_``. It takes ``cqe_*``, ``eqe_*``, ``wb_*`` and
replies (``rep_valid``, ``rep_ready``, ``rep_addr[63:0]``,
``rep_data[255:0]`` from ``qps_cfg_decode``).

``qps_evt_timer`` runs on ``tmr_clk`` and holds one timer for each EQ.
