Implementation flow
===================

``qps`` is built as one flat level in ASAP7 by a small Tcl flow that make
drives. Every stage from synthesis to the stream saves its result under
``build/qps/`` (netlist, or database and DEF), and a stage runs again only
when the content of its inputs or the value of one of its settings changes.
The tools behind each step are listed in the tools note in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - Synthesis at the slow corner with ``constraints/func.sdc``.
   * - ``make floorplan``
     - Outline, macros, rows and taps, pins, power grid, scan flops.
   * - ``make place``
     - Timing-driven global placement, scan stitching, repair, detailed
       placement and the stage checks.
   * - ``make cts``
     - Clock trees, the SRAM clock pins hung on the register tree, the SDC
       read again, setup and hold repair at the slow and fast corners.
   * - ``make groute``
     - Global route, repair on its parasitics, and the gate to detailed
       routing: no overflow, or at most two gcell edges one track over
       their adjusted capacity, and setup within ``ROUTE_START_SLACK``.
   * - ``make route``
     - Detailed route and the antenna check.
   * - ``make hold-eco``
     - Hold repair on the routed layout's extraction at each input under
       ``HOLD_ECO_MARGIN``, in the functional and then the shift mode, and
       detailed routing of the touched nets.
   * - ``make final``
     - Fill, the final DEF and netlist, extraction and timing reports.
   * - ``make gds``
     - Streams the final DEF with the kit's cells to
       ``build/qps/final/qps.gds``.
   * - ``make revb``
     - Revision B: the ECO stage on revision A's final database
       (``build/qps_revb/eco``), then fill, extraction and GDS
       (``build/qps_revb/final``).
   * - ``make qps_1g``
     - The 1 GHz grade to GDS in ``build/qps_1g``, the same stages with its
       own constraints and settings (``make CONFIG=qps_1g`` runs any stage
       or check on it).
   * - ``make qps_compact``
     - The compact outline to GDS in ``build/qps_compact`` (``make
       CONFIG=qps_compact`` runs any stage or check on it).
   * - ``make qps_cqrf``
     - The register-file derivative to GDS in ``build/qps_cqrf`` (``make
       CONFIG=qps_cqrf`` runs any stage or check on it).
   * - ``make views``
     - The hand-off views of both revisions, the grade, the compact
       outline and the register-file derivative, and their read-back
       check.
   * - ``make signoff``
     - All five configurations and their views, then the whole sign-off of
       each into ``build/signoff-full``, ``build/signoff-revb``,
       ``build/signoff-qps_1g``, ``build/signoff-qps_compact`` and
       ``build/signoff-qps_cqrf``, two at a time, each followed by its own checks and the comparison of its SS
       SPEF view with the sign-off's; then the index range assertions.
   * - ``make port-timing``
     - Setup and hold of every port group and direction at SS, TT and FF,
       the paths across the block, the fifty worst ``clk`` paths and, after
       the tree, the ``cmp_`` input register's clock arrival, on the stage
       that ``PORT_STAGE`` names (on ``PORT_SPEF`` if given).
   * - ``make ir-drop``
     - Static drop of both rails on the stage that ``IR_STAGE`` names, with
       the instance powers of a sign-off run or of the power estimate
       (``IR_POWERS``), a map and the worst points; ``IR_JUDGE=1`` fails a
       rail over 3%, and ``check-ir-judge-bad`` passes only when that
       verdict fails on a drop of 4.29%.
   * - ``make power-estimate``
     - The final layout's power at the typical corner: the bench's
       ``workload`` run on the final netlist, its measured window dumped
       and checked against the bench's doorbell and WQE figures, the views'
       extraction, and the assumed macro power added to the macros' views.
       Writes ``final/power/summary.txt`` and an instance table for
       ``make ir-drop``; ``check-power-bad`` passes only when the window
       and annotation checks fail on their bad cases.
   * - ``make route-usage``
     - Global route usage by layer over the band below the context block,
       the gap between its rows and the block, with the nets that cross a
       line through the western ways.
   * - ``make pin-access``
     - Router violations within ``PIN_ROOM`` of each edge, by iteration.
   * - ``make stage-picture``
     - Draws the stage that ``STAGE`` names into its folder.
   * - ``make early``
     - The sign-off's early run on the placed DEF.
   * - ``make equivalence``
     - Proves the placed netlist equal to the RTL in functional mode.
   * - ``make check-floorplan``
     - Holds the placed design to the floorplan and scan targets.
   * - ``make pin-order``
     - Records the floorplan's pin order in ``doc/pin_order_rev_a.txt``
       (``doc/pin_order_compact.txt`` for the compact outline).
   * - ``make power-sources``
     - Writes the bump feed points of the placed layout into the
       configuration's sign-off file.
   * - ``make picture``, ``make route-picture``
     - Draw ``runs/place.png`` and ``runs/route.png``; ``make
       cqrf-pictures`` draws ``runs/route_cqrf.png`` and copies the
       derivative's drop maps to ``runs/ir_cqrf_place.png`` (placement,
       revision A's powers) and ``runs/ir_cqrf_final_vss.png`` (final
       layout, VSS, its own estimated power).
   * - ``make check-clock-tree``
     - Skew and insertion delay of ``clk`` on the final layout.
   * - ``make check-revb``
     - Revision B against revision A: clock cells, flops, disturbed share,
       pins.
   * - ``make equivalence-final-a``, ``-b``, ``-1g``, ``-compact``,
       ``-cqrf``
     - Proves each configuration's final netlist equal to the RTL.
   * - ``make own-checks``
     - Our own scan shift, reset, SLVT, utilization and (on a final layout)
       hold checks, each also on a bad case.
   * - ``make check-index-bounds``
     - The bench's runs in the simulator with the index range assertions
       bound into the RTL; ``check-index-bounds-bad`` on planted indices.
   * - ``make ready-tree-rates``
     - The ready tree's doorbell rate alone for seventeen doorbell patterns,
       with picks returned as clears, and its bits against a reference in
       each (specification, Clear queues); ``ready-tree-rates-bad`` on a
       tree whose held sets keep only the last doorbell of their row.
   * - ``make ci``
     - The CI steps (``scripts/ci.sh``).

