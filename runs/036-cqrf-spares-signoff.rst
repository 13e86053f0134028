Register-file derivative with spare cells: sign-off
===================================================

The derivative's placement of run 035 went on through the clock tree,
routing, the hold ECO at the loads and fill (``make qps_cqrf``, scripts of
911c914, RTL of de8bb52), and then through ``signoff run
signoff/qps_cqrf.toml -j 6 --record`` with the mended locked limits, which
no longer name ``fakeram_256x64``. The pending rows ``qps_cqrf:power``
and ``qps_cqrf:ir`` were removed first. The sign-off printed::

   SIGNOFF PASS qps_cqrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and wrote its 28 figures to ``runs/signoff.csv``. A first run of the same
layout with the two rows still listed failed only those rows ("nothing
fails under the pending row ... remove the row") and the record, whose
figures were still release 1.4's. The final DEF has sha256
411eb0ff8b54971d631d18aa61e2ab440f3fe42da73e07d975cdccb42d63e16f.

.. code-block:: text

   setup/func/SS   0.13029 ns, u_cmp_engine.u_eq.data_offset[1] to u_cmp_engine.u_eq.out_addr[62]
   setup/func/FF   0.39036 ns, rr_ready to u_wqe_fetch.queue_count[4]
   hold/func/SS    0.032264 ns, rd_data[30] to u_wqe_fetch.rd_data_in[30]
   hold/func/FF    0.007784 ns, u_ctx_cache.write_data[195] to u_ctx_cache.g_slot_data[3].data[195] (SI)
   power/total     111.5 mW on the run test=workload, mode func, corner TT
   ir/drop/VDD     2.203 % (at most 3), 15.4 mV at u_ctx_cache.g_way[3].u_tag.u_macro
   ir/drop/VSS     2.9441 % (at most 3), 20.6 mV at u_cmp_engine.u_state_even.u_high

The bench ran 16 of 16, netlist simulation 24 of 24, coverage 99.15% of
lines and 99.03% of branches, the mutants 28 of 30 and 20 of 20 with the
two survivors of run 032, and the six faults each failed the bench.
Equivalence, DRC (0 violations in the windows judged), LVS, routing,
crossings, clocks and constraints passed at every corner.

Hold repair at the loads
------------------------

The hold ECO now puts a delay cell in front of each register input under
its 8 ps margin (``HOLD_ECO_AT_LOADS``). On this layout the routed
database read +6.2 ps of FF hold on the flow's extraction before the ECO,
and three inputs lay under the margin. The ECO added three cells, one at
each, and delayed those three inputs only; the scan pass added none. To
compare the two repairs on one start, the same stage ran on release 1.4's
routed database in a scratch folder (not kept): 52 cells for the 52
inputs under the margin, FF hold -2.4 ps to +8.1 ps on the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (repair at the driver)
     - Release 1.4's routed layout, repair at the loads
     - Base with spares (repair at the loads)
   * - FF hold before, flow's extraction
     - -2.4 ps
     - -2.4 ps
     - +6.2 ps
   * - Cells added (functional / shift pass)
     - 1,495 / 113, with 408 and 100 resized
     - 52 / not run
     - 3 / 0
   * - Register inputs delayed
     - 1,470 (run 031)
     - 52
     - 3
   * - FF hold after, flow's extraction
     - +14.8 ps
     - +8.1 ps
     - +8.5 ps
   * - FF hold after, sign-off
     - +14.5 ps
     - not signed off
     - +7.8 ps

The FF hold stays above the 6 ps kept for the chip on the sign-off's
extraction, by 1.8 ps. The repair no longer pads inputs that had the
margin, so the margin is what is left.

Power
-----

The sign-off reads 111.50 mW at the typical corner on the workload run,
94.84 mW of it in the macros' views and assumed power. The project's own
estimate of run 030 read 114.04 mW on release 1.4's layout by a different
method (the bench's workload window on the final netlist, with the views'
extraction); the same estimate on this layout (``make CONFIG=qps_cqrf
power-estimate``) reads 113.94 mW, of which 94.93 mW is in the macros and
19.01 mW in the standard cells, against 16.65 mW of standard cells in the
sign-off. The two agree on the macros within 0.1 mW, and the own estimate
reads 2.4 mW (14%) more in the cells.

The VSS drop of 2.94% at the even pair's high file lies 0.06% under the
3% limit, where the own estimate of run 030 read 2.23% on release 1.4's
layout. The derivative keeps revision A's grid; this is the narrowest
margin of the block's sign-off figures.

Before and after
----------------

Port slacks at SS come from ``make CONFIG=qps_cqrf port-timing
PORT_STAGE=final`` on the derivative's SS SPEF view, equal to the
sign-off's; release 1.4's and revision A's are those of run 028.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (runs 015, 021)
     - Derivative, release 1.4 (run 028)
     - Derivative with spares
   * - Logic cells (final, without fill and taps)
     - 64,552, 10,541.1 um2
     - 67,095, 10,596.6 um2
     - 64,478, 10,381.9 um2
   * - Spare cells
     - none
     - none
     - 1,225, 151.5 um2 (98 flops)
   * - Utilization, routed
     - 53.4%
     - 52.9%
     - 52.76%
   * - Wire length
     - 726,466 um
     - 717,527 um
     - 713,082 um
   * - Setup, SS / TT / FF
     - +109.4 / +279.9 / +364.8 ps
     - +67.0 / +258.9 / +362.5 ps
     - +130.3 / +314.9 / +390.4 ps
   * - Hold, SS / TT / FF
     - +31.0 / +18.8 / +7.9 ps
     - +29.5 / +22.4 / +14.5 ps
     - +32.3 / +19.2 / +7.8 ps
   * - Port slack at SS, ``db_`` in / ``wqe_`` out
     - +403.1 / +350.6 ps
     - +462.2 / +386.2 ps
     - +441.6 / +366.5 ps
   * - Port slack at SS, ``cmp_`` in / out
     - +296.7 / +241.5 ps
     - +319.3 / +231.4 ps
     - +320.4 / +344.2 ps
   * - Port slack at SS, ``rr_`` in / ``rd_`` in
     - +120.4 / +269.3 ps
     - +67.5 / +299.7 ps
     - +169.3 / +311.0 ps
   * - Port slack at SS, ``hw_`` in / out
     - +235.7 / +313.0 ps
     - +268.7 / +350.4 ps
     - +254.7 / +361.0 ps
   * - Power, sign-off
     - 96.4 mW
     - not signed off (own estimate 114.04 mW)
     - 111.5 mW
   * - Static drop, VDD / VSS
     - 2.17% / 1.60%
     - not signed off (own estimate 2.28% / 2.23%)
     - 2.20% / 2.94%
   * - ``clk`` skew / insertion, SS
     - 41.8 / 271.1 ps
     - 44.6 / 275.9 ps
     - 43.3 / 281.0 ps
   * - ``clk`` skew / insertion, TT
     - 29.0 / 204.8 ps
     - 30.6 / 206.0 ps
     - 31.8 / 211.6 ps
   * - ``clk`` skew / insertion, FF
     - 28.3 / 171.9 ps
     - 26.3 / 169.8 ps
     - 26.1 / 173.1 ps
   * - Doorbells a cycle, ``workload`` / ``one_macro`` / ``paired_cq`` / ``arm_macro`` / ``arm_idle_macro``
     - 1.0 in each
     - 1.0 in each
     - 1.0 in each
   * - CQEs a cycle, ``workload`` / ``event_storm`` / ``arm_macro`` / ``arm_idle_macro`` / ``paired_cq`` / ``one_macro``
     - 0.50 / 0.50 / 0.50 / 0.50 / 0.4995 / 0.40
     - 0.50 in each
     - 0.50 in each
   * - WQEs a cycle, ``workload`` / ``misses``; CQE latency
     - 0.4996 / 0.2827; 5 cycles
     - 0.4992 / 0.2827; 5 cycles
     - 0.4992 / 0.2827; 5 cycles
   * - Bench, coverage, mutants
     - 16 of 16; 99.2% / 99.0%; 28 of 30, 20 of 20
     - 16 of 16; 99.15% / 99.03%; 28 of 30, 20 of 20 (run 032)
     - 16 of 16; 99.15% / 99.03%; 28 of 30, 20 of 20

The bench runs on RTL, which the spares do not change, so its figures are
those of release 1.4 as they must be; the gate-level runs (24 of 24) cover
the final netlist with the spares in it. The worst setup path at SS is now
in the EQ engine's CQE address, +130.3 ps, 63 ps better than release
1.4's ``rr_ready`` path, which reads +169.3 ps here. The layout moved
throughout once the spares were placed, and no single cause for the gain
was traced.

Own checks
----------

- ``own-checks``: 11 of 11 passed. Scan shift through all 30 chains (15,684
  flops with the 98 spare flops, longest 560), the four-state reset run,
  SLVT 5.1% (3,354 of 65,703 cells with the spares), utilization 52.76%
  (49% to 55% allowed), and hold at +29.7 ps (SS, shift), +19.2 ps (TT)
  and +7.8 ps (FF) on the sign-off's extraction with 6 ps kept at FF,
  each with its bad case.
- ``check-clock-tree``: 15,124 register and 22 SRAM clock pins of ``clk``
  (the 94 spare flops on ``clk`` among them), skew and insertion as in the
  table, against 80 and 350 ps.
- ``check-floorplan``: 51 of 51 on the placement and 50 of 50 on the routed
  layout, with the five spare items; ``check-floorplan-files-bad`` and
  ``check-floorplan-spares-bad`` passed.
- ``equivalence-final-cqrf``: the final netlist equals the derivative's
  RTL with ``scan_en`` at 0 (exit 0).
- ``views-cqrf``: 25 read-back checks passed, and ``check-views-spef-cqrf``
  found the SS view equal to the sign-off's SS SPEF, 4,744,543 lines,
  apart from its date.
