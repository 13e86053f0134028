Release 1.0: revision A and the revision B ECO
==============================================

``make signoff SIGNOFF_FLAGS_REVB=--record`` ran in a fresh clone of
08c4e6d with an empty ``build/``. It rebuilt revision A from synthesis to
GDS, made revision B from revision A's final database through the ECO stage,
built and read back the hand-off views of both, ran the whole sign-off on
``signoff/qps.toml`` and ``signoff/qps_revb.toml`` on eight cores, and every
own check of each revision. It took 105 minutes and exited 0. Revision A's
DEF came out byte for byte equal to run 015's.

.. code-block:: text

   == revision A
   PASS  record       30 of 30 items passed
   SIGNOFF PASS qps: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree)
   42 passed, 0 failed / 41 passed   (floorplan and scan, placed / routed)
   8 passed, 0 failed                (scan shift, reset, SLVT, utilization)
   equivalence: exit 0 (equal)       (final netlist against the RTL)
   == revision B
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed   (disturbed_pct 0.84738, at most 3)
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qps_revb: 30 passed; not applicable: antenna, rebuilt, levels, record
   9 passed, 0 failed                (clock tree)
   6 passed, 0 failed                (revision B bounds: clock cells, flops, disturbed share, pins)
   8 passed, 0 failed                (scan shift, reset, SLVT, utilization)
   equivalence: exit 0 (equal)       (final netlist against the RTL)
   == views
   PASS views: 21 checks             (each revision)
   PASS check-views-bad

Release runs
------------

``signoff run --release`` then ran on each configuration. Revision B's ran
in the same clone of 08c4e6d after the run above, with its figures in
``runs/signoff.csv``. Revision A's ran beside the run above, in a
clone of 8c858fa with the revision B and view files of 08c4e6d copied in.
Its RTL, bench, model, constraints, flow scripts and settings, fault
patches, sign-off configuration, limits, pending list and recorded figures
equal 08c4e6d's (compared file by file after the run), and its final DEF is
byte for byte the release run's.

.. code-block:: text

   revision A: SIGNOFF PASS qps: 30 passed; not applicable: frozen, antenna, rebuilt, levels
               record 30 of 30, drc 3 of 3 (92 of 459 windows), faults 4 of 4
   revision B: SIGNOFF PASS qps_revb: 31 passed; not applicable: antenna, rebuilt, levels
               record 31 of 31, frozen 4 of 4, goals 6 of 6, faults 4 of 4

The ECO
-------

The stage reads revision A's final database, finds the clock network from
the clock ports (1,175 cells on 1,177 nets) and marks it and every register
don't-touch. It removes fill, places the 322 ``hw_`` pins on M5 along the
south edge from x = 4.0 um to 65.6 um in revision A's order, and routes
their nets again globally. ``repair_design`` with a 180 ps slew limit on the
moved outputs added 245 buffers and resized 302 cells on those paths; the
raised ``db_`` and ``wqe_`` budgets needed no repair, and setup and hold
repair found no end that missed. Unchanged cells are locked around
detailed placement, and only the 302 nets with a changed pin lost their
wires before detailed routing.

.. code-block:: text

   ECO: 1175 clock cells on 1177 clock nets
   ECO: 322 host write pins on M5 from x = 4.0 to 65.632 um
   ECO: setup WNS after repair_design 97.57435607910156 ps
   ECO: hold WNS 9.378791809082031 ps
   ECO: 64566 instances of revision A, 245 added, 302 resized, 0 moved (0 registers), 0 removed, 0 clock cells changed
   ECO: wires of 302 nets removed for routing again

Revision A against revision B
-----------------------------