Settings by stage are in ``flow/config.mk``.

Constraints
-----------

Each mode has its own SDC, in ps and fF, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - Test inputs
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk`` 1,250 ps, ``tmr_clk`` 10,000 ps
     - ``scan_en`` and ``test_mode`` at 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - both at 10,000 ps
     - ``scan_en`` and ``test_mode`` at 1

Both modes carry 38 ps of setup and 8 ps of hold uncertainty, derates of 5%
early and late on cells and nets, and 10% on the SRAM macros, whose views are
typical only. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output loads 4 fF. Port delays count from the mean clock arrival at the
registers (``at_mean_arrival``), with a minimum of 0. The port budgets are
those of the integration notes (Port budgets). The test ports take 40% of their clock's period
in ``func``, and every port does in ``shift``. The last scan chain holds the
``tmr_clk`` registers, so its two ports count from ``tmr_clk``.

Synthesis and layout set ``scan_free`` before reading ``func.sdc``. The scan
enable is then left free, so that the scan paths are timed at the
functional clock and get hold repair in the same runs.

The exceptions, each with its reason in the SDC:

* ``rst_n`` and ``tmr_rst_n`` are asynchronous. Each has a zero input delay
  only to give it a start, a ``set_max_delay -ignore_clock_latency`` of
  1,250 ps to its synchronizer and no hold check.
* ``clk`` to ``tmr_clk`` and back are bounded the same way, at one ``clk``
  period. The period handshake and the expiry toggles pass two-stage
  synchronizers, and the period bus is held while it is sampled.

Revision B raises the ``db_`` input delay and the ``wqe_`` output delay from
500 to 625 ps. Revision A must therefore keep at least 150 ps of setup slack
on those paths. The RTL registers every port next to its pin, so these paths
are a register and a wire.

Outline
-------

The floorplan stage sizes the core from the synthesized netlist. Each
register counts at the area of its scan twin, since the swap to scan flops
follows in the same stage. The core holds cells and macros at 50%, with a
ratio of 1.6:1, long side east-west, on the site and row grid. The die adds
2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (placement of b125245, RTL of 63b4931)
   * - Standard cells with scan flops
     - 9,109 um2
   * - Macros
     - 11,550 um2
   * - Core
     - 257.094 x 160.650 um
   * - Die
     - 261.414 x 164.970 um
   * - Utilization at the start
     - 50.02%
   * - Utilization after placement and repair (no taps)
     - 51.55%

