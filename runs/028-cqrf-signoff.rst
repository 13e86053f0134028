Register-file derivative: sign-off
==================================

The kept layout of run 027 (RTL of de8bb52, flow of 3f4ac1e, final DEF
sha256 e19c6adf...) went through ``make signoff-cqrf
SIGNOFF_FLAGS_CQRF=--record``: ``signoff run signoff/qps_cqrf.toml -j 6
--record`` and then every own check of revision A. The sign-off printed
``SIGNOFF OPEN qps_cqrf (not signed off): 27 passed; open: power, ir; not
applicable: frozen, antenna, rebuilt, levels, record`` and wrote its 27
figures to ``runs/signoff.csv``. The longest check, the mutants, took
1,944 s, and the whole run about 45 minutes beside other work.

The derivative is **not signed off**. Its power and IR checks stop before
they compute anything: ``power.macro_mw: fakeram_256x64 must be a macro of
the layout, with a power above zero``. The derivative's locked limits are
revision A's, and they give an assumed power for ``fakeram_256x64``, the
macro that the derivative replaces with four ``fakeregfile_128x64``. Only
the limits can change that; the design holds no such macro and must not
gain one. The pending rows ``qps_cqrf:power`` and ``qps_cqrf:ir`` hold
the project's own estimate in their place (below).

Everything else passed. The bench ran 16 of 16 items on the derivative's
RTL, netlist simulation 24 of 24 (synthesized and final netlists from
three random starts and from all ones), coverage 99.15% of lines (1,284 of
1,295) and 99.03% of branches (610 of 616), the mutants 27 of 30 over all
modules and 20 of 20 in control logic, the six faults (revision A's five
and ``cqrf_bypass_removed``) each failed the bench, and timing, electrical,
DRC (92 of 459 windows), LVS, routing, equivalence of the synthesized and
final netlists, crossings, clocks and constraints passed at every corner.

.. code-block:: text

   setup/func/SS   0.067027 ns, rr_ready to u_wqe_fetch.queue_count[4]
   setup/func/FF   0.36249 ns, rr_ready to u_wqe_fetch.queue_count[4]
   hold/func/SS    0.029493 ns, u_ctx_cache.slot_read_select[0] to u_ctx_cache.write_data[235] (SI)
   hold/func/FF    0.014509 ns, u_host_write.spare[141] to u_host_write.spare[239] (SI)
   setup/shift/SS  0.86432 ns, rst_n to u_reset_sync.stage1
   ir              error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The goals of the locked limits all passed, among them 0.50 CQE a cycle in
``one_macro``, ``paired_cq``, ``arm_macro``, ``arm_idle_macro`` and
``event_storm`` against 0.495, and 1.0 doorbell a cycle in each against
0.99. The three surviving mutants are revision A's three, in released
files, with the reasons that the specification gives; every mutant drawn
in ``rtl/cqrf/`` was caught. The one branch of the derivative's RTL that
the bench does not reach is the carry of the CQE address into bit 21
(``rtl/cqrf/qps_cmp_engine.v:581``), the same line as revision A's.

Bypass fault
------------

``cqrf_bypass_removed`` makes a lookup ignore the write buffer. In the
sign-off's fault run the row-hazard assertion failed first, in
``workload``, ``backpressure``, ``rst_clk`` and the list of directed runs.
To see whether the bench's data checks alone catch it, a scratch copy of
the tree with the patch applied and the assertion taken out ran the
sign-off's design and bench items (not kept): ``workload``,
``backpressure``, ``rst_clk`` and the list each failed on a CQE written at
a stale producer index (for example ``CQ 6 CQE at 4b0000200d40 ...,
expected at 4b0000200cc0``), and the list failed in ``event_storm``,
before ``rf_bypass`` ran.

Own checks
----------

- ``own-checks``: 11 of 11 passed. Scan shift through all 30 chains
  (15,586 flops, longest 556), the four-state reset run, SLVT 4.3%,
  utilization 52.91% (49% to 55% allowed), and hold at +29.5 ps (SS),
  +22.4 ps (TT) and +14.5 ps (FF) on the sign-off's extraction with 6 ps
  kept at FF, each with its bad case.
