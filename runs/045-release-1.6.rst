Release 1.6
===========

Release 1.6 is commit e21f4a4. ``make signoff SIGNOFF_FLAGS=--release`` ran
in a fresh clone of it with an empty build folder, rebuilt the five
configurations and their views, and ended with exit 2 after about 170
minutes, because the own utilization check failed in every configuration,
as in run 044. A first start was stopped when the disk filled during the
derivative's routed hold repair; the disk was cleared and the run started
again from an empty folder.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with ``--release``
     - Own checks
   * - Revision A
     - ``SIGNOFF PASS qps: 30 passed``
     - all passed but ``check-utilization`` (56.03%)
   * - Revision B
     - ``SIGNOFF PASS qps_revb: 31 passed``
     - all passed but ``check-utilization`` (56.04%)
   * - 1 GHz grade
     - ``SIGNOFF PASS qps_1g: 30 passed``
     - all passed but ``check-utilization`` (56.30%)
   * - Compact outline
     - ``SIGNOFF PASS qps_compact: 30 passed``
     - all passed but ``check-utilization`` (72.72%) and the band at the
       floorplan (open)
   * - Register-file derivative
     - ``SIGNOFF PASS qps_cqrf: 30 passed``
     - all passed but ``check-utilization`` (55.64%)

The RTL and views checks at the end passed (index range assertions,
``check-index-bounds-bad``, ``check-views-bad``). The utilization figures
equal run 044's; they stay pending (``routed_utilization``,
``grade_utilization``, ``compact_utilization``).
