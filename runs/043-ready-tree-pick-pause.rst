Doorbells while clears wait for the write port
==============================================

The bench's ``clears`` run now also rings 256 QPs packed into 16, 32, 64
and 128 rows of leaf macro 0 at random, and two groups of 64 rows, one in
each macro, nine doorbells in ten to the first (bench of 5ede5f4). A new run,
``row_changes``, rings the 256 QPs of 128 rows row by row, and QPs each alone
in a row of macro 0 in turn beside a QP in each row that has WQEs and credit
(bench of 495678c). Every pick of a QP rung clears its bit. On the ready tree
of 3f8e64f the sign-off's bench run read::

   clears: 16 even rows at random: ... 0.9685 a cycle
   clears: 32 even rows at random: ... 0.9379 a cycle
   clears: 64 even rows at random: ... 0.8626 a cycle
   clears: 128 even rows at random: ... 0.8457 a cycle
   clears: 64 even and 64 odd rows at random, 9 to 1: ... 0.9604 a cycle
   FIGURE doorbells_per_cycle_clears 0.8457
   clears: 128 even rows row by row: ... 0.7776 a cycle
   clears: busy rows in turn: ... 0.7904 a cycle

The six patterns of run 041 still read 0.9998 or more. In the busy rows the
128 QPs with work issued 0.2542 WQE a cycle (bench run alone in the
simulator, 1,287 WQEs in 5,062 cycles).

Cause
-----

A clear whose row holds other bits needs a write of its macro's one port.
The doorbells to other rows need the same port, so the clear got it only in
a cycle whose doorbell joined the held sets, or once it turned urgent after
15 cycles, and then the doorbell lost the cycle. A waiting clear was saved
only when the held sets of its own row were written first. With few rows
that is likely, with 128 rows it is not, so the rate fell with the number of
rows that the doorbells of one macro spread over.

Fix
---

``qps_ready_tree`` at 9e59992:

* The head clear turns urgent after 255 cycles instead of 15, or once
  fourteen entries are queued, in clear queues of sixteen entries instead
  of eight. A clear thus waits for the held sets of its own row far more
  often.
* Picks from the rows of a macro stop while eight entries are queued for
  it. The search passes over such a row without reading it, and the rest of
  a row already read is dropped. The bits stay in the leaf and the summary,
  and the search comes back to them.

The pause is needed because the clears come from the picks. Without it the
picks bring a clear every second cycle, and the queue would fill however
long the clears may wait. A probe of the whole bench in the simulator
(every run in one list) found at most fourteen entries queued in macro 0,
in four cycles, and 15,180 cycles with its picks stopped, none in macro 1.
Six clears were thus on their way when the pause began, which a queue of
eight entries could not hold.

Results
-------

``signoff run signoff/qps.toml --only lock,design,bench,coverage,mutants``
on 9e59992 with the bench of 495678c:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3f8e64f
     - 9e59992
   * - ``doorbells_per_cycle_clears`` (least of eleven)
     - 0.8457
     - 1.0000
   * - ``doorbells_per_cycle_row_changes`` (least of two)
     - 0.7776
     - 1.0000
   * - WQEs of the busy QPs in ``row_changes``
     - 0.2542
     - 0.1220
   * - ``wqes_per_cycle`` (workload)
     - 0.4996
     - 0.4996
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.18%, 99.06%
     - 99.18%, 99.06%

The surviving mutants are the two of run 032 and the write enable of leaf 0
stuck at true, now at line 455, which writes nothing with an all-zero mask.
The slower WQEs of the busy QPs are the price of the pause: picks of their
rows stop while the clears of the QPs rung wait for their rows (design
review P-2). The interface note states it in the WQE condition.

``make ready-tree-rates`` has six new patterns. The column before is the
tree of 3f8e64f in the same harness, and both trees pass the reference of
the bits in every pattern.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Before
     - After
   * - 0 to 7 (run 041)
     - 1.0000
     - 1.0000
   * - 8 Single rows beside a QP that keeps its bit, in turn
     - 0.8259
     - 1.0000
   * - 9 The same at random
     - 0.8317
     - 0.9998
   * - 10 Mix of 64 QPs with refills and staging clears (of offered)
     - 0.9962
     - 0.9971
   * - 11 to 14 256 QPs in 16, 32, 64 and 128 rows of one macro, random
     - 0.9669, 0.9374, 0.8685, 0.8412
     - 1.0000, 1.0000, 1.0000, 0.9995
   * - 15 64 rows of each macro, nine in ten to macro 0
     - 0.9456
     - 1.0000
   * - 16 The 256 QPs in 128 rows, row by row
     - 0.7660
     - 1.0000

Synthesis and layout
--------------------

Revision A's netlist has 58,639 cells and 20,411.6 um2 from synthesis,
against 55,510 and 20,002.1 at 3f8e64f. The sixteen more queue entries,
each with its row compare and bit decoder for the joined write, account for
nearly all of it. The worst path from synthesis runs from a held row through
the write row's choice and the sixteen row compares to a queue's count.

The five configurations were laid out at 9e59992 in one build folder, with
the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS
     - Hold FF
     - Cell area
     - Cells
     - Routed utilization
   * - Revision A
     - +61.2 ps
     - +8.9 ps
     - 11,624.3 um2
     - 73,333
     - 56.03%
   * - Revision B
     - +60.0 ps
     - +8.7 ps
     - 11,630.3 um2
     - 73,415
     - 56.04%
   * - 1 GHz grade
     - +38.9 ps
     - +9.2 ps
     - 11,737.7 um2
     - 74,814
     - 56.30%
   * - Compact outline
     - +38.1 ps
     - +8.5 ps
     - 11,660.7 um2
     - 74,917
     - 72.72%
   * - Register-file derivative
     - +55.2 ps
     - +11.1 ps
     - 11,734.4 um2
     - 75,831
     - 55.64%

Global routing ended without overflow and detailed routing without
violations in every configuration. Revision A's worst setup paths are the
pick search's round robin (search pointer to search pointer, +61.2 ps) and
the doorbell's write into leaf macro 1 through the row compares of the
joined write (+62.7 ps); at 3f8e64f the least was +107.5 ps. The own
utilization check (``make own-checks CHECK_STAGE=final``, the 50% start
plus 5 points) now fails in revision A at 56.03% against 54.96%, in
revision B at 56.04% and in the derivative at 55.64% against 54.70%, and
the grade and the compact outline fall further from their ceilings. At the
floorplan revision A reads 52.49% and the compact outline 68.11%.
