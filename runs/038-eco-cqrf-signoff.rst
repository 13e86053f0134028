Metal-only change of the derivative: layout and sign-off
========================================================

``qps_cqrf_eco`` adds the disabled-CQ record count (STATUS [47:32]) to the
derivative on the spare cells of release 1.5's base, in wiring only.
``make qps_cqrf_eco`` (scripts of cec4c8b) synthesized the patch
(``eco/qps_cqrf_eco/patch.v``) onto the spare types, bound it, routed the
changed nets in a session of their own and spliced them into the base DEF;
``make signoff-eco SIGNOFF_FLAGS_ECO=--record`` then ran the sign-off and
the own checks. The sign-off printed::

   SIGNOFF PASS qps_cqrf_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and wrote its figures to ``runs/signoff.csv``. The frozen check held base
layers, clock tree, ports, pins, pin order and outline, and M5 to M9 and V4
to V8, with 0 changes each; cells added, removed, resized and moved were
0, and 280 nets were routed again against the ceiling of 282 that the
bound netlist set. The bench ran 16 of 16 with the eight new runs, the
nine faults (the derivative's six and the change's three) each failed it,
coverage read 99.16% of lines and 99.04% of branches, the mutants 28 of 30
and 20 of 20.

.. code-block:: text

   setup/func/SS   0.060628 ns, u_cfg_decode.header[11] to u_cfg_decode.payload[46]
   hold/func/FF    0.007759 ns, cmp_data[99] to u_cmp_engine.in_record[99]
   power/total     111.5 mW (base 111.5 mW)
   ir/drop/VSS     2.9443 % (at most 3), at u_cmp_engine.u_state_even.u_high

Own checks: scan shift through all 30 chains with the taken spare flops,
the four-state reset run on the patched RTL, SLVT 5.1%, utilization 52.76%,
hold +7.8 ps at FF on the sign-off's extraction, the clock tree (skew and
insertion as the base's within 0.3 ps), the floorplan check 50 of 50 on
the change's layout, the SS SPEF view equal to the sign-off's and the layer
report (only M1 to M4 and V1 to V3 differ, on the listed nets alone) all
passed. **The project's own equivalence of the final netlist with the
patched RTL did not decide** (exit 2, no relation found between the
registers), because the taken spare flops keep their spare names; the
sign-off's equiv check of the same netlist passed. It stands in
``signoff/pending`` as ``equivalence_final_eco``.

What was bound
--------------

188 spare gates (177 from the patch and 11 buffers against slew) and 18
spare flops in 13 clusters around the decoder and stage B. By function:
62 NOR2, 56 NAND2, 46 INV, 11 BUF, 7 XNOR2, 3 XOR2, 3 OAI22. By spare type:
44 NAND2x1, 44 NOR2x1, 23 AOI22x1, 22 OAI22x1, 17 XNOR2x1, 16 XOR2x1,
14 INVx1, 8 BUFx2, 18 SDFHx1; 74 gates sit on a spare of another type with
tied inputs (``build/qps_cqrf_eco/bind/spares_taken.txt``). The drop's
first flop is ``spare_3_1_flop_0`` beside stage B, its second at the
decoder. 80 spare flops (4 of them on ``tmr_clk``) and 841 spare gates stay free.

How it got there
----------------

- A first binding to the spare type of each synthesized gate left setup
  at SS at -1.9 ns on the estimate: the patch needed 46 INV and 118 NAND2
  and NOR2, two and four a cluster, so it spread over 25 clusters. Binding
  gates onto spares of other types with tied inputs, and weighing late
  nets harder, brought it to +83 ps on the estimate.
- The first partial sign-off found 11 nets with two drivers (a spare given
  back kept its output) and 19 pins over the 320 ps slew limit (worst
  435 ps). Both were fixed in the binding (a check now fails on any
  changed net without one driver; slew buffers halfway to the loads).
- The floorplan check found scan chain 1 running through a slew buffer on
  a spare flop's output; such buffers now take only the patch's loads.
- Holding the drop's second flop at the decoder, as the plan has it, cost
  setup: +12.4 ps at SS on the flow's extraction, +60.6 ps in the
  sign-off. The late path is the base's read mux into the payload's new
  join, not the crossing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 036)
     - Change
   * - Setup SS / TT / FF
     - +130.3 / +314.9 / +390.4 ps
     - +60.6 / +315.0 / +390.0 ps
   * - Hold SS / TT / FF
     - +32.3 / +19.2 / +7.8 ps
     - +33.9 / +19.2 / +7.8 ps
   * - Power, drop VDD / VSS
     - 111.5 mW, 2.20% / 2.94%
     - 111.5 mW, 2.20% / 2.94%
   * - Cells, spare cells left
     - 65,703, 1,225 spares
     - 65,703, 1,019 spares free (841 gates, 80 flops, 98 ties)
   * - Bench figures
     - as run 036
     - every figure of run 036 unchanged
