Release 1.4: five configurations
================================

Release 1.4 adds the register-file derivative (runs 026 to 028) to revision
A, revision B, the 1 GHz grade and the compact outline, whose RTL,
constraints and flow settings are those of release 1.3. A clean checkout of
62836bc beside the locked limits, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` from 15:48 to 19:22
(12,833 s). It printed ``SIGNOFF PASS`` for revision A, revision B, the
1 GHz grade and the compact outline with every own check passing, and
``SIGNOFF FAIL`` for the register-file derivative on power and IR drop
alone, so make exited 2. Release 1.4 is commit 62836bc.

Layouts
-------

Synthesis and the five layouts to GDS took 20 minutes and the five view
sets about 8 minutes; each view set passed its 25 read-back checks.

.. list-table::
   :header-rows: 1

   * - Configuration
     - sha256 of ``final/qps.def``
     - Equal to
   * - Revision A
     - 0c2a10f9...
     - release 1.3 (runs 016 and 025)
   * - Revision B
     - 4cdb76f1...
     - release 1.3 (runs 016 and 025)
   * - 1 GHz grade
     - a307c3a2...
     - release 1.3 (runs 019 and 025)
   * - Compact outline
     - d6860455...
     - release 1.3 (runs 023 to 025)
   * - Register-file derivative
     - e19c6adf...
     - runs 027 and 028

Revision A's synthesized netlist (sha256 51bd4c3e...) is that of release
1.3 as well.

Sign-offs
---------

The sign-offs ran two at a time with six jobs each: revisions A and B from
about 16:15 to 17:15, the grade and the compact outline to about 18:30,
then the register-file derivative from 18:26 to 19:13. Each was followed by
its own checks.

.. code-block:: text

   == revision A                    (--release)
   SIGNOFF PASS qps: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 41.8 ps, insertion 271.1 ps at SS)
   43 passed, 0 failed / 42 passed   (floorplan and scan, placed / routed)
   11 passed, 0 failed               (own checks; hold +31.0 / +18.8 / +7.9 ps at SS / TT / FF)
   equivalence: exit 0 (equal)
   PASS spef/qps_rev_a_ss.spef: 4748060 lines, equal to the sign-off's SS.spef apart from the date
   == revision B                    (--release)
   SIGNOFF PASS qps_revb: 31 passed; not applicable: antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 41.9 ps, insertion 271.2 ps at SS)
   6 passed, 0 failed                (revision B against revision A)
   11 passed, 0 failed               (own checks; hold +31.0 / +18.8 / +7.9 ps)
   equivalence: exit 0 (equal)
   PASS spef/qps_rev_b_ss.spef: 4768782 lines, equal to the sign-off's SS.spef apart from the date
   == 1 GHz grade                   (--release)
   SIGNOFF PASS qps_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 54.9 ps, insertion 284.1 ps at SS)
   43 passed, 0 failed / 42 passed   (floorplan and scan, placed / routed)
   11 passed, 0 failed               (own checks; hold +20.3 / +10.2 / +6.9 ps)
   equivalence: exit 0 (equal)
   PASS spef/qps_1g_ss.spef: 4757734 lines, equal to the sign-off's SS.spef apart from the date
   == compact outline               (--release)
   SIGNOFF PASS qps_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 60.6 ps, insertion 290.9 ps at SS)
   44 passed, 0 failed / 43 passed   (floorplan and scan, placed / routed)
   PASS check-floorplan-band-bad
   11 passed, 0 failed               (own checks; hold +39.2 / +25.7 / +11.5 ps, FF in shift mode)
   equivalence: exit 0 (equal)
   PASS spef/qps_compact_ss.spef: 4611748 lines, equal to the sign-off's SS.spef apart from the date
   == register-file derivative      (--release)
   SIGNOFF FAIL qps_cqrf (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 44.6 ps, insertion 275.9 ps at SS)
   46 passed, 0 failed / 45 passed   (floorplan and scan, placed / routed)
   PASS check-floorplan-files-bad
   11 passed, 0 failed               (own checks; hold +29.5 / +22.4 / +14.5 ps)
   equivalence: exit 0 (equal)
   PASS spef/qps_cqrf_ss.spef: 4772015 lines, equal to the sign-off's SS.spef apart from the date
   == RTL and views
   PASS index-bounds: 12 bench runs passed with the four index assertions bound
   PASS check-index-bounds-bad
   PASS check-views-bad

In the four released configurations the bench passed 16 of 16 runs, the
five directed runs of the derivative included, the netlist simulation 24
of 24 items and the fault check every fault of its configuration (five,
four in revision B). Coverage is 99.165% of lines (1,306 of 1,317) and
99.038% of branches (618 of 624), and the mutant check caught 27 of 30 and
20 of 20 in control logic, in each. The record check found every figure
of ``runs/signoff.csv`` again (30 for revision A, the grade and the compact
outline, 31 for revision B). The input hold tables give the same worst
input of each interface as in release 1.3.

The register-file derivative passed 28 checks, its record among them, and
failed power and IR drop. With ``--release`` nothing may stay open, so the
pending rows ``qps_cqrf:power`` and ``qps_cqrf:ir`` turn the two into
failures: both stop on the assumed power that its locked limits give for
``fakeram_256x64``, a macro the derivative does not hold (run 028). The
register-file derivative is not signed off, and release 1.4 signs off the
other four. Its layout and views are those of run 028: final DEF
e19c6adf..., input hold table equal to run 028's.
