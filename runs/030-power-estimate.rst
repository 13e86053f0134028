Power estimate of the register-file derivative, and its hold ECO cells
=====================================================================

The derivative's sign-off gives no power and no static drop while its
locked limits name ``fakeram_256x64`` (pending rows ``qps_cqrf:power`` and
``qps_cqrf:ir``). Until then the project estimates both itself. This run
made the estimate on the final layouts of the derivative and of revision A,
which calibrates it against revision A's sign-off, and counted where the
derivative's hold ECO cells went. The layouts are those of release 1.4
(derivative final DEF sha256 e19c6adf..., revision A's 0c2a10f9...), built
in the same session's build folder; the scripts are those of 6e0ca9a and
96c9034.

Method
------

``make power-estimate`` (and ``CONFIG=qps_cqrf``) simulates the bench's
``workload`` run on the final netlist with the kit's cell models, and a
module beside the bench dumps the block's nets over the run's measured
window: the 2,500 cycles after 1,200 cycles of warm-up, 2,299.375 to
5,424.375 ns. The window's own counts must give the bench's figures for
it: 2,500 doorbells (1.0000 a cycle) and 1,248 WQEs (0.4992) in the
derivative, as the bench printed. The layout session then reads the dump
with the final layout and the views' extraction, and reports power at the
typical corner. The derivative's extraction equals its sign-off's SS SPEF
of run 028 (``make check-views-spef-cqrf``), and revision A's equals the SS
SPEF of release run 029 (``scripts/check_views.py --spef``), apart from the
date. Every
pin of the layout took its activity from the dump (100.0% of 277,894 pins
in the derivative, 273,607 in revision A). Each macro adds the
specification's assumed power to the power of its Liberty view, as the
limits count it: 4 mW for each 64x256 and 256x64 macro, 2.5 mW for each
128x64 and 1.5 mW for each 64x21. The bench's workload run passed on both
netlists; each estimate took about six minutes, five of them in the
simulation.

``make ir-drop IR_STAGE=final IR_POWERS=build/.../final/power/instances.tsv
IR_JUDGE=1`` then ran the static drop on each final layout with the
estimate's instance powers and the assumed macro power, fed by the bump
array of the specification, and judged it against 3% of each rail.

The bad cases fail as they must: ``make check-power-bad`` gives a log whose
window counts one WQE more than the bench's figure ("the dump is not the
measured window") and an annotation report with a third of the pins
named ("annotates 33.3% of"); ``make check-ir-judge-bad`` gives a drop of
4.29% on VDD.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Register-file derivative
   * - Standard cells (leakage)
     - 19.13 mW (0.071)
     - 19.11 mW (0.069)
   * - Macros' Liberty views
     - 36.81 mW
     - 49.93 mW
   * - Macros' assumed power
     - 43.0 mW (6 x 4.0 + 2 x 4.0 + 2 x 2.5 + 4 x 1.5)
     - 45.0 mW (6 x 4.0 + 6 x 2.5 + 4 x 1.5)
   * - Total, own estimate
     - 98.94 mW
     - 114.04 mW
   * - Total, sign-off
     - 96.41 mW (run 029)
     - none (pending row)
   * - Static drop, own estimate, VDD / VSS
     - 2.28% / 1.66%
     - 2.28% / 2.23%, within 3%
   * - Static drop, sign-off, VDD / VSS
     - 2.17% / 1.60% (run 015)
     - none (pending row)

On revision A the estimate reads 2.6% above the sign-off's power and
0.11 points above its VDD drop. The standard cells draw the same in both
configurations. The derivative's 15.1 mW more all comes from its memories:
each ``fakeregfile_128x64`` view draws 4.43 mW at the typical corner
against 2.29 mW for each ``fakeram_256x64``, so the four register files
draw 17.74 mW from their views against the two CQ-state macros' 4.58 mW,
and 2 mW more of assumed power comes on top. The specification's plan
counted only the assumed power (45 mW against 43), not the views.

The worst VSS drop moves to the CQ files. In revision A it is at the
context tag macros (1.66%); in the derivative it is at
``u_cmp_engine.u_state_even.u_high`` (15.62 mV) and
``u_cmp_engine.u_state_odd.u_high`` (15.39 mV), the two files at the ends of
the row. The worst VDD drop stays at the context tag macros (15.97 mV).
``runs/ir_cqrf_final_vss.png`` is the derivative's VSS map, from blue at no
drop to red at the limit.

Hold ECO cells
--------------

``scripts/eco_cells.py`` followed each net that a cell added by the hold
ECO drives to the pins it reaches outside the added cells:

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells added
     - Scan inputs
     - Data inputs
     - Macro pins
     - Other cell inputs
   * - Derivative, functional
     - 1,495 (1,346 ``BUFx2``, 149 ``HB2xp67``)
     - 1,094
     - 376
     - 15
     - 21
   * - Derivative, shift
     - 113 ``BUFx2``
     - 75
     - 27
     - 11
     - 0
   * - Compact outline, functional (run 023)
     - 762
     - 437
     - 295
     - 4
     - 10

Most of the derivative's ECO cells delay scan inputs: a shift path from one
register's ``QN`` to the next one's ``SI`` has no logic, and the
functional pass times it because the flow's constraints leave the scan
enable free. The repair reported 52 endpoints under its 8 ps margin when
it started (17 in the compact outline), yet its cells delay 1,506 pins
(746). How the repair came to buffer so many more pins than it reported,
and why the derivative has 2.5 times the compact outline's scan inputs
among them, was not studied.
