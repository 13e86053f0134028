Register-file derivative: first layout and hold ECO
===================================================

The first layout of the register-file derivative was routed from the
global route of run 026 by ``make CONFIG=qps_cqrf gds`` with revision A's
settings, RTL of de8bb52. Its FF hold missed; one setting then added a
hold ECO on the routed layout, and the kept layout is built by the flow of
3f4ac1e.

First layout
------------

Detailed routing ended with no router violation and no antenna violation.
On the flow's extraction the final stage read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (final)
     - Derivative, first layout
   * - Setup WNS, SS / FF
     - +98.3 / +358.9 ps
     - +42.5 / +366.0 ps
   * - Hold WNS, SS / FF
     - +31.3 / +9.0 ps
     - +12.5 / -2.4 ps
   * - Cells, cell area
     - 64,552, 10,541.1 um2
     - 65,487, 10,479.5 um2
   * - SLVT share
     - 4.3%
     - 4.4%

Setup came out +22 ps better than at global route. Its worst paths are the
ready tree's search pointer to its row register (+42.5 ps) and the EQE
address add (+52.1 ps), none from the change. The ready tree is the same
RTL as revision A's; its synthesized netlist differs (run 026), and the
path is met.

The hold misses and near misses at FF were all input ports: ``scan_in[21]``
to a staging entry's scan input (-2.4 ps), ``rd_data[251]`` (+0.1 ps),
``cmp_data[75]`` to ``[84]`` (+1.2 to +3.6 ps) and ``db_data[60]`` (+3.2
ps). Their budgets count from the mean clock arrival, and their registers
take the clock later than that.

``cmp_`` input register clock
-----------------------------

``make CONFIG=qps_cqrf port-timing PORT_STAGE=final_first`` (the first
layout kept aside) gives the clock arrival at ``u_cmp_engine.in_record[0]``,
the register behind ``cmp_data[0]``, at its hold check, against the
arrival at the register from which the port budgets count:

.. list-table::
   :header-rows: 1

   * - Layout and extraction
     - Corner
     - ``cmp_`` register
     - Budget reference
     - Later by
   * - Derivative, first layout, flow's extraction
     - SS / TT / FF
     - 258.5 / 196.7 / 163.1 ps
     - 230.2 / 174.8 / 144.4 ps
     - 28.4 / 21.8 / 18.7 ps
   * - Derivative, kept layout, sign-off's FF extraction (run 028's
       parasitics)
     - FF
     - 165.5 ps
     - 145.2 ps
     - 20.3 ps
   * - Revision A, final layout, flow's extraction
     - FF
     - 167.2 ps
     - 145.9 ps
     - 21.3 ps
   * - Compact outline, final layout (run 023)
     - FF
     - 195.5 ps
     - 148.8 ps
     - 46.7 ps

The ``cmp_`` input register keeps revision A's place and its clock gate,
and its clock comes about 20 ps after the reference at FF as in revision
A, against 47 ps in the compact outline. The derivative's hold misses are
therefore not the compact outline's late ``cmp_`` register: the ``cmp_``
bits sit at +1 to +4 ps before the ECO, beside ``scan_in`` and ``rd_data``
bits.

Hold ECO
--------

``flow/qps_cqrf.mk`` sets ``HOLD_ECO_MARGIN`` to 8 ps, the compact
outline's stage and margin, and nothing else changed. The functional pass
started at -2.4 ps at FF, found 52 endpoints under the margin, inserted
1,495 delay cells and resized 551 instances, and routed 3,785 nets again;
the shift pass inserted 113 and changed 100, and routed 426 again. Both
ended without a router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Kept layout
   * - Hold WNS at FF, flow's extraction
     - -2.4 ps
     - +14.8 ps
   * - Hold WNS at FF, sign-off's extraction (``check-hold``)
     - not timed
     - +14.5 ps (functional), +14.6 ps (shift)
   * - Setup WNS at SS
     - +42.5 ps
     - +42.5 ps
   * - Cells, cell area
     - 65,487, 10,479.5 um2
     - 67,095, 10,596.6 um2
   * - Routed utilization (own check)
     - not checked
     - 52.91%, allowed 49 to 55%

The two passes added 1,608 cells (1,413 ``BUFx2`` and 195 ``HB2xp67``),
twice the compact outline's 814 from a start at -7.8 ps; the cause was not
looked into. The utilization check keeps 2.09 points of room.

The kept layout's own checks (``make own-checks CONFIG=qps_cqrf
CHECKS=build/checks-qps_cqrf CHECK_STAGE=final``) passed 11 of 11: scan
shift through all 30 chains (15,586 flops, longest 556), the four-state
reset run, 4.3% SLVT, 52.91% utilization, and hold at every corner and mode
on the sign-off's extraction with 6 ps kept at FF, each with its bad case.
The floorplan check passed 45 of 45 items on the routed DEF.
``runs/route_cqrf.png`` is the kept layout.