Port slacks come from OpenSTA on each run's final database, its parasitics
and SDC (with the sign-off's SDC helper), and the worst slack of each
group agrees with the sign-off's. The other figures are the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup WNS, func, SS / TT / FF (ps)
     - +109.4 / +279.9 / +364.8
     - +109.4 / +279.3 / +364.7
   * - Setup WNS, shift, SS / TT / FF (ps)
     - +898.3 / +998.5 / +1,045.7
     - +897.8 / +997.9 / +1,045.6
   * - Setup TNS, both modes, every corner
     - 0
     - 0
   * - Hold WNS, both modes, SS / TT / FF (ps)
     - +31.0 / +18.8 / +7.9
     - +31.0 / +18.8 / +7.9
   * - Hold TNS, both modes, every corner
     - 0
     - 0
   * - ``db_`` in, setup at SS (ps)
     - +403.4
     - +276.5
   * - ``wqe_`` out, setup at SS (ps)
     - +377.6
     - +254.6
   * - ``hw_`` in, setup at SS (ps)
     - +236.0
     - +172.1
   * - ``hw_`` out, setup at SS (ps)
     - +333.6
     - +292.9
   * - ``db_`` in, setup at TT (ps)
     - +508.7
     - +383.1
   * - ``wqe_`` out, setup at TT (ps)
     - +496.2
     - +371.8
   * - ``hw_`` in, setup at TT (ps)
     - +370.7
     - +330.8
   * - ``hw_`` out, setup at TT (ps)
     - +447.3
     - +415.0
   * - ``db_`` in, setup at FF (ps)
     - +562.0
     - +436.9
   * - ``wqe_`` out, setup at FF (ps)
     - +563.5
     - +438.6
   * - ``hw_`` in, setup at FF (ps)
     - +446.9
     - +419.7
   * - ``hw_`` out, setup at FF (ps)
     - +509.6
     - +484.2
   * - ``hw_`` in / out, hold at SS (ps)
     - +103.4 / +111.3
     - +147.3 / +117.3
   * - ``hw_`` in / out, hold at TT (ps)
     - +62.9 / +72.6
     - +94.5 / +79.7
   * - ``hw_`` in / out, hold at FF (ps)
     - +37.5 / +49.8
     - +61.3 / +55.1
   * - Budgets of ``db_`` in and ``wqe_`` out
     - 500 ps
     - 625 ps
   * - Instances added / resized / moved / removed
     - -
     - 245 / 302 / 0 / 0
   * - Disturbed share (sign-off goal; own check)
     - -
     - 0.847%; 0.85% of 64,566
   * - Clock cells (own check)
     - 1,175
     - 1,175, 0 changed or gone, 0 new
   * - Registers and clock gates moved (own check)
     - -
     - 0 of 15,784
   * - Nets routed again (sign-off)
     - -
     - 833
   * - Placed cells
     - 64,552
     - 64,797
   * - Router violations; DRC markers judged
     - 0; 0
     - 0; 0
   * - LVS
     - clean
     - clean
   * - IR drop, VDD / VSS
     - 2.17% / 1.60%
     - 2.17% / 1.60%
   * - ``clk`` skew / insertion, SS (ps)
     - 41.8 / 271.1
     - 41.9 / 271.2
   * - SLVT share
     - 4.3%
     - 4.5%
   * - Utilization, routed
     - 53.43%
     - 53.47%
   * - Power (mW)
     - 96.4
     - 96.4
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

Along the way
-------------

* The first ECO let setup and hold repair run with the flow's margins over
  the whole design. They padded 481 hold ends that already met and added a
  hold buffer in setup repair. Repair now runs only where an end misses.
* Without a slew target the moved ``hw_`` outputs reached 286 ps of slew.
  The stage sets 180 ps, about the worst of revision A's outputs.
* The disturbed-share goal first divided by a count written into the
  configuration from an older revision A layout (66,597). It is now a
  formula of the sign-off's own figures: revision B's placed cells, less
  those added, with those removed.
* The view check found ``doc/pin_order_rev_a.txt`` still holding the
  places of an older, larger die (its order was right, which is all that
  the floorplan check compares). It was written again from the floorplan.
* Equivalence of a final netlist without synthesis's hints ended
  inconclusive after 14 minutes; with them it takes about half a minute.
* The timing views are written without input drivers. At FF an input seen
  with an ideal edge at the pin reads -3.8 ps of hold in the view session
  (``cmp_data[40]``), against +11.3 ps with the sign-off's driver. The
  model passes this on as a hold requirement at the pin.
* The three SPEF views are one extraction, because the kit has one set of
  RC rules. The timing views differ in their cell corners only.

Layout of revision B, with the ``hw_`` pins at the west end of the south
edge and the host write registers' region above them:

.. image:: route_revb.png