Macros and pins
---------------

The macros are placed by name and cell, from the data flow that the
specification describes (Floorplan).

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Context data, ``u_ctx_cache`` ways 0 to 3
     - 2 x 2 block at the north centre, 2 halos below the core's top edge,
       around a 30 um channel, the two rows 10 um apart
     - ways 0 and 2 (west) MY and R180, ways 1 and 3 (east) R0 and MX
   * - Context tags, ``u_ctx_cache``
     - facing pairs at both ends of the channel, 6 um apart
     - MY and R0 north, R180 and MX south
   * - Ready leaves, ``u_ready_tree``
     - stacked, 20 um west of the context block, top aligned
     - R0
   * - WQE staging, ``u_wqe_stage``
     - stacked, 12 um east of the context block
     - MY
   * - CQ state, ``u_cmp_engine``
     - facing pair at the south centre across a 16 um channel
     - MY and R0

Every macro has a 2 um halo, in which the rows stop. A strip of 6 um past
the row ends along each pin edge (one shared strip across the tag and CQ
channels) takes cells at 50% density during global placement. Placement
uses about 40% there, which leaves room for the hold buffers that the macro
inputs need (about five for each). The strips are removed before detailed
placement, which would otherwise clear them of cells altogether.

The gap between the north and south rows of context ways is the only way
across the block below M5, and the routes from the west enter the channel
through it. With a gap of two halos, global route left 172 tracks over
capacity, most of them over the west ways beside the channel and in the
channel's middle at the gap (run record: First routed layout). The gap is
therefore 10 um, and its rows take cells at 30% density during global
placement, like the pin strips.

The kit's abstract of ``fakeregfile_128x64`` starts its M4 supply straps
24 nm past the ends of the signal pins, in line with a third of them, so no
wire can end on those pins within the rules. The flow builds a copy of the
LEF under ``build/qps/macros`` with the straps 96 nm in, as the kit's
``fakeram7`` abstracts have them, and the sign-off reads that copy too. The
macro has no layout of its own, so nothing else changes.

The ``hw_`` output registers are held in a 24 x 30 um region at the
south-west corner of the core. The ``hw_`` pins of both revisions reach
them there, so they never move.

Pins follow the edges and order of the integration notes (Pin order). Each interface takes
a share of its edge that follows its size, with 2 um between interfaces and
4 um kept free at the corners. On the north edge the scan port pairs spread
over the edge in chain order and keep 16 um clear at the centre for the
clocks, resets and test pins. The floorplan stage writes the pin order with
each pin's place to ``build/qps/floorplan/pin_order.txt``. ``make
pin-order`` records it in ``doc/pin_order_rev_a.txt``, and the floorplan
check holds every later layout to the recorded order.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of each rail
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5, M6
     - straps; M5 also reaches the macros' M4 supply pins
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M7
     - narrow straps between M6 and M8
     - 0.544 um
     - 12 um
   * - M8, M9
     - mesh that carries only power
     - 1.6 um
     - 12 um, 6 um across the context block

M9 halves its pitch over the context block's columns and M8 over its rows.
The V6 and V8 via arrays use cut pitches of 0.078 and 0.114 um to keep the
kit's cut spacing. The supply pins are the M9 straps.

The four context tag macros are 5.5 um wide, narrower than the M5 pitch, so
one strap fed each of them and its 1.5 mW. The first whole sign-off found
3.25% of static drop on VDD at the north-west tag macro (run record: Whole
sign-off of revision A). Each tag macro therefore has a grid of its own with
M5 straps at 1.08 um, joined to M4 below and M6 above.

The sign-off analyses the drop from the chip's bumps. VDD bumps sit on a
50 um square lattice that starts 12.5 um inside the die's lower left corner,
and VSS bumps on the same lattice shifted by 25 um in both directions. Each
bump feeds the M9 straps of its rail under its 16 um pad, at points 5 um
apart along each strap. ``scripts/power_sources.py`` generates these points
from the placed DEF into ``[power]`` of ``signoff/qps.toml``, so they must
be written again when the outline or the mesh changes.

