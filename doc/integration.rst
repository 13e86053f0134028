Lechwe-QPS integration notes
============================

``qps`` is a hard block with one flat level, the send-queue scheduler and
completion engine of one port. The chip places two instances, one for each
port, and each instance connects to the host interface, transmit engine and
receive engine of its own port.

We hand off two revisions of the block. Revision A is the signed-off
database. Revision B, an ECO on it, moves the host write bus to the south edge
and takes tighter budgets on two ports. Both come as GDS, LEF, Liberty,
netlist, SPEF and SDC, each equivalent to the frozen RTL, with the pin order
of each revision. Formats, registers and ordering at the ports are defined in
*Lechwe-QPS interface*, and the design in *Lechwe-QPS specification*.

Neighbour obligations
---------------------

The block relies on its neighbours for three rules. The testbench's neighbour
models keep them, and a neighbour that breaks one can make the block send a
WQE twice, reuse a PSN or lose a context update.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Neighbour
     - Obligation
   * - Host-interface owner (``rr_``, ``rd_``)
     - Must return the two beats of a tag on two consecutive ``rd_``
       transfers, beat 0 first, with no beat of another tag between them.
       Different tags may return in any order.
   * - Host-interface owner (``rr_``, ``hw_``)
     - Must return, for a read accepted on ``rr_`` after a write accepted on
       ``hw_`` to the same 32 bytes, data that includes that write. ``hw_``
       has no response, so this rule is the only ordering between the two.
   * - Host-interface owner, transmit engine, receive engine
     - Must share ``rst_n`` with the block and, on it, drop every outstanding
       read, every part-sent packet and every part-received WQE.

Other behaviour the neighbours will see:

* ``rd_ready`` is high except while the ``clk`` domain is in reset or
  sweeping, because the block issues only reads it has room for.
* ``cmp_ready`` is high at most every other cycle, also when the block is
  idle, so the receive engine delivers at most one record every two cycles.
  It also stays low while ``hw_`` is slow, since replies, EQEs and
  write-backs take a ``hw_`` beat after two CQEs, and for one record slot
  when an arm or CQ_SET has waited for a busy CQ macro.
* EQEs of one EQ are not spaced in time and can follow each other on
  consecutive ``hw_`` beats.
* Every output holds valid and payload until ready, and no output valid
  depends on the neighbour's ready.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Use
   * - ``clk``
     - 800 MHz (1.25 ns) main clock. Skew inside the block at most 80 ps and
       insertion delay at most 350 ps at every corner.
   * - ``tmr_clk``
     - 100 MHz (10 ns) moderation timer clock, asynchronous to ``clk``.
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low, asynchronous at the pin.
       Must stay low for at least four ``clk`` cycles.
   * - ``tmr_rst_n``
     - Reset of the ``tmr_clk`` domain, active low, asynchronous at the pin.
       Must stay low for at least two ``tmr_clk`` cycles.

Both resets are synchronized inside the block by three stages. The port
handshake flops are cleared from the second stage, so no port accepts a
transfer in the cycle its logic enters reset. A shorter reset pulse can
leave the port handshakes and held output beats in an undefined state.

A reset of ``rst_n`` alone clears the ``clk`` domain and then sweeps the SRAM
state for 256 cycles. ``db_ready``, ``rd_ready`` and ``cmp_ready`` stay low
until the sweep ends, and no read or WQE leaves before then. Every cached
context is lost, including changes not yet written back, and every CQ and EQ
is disabled. The host must set the block up again. The neighbours must reset
with it (see above).

A reset of ``tmr_rst_n`` alone clears the moderation timers. Held events are
released at once, and moderation stays off until the block has sent every
period to the timer domain again (STATUS bit 0). No port closes.

Either reset may be applied while the other domain runs. The block needs no
reset order between them.

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pins
     - Use
   * - ``scan_en``
     - Scan shift enable. Also opens every clock gate.
   * - ``test_mode``
     - High during scan test. With ``scan_en`` it holds every SRAM disabled.
   * - ``scan_in[28:0]``, ``scan_out[28:0]``
     - Chains of the ``clk`` domain, shifted on ``clk``.
   * - ``scan_in[29]``, ``scan_out[29]``
     - Chain of the ``tmr_clk`` domain alone, shifted on ``tmr_clk``.

