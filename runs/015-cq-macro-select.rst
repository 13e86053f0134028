Revision A with the CQ macro select and the fixed outline
=========================================================

The CQE rate with arms on a busy CQ macro (design review S-6) got a third
attempt: CQ state in the macro given by the parity of the CQ number, and a
three-entry write buffer that writes the oldest entry of a macro that no
operation wants. The outline became a fixed figure of the floorplan, as the
limits now bound the die. ``make signoff SIGNOFF_FLAGS=--record`` ran in a
fresh clone of 22c20b6 with an empty ``build/``, rebuilt revision A from
synthesis to GDS, ran the whole sign-off on eight cores and then the
project's own checks. It took 49 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   9 passed, 0 failed                (clock tree, own script)
   42 passed, 0 failed               (floorplan and scan, placed layout)
   41 passed, 0 failed               (floorplan and scan, routed layout)
   8 passed, 0 failed                (scan shift, reset, SLVT, utilization, each with its bad case)

Cause and fix
-------------

With bit 0 as the select, a host that numbers each QP's send and receive
CQs 2k and 2k + 1 puts every receive completion on one macro. The new
``paired_cq`` run (three records in four to receive CQs, a re-arm after
every eighth CQE) gave 0.483 to 0.486 CQE a cycle on the RTL of 1ca498b, in
eight seeds. The parity select alone gave 0.493 to 0.495 and lowered
``arm_macro``'s second phase from 0.500 to 0.499: two changed entries of one
macro filled the two-entry buffer while operations wanted that macro, four
times in 2,000 cycles. The third entry and the choice of entry removed that
loss.

.. list-table::
   :header-rows: 1

   * - CQE figure
     - RTL 1ca498b (run 014)
     - This run
   * - ``cqes_per_cycle`` (``workload``)
     - 0.4984
     - 0.5000
   * - ``cqes_per_cycle_event_storm``
     - 0.50
     - 0.50
   * - ``cqes_per_cycle_arm_macro``
     - 0.40
     - 0.50
   * - ``cqes_per_cycle_arm_idle_macro``
     - 0.50
     - 0.50
   * - ``cqes_per_cycle_paired_cq``
     - 0.483 to 0.486 (simulator, seeds 1 to 8)
     - 0.4995
   * - ``cqes_per_cycle_one_macro``
     - 0.4833 (simulator; its CQs lie in one macro only under the parity select)
     - 0.40
   * - ``cqe_latency_cycles``
     - 5
     - 5