Scan
----

The floorplan stage replaces every flop by the scan flop of the same size
and threshold, under the same name (``DFFHQN`` to ``SDFH``). Both have QN
only, so each flop of a chain inverts the scan data, and a chain of odd
length delivers its input inverted. ``scan_en`` drives every SE pin and gets
its buffer tree from repair.

After the first global placement the chains are stitched by place. The
``clk`` registers are cut into strips of equal count from west to east, one
for each ``clk`` chain, in the order of the scan ports on the north edge.
Each chain runs south through the western half of its strip and back north
through the eastern half. The ``tmr_clk`` registers form the last chain
alone. No chain ends on a synchronizer's first stage. The last register of a
chain drives its ``scan_out`` through a buffer, in place of the tie of the
RTL. ``build/qps/place/scan_chains.txt`` lists each chain's length, its
first and last register and whether it inverts.

The RTL has 30 scan port pairs. With 16,350 scan flops the 29 ``clk``
chains hold 545 flops each (534 in the last) and the ``tmr_clk`` chain 556,
against the target of 600 (run 044).

Placement
---------

Global placement is timing-driven at the 1,250 ps clock, at a target density
of 0.55, on eight threads. Then follow the scan stitching, ``repair_design``,
detailed placement, ``repair_timing`` for setup and detailed placement again.
Timing is reported at the slow corner with the derates and uncertainty of
the SDC and placement parasitics. The stage fails on an unconstrained
endpoint, a macro that is not fixed inside the core or that overlaps
another, and a supply net that is not connected. A constraint that matches
nothing fails the stage through its log (``scripts/check_log.sh``). Signals
are routed on M2 to M7.

Clock tree
----------

The tree stage builds one tree for each clock from its port, ``clk`` from
the centre of the north edge. Clock wires are estimated on M5 (19 ohm/um in
place of the platform's 51) and routed on M4 to M7. The tree uses SLVT
buffers of sizes 4 to 12, a ``BUFx12`` at the root, and clusters of at most
30 sinks within 60 um. The tree builder balances the branches behind the
clock gates with the rest.

The SRAM clock pins are taken off the clock before the tree, since the tree
builder would put the macros on a tree of their own. After the tree each pin
gets a ``BUFx4`` of its own beside the macro, fed from a net of the
register tree within 40 um: a leaf net, its parent or the net above. Of
these the stage tries those whose predicted latency is nearest to the mean
of the registers, and keeps the one that comes within 10 ps. Where none
does, the reach doubles.

Ahead of the tree, every input but the clocks gets a ``BUFx2`` of its own
unless it drives only buffers, as the sign-off asks of a port that switches
(442 ports in revision A, most of them ``rd_data`` and ``cmp_data`` bits,
run 044).

Port budgets count from the mean clock arrival, so the SDC is read again
after the tree with ``clock_tree_built`` set. Then follow ``repair_design``,
setup repair without its last step (which would skew the tree to close near
misses), and hold repair with 5 ps of margin, at the slow and fast corners
together. Hold repair may use the kit's delay cells ``HB2xp67`` to
``HB4xp67``, which the platform's list bars with the weak cells. Without
them it took about 5,600 buffers, most of them on scan paths and at the
macro inputs. ``HB1xp67`` stays barred, since it broke the slew limit on
longer wires. Sizing for slew after hold repair takes some hold back, so
hold repair runs a second time.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Skew of ``clk``, every corner
     - at most 80 ps
   * - Insertion delay of ``clk``, every corner
     - at most 350 ps

Routing
-------

Global route keeps a quarter of the M2 and M3 tracks for pin access, as the
platform does. M4 to M7 carry no cell pins, so M5 to M7 keep a tenth and M4
nothing, since along the macros' pin edges every M4 track is a pin. Repair
then runs again on the parasitics of the global routes, and the touched nets
are routed again. Hold on global routes reads up to 9 ps better than on the
extracted layout, so hold repair there keeps 15 ps in hand.
When the last hold pass leaves a slew or capacitance miss, the design is
repaired once more before the incremental route ends. When the incremental
route ends with an edge over capacity, every net is routed again, with the
router's old markers cleared first.
Detailed routing starts only from a global route with no gcell edge over its
adjusted capacity and a setup WNS of -20 ps or better at the slow corner.
Up to two edges one track over are let through, because the adjustments
leave such an edge free tracks, and detailed routing must then end without
a violation. A global route that misses is saved as ``review.odb`` and stops
the flow.

After detailed routing, every configuration repairs hold once more on the
extracted layout, with a delay cell at each input under 8 ps (11 ps in the
register-file derivative) in the functional and then the shift mode
(``HOLD_ECO_MARGIN``, ``HOLD_ECO_AT_LOADS``). Revision B keeps revision A's
repair. The gated ``cmp_`` input register and the port
budgets' reference register can move apart in detailed routing; revision
A's layout with the per-macro clear queues held a ``cmp_data`` input at
+5.0 ps before this repair (run 039).

Detailed routing uses M2 to M7 on eight threads. The stage fails on any
violation left by the router or found by the antenna check. The kit's LEF
has no antenna rules, so that check guards against a changed LEF only.

The final stage fills every row with the kit's fillers of all three
thresholds, writes the database, DEF and netlist, and then extracts the
parasitics with the platform's rules, which serve every corner. The
technology LEF gives the via cuts no resistance, so this extraction counts
none, and the flow's reports come from it. The hold check and the SPEF
views extract the final DEF again with the cut resistances below. The stream
stage reads the final DEF in KLayout with the platform's layer map (pins on
datatype 251, labels on 2), names every LEF by its full path, and takes the
cells' layout from the kit's GDS. The macros have no layout and stay empty
cells, which the sign-off treats as black boxes.

