1 GHz grade: delay cells and hold margin
========================================

The first layout of the grade (run 017) met setup at every corner but
failed the sign-off's slew limit on five pins and kept +6.9 ps of FF hold,
0.9 ps above the margin kept for the chip. Both came from the hold repair at
global route.

Cause and fix
-------------

The second hold pass at global route comes after the last design repair. On
the write data nets of the two north context ways, which run across the
30 um channel from one way's pin edge to the other's, it put an HB2xp67 in
front of both macro pins. The global route's own estimate already read
387 ps of slew on such a buffer, and the extraction 333 to 349 ps, against
320 ps.

Three changes went into the next run (commit da03fdb):

* The grade's hold repairs use HB3xp67 and HB4xp67 only.
* The grade's hold margins rise from 5 to 7 ps after the clock tree and
  from 15 to 18 ps at global route.
* Global route repairs the design once more when the last hold pass leaves
  a slew or capacitance miss. This applies to every configuration, but
  revision A's route has no such miss, and its final DEF stayed byte for
  byte that of run 016.

With the stronger cells one HB3xp67 on ``wd_in[162]`` of the same two ways
still read 387 ps at global route, and the new design repair sized it up.
Hold at FF on that path then read -6.5 ps on the global routes, and +7.4 ps
or more on the extracted layout, where the flow's figures and the
sign-off's agree within about 1 ps.

Before and after
----------------

``signoff run signoff/qps_1g.toml --only slack,electrical`` on each final
layout (slack in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - This run
   * - Setup SS, func
     - +51.2
     - +41.2
   * - Hold FF
     - +6.9
     - +6.9
   * - Slew misses (SS, each mode)
     - 5, worst 0.353 ns
     - 0
   * - Electrical items
     - 11 of 13
     - 13 of 13
   * - Flow's final setup SS / hold FF
     - +11.3 / +5.6
     - +28.1 / +7.4
   * - Cells (flow's count, without fill and taps)
     - 64,982
     - 66,293
   * - Delay cells
     - 2,724
     - 1,622 (1,387 HB3xp67, 235 HB4xp67)
   * - SLVT (flow's count)
     - 6.8%
     - 4.7%

The flow's setup figure includes the scan enable's paths, which it keeps
free (run 017); the sign-off's does not. The sign-off's FF hold stayed at
+6.9 ps (+6.884 ps), so the margin of 6 ps holds with 0.9 ps to spare. The
worst FF hold path is now ``cmp_data[113]`` into
``u_cmp_engine.in_record[113]``, an input register with a late clock, and
the worst SS setup path the EQE address add from
``u_cfg_decode.cfg_eq_base[5]`` to ``u_cmp_engine.u_eq.out_addr[62]``.
Hold at SS and TT reads +20.3 and +10.2 ps, setup at TT and FF +206.6 and
+272.5 ps; shift mode keeps +908.4 ps of setup at SS.