The block is timed in two modes. In the ``func`` mode ``scan_en`` and
``test_mode`` are low. In the ``shift`` mode both are high and both clocks run
at 100 MHz (10 ns).
``scan_out`` is low in functional operation. The chains are stitched by
location, and their lengths are given in the hand-off.

Power
-----

The block takes VDD and VSS from the chip's bump array above it: bumps of the
two rails in a checkerboard, 50 um apart on each rail, each over its 16 um pad
on the top layer. The block's M8 and M9 mesh carries only power and is denser
over the context block at the north centre, where the power density is about
2.7 W/mm2 (estimate, from assumed SRAM power) against about 1.5 W/mm2 over
the whole block.

The static IR drop inside the block is held to 3% of each rail at the
workload's power, measured from the bump pads. Drops in the package and the
bumps add to it, so the chip's IR budget must count the block's 3% and keep
its own share to the rest.

The block routes signals on M1 to M7 only, and M8 and M9 carry its power
mesh alone.

Hand-off exceptions
-------------------

Register-file abstract
~~~~~~~~~~~~~~~~~~~~~~

The two ready-tree leaves (``u_ready_tree.g_leaf[0].u_leaf.u_macro`` and
``u_ready_tree.g_leaf[1].u_leaf.u_macro``, ``fakeregfile_128x64``) are placed
and routed against an abstract that the Makefile derives from the kit's at
build time. Its 88 M4 supply straps (44 on VDD, 44 on VSS) start 96 nm in
from the pin edge instead of 48 nm. Everything else is the kit's, and the
Makefile stops if the derived file differs from the kit's in any other line
or leaves any strap where it was. The derived file is never committed.

With the kit's own abstract the first detailed route ended with 703
violations, all on M4 at the pin edges of these two macros (run 007). The
straps end 24 nm past the 24 nm signal pins and lie in line with 52 of the
210 signal pins of each instance, so no wire can end on those pins within
the spacing rules. The ``fakeram7`` abstracts of the kit keep 60 nm there.

This is an assumption about the memory's layout, not a fix of it. The
chip's checks run with the kit's abstract will flag the wire ends at those
pins of both instances until the memory's own abstract is confirmed or
changed. The block's sign-off reads the derived abstract.

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing at the chip, with two instances, can read hold inside a block a
few picoseconds worse than the block timed alone. We keep at least 6 ps of
hold slack at the FF corner in both revisions and in the 1 GHz grade, so
that the chip's flat timing has that margin. The project's hold check
measures it on every final layout, on an extraction that counts the via
cuts' resistance as the sign-off's does and equals it (flow notes).

Pin order
---------

By edge and interface the order is:

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Edge
     - Layer
     - Revision A
     - Revision B
   * - West, north to south
     - M4
     - ``db_``, ``rr_``, ``rd_``, ``hw_``
     - ``db_``, ``rr_``, ``rd_``
   * - East, north to south
     - M4
     - ``wqe_``, ``cmp_``
     - ``wqe_``, ``cmp_``
   * - North, west to east
     - M5
     - Scan ports of chains 0 to 28 spread along the edge, and at the centre
       ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``tmr_clk``,
       ``tmr_rst_n``, chain 29
     - As revision A
   * - South, western third, west to east
     - M5
     - none
     - ``hw_``

Within an interface the handshake comes first, then the address or tag, then
the data bits in ascending order. ``clk`` sits on the centre line of the north
edge. Revision B keeps the order of the ``hw_`` bus that ran north to south
on the west edge and lays it west to east along the south edge, four M5
tracks apart, from ``hw_valid`` at x = 4.0 um to ``hw_data[255]`` at
x = 65.6 um. The per-bit lists are ``doc/pin_order_rev_a.txt``, written by
the floorplan, and ``doc/pin_order_rev_b.txt``, written by the ECO stage.

