1 GHz grade: first placement and first layout
=============================================

The grade was built from the frozen RTL with its own constraints
(``clk`` at 1,000 ps, ``db_``, ``wqe_`` and ``cmp_`` at 400 ps, ``rr_``,
``rd_`` and ``hw_`` at 448 ps) and revision A's flow settings, floorplan,
macros and pins, with ``make qps_1g`` at commit f1ed83d. Synthesis at
1,000 ps gave 51,175 cells and 15,682 registers, with an estimated worst
slack of -220.8 ps before placement.

First placement
---------------

Timing-driven placement and its setup repair left no failing ``clk``
endpoint at the slow corner with ideal clocks: WNS +32.2 ps, TNS 0, 64,153
instances, 51.72% of the core. Every port group and direction was timed at
each corner (``make CONFIG=qps_1g port-timing``, functional mode, placement
parasitics):

.. list-table:: Setup slack at the first placement, ps
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``db_`` in / out
     - 262.8 / 232.2
     - 361.9 / 344.5
     - 423.2 / 407.0
   * - ``wqe_`` in / out
     - 271.1 / 210.5
     - 365.7 / 333.3
     - 415.3 / 402.6
   * - ``cmp_`` in / out
     - 216.1 / 172.6
     - 317.8 / 294.9
     - 381.7 / 366.0
   * - ``rr_`` in / out
     - 107.4 / 292.5
     - 224.0 / 368.9
     - 293.5 / 412.0
   * - ``rd_`` in / out
     - 181.3 / 254.7
     - 278.9 / 342.7
     - 336.7 / 392.7
   * - ``hw_`` in / out
     - 283.0 / 190.0
     - 358.9 / 297.7
     - 396.4 / 359.0

``rr_ready`` to ``u_wqe_fetch.queue_count[4]`` is the worst input, as the
plan expected, but with +107.4 ps rather than the -17 ps scaled from
revision A's layout: synthesis at 1,000 ps built the count's logic faster.
``wqe_ready`` reaches the clock gate of the second staging beat with
+271.1 ps.

The fifty worst ``clk`` paths at the slow corner, by cause:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack, ps
     - Start and end
     - Cause
   * - 15
     - 32.2 to 52.3
     - ``u_ctx_cache.slot_operand`` to ``write_data``
     - Lock-slot operand select, the update and the way write data
   * - 2
     - 52.3 to 57.0
     - ``u_ctx_cache.slot_read_select`` to ``write_data``
     - The same loop, from the slot read select
   * - 26
     - 47.8 to 69.7
     - Ready-tree leaf macro read data to ``u_ready_tree.remainder``
     - Leaf access (240 ps with derate) and the mask of bits above the
       pick
   * - 7
     - 48.9 to 66.3
     - ``u_ready_tree.search_pointer`` to ``row`` and to itself
     - Search from the pointer over the 256-bit summary

The 64-bit EQE and reply address adds were not among the fifty.

First layout
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Overflow
     - Note
   * - Clock tree
     - +3.9 ps
     - +6.8 ps
     -
     - flow's view, with the scan enable free
   * - Global route
     - -2.3 ps
     - +15.0 ps
     - 1 track on 1 edge
     - stopped by the stage's own rule
   * - Global route, every net routed again
     - -1.7 ps
     - +10.1 ps
     - 0
     - commit 8d1c519
   * - Detailed route
     -
     -
     - 
     - 0 router violations, 0 antenna
   * - Final
     - +11.3 ps
     - +5.6 ps
     -
     - 64,982 cells, SLVT 6.8%

The flow times the functional constraints with the scan enable free, so
that scan paths get hold repair. Its worst setup paths at global route ran
from ``scan_en``, at the 400 ps test-port budget, to ``u_evt_timer``
registers across the block. The sign-off holds ``scan_en`` at 0 in
functional mode and times it at 10 ns in shift mode, so those paths are
the flow's alone. Timed as the sign-off times it, the final layout's worst
``clk`` path had +30.7 ps in the flow's extraction (``u_ready_tree``
search pointer to itself), and the worst port was ``rr_`` in with
+63.8 ps at SS.

The incremental global route after repair ended one track over capacity on
one edge, just west of the even CQ-state macro at its north end. A full
global route of the same placement had no overflow, so the stage now
routes every net again when the incremental route leaves overflow
(commit 8d1c519). Revision A's route has none, so its DEF is unchanged.

Sign-off of the first layout
----------------------------

``signoff run signoff/qps_1g.toml --only slack,electrical,clocks``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 663 s
           fail slew/func/SS: 5 pins over; worst hold17352/Y 0.353 ns (at most 0.32), hold17357/Y 0.3467 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; worst hold17352/Y 0.353 ns (at most 0.32), hold17357/Y 0.3467 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 664 s

.. list-table:: Worst slack in the sign-off's timing, ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +51.2
     - +205.5
     - +272.5
     - +23.8
     - +13.1
     - +6.9

Setup closed at 1,000 ps on the frozen RTL with revision A's settings, so no
RTL change has a path report behind it. The five slew misses are HB2xp67
hold buffers added by the last hold repair at global route, each driving
one write data pin on both north context ways across the 30 um channel.
FF hold kept +6.9 ps, just above the 6 ps margin. The next run gives the
grade the two stronger delay cells only and 2 to 3 ps more hold margin in
both repairs.

The bench's ``moderation`` run fails on the grade: it counts a ``tmr_clk``
cycle as 8 ``clk`` cycles, and at 1.0 ns a ``tmr_clk`` cycle is 10. EQ 0
released its events 120 cycles apart against an expected 96, and every EQ
e at 10 x (12 + 3e) cycles, its period exactly. The bench is locked, so the
run is listed as open for the grade.
