Sign-off pass after the second review
=====================================

``make signoff`` ran in a fresh clone of dbd7be0 with an empty ``build/``.
It rebuilt revision A from synthesis to GDS (the DEF came out byte for byte
equal to run 013's), ran the whole sign-off on eight cores against the
figures of run 013 in ``runs/signoff.csv``, and then the project's own
checks. The run took 47 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS qps: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS skew/ss                      50.9 ps against 80
   PASS insertion/ss                 274.9 ps against 350
   9 passed, 0 failed                (clock tree, own script)
   41 passed, 0 failed               (floorplan and scan)
   8 passed, 0 failed                (scan shift, reset, SLVT, utilization, each with its bad case)

The RTL of 1ca498b, changed after the freeze for the second review of the
plan, is signed off in revision A with this run. The figures are run 013's
(setup +53.9 ps, hold +11.4 ps, IR drop 2.17%, 52,751 cells from
synthesis). Signed off means the sign-off's limits; the CQE rate of 0.4 a
cycle with arms on a busy CQ macro (design review S-6) stays open against
the requirement of one CQE every two cycles, and the bench checks the rate
that the interface states for that pattern.

After this run the CQE rate of that pattern was entered in
``signoff/pending`` under the project's own key ``cqe_rate_busy_cq_macro``,
which the sign-off leaves to the project; a partial run with the row in
place (lock, design, bench) passed as before.
