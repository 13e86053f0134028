Doorbells while picks clear ready bits
======================================

The bench's ``clears`` run (bench of dd3c87f) offers 4,000 SQ doorbells
back to back to 256 warm QPs whose picks all clear their ready bits, half
at zero credit and half not enabled, each QP alone in its leaf row. On the
ready tree of release 1.5 it failed its bound of 0.99::

   FIGURE doorbells_per_cycle_clears 0.8995   (revision A and the derivative)
   FIGURE doorbells_per_cycle_clears 0.9023   (1 GHz grade)

Cause
-----

Doorbell sets, clears and refill sets share each leaf macro's write port.
The single clear queue sent its head clear ahead of the doorbell as soon
as it had waited one cycle or a second clear was queued, and the head
blocked clears of the other macro behind it. With a clear every second
cycle, ``db_ready`` fell for about one cycle in ten.

Fix
---

Each leaf macro has its own eight-entry clear queue (590718e). A clear waits
for a cycle in which the doorbell goes to the other macro or to its own
row, and turns urgent only after a long wait or with many clears queued.
A reading of that version (design review Q-1) showed that the pick takes
one row's bits in turn, so its clears reach one macro in bursts, and one
clear per write still cost the doorbell about one cycle in twelve in
uniform traffic. Every waiting clear of the row being written now joins
the write, the head turns urgent after 15 cycles or six queued clears, and
the summary check keeps the bits it cleared (7562e5b).

``make ready-tree-rates`` drives the ready tree alone with a doorbell in
every cycle, a pick every second cycle and each pick back as a clear three
cycles later, and counts doorbells over 16,000 cycles. The column before is
the tree of 30b4828, run with the same harness in a scratch copy.

.. list-table::
   :header-rows: 1

   * - Doorbells offered
     - Before
     - After
   * - Random over QPs 0 to 255
     - 0.9618
     - 1.0000
   * - Random over all 16,384 QPs
     - 0.8405
     - 0.9998
   * - Random over 256 QPs in the rows of one macro
     - 0.6614
     - 0.9899
   * - QPs 0 to 255 in turn
     - 0.6435
     - 0.9798
   * - QPs 0 to 16,383 in turn
     - 0.5839
     - 0.9615
   * - 256 QPs in the rows of one macro, in turn
     - 0.5000
     - 0.9350

With the fix, the bench on revision A's RTL passed 16 of 16 with
``bench_doorbells_per_cycle_clears=1`` and every other figure as before
(``signoff run signoff/qps.toml --only bench`` in a scratch checkout of
7562e5b with the bench of dd3c87f). Doorbells that follow the pick in QPN
order stay under one a cycle, because the clears of one row then build up
in the doorbell's macro; the specification and the interface note give
those figures.

Cost
----

Synthesized alone, the ready tree takes 1,478.3 um2 in 7,829 cells, of them
835 registers, against 1,164.9 um2, 5,174 cells and 569 registers before.
The first version without merged writes took 1,313.6 um2. Revision A's
netlist grows from 51,041 to 53,950 cells. On the compact outline, whose die
is fixed at 33,760 um2, the starting utilization rises to 65.99%, outside
the own check's band of 64.5% to 65.5% (pending row
``compact_utilization``). Holding 65% there would need about 34,250 um2 of
die, over the compact limit of 34,000 um2.

Layout
------

All five configurations were laid out again in a scratch checkout with the
new tree (scripts of b8020f4), with these figures on the flow's own
extraction:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS
     - FF hold before and after the routed hold ECO
     - Global route
   * - Revision A
     - +85.5 ps
     - +5.0, +8.5 ps (4 cells)
     - no overflow
   * - Revision B
     - +85.5 ps
     - +8.5 ps
     - revision A's
   * - 1 GHz grade
     - +20.9 ps
     - +10.0, +10.0 ps (none added)
     - no overflow
   * - Compact outline
     - +40.2 ps
     - +5.9, +8.4 ps (1 cell)
     - two edges one track over the adjusted capacity
   * - Register-file derivative
     - +68.6 ps
     - -3.9, +8.0 ps (56 cells)
     - one edge one track over the adjusted capacity

Revision A had no routed hold ECO before, and its first layout with the new
tree held a ``cmp_data`` input at +5.0 ps, under the 6 ps kept for the chip.
It now repairs hold on the routed layout like the other configurations,
with a delay cell at each input under 8 ps, and so do the grade and the
compact outline. The derivative's global route left one edge beside a CQ
register file one track over its adjusted capacity, the compact outline's
two, and for the derivative a second full route with 100 rounds left that
edge as it was. The
adjustments hold back a quarter of M2 and M3 and a tenth of M5 to M7, so
such an edge still has free tracks, and the groute stage now lets up to two
of them through. Detailed routing of both ended with 0 violations.

Mutants
-------

A mutant run of revision A on the first version of the change (CI of
8ca7079 ran the final one) left two survivors in the new queues: the
cancel condition of the macro 1 queue stuck at 1, and the doorbell compare
of the macro 0 queue stuck at 1. Both only leave ready bits set, which the
pick then finds again at zero credit, so nothing at the ports changes
unless other QPs lose picks to them. CI on 8ca7079 left one survivor in the
tree, ``clear_alone`` stuck at 0, which stops the summary check from
clearing a row's mark and so also leaves only stale picks.