Port budgets
------------

Delays outside the block, taken against the mean clock arrival at the port
registers. The minimum delay is 0 on every port. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 4 fF. Every port is registered next to
its pin with no logic between.

.. list-table::
   :header-rows: 1

   * - Ports
     - Revision A
     - Revision B
   * - ``db_`` inputs
     - 500 ps
     - 625 ps
   * - ``db_ready``
     - 500 ps
     - 500 ps
   * - ``wqe_`` outputs
     - 500 ps
     - 625 ps
   * - ``wqe_ready``
     - 500 ps
     - 500 ps
   * - ``cmp_`` in and out
     - 500 ps
     - 500 ps
   * - ``rr_``, ``rd_``, ``hw_`` in and out
     - 560 ps
     - 560 ps
   * - Test ports (``func`` and ``shift``)
     - 40% of the period
     - 40% of the period

Revision B fits only the host-interface owner's revised floorplan, with
``hw_`` on the south edge, and revision A only the original one. The chip
must take the revision that matches its neighbour. Function, latency and the
other budgets are the same in both.

Hand-off
--------

``make views`` builds the views of both revisions, the 1 GHz grade, the
compact outline and the register-file derivative from their final layouts,
into ``build/qps/views`` (revision A, stem ``qps_rev_a``),
``build/qps_revb/views`` (revision B, ``qps_rev_b``), ``build/qps_1g/views``
(the grade, ``qps_1g``), ``build/qps_compact/views`` (the compact outline,
``qps_compact``) and ``build/qps_cqrf/views`` (the derivative,
``qps_cqrf``), and
checks that they read back. ``make signoff`` builds them too. Built views
are never committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents and how it is made
   * - ``qps_rev_X.gds``
     - The final layout, streamed by KLayout from the final DEF with the
       kit's cell layouts. The SRAM macros are black boxes, as in the kit.
   * - ``qps_rev_X.lef``
     - Abstract of the block from ``write_abstract_lef -bloat_occupied_layers``.
       Every layer in use, M1 to M9, is blocked over the whole outline. The
       1,221 signal pins are on M4 and M5, VDD and VSS on M9.
   * - ``qps_rev_X_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models from ``write_timing_model``, each corner in a session
       of its own with only that corner's cell Liberty and the macros'
       typical Liberty, on the final parasitics, from a copy of the
       revision's ``func`` SDC without ``set_driving_cell``. Library names
       are ``qps_rev_X_ss`` and so on; the cell is ``qps``.
   * - ``qps_rev_X.v``, ``qps_rev_X_pg.v``
     - The final netlist from ``write_verilog``, without and with supply
       pins. Fill and tap cells are included.
   * - ``qps_rev_X_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics extracted from the final layout with the platform's rules
       and the kit's via cut resistances, as the hold check and the
       sign-off extract it. The kit has one set of RC rules, so the three
       files are the same extraction and the corners differ only in their
       cell libraries. After each sign-off, ``make check-views-spef-X``
       holds the SS view equal to the sign-off's SS SPEF line for line but
       for the date. The timing models and the mode constraints are
       written on this SPEF.
   * - ``qps_rev_X_func.sdc``, ``qps_rev_X_shift.sdc``
     - Each mode's constraints written out by the timer after reading the
       revision's SDC on the final layout. They source no file, and port
       budgets are written against the register clock pin that stands for
       the mean clock arrival.
   * - ``qps_rev_X_pin_order.txt``
     - The pin order above, per bit.
   * - ``qps_rev_X_hold.txt``
     - For each input, the least delay after the rising edge at the clock
       pin that keeps the block's hold, at SS, TT and FF, read from the
       three timing models by ``scripts/port_hold.py``.
   * - ``qps_rev_X.manifest``
     - Commit, checksum of the final database, and size and checksum of each
       view.

Every configuration's final netlist is proved equivalent to the RTL with the
scan enable held at 0 (``make equivalence-final-a``, ``-b``, ``-1g``,
``-compact``). Revision B is the same logic as revision A with buffers added
and cells resized, the grade is the same RTL synthesized and laid out for
1.0 ns, and the compact outline is revision A's netlist laid out again.

