Hold slack before the hold ECO, and the derivative's sign-off part
===================================================================

Run 030 counted 1,495 cells in the register-file derivative's functional
hold ECO pass, while the repair had reported 52 endpoints under its 8 ps
margin. This run finds where the rest went, and runs the derivative's part
of ``make signoff`` once with the power estimate and the judged static drop
in it. The layouts are those of release 1.4, rebuilt from a clean build
folder by ``make qps_cqrf`` and ``make qps_compact`` on 8d84d19: the
derivative's final DEF is sha256 e19c6adf..., the compact outline's
d6860455..., both as in run 029. The scripts are those of 316824b.

Method
------

``make hold-eco-ends`` (with ``CONFIG=qps_cqrf`` and ``CONFIG=qps_compact``)
reads the routed database that the ECO starts from, extracts it, reads the
parasitics at the slow and the fast corner and the functional constraints,
as the ECO's first pass does, and writes every endpoint with a hold slack
under 100 ps at each corner. ``scripts/eco_cells.py`` then follows each net
that an added cell drives to the register inputs it reaches, as in run 030,
and sorts those inputs by the least slack that either report gives them.
No delayed input was missing from the reports. Before the ECO the reports
read a hold WNS of -2.4 ps at fast and +12.5 ps at slow in the derivative,
and its reports list 52 endpoints under 8 ps, the count that the repair
printed.

Results
-------

Register inputs delayed by the functional pass, by their slack before it:

.. list-table::
   :header-rows: 1

   * - Slack before the ECO
     - Derivative SI
     - Derivative D
     - Compact SI
     - Compact D
   * - under 0
     - 1
     - 0
     - 0
     - 5
   * - 0 to 8 ps (under the margin)
     - 6
     - 45
     - 2
     - 10
   * - 8 to 15 ps
     - 299
     - 161
     - 69
     - 104
   * - 15 to 25 ps
     - 784
     - 165
     - 366
     - 170
   * - 25 to 50 ps
     - 4
     - 5
     - 0
     - 6
   * - Total
     - 1,094
     - 376
     - 437
     - 295

Every endpoint under the margin has an added cell at its own input. Of the
1,470 register inputs that the derivative's cells delay, 1,418 met the
margin before the ECO; in the compact outline 715 of 732 did. The repair
takes on the ends under its margin and also pads ends that meet it by
less than it keeps in hand against coupling and variation, within a share
of the cell area (0.5% in the derivative's pass); the ECO ended at
+14.8 ps of FF hold in the derivative and +13.2 ps in the compact outline
on the flow's extraction, well past the 8 ps that it was given.

The derivative has more scan inputs in that band: 313 scan inputs within
15 ps of hold at either corner before the ECO, against 77 in the compact
outline, and 6,168 within 25 ps against 5,208. Why its shift paths sit
closer to hold was not traced further.

No change follows. The padding keeps hold margin at FF beyond the 6 ps
kept for the chip, and the derivative's routed utilization keeps 2.09
points of the own check's room (run 028).

The derivative's sign-off part
------------------------------

``make signoff-cqrf`` ran once on the rebuilt layout, from 21:38 to 22:10,
with the power estimate and the judged static drop of 6e0ca9a in it. The
sign-off printed::

   SIGNOFF OPEN qps_cqrf (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels

with power and IR drop open on the pending rows ``qps_cqrf:power`` and
``qps_cqrf:ir``, which its locked limits cause. The part's own checks
printed 116 PASS lines and one FAIL:

- clock tree, floorplan and scan (placed and routed), the stacked-files
  bad case, scan shift, reset, SLVT share, utilization, hold at each corner
  and their bad cases, and the equivalence of the final netlist: passed,
  as in run 029;
- ``FAIL spef/qps_cqrf_ss.spef: no file``: the part ran without
  ``make views``, which ``make signoff`` runs before its parts. After
  ``make views-cqrf``, ``make check-views-spef-cqrf`` passed: 4,772,015
  lines, equal to the sign-off's SS SPEF apart from the date;
- ``PASS power-estimate: 114.04 mW`` at the typical corner over the
  workload window (standard cells 19.11 mW, macros' views 49.93 mW,
  assumed macro power 45.0 mW, 100.0% of 277,894 pins annotated), as in
  run 030;
- ``PASS ir-drop: both rails within 3.0%``: VDD 15.97 mV (2.28%), VSS
  15.62 mV (2.23%), as in run 030;
- ``PASS check-power-bad`` and ``PASS check-ir-judge-bad``.
