Register-file derivative: first synthesis, placement and global route
=====================================================================

The register-file derivative (``qps_cqrf``) was built from the RTL of
de8bb52 and the flow of 3f4ac1e by ``make CONFIG=qps_cqrf place`` and
``groute``, on revision A's outline, pins, budgets, clocks and settings. Its
design file lists ``rtl/cqrf/qps_cmp_engine.v`` and
``rtl/cqrf/qps_sram_256x64.v`` in place of the released two. The reason for
the change is the ``one_macro`` figure, 0.40 CQE a cycle in revision A
against one every two cycles, and the pending row
``cqe_rate_busy_cq_macro``.

Released configurations
-----------------------

The derivative adds files and settings of its own and edits none of the
released RTL. With the derivative in the tree, ``make gds`` and the targets
of revision B, the 1 GHz grade and the compact outline rebuilt their
layouts on this machine, and the checksums (sha256) equal those of release
1.3 (run 025):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Release 1.3
   * - Revision A, synthesized netlist
     - 51bd4c3e5816112f5d394e4a8e7d482f04beba2ca3b4580089d9b1c0ca613f8d
     - equal
   * - Revision A, final DEF
     - 0c2a10f96d1431b47c076260634dd088ef77974d2939282597e6c587002e3362
     - equal
   * - Revision B, final DEF
     - 4cdb76f1e090a0fe6180c70e2941e9ea4b7daf7bbca0ceb98949afcf48980d24
     - equal
   * - 1 GHz grade, final DEF
     - a307c3a285e064518e5c6b19f92d8a1217d775c8816c2cb2575c83cb635f6d96
     - equal
   * - Compact outline, final DEF
     - d6860455ba5d6139ca4e33c1529c972379084e18830fe27afe791b71868ce1e8
     - equal

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Derivative
   * - Cells
     - 51,055
     - 50,685
   * - Registers
     - 15,682
     - 15,586
   * - Worst slack by ideal clocks and fan-out wires, before repair
     - -171.1 ps
     - -344.4 ps
   * - Macros
     - 14 (2 x ``fakeram_256x64`` for the CQ state)
     - 16 (4 x ``fakeregfile_128x64``)

The 96 registers fewer are the write buffer's two dropped entries (two
times 49 bits) less the two file select registers. The estimate's worst
path lies in the ready tree, whose logic is the same RTL: synthesis of the
whole netlist mapped it differently, and placement repair met it (below).

Floorplan
---------

The four files (8.36 x 33.6 um each) stand in one row in the CQ pair's
place in the south-centre, from x = 93.6 to 169.1 um at y = 6.2 um, against
revision A's pair from x = 106.6 to 156.1 um and up to y = 48.2 um. The even
pair's low file is mirrored (pins east) and its high file unmirrored (pins
west), facing across a 16 um pin channel; the odd pair repeats that 10 um
further east, and the 10 um between the pairs' backs keep 6 um of rows
between the halos for the file select and the bypass. The floorplan
checker passed 46 of 46 items on the placement, and its stacked-files case
(the odd pair moved on top of the even pair and one file turned) failed on
the row, channel, pair and halo items as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Derivative
   * - Macro area
     - 11,549.7 um2
     - 11,268.8 um2
   * - Starting utilization
     - 50.02%
     - 49.19%

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Derivative
   * - Setup WNS at SS, ideal clocks
     - +99.1 ps
     - +90.1 ps
   * - Cell area
     - 10,086.8 um2
     - 9,957.8 um2
   * - Utilization
     - 51.86%
     - 50.88%
   * - Instances
     - 63,736
     - 64,045
   * - Failing ``clk`` endpoints at SS
     - 0
     - 0

Every port group and direction at each corner (``make CONFIG=qps_cqrf
port-timing``, placement parasitics, functional mode), setup slack in ps,
input / output, revision A's placement in brackets:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``db_``
     - 492.9 / 415.2 (532.6 / 461.8)
     - 559.1 / 517.1 (587.3 / 548.5)
     - 602.2 / 573.5 (623.5 / 596.8)
   * - ``wqe_``
     - 447.4 / 411.9 (425.7 / 377.4)
     - 531.6 / 518.5 (519.8 / 494.6)
     - 585.1 / 578.2 (568.3 / 561.6)
   * - ``cmp_``
     - 342.9 / 281.7 (323.7 / 279.8)
     - 455.6 / 424.9 (444.7 / 420.5)
     - 524.7 / 502.9 (518.4 / 502.3)
   * - ``rr_``
     - 168.6 / 411.3 (157.2 / 425.7)
     - 320.3 / 493.0 (296.2 / 503.6)
     - 410.4 / 540.1 (378.8 / 548.0)
   * - ``rd_``
     - 320.2 / 421.9 (358.2 / 497.5)
     - 422.4 / 501.3 (451.9 / 550.5)
     - 480.4 / 545.8 (502.6 / 579.8)
   * - ``hw_``
     - 329.8 / 362.9 (385.4 / 309.7)
     - 431.4 / 462.5 (469.1 / 430.8)
     - 495.4 / 517.8 (522.1 / 496.4)