The WQE rate moved within the spread of seeds in both directions (workload,
seeds 11 to 13: 0.4996, 0.4980, 0.4996 before, 0.4980, 0.4992, 0.5000
after; 0.4996 in this run). ``one_macro`` is the same pattern as
``arm_macro`` was for bit 0, so the requirement is still missed for records
that miss on CQs of one macro, and the pending row stands with 0.40.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014 (RTL 1ca498b)
     - This run
   * - Setup slack, func, SS / TT / FF (ps)
     - +53.9 / +240.8 / +342.6
     - +109.4 / +279.9 / +364.8
   * - Setup slack, shift, SS (ps)
     - +914.0
     - +898.3
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +38.4 / +23.5 / +11.4
     - +31.0 / +18.8 / +7.9
   * - Cells from synthesis (sign-off's count)
     - 52,751
     - 51,041
   * - Registers
     - 15,633
     - 15,682
   * - Placed cells
     - 66,583
     - 64,552
   * - Utilization at the floorplan / routed
     - 50.0% / 53.3%
     - 50.0% / 53.4%
   * - IR drop, VDD / VSS
     - 2.17% / 1.60%
     - 2.17% / 1.60%
   * - ``clk`` skew / insertion, SS (ps)
     - 50.9 / 274.9
     - 41.8 / 271.1
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 26 of 30 / 20 of 20; 27 of 30 with ``cq_rows`` (below)
   * - Power (mW)
     - 96.0
     - 96.4

TNS is 0 in both modes at every corner. The synthesis of the new RTL reports
a worst path of -171 ps before layout against -108 ps before, and 1,700
fewer cells, with 49 more registers. We did not trace which mapping choices
made the difference.

The mutation check left a new survivor: address bit 7 of the odd CQ-state
macro stuck at 0. No run used two live CQs whose rows in one macro differ
only in a high bit. The ``cq_rows`` run (8c858fa) now does, for every row
bit in both macros, and fails on that fault and on address bit 0 of the even
macro stuck at 0, each planted in a copy.

Worst paths
-----------

The sign-off's reports list five paths a group. The ten worst of the
``clk`` group were timed again in OpenSTA on this run's final database and
its SS and FF parasitics, with the sign-off's SDC helper and the
``func`` SDC; the worst slack of each agrees with the sign-off's.

Setup at SS, ``clk``:

.. code-block:: text

   u_ready_tree.search_pointer[4]  -> u_ready_tree.row[3]                 +109.4
   u_cfg_decode.cfg_eq_base[5]     -> u_cmp_engine.u_eq.out_addr[63]      +115.3
   u_cfg_decode.cfg_eq_base[5]     -> u_cmp_engine.u_eq.out_addr[62]      +118.5
   rr_ready (port)                 -> u_wqe_fetch.queue_count[4]          +120.6
   u_ready_tree.search_pointer[4]  -> u_ready_tree.search_pointer[1]      +123.0
   u_cfg_decode.cfg_eq_base[5]     -> u_cmp_engine.u_eq.out_addr[61]      +123.5
   u_ready_tree.search_pointer[4]  -> u_ready_tree.search_pointer[3]      +130.3
   u_ready_tree.search_pointer[4]  -> u_ready_tree.row[1]                 +130.9
   u_cfg_decode.reply_count[1]     -> u_cfg_decode.rep_addr[63]           +131.4
   u_cfg_decode.cfg_eq_base[5]     -> u_cmp_engine.u_eq.out_addr[59]      +137.7

* The ready tree's round-robin search over the 256-bit summary, from the
  search pointer to the chosen row and the next pointer.
* The EQE address, the EQ base plus the EQ's producer index shifted by the
  entry size, a 64-bit add into the output register.
* The WQE fetch queue count from the registered ``rr_ready``, and the reply
  address of the decoder, also 64-bit adds.

Hold at FF, ``clk``:

.. code-block:: text

   u_ctx_cache.g_slot_data[5].data[145] -> u_ctx_cache.g_slot_data[4].data[145]/SI   +7.9
   u_wqe_stage.read_qpn[7]              -> u_wqe_stage.g_entry[34].qpn[12]/SI        +9.1
   u_wqe_stage.read_qpn[0]              -> u_wqe_stage.g_entry[34].qpn[13]/SI        +9.3
   u_ctx_cache.g_slot_data[5].data[195] -> u_ctx_cache.g_slot_data[4].data[195]/SI   +9.3
   u_ctx_cache.g_slot_data[3].data[147] -> u_ctx_cache.g_slot_data[4].data[147]/SI   +9.5
   u_ctx_cache.g_slot_data[2].data[46]  -> u_ctx_cache.g_slot_data[4].data[37]/SI    +10.2
   u_ctx_cache.g_slot_data[2].data[113] -> u_ctx_cache.g_slot_data[5].data[113]/SI   +10.3
   u_ctx_cache.g_slot_data[2].data[48]  -> u_ctx_cache.g_slot_data[4].data[48]/SI    +10.3
   rd_tag[5] (port)                     -> u_wqe_fetch.rd_tag_in[5]/D                +10.4
   u_ctx_cache.g_slot_data[2].data[176] -> u_ctx_cache.g_slot_data[5].data[96]/SI    +10.6

* Nine are scan paths between neighbours on a chain, where the scan input
  of one flop takes the output of the next with a short wire. The scan
  input's hold check applies in every mode, and the flow repairs these
  paths with a 5 ps margin.
* One is the ``rd_tag`` input register, against the mean clock arrival at a
  0 ps minimum input delay.

Hold at FF keeps 7.9 ps, above the 6 ps that the integration notes keep for
the chip's flat timing.

After the run
-------------

The sign-off's lock, design, bench and mutant checks ran again on 8c858fa,
with ``cq_rows`` in the bench. Mutant 17 is caught, and the survivors are the
three that the specification explains (8, 16, 21):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): rtl/qps_clock_gate.v:9: ...
           note: survivor 16 (all): rtl/qps.v:83: ...
           note: survivor 21 (all): rtl/qps_wqe_stage.v:172: ...

The hand-off views and revision B were not part of this run.
