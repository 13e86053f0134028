1 GHz grade: whole sign-off
===========================

``signoff run signoff/qps_1g.toml -j 6 --record`` ran on the grade's layout
of run 018 (commit da03fdb) and wrote the grade's figures to
``runs/signoff.csv``. It took 55 minutes.

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 673 s
   OPEN  bench        15 of 16 items passed, 678 s
   PASS  slack        36 of 36 items passed, 999 s
   ERROR mutants      0 of 1 items passed, 1354 s
   FAIL  gatesim      22 of 24 items passed, 2427 s
   PASS  drc          3 of 3 items passed, 2779 s
   PASS  ir           2 of 2 items passed, 3016 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qps_1g (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench; not applicable: frozen, antenna, rebuilt, levels, record

Every layout, timing, power and structure check passed. The four that did
not all fail on one bench run. ``moderation`` counts a ``tmr_clk`` cycle as
8 ``clk`` cycles (10 ns over 1.25 ns), and at 1.0 ns it is 10, so the run
reports EQ 0 releasing its events 120 cycles apart against an expected 96
(run 017). The coverage and mutant checks run the bench without a mutant
first and stop there, and the netlist simulation fails the same run on the
synthesized and final netlists from every start. The bench is locked, so
``signoff/pending`` lists the run in all four checks for the grade, and a
run of ``--only lock,design,bench,coverage`` with those rows printed OPEN
for bench and coverage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +41.2 / +206.6 / +272.5 ps, TNS 0
   * - Setup, shift, SS / TT / FF
     - +908.4 / +999.1 / +1,045.5 ps
   * - Hold, both modes, SS / TT / FF
     - +20.3 / +10.2 / +6.9 ps
   * - Power (workload, TT)
     - 120.1 mW, of which the macros' assumed 99.2 mW
   * - Static IR drop
     - 2.69% VDD (18.8 mV), 1.98% VSS (13.9 mV), estimate
   * - ``clk`` at the port registers, SS
     - mean 249.8 ps, port skew 34.9 ps
   * - Cells
     - 51,161 from synthesis, 66,293 placed
   * - Utilization
     - 53.67% of the fixed core
   * - Router violations, DRC, LVS
     - 0, 0 markers in the 92 windows judged, clean

The drop rose from revision A's 2.17% by about the ratio of the clock, as
the plan expected, and stays under 3%, so the grid is revision A's.

Port slack
----------

Every port group and direction, timed on this run's database and
parasitics with the sign-off's SDC helper, propagated clocks and OCV (the
worst of all paths matches the sign-off's slack at each corner). Setup
slack, ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``db_`` in / out
     - +257.3 / +276.8
     - +362.3 / +373.8
     - +416.6 / +427.9
   * - ``wqe_`` in / out
     - +217.4 / +219.6
     - +319.9 / +338.5
     - +376.9 / +407.9
   * - ``cmp_`` in / out
     - +165.1 / +213.0
     - +289.8 / +324.5
     - +364.1 / +387.1
   * - ``rr_`` in / out
     - +75.2 / +303.9
     - +206.6 / +377.1
     - +272.5 / +417.4
   * - ``rd_`` in / out
     - +147.2 / +287.5
     - +266.2 / +362.9
     - +333.5 / +405.4
   * - ``hw_`` in / out
     - +140.0 / +226.5
     - +255.3 / +325.6
     - +320.0 / +380.8

Hold slack at FF is least at ``cmp_`` in (+6.9 ps) and ``db_`` in
(+12.6 ps). ``rr_ready`` into the fetch queue count keeps +75.2 ps at SS,
where the plan had scaled revision A's layout to -17 ps.

Own checks
----------

On the same layout: clock skew and insertion 54.9 / 284.1 ps at SS,
48.2 / 222.2 at TT and 46.0 / 189.8 at FF; SLVT 4.7% (3,143 of 66,293
logic cells), LVT 5.4% (3,597), RVT 89.8%; utilization 53.67%; hold on the
flow's parasitics +22.1 / +11.4 / +7.5 ps; scan shift through all 30
chains; reset; floorplan and scan on the placed and routed layouts; each
with its bad case. The final netlist was proved equal to the RTL, and the
views built and read back (25 checks).