The paths across the block and the derivative's new paths, setup slack in
ps and the distance between the ends of the worst path at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
     - Span
     - Revision A, SS
   * - ``cmp_`` input register to the CQ-state memories (record)
     - +357.5
     - +627.0
     - +777.4
     - 152 um
     - +379.0
   * - Registers to ``in_valid`` and ``ready_q`` (stall)
     - +425.8
     - +679.7
     - +822.8
     - 173 um
     - +398.4
   * - To ``cmp_ready``
     - +281.7
     - +424.9
     - +502.9
     - 246 um
     - +279.8
   * - CQ-state read data to the CQE address add (state_read)
     - +116.5
     - +347.0
     - +471.5
     - 206 um
     - +183.5
   * - Write buffer compare into the lookup and the file enables
       (buffer_compare)
     - +410.9
     - +666.3
     - +806.1
     - 176 um
     - none
   * - Cache tag and pending compare (pending_compare)
     - +444.0
     - +681.9
     - +822.0
     - 147 um
     - none
   * - File select register to the read data select, read from the far
       file (file_select)
     - +146.7
     - +448.8
     - +612.6
     - 206 um
     - none
   * - Write buffer to the files' write ports (file_write)
     - +410.9
     - +666.3
     - +806.1
     - 176 um
     - none

The read from a file is 67 ps shorter of slack than revision A's read from
its macro: the 4:1 select in place of 2:1, and the high files' read data
travelling from the row's ends to the CQE build. The plan's figure of about
700 ps does not hold for this path, which ends in the CQE address add of
the same cycle, in revision A as well.

The fifty worst ``clk`` paths at SS, by cause:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack, ps
     - Start and end
   * - 17
     - 110.4 to 145.4
     - ``u_ctx_cache.slot_read_select`` to ``write_data``
   * - 6
     - 90.1 to 137.8
     - ``u_cmp_engine.u_eq.data_offset`` to ``out_addr``, the EQE address
       add
   * - 6
     - 125.5 to 148.0
     - ``u_wqe_stage.head`` to ``entry_drop``
   * - 5
     - 129.9 to 146.1
     - ``u_cmp_engine.in_record`` to ``b_ring_base``
   * - 5
     - 98.9 to 147.6
     - ``u_ready_tree.search_pointer`` to ``row`` and itself
   * - 4
     - 116.5 to 146.4
     - CQ-state high file of the odd pair to ``cqe_address``
   * - 7
     - 114.7 to 147.9
     - the rest of the context cache (``slot_read_select`` to
       ``rt_clr_valid`` and ``ftc_addr``, ``context_base`` to ``wb_addr``
       and ``fill_req_addr``) and one staging count

In revision A's placement 35 of the fifty were ``u_ctx_cache.context_base``
to ``fill_req_addr`` (from +99.1 ps). Only the four file reads of the
derivative's list come from the change; the others move with the
synthesized netlist, which differs everywhere after a change in one unit.

Static drop
-----------

``make CONFIG=qps_cqrf ir-drop`` analysed both rails on the placement with
the instance powers of revision A's sign-off (``signoff run signoff/qps.toml
--only power`` on its final layout, 96.41 mW). Each CQ-state macro's power
(2.28 mW from Liberty and 4.0 mW assumed) is shared by the two files of its
pair (``IR_SPLIT``); 91.48 mW matched by name and 4.92 mW of revision A's
clock tree and repair cells were spread over the placed cells by area.
The same analysis of revision A's own placement is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Derivative
   * - VDD worst
     - 15.95 mV, 2.28%
     - 15.95 mV, 2.28%
   * - VSS worst
     - 11.58 mV, 1.65%
     - 11.57 mV, 1.65%
   * - CQ-state memories, VDD
     - 5.06 and 4.13 mV
     - 3.68, 7.00, 3.73 and 6.44 mV (even low, high, odd low, high)
   * - CQ-state memories, VSS
     - 4.57 and 4.41 mV
     - 3.74, 7.11, 3.77 and 7.01 mV

The worst points stay the context tag macros (15.95 mV) and the ready
leaves. The high files drop about twice as much as the low ones and more
than revision A's macros, since each carries 3.14 mW on a footprint half as
wide, but they stay under half of the block's worst point and the 3%
limit. ``runs/ir_cqrf_place.png`` is the VDD map.

Global route
------------

After the tree (setup +41.2 ps at SS, hold +5.4 ps at FF; revision A +64.8
and +7.3) the global route and its repair left one track over capacity on
one edge after the incremental route; the flow then routed every net again
and ended with no edge over capacity. Setup was +20.5 ps at SS (revision A
+92.5 ps), on ``u_ctx_cache.slot_read_select`` to ``ftc_addr`` and the
ready tree, and hold +12.4 ps at FF (+15.0 ps). Detailed routing started
from this global route (run 027).
