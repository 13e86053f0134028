Doorbells to the rows of one leaf macro
=======================================

The bench's ``clears`` run now offers 4,000 doorbells back to back in each
of six patterns, every pick clearing its bit, and prints the least rate
(bench of c73df84). On the ready tree of 7562e5b it failed in four of
them, the same in revision A's file list and the derivative's::

   clears: single rows in turn: ... 0.5015 a cycle
   clears: single rows at random: ... 0.5373 a cycle
   clears: four rows in turn: ... 0.9350 a cycle
   clears: four rows at random: ... 0.9908 a cycle
   clears: both macros in turn: ... 0.9787 a cycle
   clears: spread rows at random: ... 1.0000 a cycle
   FIGURE doorbells_per_cycle_clears 0.5015

Single rows are QPs 128r + r mod 64, each alone in a row of macro 0. Four
rows are the QPs of leaf rows 0, 2, 4 and 6, all in macro 0.

Cause
-----

Each leaf macro has one write port. With every doorbell in macro 0 and
every clear in another row of it, a clear could only go when urgent, and
then alone, while the doorbell waited. The picks bring a clear every second
cycle, so the doorbells kept the other half of the port. In the four-row
pattern the doorbells stay 64 cycles in one row while the clears of the
rows behind them turn urgent, one write for about six clears.

Fix
---

Two changes to ``qps_ready_tree`` (3f8e64f):

* The head clear first reads its row. When the row holds no other bit, the
  head leaves without a write and the row's summary bit is cleared. The
  macro keeps the stale bit, so a set to a row without a summary bit now
  writes the whole row.
* A doorbell that does not get its macro's write port is taken and held,
  and later doorbells to the same row join the held sets. Doorbells to one
  row leave the port to the clears, and a doorbell to another row waits
  only for a refill set or an urgent clear.

The first version removed from a head's check the clears that joined a
write in the same cycle, even on another row, which could take a row as
empty under a set bit (design review H-4). Only a head that wins the port
now removes the clears written.

Results
-------

``make ready-tree-rates`` drives the tree alone with a doorbell in every
cycle (70% in pattern 10), a pick every second cycle and each pick back as
a clear three cycles later. It now also keeps a reference of the bits, and
after the doorbells stop every bit last set must be picked and cleared. The
column before is the tree of 7562e5b in the same harness.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Before
     - After
   * - 0 Random over QPs 0 to 255
     - 1.0000
     - 1.0000
   * - 1 QPs 0 to 255 in turn
     - 0.9798
     - 1.0000
   * - 2 Random over all 16,384 QPs
     - 0.9998
     - 1.0000
   * - 3 Random over 256 QPs in the rows of one macro
     - 0.9899
     - 1.0000
   * - 4 QPs 0 to 16,383 in turn
     - 0.9615
     - 1.0000
   * - 5 256 QPs in the rows of one macro, in turn
     - 0.9350
     - 1.0000
   * - 6 Single rows in turn
     - 0.5000
     - 1.0000
   * - 7 Single rows at random
     - 0.5371
     - 1.0000
   * - 8 Single rows beside a QP that keeps its bit, in turn
     - 0.7789
     - 0.8259
   * - 9 The same at random
     - 0.7854
     - 0.8317
   * - 10 Mix of 64 QPs with refills and staging clears (of offered)
     - 0.9581
     - 0.9962

Both trees pass the reference in every pattern. A copy of the new tree whose
held sets keep only the last doorbell of their row fails it
(``make ready-tree-rates-bad``)::

   FAIL pattern 2: 2 bits held by the reference were not picked and cleared in 200000 cycles

Patterns 8 and 9 stay under one a cycle. Every doorbell goes to another row
of macro 0 and every clear to a row that keeps a bit, so each needs a write
of the one port. This is listed pending (``doorbell_rate_kept_rows``) and
stated in the interface note.

Through the whole block the ``clears`` run reads 1.0000 in five patterns and
0.9998 for four rows at random, and the rest of the bench is unchanged
(``signoff run --only bench``). The sign-off's mutant check in revision A
(``--only lock,design,bench,coverage,mutants``) caught 27 of 30 and 19 of
20. Its survivors are the two of run 032, the write enable of leaf 0
stuck at true, and a compare of the write-back completion queue in
``qps_ctx_cache``::

   survivor 104 (control): rtl/qps_ready_tree.v:448: '~sweep_done | take_refill[m] | take_doorbell[m] | take_held[m]' stuck at 1
   survivor 29 (all): rtl/qps_ctx_cache.v:908: u_ctx_cache.done_slot[0] stuck at 0 in 'done_slot == g'

With nothing taken, the leaf's write mask is all zero, so a write enable
stuck at true writes nothing and no bench can see it. Run 040 left only the
two survivors of run 032.

Synthesis and layout
--------------------

Revision A's netlist has 55,510 cells and 20,002.1 um2 from synthesis,
against 53,950 and 19,760.5 for 7562e5b, with 148 more registers for the held
sets and the check. The five configurations were laid out at 3f8e64f in
one build folder, with the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS
     - Hold FF
     - Cell area
     - Cells
     - Router violations
   * - Revision A
     - +107.5 ps
     - +8.9 ps
     - 11,179.5 um2
     - 70,585
     - 0
   * - Revision B
     - +107.1 ps
     - +8.9 ps
     - 11,185.7 um2
     - 70,670
     - 0
   * - 1 GHz grade
     - +24.9 ps
     - +8.8 ps
     - 11,486.0 um2
     - 73,446
     - 0
   * - Compact outline
     - +54.9 ps
     - +8.6 ps
     - 11,262.3 um2
     - 71,908
     - 0
   * - Register-file derivative
     - +42.7 ps
     - +8.0 ps
     - 11,340.7 um2
     - 72,930
     - 0

Global routing ended without overflow in every configuration. The compact
outline starts at 66.78% of its core (``make check-floorplan
CONFIG=qps_compact``), further outside its band of 64.5% to 65.5% than the
65.99% of run 040, and stays listed pending.
