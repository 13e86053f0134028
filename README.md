# Lechwe-QPS

Lechwe-QPS (`qps`) is the send-queue scheduler and completion engine of one
port of a dual-port 200G RoCE SmartNIC. It merges doorbells and configuration
packets, keeps a ready bit for each of 16,384 send queues, picks queue pairs
round robin, caches 256 QP contexts, fetches and stages WQEs and issues them to
the transmit engine, and turns completion records into CQEs and events in host
memory. The chip carries two instances. The block is one flat level in ASAP7
at 800 MHz, with 14 SRAM macros and full scan.

![Routed layout of revision A](runs/route.png)

## Status

The figures below are from commit 505f265, whose RTL (9e59992) gives the
ready tree clear queues of sixteen entries and stops the picks of a leaf
macro while its clears wait, and for the compact outline from 4bd99fd,
which only redraws its band's bad case. Each of the five configurations
was laid out and passed its whole sign-off, run one configuration at a
time with `--record` (run 044): **`SIGNOFF PASS`** for revision A,
revision B, the 1 GHz grade, the compact outline and the register-file
derivative. Every check of the
project's own passed as well, except the routed utilization, which the
clear queues pushed over its ceiling of 55% in revisions A and B (56.03%
and 56.04%) and in the register-file derivative (55.64%, pending row
`routed_utilization`), further over it in the grade (56.30%, row
`grade_utilization`), and the compact outline's, at 68.11% of its core at
the floorplan against the band of 64.5% to 65.5% and 72.72% routed
against 70% (row `compact_utilization`). The commits after 505f265
change the compact band's bad case (4bd99fd) and the documents.
Release 1.6 is commit e21f4a4: one `make signoff` with `--release` from a
clean checkout gave **`SIGNOFF PASS`** in all five configurations (run
045), and the make target failed only on the own utilization checks
above.

Since release 1.5 the ready tree has a clear queue for each leaf macro.
A head clear first reads its row and leaves without a write when the row
holds no other bit, and a doorbell that does not get its macro's write
port is held with the other sets of its row. Doorbells have the write
port before every clear but one that has waited 255 cycles at the head,
or while fourteen entries are queued, and picks from a macro's rows stop
while eight entries wait for it. Doorbells are then taken at one a cycle
while picks clear ready bits, at zero credit or on QPs that are not
enabled, in all thirteen patterns of the bench's `clears` and
`row_changes` runs, on one leaf macro and on both (1.0000, run 044). The
pause costs the picks: QPs with work in the rows of a macro whose clears
wait issue more slowly (below). Revision A's netlist grew from 51,041
cells to 58,625. Revision A, the grade and the compact outline repair
hold once more on their routed layouts at the inputs under 8 ps, and the
register-file derivative under 11 ps; revision B keeps revision A's
repair. Every switching input has a port buffer.

The metal-only change `qps_cqrf_eco` (STATUS [47:32], the count of
records consumed for a disabled CQ) was made and signed off on the
register-file derivative's layout of release 1.5 (run 038). The
derivative's present layout has new masks, so the change is not built
from it. Its patches, scripts and make targets stay in `eco/`, the
Makefile and `flow/`, and they run at commit 7634c57.

The register-file derivative (`qps_cqrf`) is revision A with the CQ state
in four two-port register files (`fakeregfile_128x64`) in place of the two
single-port `fakeram_256x64`, 16 macros, on revision A's outline, pins,
budgets and clocks, with its own completion engine and CQ-state wrapper
under `rtl/cqrf/` (runs 026 to 028). It keeps one CQE every two cycles in
every bench run, `one_macro` included (0.50 against 0.40). Its base holds
49 clusters of 25 spare cells on a grid of at most 25 um, 1,225 cells in
151.5 um2: 196 each of `NAND2x1` and `NOR2x1`, 98 each of `INVx1`,
`BUFx2`, `AOI22x1`, `OAI22x1`, `XOR2x1` and `XNOR2x1`, 49 `HB1xp67`, 49
each of the two tie cells and 98 scan flops, 4 of them on `tmr_clk`
(runs 035 and 042, `runs/spares_cqrf.png`).

The compact outline (`qps_compact`) is revision A's netlist, macros, clocks,
port budgets and pin order on a 231.120 x 146.070 um die (33,760 um2), 22.5%
less area than revision A's. The CQ pair moves to the south-west, and the
M8 and M9 mesh has a 6 um pitch over the whole core (runs 022 to 024).