The read-back also reads the netlist with supply pins. Its ports must be the
plain netlist's with VDD and VSS added, every instance must have the same
master and signal connections as in the plain netlist, and every supply pin
that a master's LEF gives must be on VDD or VSS by its use. The file is then
linked against the cell and macro views, and the link must give every
instance. The bad views hold a copy with one inverter's VDD on VSS, and the
check fails on it.

Corners
~~~~~~~

SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C, each with the
kit's one RC set. The block is signed off for setup at SS and hold at SS and
FF, with 5% OCV, 38 ps of setup and 8 ps of hold uncertainty. The SRAM
macros have a typical view only, which every corner uses with a 10% derate.

Clock and ports
~~~~~~~~~~~~~~~

The port budgets in the table above are taken against the mean clock arrival
at the port registers. The chip's ``clk`` must reach the block's pin so that
the neighbours' budgets hold against that arrival, which in both revisions
is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` arrival at the registers
     - Latest arrival (insertion delay)
     - Skew
   * - SS
     - 248.3 ps
     - 280.3 ps
     - 48.8 ps
   * - TT
     - 188.3 ps
     - 210.1 ps
     - 34.3 ps
   * - FF
     - 155.1 ps
     - 173.1 ps
     - 31.0 ps

Revision B leaves every clock cell of revision A in place, and its tree
measures the same figures (run 044). The Liberty views carry the same
latency in their arcs. The hold slack at FF is 8.9 ps in both revisions on
the sign-off, and our hold check reads 8.9 ps in both, in the ``func`` mode
at the scan input of ``u_cfg_decode.rep_addr[36]`` (run 044). Both are
above the 6 ps we keep for the chip's flat timing. The timing views are
written without input drivers, so an input seen with an ideal edge at the
pin can show a few picoseconds of hold requirement that the chip's real
driver and wire must meet.

Hold at the inputs
~~~~~~~~~~~~~~~~~~

Each timing model carries a hold arc from ``clk`` (``tmr_clk`` for
``scan_in[29]``) to every data input. ``qps_*_hold.txt`` in the views gives,
per input and corner, the least delay after the rising edge at the block's
clock pin that keeps the block's hold, with ideal edges and without clock
uncertainty. The models are written on the SPEF view, which equals the
sign-off's extraction. The worst of each interface, from the views of
run 044:

.. list-table:: Least input delay after the clock pin edge, ps (SS / TT / FF)
   :header-rows: 1

   * - Inputs
     - Revision A
     - Revision B
     - 1 GHz grade
     - Compact outline
   * - ``rd_``
     - 205.9 / 153.5 / 128.5
     - 205.9 / 153.5 / 128.5
     - 222.8 / 166.2 / 137.3
     - 215.5 / 162.3 / 135.0
   * - ``cmp_``
     - 120.5 / 107.9 / 103.5
     - 120.5 / 107.9 / 103.5
     - 159.3 / 129.9 / 114.3
     - 188.4 / 150.3 / 130.9
   * - ``scan_in[0]`` to ``scan_in[28]``
     - 170.7 / 137.4 / 120.5
     - 170.7 / 137.4 / 120.5
     - 157.5 / 130.4 / 117.0
     - 156.1 / 127.3 / 114.2
   * - ``db_``
     - 154.9 / 127.5 / 114.2
     - 160.7 / 128.5 / 114.3
     - 190.0 / 146.6 / 123.5
     - 209.8 / 158.5 / 131.1
   * - ``rr_ready``
     - 125.3 / 99.1 / 85.3
     - 125.4 / 99.2 / 85.3
     - 144.0 / 115.0 / 99.7
     - 154.8 / 122.8 / 107.9
   * - ``hw_ready``
     - 149.7 / 120.4 / 108.3
     - 145.9 / 116.1 / 103.6
     - 154.0 / 124.4 / 111.7
     - 149.6 / 125.5 / 113.9
   * - ``wqe_ready``
     - 134.1 / 114.6 / 105.2
     - 134.1 / 114.6 / 105.2
     - 124.9 / 110.7 / 104.1
     - 158.7 / 125.1 / 106.1
   * - ``scan_in[29]``
     - 106.2 / 85.4 / 75.1
     - 106.2 / 85.4 / 75.1
     - 12.3 / 24.8 / 35.7
     - -1.9 / 19.7 / 35.0

The port budgets give every input a minimum delay of 0 ps against the mean
clock arrival. With an ideal edge at the pin, as the timing views are
written, and with the 8 ps of hold uncertainty, a few inputs fall short of
that 0 ps inside the block. The chip's driver and wire must then give at
least the delay below. With the sign-off's ``BUFx2_ASAP7_75t_R`` driver
every input meets hold with the 0 ps minimum. The view session of each
corner lists these inputs in ``views/work/timing_CORNER.txt``.

.. list-table:: Least outside delay over the budgets' 0 ps, ideal edge at the pin
   :header-rows: 1

   * - Configuration
     - Inputs
     - SS
     - TT
     - FF
   * - Revision A
     - none
     - none
     - none
     - none
   * - Revision B
     - none
     - none
     - none
     - none
   * - 1 GHz grade
     - ``rd_data``: 2 bits at SS, 1 at TT, 1 at FF
     - 5.9 ps (``rd_data[27]``)
     - 1.9 ps (``rd_data[27]``)
     - 3.3 ps (``rd_data[27]``)
   * - Compact outline
     - none
     - none
     - none
     - none
   * - Register-file derivative
     - ``rd_data``: 5 bits at SS, 1 at TT
     - 10.1 ps (``rd_data[219]``)
     - 0.9 ps (``rd_data[219]``)
     - none

In the revisions and the compact outline no input needs delay outside the
block, and in the grade and the derivative only bits of ``rd_data``. Every
other input meets hold with an ideal edge and the 0 ps minimum. These
figures are from the views of run 044.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the workload's power (97.5 mW, an estimate from assumed SRAM power) the
block adds a static drop of 2.17% of VDD (15.2 mV) and 1.60% of VSS
(11.2 mV), measured from the bump pads, in both revisions (run 044). The chip's IR budget must
count these on top of its own package and grid drops.

Revision B status
~~~~~~~~~~~~~~~~~

Revision B follows the host-interface owner's revised floorplan, which
awaits that neighbour's approval. It ships with revision A, and the chip
takes the one that matches the neighbour it builds with.


1 GHz grade
~~~~~~~~~~~

The grade (``qps_1g``) is the same block with revision A's pins, outline and
macros, closed with ``clk`` at 1.0 ns. Its views are ``build/qps_1g/views``
with the stem ``qps_1g``, and the pin order is revision A's. It is signed
off at the same corners, OCV and uncertainties as the revisions, and its
bench, netlist simulation, coverage and mutant checks run at 1.0 ns with
``tmr_clk`` at 10 ns.

The neighbours run on the same clock, so every budget is revision A's
scaled with the period, against the mean clock arrival at the port
registers. The minimum delay stays 0, with the same driver and load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``db_``, ``wqe_``, ``cmp_`` in and out
     - 400 ps
   * - ``rr_``, ``rd_``, ``hw_`` in and out
     - 448 ps
   * - Test ports (``func`` and ``shift``)
     - 40% of the period

Its tree, from the clock tree check on the final layout (run 044):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` arrival at the registers
     - Latest arrival (insertion delay)
     - Skew
   * - SS
     - 252.0 ps
     - 279.0 ps
     - 40.4 ps
   * - TT
     - 190.3 ps
     - 207.2 ps
     - 27.0 ps
   * - FF
     - 156.2 ps
     - 167.5 ps
     - 22.7 ps