- ``check-clock-tree``: skew 44.6, 30.6 and 26.3 ps and insertion delay
  275.9, 206.0 and 169.8 ps at SS, TT and FF, against 80 and 350 ps.
- ``check-floorplan``: 46 of 46 on the placement and 45 of 45 on the routed
  layout, with the sixteen macros, the four files' row, both channels and
  the 10 um between the pairs; ``check-floorplan-files-bad`` passed.
- ``equivalence-final-cqrf``: the final netlist equals the derivative's
  RTL with ``scan_en`` at 0 (exit 0).
- ``views-cqrf``: 25 read-back checks passed, and ``check-views-spef-cqrf``
  found the SS view equal to the sign-off's SS SPEF, 4,772,015 lines,
  apart from its date. No input needs delay outside the block with an ideal edge
  at the pin.

Static drop, own estimate
-------------------------

``make CONFIG=qps_cqrf ir-drop IR_STAGE=final`` analysed the final layout
with revision A's sign-off powers (96.41 mW, run of this session on
revision A's final layout, equal to release 1.3's), each CQ-state macro's
shared by its two files: 2.28% of VDD (15.96 mV) and 1.65% of VSS, at the
context tag macros. The same analysis of revision A's final layout reads
2.28% and 1.65%, where its sign-off reads 2.17% and 1.60%.

Before and after
----------------

Port slacks at SS were timed with ``make port-timing PORT_STAGE=final`` on
the derivative's SS SPEF view; revision A's are those of run 024's table
(run 021), whose layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 021)
     - Derivative
   * - CQ-state macros
     - 2 x ``fakeram_256x64``
     - 4 x ``fakeregfile_128x64``
   * - Cells from synthesis
     - 51,041
     - 50,669
   * - Cells (final, without fill and taps)
     - 64,552, 10,541.1 um2
     - 67,095, 10,596.6 um2
   * - Utilization, start / routed
     - 50.0% / 53.4%
     - 49.2% / 52.9%
   * - Wire length
     - 726,466 um
     - 717,527 um
   * - Setup, SS / TT / FF
     - +109.4 / +279.9 / +364.8 ps
     - +67.0 / +258.9 / +362.5 ps
   * - Hold, SS / TT / FF
     - +31.0 / +18.8 / +7.9 ps
     - +29.5 / +22.4 / +14.5 ps
   * - Port slack at SS, ``db_`` in / ``wqe_`` out
     - +403.1 / +350.6 ps
     - +462.2 / +386.2 ps
   * - Port slack at SS, ``cmp_`` in / out
     - +296.7 / +241.5 ps
     - +319.3 / +231.4 ps
   * - Port slack at SS, ``rr_`` in / ``rd_`` in
     - +120.4 / +269.3 ps
     - +67.5 / +299.7 ps
   * - Port slack at SS, ``hw_`` in / out
     - +235.7 / +313.0 ps
     - +268.7 / +350.4 ps
   * - CQEs in ``one_macro``
     - 0.40 a cycle
     - 0.50 a cycle
   * - Bench, coverage, mutants
     - 16 of 16; 99.2% / 99.0%; 27 of 30, 20 of 20
     - 16 of 16; 99.15% / 99.03%; 27 of 30, 20 of 20
   * - Power, static drop
     - 96.4 mW; 2.17% / 1.60% (sign-off)
     - not signed off; 2.28% / 1.65% (own estimate)
   * - ``clk`` skew / insertion, SS
     - 41.8 / 271.1 ps
     - 44.6 / 275.9 ps
   * - ``clk`` skew / insertion, FF
     - 28.3 / 171.9 ps
     - 26.3 / 169.8 ps
   * - FF hold ECO cells
     - none
     - 1,608

The derivative's worst setup path is the ``rr_ready`` input into the fetch
queue count, +67.0 ps at SS, 42 ps less than revision A's worst; the
``rr_`` inputs keep +67.5 ps against their 560 ps budget. It is met. The
fetch unit and its pins are revision A's, and the path was not studied
further. The hold repair left FF hold 6.6 ps better than revision
A's.

The final DEF has sha256
e19c6adfef87da93fdb838d0bd9e9f668b710b941c851a139f0904c9c265096c.