Sign-off
--------

``make signoff`` rebuilds the layouts from the committed files and runs
``signoff run`` on ``signoff/qps.toml``, ``signoff/qps_revb.toml``,
``signoff/qps_1g.toml``, ``signoff/qps_compact.toml`` and
``signoff/qps_cqrf.toml`` two at a time,
six jobs each, with our own checks after each. Each sign-off holds 8 to
10 GB, and four side by side ran out of the machine's 47 GB (run 025). From
a clean checkout the whole target takes about three hours (run 025).
``--record`` is given to one configuration at a time (``SIGNOFF_FLAGS_COMPACT`` and the like), since all
of them write ``runs/signoff.csv``. The block has
one level, so the sign-off's timing, which reads the whole flat layout with
its extracted parasitics, is also the flat timing of the block. No separate
flat timing script is needed.

Checks
------

``scripts/check_floorplan.py`` reads the floorplan and placed DEFs and the
LEFs, and checks:

* utilization at the start within 1 point of 50%, and the 1.6:1 outline,
* no cell within a macro halo, and at most 50% density in the pin strips,
* every interface on its edge and in its order, ``clk`` at the centre of the
  north edge, and the order on each edge as recorded,
* macro count, place and the orientation of their pin edges,
* that every scan flop lies on one chain from ``scan_in[i]`` to
  ``scan_out[i]``, chain length, the ``tmr_clk`` chain alone, and no chain
  ending on a first synchronizer stage,
* signal routing on M1 to M7 only, and M8 and M9 carrying only power,
* that every feed point of the sign-off's ``[power]`` lies on an M9 strap of
  its rail.

A miss that ``signoff/pending`` lists under ``check_floorplan/`` is printed
as OPEN and does not fail.

``scripts/clock_tree.py`` times the final netlist with the extracted
parasitics at SS, TT and FF, one session a corner, and reads the rising-edge
latency of ``clk`` at every register and SRAM clock pin, midway between early
and late. It fails when the skew over all these pins is over 80 ps or the
latest pin is over 350 ps at any corner. The sign-off's clock figures count
only the registers on port paths, so this check is the measure of the tree.
``tests/cases/clock_tree_bad`` holds a tree with one register 24 buffers
below the other, and ``make check-clock-tree-bad`` passes only if the check
fails on skew and insertion at SS. ``tests/cases/floorplan_bad/qps.def`` is a
floorplan with a context macro turned away from the channel, a doorbell pin
on the east edge and a buffer in a macro halo, and ``make
check-floorplan-bad`` passes only if the check fails on all three.

Own checks
~~~~~~~~~~