The 1 GHz grade (`qps_1g`) is built from the same RTL, with revision A's
pins, outline and macros and its own constraints and settings (run 019),
and the bench takes the number of `clk` cycles in a `tmr_clk` cycle from
the two clock periods (run 021).

Revision A is on the fixed 262.710 x 165.780 um outline. The RTL was
frozen at 63b4931; the changes since, each with its reason in the
specification's Status, came from reviews of the plan, from the CQ macro
bandwidth and from the doorbell rate while picks clear ready bits.
Revision B is a pin and budget ECO on revision A's final database: the
host write bus moves to the western third of the south edge, and the
`db_` input and `wqe_` output budgets rise to 625 ps. It awaits the
host-interface owner's approval of the revised floorplan. The grade's
budgets are revision A's scaled by 1000/1250 (400 and 448 ps). In revision
A, revision B, the grade and the compact outline one requirement stays
unmet in one traffic pattern (CQEs at 0.40 a cycle with arms to a CQ macro
that missing records keep busy, below); the register-file derivative
meets it.

| Target | Specification | Revision A | Revision B | 1 GHz grade | Compact outline | Register-file derivative | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup, SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | slack at least 0 (`clk` 1.25 ns; grade 1.0 ns) | func +74.2 ps (SS), +297.1 (TT), +373.8 (FF), TNS 0; shift +882.9, +982.9, +1,035.9 | func +74.2 ps (SS), +270.0 (TT), +358.4 (FF), TNS 0; shift +881.6, +982.6, +1,035.2 | func +53.0 ps (SS), +236.2 (TT), +298.3 (FF), TNS 0; shift +869.5, +977.9, +1,034.8 | func +50.8 ps (SS), +266.2 (TT), +356.6 (FF), TNS 0; shift +867.3, +973.2, +1,029.7 | func +68.9 ps (SS), +296.7 (TT), +372.4 (FF), TNS 0; shift +895.5, +997.0, +1,051.4 | sign-off, run 044 |
| Hold, 8 ps uncertainty | slack at least 0; 6 ps kept at FF for the chip | +30.2 ps (SS), +21.4 (TT), +8.9 (FF), both modes | +30.2 ps (SS), +21.4 (TT), +8.9 (FF), both modes | +31.3 ps (SS), +20.6 (TT), +9.7 (FF), both modes | +37.7 ps (SS), +22.9 (TT), +10.5 (FF), both modes | +30.6 ps (SS), +20.1 (TT), +9.9 (FF), both modes | sign-off, run 044 |
| Port budgets | A, compact, derivative: 500 ps (`db_`, `wqe_`, `cmp_`), 560 ps (`rr_`, `rd_`, `hw_`); B: `db_` in, `wqe_` out 625 ps; grade: 400 and 448 ps | met at every corner; least output setup at SS +245.5 ps (`rr_addr`) | met at every corner; least output setup at SS +251.3 ps (`rr_addr`) | met at every corner; least output setup at SS +163.5 ps (`rr_addr`) | met at every corner; least output setup at SS +278.4 ps (`rr_valid`) | met at every corner; least output setup at SS +322.3 ps (`hw_valid`) | sign-off, run 044 |
| Disturbed instances, rev B | at most 3%; no clock cell or flop changed | - | 0.40%: 82 added, 209 resized, 0 moved of 73,347; 1,105 clock cells and 16,452 registers and gates unchanged | - | - | - | sign-off goal and own check, run 044 |
| Doorbells | 1 per cycle | 1.0; 1.0 while picks clear ready bits (`clears`, least of eleven patterns; `row_changes`, two patterns that change row at every doorbell); at least 0.5 in any traffic, since a refill set or an urgent clear takes a cycle of its leaf macro's write port (interface note) | same RTL | 1.0; 1.0 (`clears`, `row_changes`) | 1.0; 1.0 (`clears`, `row_changes`) | 1.0; 1.0 (`clears`, `row_changes`) | bench, run 044 |
| WQEs | 1 per 2 cycles | 0.4996 | same RTL | 0.4996 | 0.4996 | 0.4992 | bench `workload`, run 044 |
| CQEs | 1 per 2 cycles | 0.50 (`workload`, `event_storm`, `arm_macro`); 0.4995 with paired CQ numbers; **0.40** with arms to a CQ macro that missing records keep busy | same RTL | 0.50; 0.499 paired; **0.40** | 0.50; 0.4995 paired; **0.40** | 0.50 in `workload`, `event_storm`, `arm_macro`, `one_macro` and paired CQ numbers | bench, run 044 |
| Completion record to CQE | at most 5 cycles | 5 | same RTL | 5 | 5 | 5 | bench `latency`, run 044 |
| Bench | every run passes | 16 of 16 | 16 of 16 | 16 of 16 at 1.0 ns | 16 of 16 | 16 of 16 on its own RTL | sign-off, run 044 |
| Coverage | 90% of lines and of branches | 99.18% of lines, 99.06% of branches | same | same at 1.0 ns | same | 99.17% of lines, 99.05% of branches | sign-off, run 044 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 at 1.0 ns | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off, run 044 |
| Cells | about 50,000 | 58,625 from synthesis; 73,333 placed with clock tree, buffers and hold cells | 73,415 placed | 59,169 from synthesis; 74,814 placed | 58,625 from synthesis; 74,917 placed | 58,281 from synthesis; 75,831 placed with the 1,225 spare cells | sign-off, run 044 |
| SRAM macros | 14 | 14 | 14 | 14 | 14 | 16 (4 register files in place of 2 CQ-state macros) | design |
| SLVT share | at most 35% of cells; LVT unrestricted | 4.6% | 4.8% | 11.4% SLVT, 8.8% LVT | 3.8% | 5.1% (spares counted) | own script, run 044 |
| Starting utilization | A: 50%; compact: 65% (own check 64.5 to 65.5%) | 52.49% at the floorplan; **56.03%** routed, over the own check's 55% | **56.04%** routed | 52.55% at the floorplan, **56.30%** routed, over the own check's 55% | **68.11%** at the floorplan, outside 64.5 to 65.5%; **72.72%** routed, over the own check's 70% | 51.60% at the floorplan, **55.64%** routed, over the own check's 55% | own script, run 044 |
| `clk` skew, insertion delay | 80 ps, 350 ps | 48.8 / 280.3 ps (SS), 34.3 / 210.1 (TT), 31.0 / 173.1 (FF) | 48.8 / 280.3 ps (SS), 34.3 / 210.1 (TT), 31.0 / 173.1 (FF) | 40.4 / 279.0 ps (SS), 27.0 / 207.2 (TT), 22.7 / 167.5 (FF) | 60.6 / 305.3 ps (SS), 46.6 / 229.7 (TT), 41.0 / 188.1 (FF) | 46.4 / 281.9 ps (SS), 33.2 / 204.7 (TT), 29.6 / 165.5 (FF) | own script, run 044 |
| Signal layers | M1 to M7 | 0 router violations, 0 DRC markers in the windows judged, LVS clean | same | same | same | same | sign-off, run 044 |
| Power | estimate | 97.5 mW | 97.5 mW | 121.4 mW | 97.2 mW | 112.5 mW (estimate: assumed SRAM power) | sign-off, run 044 |
| Static IR drop | 3% per rail | 2.17% VDD, 1.60% VSS (estimate: typical-only SRAM power) | 2.17% VDD, 1.60% VSS | 2.69% VDD, 1.99% VSS (estimate) | 1.31% VDD, 1.31% VSS (estimate) | 2.20% VDD, 2.95% VSS (estimate) | sign-off, run 044 |
| Scan | full, chains of at most 600 flops | 30 chains, longest 556; shift simulated through every chain | same chains | 30 chains, longest 556, shift simulated | 30 chains, longest 556, shift simulated | 30 chains with the 98 spare flops, longest 560, shift simulated | own script, run 044 |
| Die | A and derivative: at most 43,600 um2; compact: at most 34,000 um2; 1.6:1, long side east-west | 262.710 x 165.780 um (43,552 um2), fixed | same outline | same outline | 231.120 x 146.070 um (33,760 um2) | same outline as revision A | sign-off, run 044 |

