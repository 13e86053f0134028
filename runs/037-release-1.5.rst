Release 1.5
===========

Release 1.5 is commit bb6eb28. ``make signoff SIGNOFF_FLAGS=--release``
ran in a fresh clone of it with an empty build folder, rebuilt the five
configurations and their views, and exited 0 after 116 minutes. A first
start of the same run was stopped after its revision A and B sign-offs
were killed for memory, with a third sign-off of other work beside them on
the machine's 47 GB; the run recorded here had the machine to itself but
for layout runs of a few GB.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with ``--release``
     - Own checks
   * - Revision A
     - ``SIGNOFF PASS qps: 30 passed``
     - all passed
   * - Revision B
     - ``SIGNOFF PASS qps_revb: 31 passed``
     - all passed
   * - 1 GHz grade
     - ``SIGNOFF PASS qps_1g: 30 passed``
     - all passed
   * - Compact outline
     - ``SIGNOFF PASS qps_compact: 30 passed``
     - all passed
   * - Register-file derivative with spare cells
     - ``SIGNOFF PASS qps_cqrf: 30 passed``
     - all passed, the floorplan check 51 of 51 placed and 50 of 50
       routed with its spare items, and both its bad cases

The RTL and views checks at the end passed too (index range assertions,
``check-index-bounds-bad``, ``check-views-bad``).

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - Configuration
     - sha256
     - Against release 1.4
   * - Revision A
     - 0c2a10f96d1431b47c076260634dd088ef77974d2939282597e6c587002e3362
     - equal
   * - Revision B
     - 4cdb76f1e090a0fe6180c70e2941e9ea4b7daf7bbca0ceb98949afcf48980d24
     - equal
   * - 1 GHz grade
     - a307c3a285e064518e5c6b19f92d8a1217d775c8816c2cb2575c83cb635f6d96
     - equal
   * - Compact outline
     - d6860455ba5d6139ca4e33c1529c972379084e18830fe27afe791b71868ce1e8
     - equal
   * - Register-file derivative
     - 411eb0ff8b54971d631d18aa61e2ab440f3fe42da73e07d975cdccb42d63e16f
     - new: the base with spare cells, equal to run 036's