The sign-off leaves five items to us, and ``scripts/checks.mk`` checks them.
Each check runs once on the design and once on a bad case under
``tests/cases/``, whose target passes only if the check fails with the
message of the planted fault. ``make own-checks`` runs every target and
prints a line for each and a count. The design checks read the placed
netlist and DEF, or those of the stage that ``CHECK_STAGE`` names (``final``
once it exists). They build nothing, so a missing file fails them, as does a
simulation that ends without a verdict.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
     - Bad case
   * - ``check-scan-shift``
     - netlist, ``scan_chains.txt``
     - every chain delivers 160 bits (alternating, a walking one, a walking
       zero) after its recorded length and with its recorded polarity, and
       the chains hold every scan flop of the netlist
     - ``scan_bad``: an inverter added in chain 1, a flop skipped in chain 2
   * - ``check-reset-x``
     - RTL of ``design.json``
     - no control output is unknown at any ``clk`` cycle after ``rst_n``
       rises
     - ``reset_x_bad``: ``wqe_last`` from a register without reset
   * - ``check-slvt``
     - DEF
     - at most 35% of the logic cells are SLVT
     - ``slvt_bad``: 4 of 7 cells SLVT
   * - ``check-utilization``
     - DEF
     - cells, taps and macros fill 49% to 55% of the core
     - ``utilization_bad``: 84%
   * - ``check-hold``
     - final netlist and DEF, functional and shift SDC
     - hold slack of at least 6 ps at FF and 0 ps at SS and TT, in both
       modes, one session a corner and mode, on its own extraction
     - ``hold_bad``: the capturing flop one buffer later, +2.8 ps at FF;
       ``hold_extract_bad``: RC settings that name a cut the technology LEF
       lacks

The scan shift simulates the netlist with the kit's cell models, copied for
LVT and SLVT, and ``scan_en`` and ``test_mode`` high. Both clocks run at
10 ns. The models' timing is left out, so each register output is given
10 ps in the copies. Otherwise a flop behind a clock gate could take its
neighbour's new value in the same edge.

The hold check judges what the sign-off sees. It extracts the final DEF with
the platform's rules after giving each via cut the resistance of the kit's
RC settings (``RC_TCL``, converted from kilohms to ohms: 17.2 ohm for V1 to
V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8), which is how the
sign-off extracts it. The extraction runs in the open timer, because the
router's extraction ignores cut resistances set this way (tool notes). On the final layouts of release 1.1 this SPEF equalled
the sign-off's at SS, TT and FF in all three configurations, line for line
but for the date, and the check read +7.9, +7.9 and +6.9 ps at FF for
revision A, revision B and the grade, the sign-off's figures (run 021). The
flow's extraction, without cut resistance, had read +9.1, +9.1 and +7.5 ps.
Over the endpoints under 40 ps at FF it differed from the sign-off's by
-4.3 to +7.8 ps endpoint by endpoint, so a fixed difference added to the
margin would not have bounded it.

The reset check starts from X with nothing initialised. It holds both resets
low for 16 cycles, leaves the inputs idle for 400 cycles, past the sweep, and
then sends configuration packets, doorbells and completions for 400 cycles
while a host model answers every read. The control outputs are
``db_ready``, ``rr_valid``, ``rd_ready``, ``hw_valid``, ``wqe_valid``,
``wqe_last``, ``cmp_ready`` and ``scan_out``. At least one of them must be
unknown before reset takes hold, or the run proves nothing.

Taps, fill and decaps count in no threshold. The core is the box around the
rows, and fill and decaps are left out of the utilization. The lower bound is
the floorplan's 1 point below the 50% start. The upper bound lets the cells
grow by a fifth over the scan netlist (4.5 points at 9,559 um2 in a
42,245 um2 core) and adds the taps (0.5 points). The closing notes of the
sign-off give 8 to 24% of growth on ASAP7, the more the further timing was
missed, so a layout above 55% points to repair that is chasing timing.

Revision B
----------