Every figure above is from run 044: one build of the five layouts at
commit 505f265 (run 043), then one whole sign-off of each with `--record`
and the project's own checks, the compact outline's from 4bd99fd.
`runs/` holds the record of each run: among them
`runs/015-cq-macro-select.rst` the ten worst setup and hold paths of
revision A's first signed-off layout, `runs/016-release-1.0.rst` revision
A against revision B, `runs/017-grade-first-layout.rst` to
`runs/021-release-1.2.rst` the grade, `runs/022-compact-first-placement.rst`
to `runs/024-compact-signoff.rst` the compact outline,
`runs/026-cqrf-first-placement.rst` to `runs/028-cqrf-signoff.rst` the
register-file derivative, `runs/030-power-estimate.rst` the own power and
drop estimates, `runs/031-hold-eco-ends.rst` the hold ECO's ends,
`runs/033-shift-links.rst` the shift links near hold,
`runs/035-cqrf-spares-placement.rst` and `runs/036-cqrf-spares-signoff.rst`
the spare cells, `runs/037-release-1.5.rst` the last release,
`runs/038-eco-cqrf-signoff.rst` the metal-only change on release 1.5's
derivative, `runs/039-ready-tree-clears.rst`,
`runs/041-ready-tree-held-sets.rst` and
`runs/043-ready-tree-pick-pause.rst` the doorbell rate while picks clear
ready bits, and `runs/044-signoff-505f265.rst` the present sign-off and
`runs/045-release-1.6.rst` the release.
The pictures are `runs/route.png`, `runs/place.png`, `runs/route_revb.png`,
`runs/route_1g.png`, `runs/place_compact.png`, `runs/route_compact.png`,
`runs/route_cqrf.png` and `runs/spares_cqrf.png` of the present layouts,
and `runs/ir_compact_place.png`, `runs/ir_cqrf_place.png`,
`runs/ir_cqrf_final_vss.png` and `runs/eco_cqrf.png` of release 1.5's.

