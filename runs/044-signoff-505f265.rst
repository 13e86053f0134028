Sign-off of the five configurations at 505f265
==============================================

The RTL of 9e59992, with the ready tree's clear queues of sixteen entries
and the pick pause, was laid out in all five configurations in one build
folder (run 043). Each configuration then went through its own sign-off
target (``make signoff-a``, ``-b``, ``-1g``, ``-compact`` and ``-cqrf`` with
its ``SIGNOFF_FLAGS_X=--record``), two at a time from checkouts of 505f265
that share the build folder, and the rows of ``runs/signoff.csv`` were merged
into the committed file. The compact outline's ran from 4bd99fd, which only
redraws its band's bad case (below).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with ``--record``
     - Own checks
   * - Revision A
     - ``SIGNOFF PASS qps: 29 passed``
     - all passed but ``check-utilization``
   * - Revision B
     - ``SIGNOFF PASS qps_revb: 30 passed``
     - all passed but ``check-utilization``
   * - 1 GHz grade
     - ``SIGNOFF PASS qps_1g: 29 passed``
     - all passed but ``check-utilization``
   * - Compact outline
     - ``SIGNOFF PASS qps_compact: 29 passed``
     - all passed but ``check-utilization`` and the band at the floorplan
       (open)
   * - Register-file derivative
     - ``SIGNOFF PASS qps_cqrf: 29 passed``
     - all passed but ``check-utilization``

Failed own checks
-----------------

The routed layouts use more of the core than the own check allows, the
50% start plus 5 points on revision A's outline and 65% plus 5 on the
compact one::

   FAIL check-utilization  56.03% of a 258.390 x 161.460 um core (cells 11624.3, taps 200.8, macros 11549.7 um2), allowed 49% to 55%
   FAIL check-utilization  56.04% of a 258.390 x 161.460 um core (cells 11630.3, taps 200.8, macros 11549.7 um2), allowed 49% to 55%
   FAIL check-utilization  56.30% of a 258.390 x 161.460 um core (cells 11737.7, taps 200.8, macros 11549.7 um2), allowed 49% to 55%
   FAIL check-utilization  72.72% of a 226.800 x 141.750 um core (cells 11660.7, taps 167.3, macros 11549.7 um2), allowed 64% to 70%
   FAIL check-utilization  55.64% of a 258.390 x 161.460 um core (cells 11734.4, taps 210.3, macros 11268.8 um2), allowed 49% to 55%

These are revision A, revision B, the grade, the compact outline and the
derivative. The clear queues of sixteen entries took revision A's netlist
from 20,002.1 to 20,411.6 um2 synthesized and its placed cells from
11,179.5 to 11,624.3 um2. Revision A had 0.04 points in hand at run 042,
so the change alone crosses the ceiling. Rows ``routed_utilization``,
``grade_utilization`` and ``compact_utilization`` of ``signoff/pending``
list them. No layout attempt was made at revision A's utilization.

The compact outline's band bad case, drawn at 235.440 x 149.850 um for the
smaller netlist, read 65.10%, inside the band, and did not fail. It is
drawn again at 238.302 x 150.660 um (4bd99fd) and reads 63.95%::

   FAIL outline/utilization  63.95% of the core (21896.7 um2 of cells and macros), band 64.5% to 65.5%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS
     - Hold FF
     - Worst setup path at SS
     - Power
   * - Revision A
     - +74.2 ps
     - +8.9 ps
     - ``main_qpn[6]`` to leaf macro 1's write mask
     - 97.5 mW
   * - Revision B
     - +74.2 ps
     - +8.9 ps
     - the same
     - 97.5 mW
   * - 1 GHz grade
     - +53.0 ps
     - +9.7 ps
     - CQ-state macro read to ``cqe_address``
     - 121.4 mW
   * - Compact outline
     - +50.8 ps
     - +10.5 ps
     - ``command_is_eq`` to the CQ cache's age
     - 97.2 mW
   * - Register-file derivative
     - +68.9 ps
     - +9.9 ps
     - ``cfg_eq_base`` to the EQ output address
     - 112.5 mW

At run 042 revision A read +128.5 ps at SS. Its worst path is now the
doorbell's write into a leaf macro, through the sixteen row compares of
the joined write. The grade reads +53.0 ps against +34.4 ps at run 042.
Every configuration takes doorbells at 1.0000 in the ``clears``
and ``row_changes`` runs, and the mutant check catches 28 of 30 and 19 of
20 in each, with the survivors of run 043. Revision B disturbs 0.40% of
revision A's instances (82 added, 209 resized, none moved), and its clock
cells and registers are unchanged.

Not run
-------

Release 1.6 (``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout) was not run on this commit.
