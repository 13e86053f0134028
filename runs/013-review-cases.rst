Revision A after the second review of the plan
===============================================

The second review of the plan (design review S-1 to S-6) and two readings
of the fixes (R-1 to R-7) changed the completion engine, the EQ engine and
the host write unit after the RTL freeze (RTL of 1ca498b, reasons in the
specification's Status). The whole flow was run again from synthesis to GDS
on eight threads, and the whole sign-off with ``--record`` on the result.

Cause and fix
-------------

* Events: the 16-cycle spacing of one EQ's EQEs drained a queue of six at
  one event in 16 cycles, so 100 armed CQs on one EQ held ``cmp_`` for about
  1,600 cycles (S-4). The spacing is gone. An EQE now waits only for the
  CQEs that were ahead of it at its pick, which also ends the starving of
  EQEs behind a CQE register that never empties (R-1). With six entries the
  new ``event_storm`` run gave 0.42 CQE a cycle, because the fifth event
  under moderation filled the queue past its margin (R-4), so the queues
  have eight entries.
* ``hw_``: a reply, EQE or write-back that has seen two CQEs leave takes the
  next beat (S-5, LR-2).
* Arms and CQ_SET: one refused once for a busy CQ macro goes ahead of the
  next record, so ``db_`` never stops behind the records (S-6, LR-1, R-3).
  The CQE rate in that pattern stays at 0.4 a cycle, which is open.
* A per-CQ event store in flops, tried first for S-4, synthesized to 19,197
  cells for the EQ engine alone against 7,664 for the engine at the freeze
  (a trial synthesis of the unit with the project's settings; its script
  was not kept). It was withdrawn. The engine as built synthesizes to
  8,910 cells in the same way.

Bench and mutants
-----------------

All 17 bench runs pass. The sign-off's mutant check first gave 25 of 30,
below its bar of 85%: a mutant that loses the event written to a deep queue
entry survived, and so did the doorbell merge's head pop. The
``event_storm`` run now fills every EQ's queue to eight, and the whole run
below caught 27 of 30 and 20 of 20 in control logic.

.. code-block:: text

   FIGURE cqes_per_cycle_event_storm 0.5000
   FIGURE doorbells_per_cycle_arm_macro 1.0000
   FIGURE cqes_per_cycle_arm_macro 0.4000
   FIGURE cqes_per_cycle_arm_idle_macro 0.5000

Whole sign-off
--------------

The first whole run read a GDS of the previous layout, because only the
DEF had been rebuilt (``make final`` instead of ``make gds``), and LVS failed
on it. It was stopped, the GDS was streamed, and the run was started again.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR faults       1 of 4 items passed
           error held_way_hit_not_replayed: tests/faults/held_way_hit_not_replayed.patch must say in its first lines that it is a deliberate test bug
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qps (not signed off): 28 passed; failed: faults

Every check of the layout and the RTL passed. The three new fault patches
did not open with the words the sign-off looks for, so none of them was
applied. Their first lines were changed, and the fault check was run again
on its own (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (RTL 63b4931)
     - This run
   * - Setup slack, func, SS / TT / FF (ps)
     - +76.4 / +260.3 / +357.2
     - +53.9 / +240.8 / +342.6
   * - Hold slack, SS / TT / FF (ps)
     - +21.0 / +18.8 / +7.8
     - +38.4 / +23.5 / +11.4
   * - Cells from synthesis
     - 49,635
     - 52,751
   * - Placed cells
     - 63,280
     - 66,583
   * - Die (um)
     - 261.414 x 164.970
     - 262.710 x 165.780
   * - Utilization
     - 53.4%
     - 53.3%
   * - IR drop VDD / VSS
     - 2.36% / 1.50%
     - 2.17% / 1.60%
   * - Power
     - 95.9 mW
     - 96.0 mW
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The project's own checks passed on this layout: 30 scan chains (longest
556 of 15,633 flops) shift through, no unknown control output after reset,
SLVT 3.4%, utilization 53.25%, and clock skew and insertion 50.9 / 274.9 ps
(SS), 33.7 / 205.6 ps (TT) and 26.3 / 167.4 ps (FF). The floorplan and scan
check passed 41 of 41. The cell count rose by 3,116, of which about 1,450
are the deeper event queues; synthesis also met its estimate with more
margin (worst slack before repair -108 ps against -287 ps).

.. code-block:: text

   PASS  faults       4 of 4 items passed, 350 s
   SIGNOFF PARTIAL qps (not signed off): 1 passed

This run's figures are committed in ``runs/signoff.csv``. A whole run of
``make signoff`` with them, from a clean checkout, is the one that can sign
the changed RTL off.