## Open

- **Routed utilization of revisions A and B and the derivative.** 56.03%,
  56.04% and 55.64% of the core routed, over the own check's ceiling of
  55% (the 50% start plus 5 points) on the fixed outline (pending row
  `routed_utilization`, run 043). The clear queues of sixteen entries,
  each entry with a row compare and a bit decoder for the joined write,
  took revision A's netlist from 20,002.1 to 20,411.6 um2 synthesized.
  The 1.03 points over are 430 um2, nearly all the area of the hold
  repair, and the sign-off itself passes.
- **Compact outline, utilization.** 68.11% of the core at the floorplan,
  outside the own check's band of 64.5% to 65.5%, and 72.72% routed, over
  its ceiling of 70% (pending row `compact_utilization`, run 043). The
  ready tree's changes since release 1.5 added about 960 um2 of cells,
  and the compact die, held at 33,760 um2 with its pins and pin order,
  would need about 35,300 um2 for 65%, over its limit of 34,000 um2. The
  sign-off itself passes.
- **1 GHz grade, utilization.** 56.30% routed, over the own check's
  ceiling of 55% on revision A's outline (pending row `grade_utilization`,
  run 043). Its cells take about 110 um2 more than revision A's, and two
  layouts before the sixteen-entry queues read 55.70% and 55.44%. The
  sign-off itself passes.
- **WQEs while clears wait.** Picks from the rows of a leaf macro stop
  while eight clears wait for its write port, which doorbells to other
  rows of that macro can keep busy. QPs with work in those rows then
  issue more slowly: 0.122 WQE a cycle from 128 QPs with WQEs and credit,
  each beside a QP at zero credit that is rung in turn (`row_changes`,
  run 043). No run bounds that rate. The interface note's WQE
  condition states the pause.
- **Metal-only change of the derivative (`qps_cqrf_eco`).** It was signed
  off on the derivative's layout of release 1.5 (run 038) and is built at
  commit 7634c57, where the project's own equivalence of its final netlist
  with its patched RTL ends undecided, because the taken spare flops keep
  their spare names (pending row `equivalence_final_eco`; the sign-off's
  equiv check passes). It is not built from the derivative's present
  layout.
- The derivative's VSS drop of 2.95% lies 0.05% under the 3% limit, at
  the odd pair's high file (runs 042 and 044), on revision A's grid and the assumed
  register-file power.
- With an ideal edge at the pin, no input of revisions A and B or of the
  compact outline needs delay outside the block, while up to 2 `rd_data`
  inputs of the grade need up to 5.9 ps (`rd_data[27]`, at SS) and up to
  5 of the derivative up to 10.1 ps (`rd_data[219]`, at SS) (integration
  notes, run 044). With the sign-off's input driver every input meets
  hold.
- In revisions A and B, the 1 GHz grade and the compact outline, with arms
  to uncached CQs of a CQ macro that records keep busy (records rotating
  over more than four CQs of one macro, which under the parity select takes
  CQs of one parity or an odd stride), CQEs fall to 0.40 a cycle at one arm
  in ten cycles, below one every two cycles (design review S-6, row
  `cqe_rate_busy_cq_macro` of `signoff/pending`). Doorbells keep their
  rate. Paired CQ numbers (2k, 2k + 1) keep 0.4995. The register-file
  derivative, with the CQ state in two-port files, gives 0.50 in that
  pattern and is not covered by the row.
- The register file's abstract is derived at build time from the kit's,
  with its 88 M4 supply straps 96 nm in from the pin edge instead of 48 nm,
  because the kit's copy leaves no legal way onto those pins (run 007). The
  Makefile checks that nothing else differs. This is an assumption about the
  memory's layout until its own abstract is confirmed; the integration notes
  give the details. It applies to all five configurations, and in the
  register-file derivative to its four CQ-state files as well.