The sign-off's mean at the port registers is 252.1 ps at SS, with 23.8 ps
of skew among them (run 044). Hold at FF keeps +9.7 ps, above the 6 ps we keep for
the chip's flat timing. With an ideal edge at the pin only
``rd_data[27]`` needs delay outside the block at every corner, 3.3 ps at FF
and 5.9 ps at SS, and ``rd_data[33]`` 2.8 ps at SS (table above).

At the workload's power (121.4 mW at 1 GHz, an estimate from the assumed
SRAM power scaled with the clock) the grade adds a static drop of 2.69% of
VDD (18.9 mV) and 1.99% of VSS (13.9 mV), measured from the bump pads
(run 044). The grid is revision A's. The chip's IR budget must count these
on top of its own drops.

The register-file abstract exception above applies to the grade unchanged,
with the same two instances and pins.

Compact outline
~~~~~~~~~~~~~~~

The compact outline (``qps_compact``) is revision A's netlist, pins order,
budgets and clocks on a 231.120 x 146.070 um die (33,760 um2), 22.5% less
area than revision A's. Its views are ``build/qps_compact/views`` with the
stem ``qps_compact``, and its pin order is ``doc/pin_order_compact.txt``:
revision A's order by edge and interface, spread over the shorter edges by
the same rule. The west edge carries its 728 pins at 0.181 um, the east
edge 427 and the north edge 66. It is signed off at the same corners, OCV
and uncertainties as revision A.

