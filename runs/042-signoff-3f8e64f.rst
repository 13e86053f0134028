Sign-off of the five configurations at 3f8e64f
==============================================

The RTL of 3f8e64f, with the ready tree's held sets and row checks, was laid
out in all five configurations in one build folder (run 041). Each
configuration then went through its own sign-off target (``make
signoff-a``, ``-b``, ``-1g``, ``-compact`` and ``-cqrf`` with its
``SIGNOFF_FLAGS_X=--record``), two at a time from checkouts of the same
commit that share the build folder, and the rows of ``runs/signoff.csv``
were merged into the committed file. The derivative was laid out and signed
off once more at dd0d998, and the grade at 5f17686 (below).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with ``--record``
     - Own checks
   * - Revision A
     - ``SIGNOFF PASS qps: 29 passed``
     - all passed
   * - Revision B
     - ``SIGNOFF PASS qps_revb: 30 passed``
     - all passed
   * - 1 GHz grade, 3f8e64f
     - ``SIGNOFF PASS qps_1g: 29 passed``
     - all passed but ``check-utilization``
   * - 1 GHz grade, 5f17686
     - ``SIGNOFF PASS qps_1g: 29 passed``
     - all passed but ``check-utilization``
   * - Compact outline
     - ``SIGNOFF PASS qps_compact: 29 passed``
     - all passed but ``check-utilization``, the band at the floorplan
       (open) and ``check-floorplan-band-bad``
   * - Register-file derivative, 3f8e64f
     - ``SIGNOFF PASS qps_cqrf: 29 passed``
     - all passed but ``check-hold``
   * - Register-file derivative, dd0d998
     - ``SIGNOFF PASS qps_cqrf: 29 passed``
     - all passed

Failed own checks
-----------------

The grade's routed layout uses 55.70% of the core, over the ceiling of 55%
(its 50% start plus 5 points)::

   FAIL check-utilization  55.70% of a 258.390 x 161.460 um core (cells 11486.0, taps 200.8, macros 11549.7 um2), allowed 49% to 55%

Its cells took 306.5 um2 more than revision A's. Its hold repair at the
clock tree and global route stages, with the two stronger delay cells that
the grade keeps for their slew and 2 to 3 ps more margin than revision A,
inserted 9,238 hold buffers against revision A's 7,289. That margin was
kept when the grade's FF hold came out at +6.9 ps, before the routed
repair at the inputs existed, and it reads +9.7 ps here. The grade now
keeps revision A's margins (5f17686). Laid out and signed off again, it
inserts 7,912 hold buffers and reads::

   FAIL check-utilization  55.44% of a 258.390 x 161.460 um core (cells 11376.9, taps 200.8, macros 11549.7 um2), allowed 49% to 55%
   PASS check-hold  6 of 6 timed, 0 open; least ss +31.2 ps (func), tt +19.4 ps (func), ff +10.0 ps (func); margin 6 ps at ff

Setup at SS went from +33.5 to +34.4 ps. The rest of the 197 um2 over
revision A is the larger delay cells and the setup repair at 1.0 ns. The
miss stays pending (``grade_utilization``) after these two layouts.

The compact outline reads 66.78% at the floorplan and 71.48% routed, both
pending (``compact_utilization``). Its band's bad case, the outline
redrawn at 234.360 x 148.500 um, read 64.73% with this netlist, inside the
band, so the case did not fail::

   PASS outline/utilization          64.73% of the core (21468.7 um2 of cells and macros), band 64.5% to 65.5%

It is drawn at 235.440 x 149.850 um since (060797d), where it reads 63.83%
and fails as it must.

The derivative's hold at FF fell under the 6 ps kept for the chip::

   FAIL check-hold  ff/func under the 6 ps margin; least ss +19.9 ps (func), tt +12.7 ps (func), ff +5.1 ps (func)

The sign-off found the same +5.1 ps, from ``wqe_ready`` to the staging's
``wqe_last`` register. The flow's own extraction had read +8.0 ps after the
routed hold repair, which takes inputs under 8 ps, so that repair did not
touch this input. The derivative's routed repair now takes inputs under
11 ps (dd0d998). It added 75 delay cells against 52, and the flow reads
+11.0 ps. The whole sign-off of the derivative at dd0d998 then read +8.4 ps at FF,
from ``wqe_ready`` to the staging's ``beat1_valid`` register, and the own
hold check passed::

   PASS check-hold  6 of 6 timed, 0 open; least ss +29.3 ps (func), tt +19.1 ps (func), ff +8.4 ps (func); margin 6 ps at ff

With ``wb_order`` in its bench (84b6db9 is an ancestor), its mutant check
caught 28 of 30 and 19 of 20, as did the grade's at 5f17686.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Grade (5f17686)
     - Compact
     - Derivative (dd0d998)
   * - Setup SS (func)
     - +128.5 ps
     - +128.1 ps
     - +34.4 ps
     - +71.4 ps
     - +49.3 ps
   * - Hold FF
     - +7.7 ps
     - +8.1 ps
     - +10.0 ps
     - +9.1 ps
     - +8.4 ps
   * - Power (TT, workload)
     - 97.0 mW
     - 97.0 mW
     - 120.9 mW
     - 96.8 mW
     - 112.2 mW
   * - Cell area
     - 11,179.5 um2
     - 11,185.7 um2
     - 11,376.9 um2
     - 11,262.3 um2
     - 11,342.4 um2
   * - Routed utilization (own check)
     - 54.96%
     - 54.98%
     - 55.44%
     - 71.48%
     - 54.70%

Against run 040, revision A's setup at SS went from +52.0 to +128.5 ps and
its cell area from 10,783.5 to 11,179.5 um2. Its worst setup path now ends
in the ready tree's clear queue::

   setup/func/SS  0.12848 ns, u_ready_tree.g_clear[0].head[2]$_SDFF_PP0_/QN to u_ready_tree.g_clear[0].count[3]$_SDFF_PP0_/D

The grade lost 77.4 ps of setup at SS (+111.8 to +34.4 ps) and the compact
outline 8.2 ps. The own hold check reads +6.2 ps at FF in revisions A and
B, on a shift link from ``rd_data[254]``, where the sign-off reads +7.7
and +8.1 ps.

Mutants
-------

Every configuration's draw at 3f8e64f caught 27 of 30 and 19 of 20. Besides the two
survivors of run 032, it left::

   survivor 29 (all): rtl/qps_ctx_cache.v:908: u_ctx_cache.done_slot[0] stuck at 0 in 'done_slot == g', in the logic of u_ctx_cache.wb_close
   survivor 104 (control): rtl/qps_ready_tree.v:448: '~sweep_done | take_refill[m] | take_doorbell[m] | take_held[m]' stuck at 1

The bench's new ``wb_order`` run (84b6db9) hands two victim write-backs of
neighbouring lock slots to ``hw_`` out of slot order and catches survivor
29 for every slot. With it, ``signoff run --only lock,design,bench,mutants``
on revision A caught 28 of 30 and 19 of 20. Survivor 104 is equivalent:
with nothing taken, the leaf's write mask is all zero.

Not run
-------

Release 1.6, ``make signoff`` with ``--release`` from a clean checkout,
was not run. The static drop pictures of the compact outline and the
derivative are release 1.5's.