- Revision B's floorplan awaits the host-interface owner's approval.
- The CQE rate also needs EQEs, write-backs and replies to take at most one
  `hw_` beat in two; with an EQE after every CQE a reply or write-back takes
  its beat from a CQE (design review R-5).
- With six lock slots the miss-heavy issue rate is about 0.28 WQE a cycle,
  below the plan's estimate of one third (run 010).
- The mutant draw of run 044 left three survivors in every
  configuration, 28 of 30 and 19 of 20 caught: the two of run 032 and an
  equivalent write enable of a ready leaf, explained in `doc/spec.rst`.
- After an unposted WQE is dropped, a QP with credit left can be fetched
  up to three more times by picks made before the ready-bit clear reached
  the ready tree (in `idle_credit`, a QP with three posted WQEs and a
  credit of 8 was fetched eight times before the drop and three times
  after its rewind, run 032). The specification allows such stale picks, and
  they cost `rr_` bandwidth only.
- The three SPEF views of each configuration are one extraction, because
  the kit has one set of RC rules; the timing views carry the cell corners
  only. The Liberty cell is named `qps` in every configuration, so a chip
  that carries two of them must rename one.
- The index range assertions run in the project's simulator only
  (`make check-index-bounds`), because the sign-off's bench may not reach
  inside the design.
- The 16-cycle spacing of one EQ's EQEs in the plan is removed (design
  review S-4), so the plan and the specification differ there.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), unit interfaces, integration notes, design review, protocol models, flow |
| `rtl/` | RTL, one module per file; `rtl/cqrf/` the register-file derivative's completion engine and CQ-state wrapper; `macros/` holds the SRAM models |
| `tb/`, `model/qps_ref.sv` | Self-checking testbench and its reference model |
| `model/` | Protocol models (`make model`, outside CI) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | Layout flow and the project's own checks |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Run table, run records and pictures |

## Building and testing

Required: the `signoff` command (the project's sign-off), the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and the tools named in
`tools/README.rst`. `rumur` (Debian package) for `make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks, and
the lock, design and bench checks of the register-file derivative on its
own RTL; the flow through placement for revision A, the 1 GHz grade, the
compact outline and the register-file derivative side by side, the early
sign-off on each placed DEF, equivalence of each placed netlist with the
RTL, the floorplan check of all four with the compact outline's 64% bad
case and the derivative's stacked-files and missing-cluster bad cases, the bad cases of the
abstract, revision B, view, power estimate and drop verdict checks, the
ready tree alone against a reference of its bits with its bad case, the
lock and design checks of the
revision B, grade and compact configurations, the project's own checks and
the index range assertions, and ends with a line of passed and failed
steps.

The sign-off of all five configurations, their sign-off runs two at a
time (about three and a half hours from a clean checkout, run 029):

    make signoff

`make qps_1g` builds the grade to GDS in `build/qps_1g`,
`make qps_compact` the compact outline in `build/qps_compact` and
`make qps_cqrf` the register-file derivative in `build/qps_cqrf`;
`make CONFIG=qps_1g TARGET`, `CONFIG=qps_compact` or `CONFIG=qps_cqrf`
runs any stage or check on them.

Views: `make views` builds the GDS, LEF, Liberty at SS, TT and FF, netlists
with and without supply pins, SPEF, stand-alone SDC, pin order and input
hold table of both revisions, the grade, the compact outline and the
register-file derivative into `build/qps/views`, `build/qps_revb/views`,
`build/qps_1g/views`, `build/qps_compact/views` and `build/qps_cqrf/views`
from their final layouts (`make gds`, `make revb`, `make qps_1g`,
`make qps_compact` and `make qps_cqrf` build those), and reads them back. The SPEF views are the final layout extracted with the kit's
via cut resistances, and after each sign-off `make check-views-spef-X`
holds the SS view equal to the sign-off's. The integration notes describe
each view.

Other targets: `make synth`, `make floorplan`, `make place`, `make early`,
`make equivalence`, `make equivalence-final-a`, `-b`, `-1g`, `-compact`
and `-cqrf`, `make port-timing`, `make ir-drop`, `make power-estimate`,
`make route-usage`, `make hold-ends`, `make hold-eco-ends`,
`make pin-access`, `make check-revb`, `make own-checks`,
`make check-index-bounds`, `make ready-tree-rates`, `make model`. Build products go to `build/`,
which is never committed.
