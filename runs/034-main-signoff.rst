Sign-off of main after the bench change
=======================================

Run 032 ran the sign-off's bench, gate-level, coverage and mutant checks on
the new bench; the layout checks were not run again then. This run is the
whole ``make signoff`` (without ``--release`` and without ``--record``) on a
clean checkout of 0bd823a beside the locked limits, with an empty build
folder. 0bd823a holds the bench of 4213a82 and the RTL, constraints and
flow stages of release 1.4 (62836bc). It ran from 01:20 to 03:22
(122 minutes) and make exited 0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Own checks
   * - Revision A
     - ``SIGNOFF PASS qps: 30 passed``
     - 107 PASS lines, no FAIL
   * - Revision B
     - ``SIGNOFF PASS qps_revb: 31 passed``
     - 28 PASS lines, no FAIL
   * - 1 GHz grade
     - ``SIGNOFF PASS qps_1g: 30 passed``
     - 106 PASS lines, no FAIL
   * - Compact outline
     - ``SIGNOFF PASS qps_compact: 30 passed``
     - 109 PASS lines, no FAIL
   * - Register-file derivative
     - ``SIGNOFF OPEN qps_cqrf (not signed off): 28 passed; open: power, ir``
     - 117 PASS lines, no FAIL

The derivative's power and IR drop checks stop on its locked limits, as in
runs 028, 029 and 031 (pending rows ``qps_cqrf:power`` and
``qps_cqrf:ir``). Its own stand-ins in the same part read 114.04 mW at the
typical corner over the workload window and a static drop of 15.97 mV
(2.28%) on VDD and 15.62 mV (2.23%) on VSS, as in run 030.

After the parts, the index range assertions passed in 12 bench runs, and
``check-index-bounds-bad`` and ``check-views-bad`` failed as they should.
Each of the five view sets passed its 25 read-back checks.

In every configuration: bench 16 of 16, gate-level runs 24 of 24, coverage
3 of 3 items, mutants 48 of 50 caught (28 of 30 over all modules, 20 of 20
in control logic; the two survivors are those of run 032), goals met,
every fault of the configuration caught (5 in revisions A, the grade and
the compact outline, 4 in revision B, 6 in the derivative), and every
recorded figure found again by the record check (30, 31, 30, 30 and 29
items). The derivative's goals passed 14 of 14, with 0.5 CQEs a cycle and
1.0 doorbell a cycle in ``one_macro``, ``paired_cq``, ``arm_macro``,
``arm_idle_macro`` and ``event_storm``.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - sha256 of ``final/qps.def``
     - Equal to
   * - Revision A
     - 0c2a10f9...
     - release 1.4 (run 029)
   * - Revision B
     - 4cdb76f1...
     - release 1.4 (run 029)
   * - 1 GHz grade
     - a307c3a2...
     - release 1.4 (run 029)
   * - Compact outline
     - d6860455...
     - release 1.4 (run 029)
   * - Register-file derivative
     - e19c6adf...
     - release 1.4 (run 029)

Sign-off figures from this run, equal to those recorded:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup WNS
     - Hold WNS
     - Power
   * - Revision A
     - +109.4 ps
     - +7.9 ps
     - 96.41 mW
   * - Revision B
     - +109.4 ps
     - +7.9 ps
     - 96.45 mW
   * - 1 GHz grade
     - +41.2 ps
     - +6.9 ps
     - 120.07 mW
   * - Compact outline
     - +108.0 ps
     - +12.0 ps
     - 96.31 mW
   * - Register-file derivative
     - +67.0 ps
     - +14.5 ps
     - not signed off (own estimate 114.04 mW)

The commits after 0bd823a change the hold reports (``make hold-ends``),
run records and documents only, not what this run built or checked.