Its tree, from the clock tree check on the final layout (run 044):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` arrival at the registers
     - Latest arrival (insertion delay)
     - Skew
   * - SS
     - 265.2 ps
     - 305.3 ps
     - 60.6 ps
   * - TT
     - 199.2 ps
     - 229.7 ps
     - 46.6 ps
   * - FF
     - 162.4 ps
     - 188.1 ps
     - 41.0 ps

Hold at FF keeps +10.5 ps on the sign-off's extraction (run 044). No input
needs delay outside the block with an ideal edge at the pin (table above).

At the workload's power (97.2 mW) the compact outline adds a static drop of
1.31% of VDD (9.2 mV) and 1.31% of VSS (9.1 mV), measured from the bump
pads (run 044). Its M8 and M9 mesh is 6 um apart over the whole core, twice
as dense as revision A's outside the context block, and the bumps are
revision A's: each rail's 50 um apart in a checkerboard, fed over 16 um
pads.

The register-file abstract exception above applies unchanged, with the
same two instances and pins.

Register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The register-file derivative (``qps_cqrf``) keeps revision A's ports, pin
order, outline, budgets, clocks, modes and supply, and holds the CQ state in
four ``fakeregfile_128x64`` (``u_cmp_engine.u_state_even.u_low``,
``.u_high``, ``u_cmp_engine.u_state_odd.u_low``, ``.u_high``) in place of
the two ``fakeram_256x64``, 16 macros in all. Its behaviour at the ports
is revision A's except for the CQE rate, which keeps one every two cycles
with arms to CQs of a busy CQ-state file (``one_macro``), and the outcomes
of a record meeting an arm or CQ_SET of its CQ, which the interface note
gives for every configuration. Its views are ``build/qps_cqrf/views`` with
the stem ``qps_cqrf``, and the pin order is revision A's. It is timed at
the same corners, OCV and uncertainties as revision A.

Its tree, from the clock tree check on the final layout with spare cells
(run 044):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` arrival at the registers
     - Latest arrival (insertion delay)
     - Skew
   * - SS
     - 252.9 ps
     - 281.9 ps
     - 46.4 ps
   * - TT
     - 186.3 ps
     - 204.7 ps
     - 33.2 ps
   * - FF
     - 149.7 ps
     - 165.5 ps
     - 29.6 ps

