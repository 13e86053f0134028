Bench: the staging sweep's bookkeeping and the idle_credit run
==============================================================

Every sign-off since run 013 left the same three mutants alive. One of
them, the doorbell-seen compare of staging entry 14 stuck at true, keeps
that entry's mark set, so a QP whose unposted WQE is dropped in entry 14
keeps its ready bit without a doorbell and is fetched a third time. The
interface note forbids that, and ``fetch_race`` has a sweep that puts an
unposted WQE without a doorbell in every staging entry to catch it. This
run finds why the sweep missed it, mends the bench, adds one run, and
repeats the bench-based checks of the sign-off in all five
configurations. No RTL, constraint or layout changed, and the final DEFs
are those of release 1.4 (revision A 0c2a10f9..., revision B 4cdb76f1...,
grade a307c3a2..., compact outline d6860455..., derivative e19c6adf...),
rebuilt in this session's build folder. The bench is that of 4213a82.

Cause
-----

The sign-off's own build of the mutant (derivative, run 031) passed
``fetch_race`` at its seed 1 and failed it at seeds 2, 3 and 4 with "QP 741
fetched 3 times for one posted WQE and no doorbell after it, last tag 15".
A trace at seed 1 showed the first sweep's first round: QP 741's posted and
unposted WQEs took tags 11 and 12, then late fetches of QP 731, left from
the run's R4 part, took tags 13 and 14. The sweep credited each round to
``last_fetch_tag``, the tag of the last WQE fetch of any QP, so it marked
entry 14 as covered. QP 741's unposted WQE never landed in entry 14 again,
and the sweep still ended with 64 entries covered.

Fix
---

- The bench keeps the tag of each QP's last WQE fetch, and a round of the
  first sweep credits only the swept QP's own unposted fetch, and only when
  the round passed.
- Before the sweeps, the run waits until no WQE read is outstanding and
  none has been sent for 100 cycles.
- A QP without credit and a 64-entry ring pads with as many fetches as
  move the next unposted WQE to the first entry not yet swept. A round that
  fails marks the entry it aimed at as swept, so that the sweep moves on;
  the final check still asks for all 64 entries covered.
- The second sweep counts only held reads of the swept QP, after its WQEs
  have left.

With a diagnostic copy of the bench, the first sweep put the swept QP's
unposted WQE in 64 distinct entries, each the one it aimed at, at seeds 1
to 5 in revision A at 1.25 and 1.0 ns and in the derivative. A copy of the
RTL with entry 14's mark held set fails ``fetch_race`` at seeds 1 to 8
in the project's simulator and at seeds 1 to 5 in a Verilator build.

New run
-------

``idle_credit`` gives six QPs more send credit than posted WQEs (0 to 3
posted, credit 1 to 40) and rings each once. After the posted WQEs leave
and the drops land, no QP may be fetched for 400 cycles, and the QPs with
at least eight credits to spare must stop with credit left, so that only
the clear at the drop can have stopped them. Two more QPs are rung again
while the reads of their unposted WQEs are held; each must fetch exactly
its credit while they are held and be fetched again after its rewind.
Then every QP posts and is rung once more and must be served. It takes
2,905 cycles. It runs at the end of the last plusargs entry.

In it the QP with credit 8 and three posted WQEs was fetched 11 times: the
three posted WQEs, five unposted ones before the drop, and three more
after its rewind, from picks made before the clear reached the ready tree.
The specification calls such stale picks harmless. The bench allows them
and then asks for the quiet window. The run does not catch the mutant,
which only the sweep reaches.

Sign-off checks on the new bench
--------------------------------

``signoff run ... --only bench,gatesim,coverage,mutants -j 6`` on each
configuration's sign-off file, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Gate-level runs
     - Coverage, lines and branches
     - Mutants, all and control
   * - Revision A
     - 16 of 16
     - 24 of 24
     - 99.165%, 99.038%
     - 28 of 30, 20 of 20
   * - Revision B
     - 16 of 16
     - 24 of 24
     - 99.165%, 99.038%
     - 28 of 30, 20 of 20
   * - 1 GHz grade
     - 16 of 16
     - 24 of 24
     - 99.165%, 99.038%
     - 28 of 30, 20 of 20
   * - Compact outline
     - 16 of 16
     - 24 of 24
     - 99.165%, 99.038%
     - 28 of 30, 20 of 20
   * - Register-file derivative
     - 16 of 16
     - 24 of 24
     - 99.151%, 99.026%
     - 28 of 30, 20 of 20

Before, revision A and the grade caught 27 of 30 (run 021) and the
derivative 27 of 30 (run 028). The
survivors are the inverted clock of staging entry 48's clock gate and the
sweep-done product of the top stuck at true, for which the specification
gives the reasons. Every bench figure equals the one before: doorbells
1.0, WQEs 0.4996 (derivative 0.4992), CQEs 0.50, latency 5, misses 0.2827,
``one_macro`` 0.40 in the four released configurations and 0.50 in the
derivative. The twelve bench entries took 2.4 s of simulation in revision
A and 2.8 s in the derivative, the runs' own wall times added up.

``--only bench,goals,faults`` on revision A and the derivative passed the
bench and every planted fault (5 of 5 and 6 of 6). Its goals check failed
on ``die_area_um2`` alone, a layout figure that a run without the layout
checks does not measure; the bench goals passed. The layout, timing,
power and equivalence checks were not run again, because their inputs did
not change.

``make check-index-bounds`` passed the twelve entries with the four index
assertions bound.
