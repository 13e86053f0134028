Sign-off of the five configurations at 92c36eb
==============================================

The RTL of 7562e5b, with the ready tree's clear queue for each leaf macro,
was laid out in all five configurations with the scripts of 92c36eb, in one
build folder. Each configuration then went through its own sign-off target
(``make signoff-a``, ``-b``, ``-1g``, ``-compact`` and ``-cqrf`` with its
``SIGNOFF_FLAGS_X=--record``), two at a time from checkouts of the same
commit that share the build folder, so that each wrote its figures to a
``runs/signoff.csv`` of its own. The rows were then merged into the
committed file.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with ``--record``
     - Own checks
   * - Revision A
     - ``SIGNOFF PASS qps: 29 passed``
     - all passed
   * - Revision B
     - ``SIGNOFF PASS qps_revb: 30 passed``
     - all passed
   * - 1 GHz grade
     - ``SIGNOFF PASS qps_1g: 29 passed``
     - all passed
   * - Compact outline
     - ``SIGNOFF PASS qps_compact: 29 passed``
     - all passed but utilization, at the floorplan and routed, and ``check-floorplan-band-bad``
   * - Register-file derivative
     - ``SIGNOFF PASS qps_cqrf: 29 passed``
     - all passed

A first attempt, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of 8ca7079, was stopped after revisions A and B. Both failed two checks.
The record check found the figures of release 1.5 in ``runs/signoff.csv``,
as a release must after a change. The electrical check found two ports
with no buffer between pin and register::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: cmp_data[21], cmp_data[23]

The clock tree stage gave a buffer only to inputs that reach logic other
than registers, and no hold repair put a delay cell behind those two
inputs in this layout. Every
switching input now gets a port buffer at that stage (92c36eb), 437 of them
in revision A.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Grade
     - Compact
     - Derivative
   * - Setup SS (func)
     - +52.0 ps
     - +52.2 ps
     - +111.8 ps
     - +79.6 ps
     - +129.2 ps
   * - Hold FF (func)
     - +6.1 ps
     - +6.5 ps
     - +10.1 ps
     - +8.9 ps
     - +7.8 ps
   * - Cells from synthesis
     - 53,936
     - same netlist
     - 55,257
     - revision A's netlist
     - 52,800
   * - Placed cells
     - 67,511
     - 67,543
     - 71,085
     - 68,826
     - 67,094
   * - Power (TT, workload)
     - 96.6 mW
     - 96.6 mW
     - 120.9 mW
     - 96.6 mW
     - 111.9 mW
   * - Static drop VDD / VSS
     - 2.17% / 1.60%
     - 2.17% / 1.60%
     - 2.68% / 1.98%
     - 1.31% / 1.31%
     - 2.20% / 2.93%
   * - Wire
     - 740,439 um
     - 745,927 um
     - 757,198 um
     - 694,746 um
     - 724,608 um

The worst setup path of revisions A and B at SS runs from
``u_ctx_cache.context_base[21]`` to ``u_ctx_cache.wb_addr[63]`` (+52.0 ps),
the grade's from ``rr_ready`` to ``u_wqe_fetch.queue_count[4]``. The least
FF hold of revisions A and B is the shift link from ``scan_in[14]`` to
``u_wqe_stage.g_entry[26].psn[23]``, 0.1 and 0.5 ps over the 6 ps kept for
the chip. Revision B's ECO added 32 cells and resized 215 of 67,525 (0.37%)
and left every clock cell and register of revision A in place.

The bench gives 1.0 doorbell a cycle in every run, ``clears`` included,
0.4996 WQE a cycle (0.4992 in the derivative), 0.2827 with misses and 5
cycles from record to CQE. It gives 0.50 CQE a cycle, but 0.4995 with
paired CQs (0.4993 in the grade) and 0.40 in ``one_macro``, in every
configuration but the derivative, which gives 0.50 in both.
Coverage is 99.17% of lines and 99.04% of branches (99.15% and 99.03% in
the derivative), and 28 of 30 mutants and 20 of 20 in control logic are
caught, the two survivors being those of run 032.

The compact outline's own floorplan check fails its utilization item
(pending row ``compact_utilization``)::

   FAIL outline/utilization          65.99% of the core (21216.3 um2 of cells and macros), band 64.5% to 65.5%
   FAIL check-utilization         2 s  70.31% of a 226.800 x 141.750 um core (cells 10886.0, taps 167.3, macros 11549.7 um2), allowed 64% to 70%

The ready tree's growth takes the compact outline over both bounds, on a
die that its limit of 34,000 um2 keeps from growing to 65%. The bad case
of the utilization band, the outline redone at 64%, had been drawn for the
smaller netlist and now read 65.25%, inside the band, so
``check-floorplan-band-bad`` failed as well. It is redrawn at 234.360 x
148.500 um, where the check reads 63.97% and fails as it must.

The figures of the five sign-offs went into ``runs/signoff.csv`` and the
table of targets in the README. The flow's pictures were drawn again from
these layouts (``runs/route.png``, ``runs/route_revb.png``,
``runs/route_1g.png``, ``runs/route_compact.png``, ``runs/route_cqrf.png``,
``runs/place.png``, ``runs/place_compact.png``, ``runs/spares_cqrf.png``).
Not run: ``make signoff --release`` on this commit, and the own power and
drop estimates of run 030 on these layouts.
