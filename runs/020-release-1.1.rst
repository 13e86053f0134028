Release 1.1: both revisions and the 1 GHz grade
===============================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_1G=`` ran in a fresh
clone of 6575579 with an empty ``build/``. It rebuilt revision A from
synthesis to GDS, made revision B from revision A's final database, built
the grade from synthesis to GDS, built and read back the views of all
three, and then ran, for each configuration in turn, the whole sign-off on
eight cores and every own check. Revisions A and B ran with ``--release``.
The grade ran without it, because its listed rows can only be open in a run
that is not a release, and ``signoff run signoff/qps_1g.toml --release``
ran beside the rest in the same clone. ``make signoff``
took 178 minutes and exited 0.

Revision A's final DEF is byte for byte that of run 016 (sha256
0c2a10f96d1431b47c076260634dd088ef77974d2939282597e6c587002e3362), and so is
revision B's (sha256
4cdb76f1e090a0fe6180c70e2941e9ea4b7daf7bbca0ceb98949afcf48980d24). The
grade's final DEF equals the one that run 019 signed off.

.. code-block:: text

   == revision A                    (--release)
   SIGNOFF PASS qps: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 41.8 ps, insertion 271.1 ps at SS)
   42 passed, 0 failed / 41 passed   (floorplan and scan, placed / routed)
   10 passed, 0 failed               (scan shift, reset, SLVT, utilization, hold, each with its bad case)
   == revision B                    (--release)
   SIGNOFF PASS qps_revb: 31 passed; not applicable: antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 41.9 ps, insertion 271.2 ps at SS)
   6 passed, 0 failed                (revision B: 1175 clock cells unchanged, 15784 registers and gates unmoved, 0.85% disturbed)
   10 passed, 0 failed               (own checks)
   == 1 GHz grade                   (without --release)
   OPEN  coverage     1 of 2 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   SIGNOFF OPEN qps_1g (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 54.9 ps, insertion 284.1 ps at SS)
   42 passed, 0 failed / 41 passed   (floorplan and scan, placed / routed)
   10 passed, 0 failed               (own checks; hold +7.5 ps at FF on the flow's extraction)
   equivalence: exit 0 (equal)       (final netlist against the RTL, for each configuration)
   == RTL and views
   PASS index-bounds: 12 bench runs passed with the four index assertions bound
   PASS check-index-bounds-bad
   PASS check-views-bad              (each configuration's views: 25 checks, built before the sign-off)

Release run of the grade
------------------------

.. code-block:: text

   ERROR coverage     1 of 2 items passed
   FAIL  bench        15 of 16 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   PASS  record       30 of 30 items passed
   SIGNOFF FAIL qps_1g (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels

A release run takes no open row, so the four checks that the bench's
``moderation`` run fails at 1.0 ns fail there. Every other check passed,
and the figures lie within the recorded bounds of run 019 (record 30 of
30). It took 59 minutes.

What is signed off
------------------

Revisions A and B are signed off again by this run, with the layouts of
release 1.0. The grade is not signed off. Its layout passes every layout,
timing, power and structure check, and its own checks, and its open rows
all come from the one bench run that assumes the 1.25 ns clock.