Revision B is made by ``flow/eco_revb.tcl`` from revision A's final
database, which make does not rebuild for it. The stage finds the clock
network from the clock ports and marks it and every register don't-touch,
removes fill, places the ``hw_`` pins on M5 along the south edge from the
south-west corner in revision A's order, and routes their nets again
globally. Repair then sizes cells and adds buffers only: ``repair_design``
with a slew limit on the moved outputs (``REVB_PORT_SLEW``), and setup or hold
repair only where an end misses. Unchanged cells are locked around detailed
placement, so only new and resized cells move, and only nets with a changed
pin lose their wires before detailed routing. The stage stops on a router
violation, a changed clock cell, a moved register or a removed cell. Its
constraints are ``constraints/func_revb.sdc``, which reads revision A's and
raises the ``db_`` input and ``wqe_`` output delays to 625 ps.

1 GHz grade
-----------

The grade builds the same stages in ``build/qps_1g`` when make gets
``CONFIG=qps_1g``. ``flow/qps_1g.mk`` names its functional constraints
(``constraints/func_1g.sdc``) and the settings that differ from revision A's:
hold repair with HB3xp67 and HB4xp67 only, at revision A's margins (run
042; 7 and 18 ps from run 018 to run 042's first layout). Everything else, the outline,
macros, pins, grid and the other settings, is revision A's, and revision A's
final DEF stays byte for byte that of run 016. The flow times the scan
enable's paths at the functional period with the 400 ps test-port budget,
which the sign-off does not, so the flow's setup figure for the grade reads
lower than the sign-off's.

Compact outline
---------------

The compact outline builds the same stages in ``build/qps_compact`` when
make gets ``CONFIG=qps_compact``. ``flow/qps_compact.mk`` holds every
setting that differs from revision A's, each for the reason below, and the
constraints are revision A's.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Setting
     - Value (revision A)
     - Reason
   * - ``DIE_AREA``, ``CORE_AREA``
     - 231.120 x 146.070 um (262.710 x 165.780)
     - 65% starting utilization, 1.6:1 on the site and row grid
       (specification, Compact outline)
   * - ``CQ_STATE_PLACE``
     - ``south_west`` (``south_centre``)
     - The context block over the CQ pair needs 154 um of a 141.75 um core.
       The pair's east halo meets the context block's west halo, below the
       ready leaves.
   * - ``HOST_WRITE_CORNER``
     - 9.7 x 60 um (24 x 30)
     - The strip between the west edge and the CQ pair's halo, along the
       ``hw_`` pins, which reach 62 um up the edge.
   * - ``TAG_STRIP_DENSITY``
     - 30% (50%)
     - The 1 um strip between a tag pair took 57% of cells under a 50%
       bound (run 022), since a placement bin is wider than the strip. At
       30% it took 44% (run 023).
   * - ``MESH_PITCH``, ``MESH_DENSE_OVER_CONTEXT``
     - 6 um everywhere (12 um, 6 um over the context block)
     - The rows carry 0.97 W/mm2 against 0.62. The drop on the first
       placement fell from 1.76% to 1.11% of VDD (run 022). The M7 bridges
       take 746 of 3,611 tracks (425 of 4,104), and M5 and M6 keep their
       pitch.
   * - ``PLACE_DENSITY``
     - 0.68 (0.55)
     - About 15,500 um2 of rows left by the strips and the gap for about
       9,800 um2 of placed cells, 63%, and five points for legalization.
   * - ``HOLD_MARGIN``, ``ROUTE_HOLD_MARGIN``
     - 7 and 18 ps (5 and 15)
     - 2 to 3 ps over revision A's, because the first layout kept +5.9 ps
       at FF on the sign-off's extraction (run 023).
   * - ``HOLD_ECO_MARGIN``
     - 8 ps (8 ps)
     - ``cmp_data`` missed hold by 7.8 ps after detailed routing, where the
       gated input register's clock and the port budgets' reference
       register moved 22 ps apart. The margin covers the 6 ps kept for the
       chip and the flow extraction's optimism.
   * - ``ROUTE_DRC_STEP``
     - 1 (0)
     - Keeps each router iteration's violations, to judge pin access on the
       west edge at 0.181 um a pin.
   * - ``START_UTILIZATION``, ``START_UTILIZATION_PCT``
     - 64.5 to 65.5%, 65% (none, 50%)
     - The floorplan check's band, and the utilization check's start.