Hold at FF keeps +9.9 ps on the sign-off's extraction, on the scan link
from ``u_cmp_engine.cache_cqn[3][4]`` to ``u_cmp_engine.cqe_record[88]``
(run 044, with the routed hold repair at 11 ps of dd0d998). With an
ideal edge at the pin, five bits of ``rd_data`` need up to 10.1 ps of delay
outside the block at SS and one of them 0.9 ps at TT, the most at
``rd_data[219]`` in both, and FF needs none. The SS and TT timing views
list them. The worst input of each interface in
``qps_cqrf_hold.txt``, least delay after the clock pin edge, SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Derivative
   * - ``cmp_``
     - 161.5 / 124.4 / 105.7 ps
   * - ``scan_in[0]`` to ``scan_in[28]``
     - 150.0 / 123.4 / 109.3 ps
   * - ``rd_``
     - 205.0 / 147.3 / 118.8 ps
   * - ``db_``
     - 159.7 / 123.1 / 104.7 ps
   * - ``hw_ready``
     - 126.7 / 103.6 / 93.1 ps
   * - ``wqe_ready``
     - 123.3 / 102.5 / 91.1 ps
   * - ``rr_ready``
     - 112.1 / 89.8 / 81.6 ps
   * - ``scan_in[29]``
     - 17.3 / 33.7 / 45.9 ps

At the workload's power (112.5 mW at the typical corner, an estimate from
the register files' Liberty and assumed power, run 044) the derivative adds
a static drop of 2.20% of VDD (15.4 mV) and 2.95% of VSS (20.7 mV),
measured from the bump pads, the worst VSS at the odd pair's high file.
That is 15.0 mW and 1.35 points of VSS more than revision A's signed-off
97.5 mW and 1.60%, on revision A's grid and bumps, and leaves 0.05% of the
block's 3% on VSS. The chip's IR budget must count these on top of its own
drops.

Spare cells
^^^^^^^^^^^

The derivative's base layers hold 49 clusters of spare cells, one on each
cell of a grid of at most 25 um over the rows, off the macros and their
halos (``runs/spares_cqrf.png``). A later functional change can use them
with new wiring only, so that only the metal masks change. Each cluster
holds four ``NAND2x1`` and four ``NOR2x1``, two each of ``INVx1``,
``BUFx2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``, one
``HB1xp67``, a ``TIELOx1`` and a ``TIEHIx1`` that tie the cluster's inputs,
and two ``SDFHx1`` scan flops with D tied low: 1,225 cells, 98 of them
flops. The flops are clock sinks of the tree already, 94 on ``clk`` and 4
on ``tmr_clk`` (clusters ``spare_10_1`` and ``spare_10_2`` in the layout
of run 044, nearest the event timers), and sit in the scan chains, so a change that takes one adds
no sink and keeps the chains. The spares are named
``spare_COLUMN_ROW_KIND_N``; their outputs are unconnected, and every
output rests at a fixed value.

The register-file abstract exception above applies to the four CQ-state
files as well: they are placed and routed against the same derived
abstract as the two ready-tree leaves, six instances in all.

Metal-only change: disabled-CQ record count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``qps_cqrf_eco`` is the register-file derivative with one functional
change, made on its spare cells and in wiring only. It was made on the
derivative's layout of release 1.5 and is built at commit 7634c57. The
derivative's present layout, with the new ready tree, has new masks, so the
change is not built from it. Software sees one new
field: STATUS [47:32] counts the completion records consumed for a CQ that
was not enabled, since the last ``clk`` reset, and stops at 65,535 (the
interface note gives the read timing). A driver that tears a CQ down while
completions are in flight reads how many it lost. Everything else at the
ports is the derivative's, cycle for cycle.

Every base cell, its place and orientation, the fill, the clock tree and
its sinks, the pins and the outline are the derivative's. The change binds
spare gates and spare flops that the base holds already and adds wiring on
M1 to M4 with the vias V1 to V3; M5 and above, V4 and above and every
other mask are the base's, which the change's layer report holds from the
two layouts (``make CONFIG=qps_cqrf_eco eco-layers``). A chip that has made
the derivative's base masks makes only those seven metal and via masks
again.

Its views are ``build/qps_cqrf_eco/views`` with the stem ``qps_cqrf_eco``.
The abstract's 1,223 pins, their shapes and the obstruction are the
derivative's, as is the pin order file. The timing views and SPEF are
written again from the change's layout, since the taken spare flops load
their scan chains and a few base registers load the change; the input hold
table reads within 1.3 ps of its base layout's, and the 18 ``cmp_data``
inputs that need delay outside the block at FF are the base layout's. The chip's
integration of the derivative holds for the change.
