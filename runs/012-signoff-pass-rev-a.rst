First sign-off pass of revision A
=================================

The layout of run 009 (flow 700f757, RTL of 63b4931) was signed off once
more, in a whole run with the figures of run 011 committed in
``runs/signoff.csv`` and an empty pending list. The working tree held the
committed sources of f7029b0 when the run started.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS qps: 30 passed; not applicable: frozen, antenna, rebuilt, levels

This is the first ``SIGNOFF PASS`` of the block. Its figures equal run 011's
(setup +76.4 ps and hold +7.8 ps, both at their worst corner, 49,635 cells
from synthesis, 95.9 mW, IR drop 2.36%). The project's own checks were not
run again for it; they were run on this layout in run 009.

The RTL changed after this run for the second review of the plan (design
review S-4 to S-6, R-1 to R-4), so this pass no longer covers the design as
it stands.
