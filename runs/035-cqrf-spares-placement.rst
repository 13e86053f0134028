Register-file derivative with spare cells: first placement
==========================================================

The derivative's placement stage now places 49 clusters of spare cells
after global placement, before the scan chains are stitched
(``flow/spares.tcl``, ``SPARE_PITCH = 25`` and ``SPARE_TIMER_CLUSTERS = 2``
in ``flow/qps_cqrf.mk``). The RTL, synthesis and floorplan are those of
release 1.4; the scripts are those of 911c914. ``make CONFIG=qps_cqrf
place`` rebuilt the placement from release 1.4's floorplan in 49 s.

Grid and clusters
-----------------

The rows span 258.39 x 161.46 um, which the grid divides into 11 x 7 cells
of 23.49 x 23.07 um, none wider than the 25 um pitch. 28 of the 77 centres
fall on a macro or its halo, and 49 clusters remain, 1,225 cells in
151.5 um2. The two clusters nearest the middle of the ``tmr_clk``
registers, ``spare_1_0`` and ``spare_1_1``, clock their four flops from
``tmr_clk``::

   Spares: 49 clusters of 25 cells on a 11 x 7 grid, 23.49 x 23.07 um, spare_1_0, spare_1_1 on tmr_clk

The first try placed a cluster's centre inside a pin strip along a macro
edge, and the floorplan check failed that strip at 60% density against
its 50% limit. A centre in a strip now moves out over the strip's nearest
edge, and the spares are placed before the strips are released, while they
can still be found. The strips then read 47% at most.

The round grid of the plan's first reading (pitch rounded to the nearest
cell, 10 x 6 cells of 25.84 x 26.91 um) gave 40 clusters. We keep the pitch
as an upper bound instead, which gives 49, so that no cell of the grid is
wider than 25 um.

Floorplan check
---------------

``make CONFIG=qps_cqrf check-floorplan`` passed 51 of 51 items, the five
new ones among them::

   PASS spares/count                 49 clusters, 49 grid points of 11 x 7 off the macros and halos
   PASS spares/mix                   25 cells a cluster, 0 clusters off the mix
   PASS spares/flop_clocks           spare flops on clk 94, on tmr_clk 4 (spare_1_0, spare_1_1), on neither 0
   PASS spares/keepout               0 spare cells under a macro or its halo
   PASS spares/reach                 farthest row point 58.1 um from a cluster (limit 62.5 um) at 190, 163
   PASS scan/chain_length            longest 560 flops (limit 600), lengths [522, ..., 522, 508, 560]

The farthest row point lies in the row sliver between the staging macro
and the die's north edge, where the grid points fall on macros. The bad
case, the same placement without cluster ``spare_1_2``
(``check-floorplan-spares-bad``), failed the count (``48 clusters, 49
grid points``) and the chains, which lost two flops.
``runs/spares_cqrf.png`` shows the clusters over the placement.

Before and after
----------------

Figures at the placement stage, before the clock tree, on the placement
estimate at the slow corner. Port slacks come from ``flow/port_timing.tcl``
on each placed database. Cells exclude taps; the spares are counted apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Derivative, release 1.4
     - Derivative with spares
   * - Logic cells, area
     - 56,836, 9,886.0 um2
     - 56,816, 9,747.5 um2
     - 56,812, 9,742.0 um2
   * - Spare cells, area
     - none
     - none
     - 1,225, 151.5 um2
   * - Utilization (cells, taps and macros)
     - 51.86%
     - 50.88%
     - 51.23%
   * - Setup WNS / TNS
     - +99.1 / 0 ps
     - +90.1 / 0 ps
     - +72.9 / 0 ps
   * - Hold WNS, ideal clocks
     - -5.1 ps
     - -3.9 ps
     - -3.9 ps
   * - Port slack, ``db_`` in / out
     - +532.6 / +461.8 ps
     - +492.9 / +415.2 ps
     - +491.7 / +400.8 ps
   * - Port slack, ``wqe_`` in / out
     - +425.7 / +377.4 ps
     - +447.4 / +411.9 ps
     - +447.4 / +411.9 ps
   * - Port slack, ``cmp_`` in / out
     - +323.7 / +279.8 ps
     - +342.9 / +281.7 ps
     - +342.9 / +281.4 ps
   * - Port slack, ``rr_`` in / out
     - +157.2 / +425.7 ps
     - +168.6 / +411.3 ps
     - +177.8 / +411.3 ps
   * - Port slack, ``rd_`` in / out
     - +358.2 / +497.5 ps
     - +320.2 / +421.9 ps
     - +320.2 / +421.9 ps
   * - Port slack, ``hw_`` in / out
     - +385.4 / +309.7 ps
     - +329.8 / +362.9 ps
     - +330.9 / +355.6 ps
   * - Scan chains
     - 30, longest 556
     - 30, longest 556
     - 30, longest 560 (29 of 522 or 508 on ``clk``)

The setup WNS at placement fell by 17.2 ps. The worst path is now in the
context cache (``u_ctx_cache.slot_read_select[3]`` to
``u_ctx_cache.write_data[110]``, 35 cells), where release 1.4's was in the
EQ engine's address (+90.1 ps); whether a cluster lies on it was not
traced. The routed layout's worst slack is the figure that counts
(run 036). Power,
drop, skew, insertion delay and the bench figures have no meaning before
the clock tree and routing, and are given in run 036. Nothing else was run
on this placement.