The hold ECO starts from the routed database. It extracts the layout with
the platform's rules, reads each corner's parasitics and then the mode's
constraints, so that the port budgets count from the mean clock arrival of
the routed layout, as the sign-off's do. Hold is repaired with delay cells
and sizing. The repair takes on every end under the margin, and also pads
ends that meet the margin by less than it keeps in hand against coupling
and variation, within a small share of the cell area; most of its cells
are that padding (``make hold-eco-ends``, run 031). The cells that repair
left alone are locked through detailed placement, the nets of new, resized or moved cells
lose their wires, and those nets are routed again. The stage does this in
the functional mode and then, from that result, in the shift mode, whose
port budgets count from another mean arrival. It fails on any router
violation. On the final layout it added 762 and 52 cells and left FF hold
at +11.5 ps on the sign-off's extraction (run 023). Of the 732 register
inputs that the functional pass's cells delay there, 17 were under the
8 ps margin before it and 715 met it, 536 of them by 7 to 17 ps; in the
register-file derivative 52 of 1,470 were under it and 1,418 met it
(run 031). ``make hold-eco-ends`` prints that table for a configuration
from the routed layout's endpoint hold reports at each corner.
``make hold-ends`` writes those reports in any configuration and sums the
scan inputs within 30 ps of hold at FF by unit and slack band, with their
skew, launch-to-input delay and hold requirement. Most of the padded scan
inputs are links between neighbouring registers whose short clock-to-QN
delay meets the hold requirement by 8 to 20 ps, with no skew to speak of.
On revision A's outline there are more of them than on the compact
outline and the grade (169 and 276 under 15 ps in revision A and the
derivative, 67 and 40 in the compact outline and the grade), whose links
are 1.2 to 1.8 ps slower on average (run 033).


Register-file derivative
------------------------

The register-file derivative builds the same stages in ``build/qps_cqrf``
when make gets ``CONFIG=qps_cqrf`` (``make qps_cqrf`` for the whole flow).
``flow/qps_cqrf.mk`` holds every setting that differs from revision A's,
each for the reason below. The constraints, outline, pins, grid, bumps and
every other setting are revision A's.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Setting
     - Value (revision A)
     - Reason
   * - ``DESIGN_FILE``
     - ``design_cqrf.json`` (``design.json``)
     - Lists the derivative's completion engine and CQ-state wrapper under
       ``rtl/cqrf/`` in place of the released two; synthesis, the reset
       check and the equivalence of the final netlist read it.
   * - ``CQ_STATE_PLACE``
     - ``south_centre_files`` (``south_centre``)
     - The four files in one row in the CQ pair's place, as two facing
       pairs with a 16 um pin channel each, the even pair west (design
       review C-5).
   * - ``CQ_PAIR_GAP``
     - 10 um (none)
     - Between the pairs' backs, leaving 6 um of rows between the halos
       for the file select and the bypass.
   * - ``HOLD_ECO_MARGIN``
     - 11 ps (8 ps)
     - The first layout ended at -2.4 ps of FF hold on the flow's
       extraction, on ``scan_in``, ``rd_data`` and ``cmp_data`` inputs
       (run 027), and with 8 ps the layout of the held sets left
       ``wqe_ready`` at +5.1 ps on the sign-off's extraction (run 042).
   * - ``IR_SPLIT``
     - the two CQ-state macros' power, each shared by its pair's two files
       (none)
     - The static drop of a placement reads revision A's sign-off powers
       by instance name; the files take the power of the macro they
       replace.

Each file gets the abstract mend that the leaves get (the register-file
abstract in the integration notes). ``make check-floorplan`` with
``CONFIG=qps_cqrf`` checks the sixteen macros, the four files' row, their
orientations, both channels and the gap between the pairs, and
``make check-floorplan-files-bad`` passes only when it fails on a copy of
the floorplan with the odd pair stacked on the even pair and one file
turned. Port timing adds the write buffer's compare, the pending compare,
the file select and the file write to the paths across the block, and
gives the ``cmp_`` input register's clock arrival against the port
budgets' reference on any layout with its tree.

The derivative's sign-off gives its power and static drop like the other
configurations' (run 044). ``make power-estimate`` and the static drop at
that power with ``IR_JUDGE=1`` stay as the project's own estimates, each
with its bad case. The estimate on revision A's final layout read 2.6%
above revision A's sign-off power (run 030).
