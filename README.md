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

The figures below are from commit 3f8e64f, the RTL of the ready tree's
held sets and row checks, for the register-file derivative from dd0d998,
which only widens its routed hold repair, and for the 1 GHz grade from
5f17686, which only lowers its hold repair margins to revision A's. Each of the five
configurations was laid out and passed its whole sign-off, run one
configuration at a time with `--record` (run 042): **`SIGNOFF PASS`** for
revision A, revision B, the 1 GHz grade, the compact outline and the
register-file derivative. Every check of the project's own passed as
well, except three utilization targets: the compact outline at 66.78% of its core at the
floorplan, against the band of 64.5% to 65.5%, and at 71.48% routed,
against its ceiling of 70% (pending row `compact_utilization`), and the
grade at 55.44% routed, against its ceiling of 55% (pending row
`grade_utilization`). The compact outline's band bad case, drawn for the
smaller netlist, read 64.73% and did not fail in that run. It is drawn
again since (060797d) and fails as it must. All five configurations are
signed off by the sign-off command, and the compact outline and the grade
miss those own targets. The derivative's own hold check failed at
3f8e64f (+5.1 ps at FF against the 6 ps kept for the chip) and passes at
dd0d998. The other commits since 3f8e64f change the bench (`wb_order`,
84b6db9), the compact band's bad case (060797d) and the documents.
Release 1.6, one `make signoff` with `--release` from a clean checkout,
is not made on this commit. The last release is 1.5 (bb6eb28, run 037),
whose ready tree had one clear queue.

Since release 1.5 the ready tree has a clear queue for each leaf macro.
A head clear first reads its row and leaves without a write when the row
holds no other bit, and a doorbell that does not get its macro's write
port is held with the other sets of its row. Doorbells are taken at one
a cycle while picks clear ready bits, at zero credit or on QPs that are
not enabled, in all six patterns of the bench's `clears` run: QPs each
alone in a row of one leaf macro in turn and at random, the QPs of four
rows of one macro in turn and at random, QPs 0 to 255 in turn and QPs
spread over both macros (0.9998 or more, runs 041 and 042). One traffic
pattern stays under one a cycle (below, and row
`doorbell_rate_kept_rows`). Revision A's netlist grew from 51,041 cells
to 55,496. Every configuration also repairs hold on its routed layout at
the inputs under 8 ps, and every switching input has a port buffer.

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
| Setup, SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | slack at least 0 (`clk` 1.25 ns; grade 1.0 ns) | func +128.5 ps (SS), +308.6 (TT), +385.9 (FF), TNS 0; shift +907.7, +1,001.4, +1,046.7 | func +128.1 ps (SS), +300.8 (TT), +385.2 (FF), TNS 0; shift +907.7, +1,001.4, +1,047.1 | func +34.4 ps (SS), +189.2 (TT), +258.0 (FF), TNS 0; shift +882.4, +988.0, +1,045.0 | func +71.4 ps (SS), +276.1 (TT), +374.3 (FF), TNS 0; shift +856.3, +968.9, +1,026.9 | func +49.3 ps (SS), +265.0 (TT), +355.4 (FF), TNS 0; shift +876.7, +980.0, +1,032.7 | sign-off, run 042 |
| Hold, 8 ps uncertainty | slack at least 0; 6 ps kept at FF for the chip | +26.2 ps (SS), +17.9 (TT), +7.7 (FF), both modes | +26.2 ps (SS), +17.9 (TT), +8.1 (FF), both modes | +31.2 ps (SS), +19.4 (TT), +10.0 (FF), both modes | +22.3 ps (SS), +16.6 (TT), +9.1 (FF), both modes | +29.3 ps (SS), +19.1 (TT), +8.4 (FF), both modes | sign-off, run 042 |
| Port budgets | A, compact, derivative: 500 ps (`db_`, `wqe_`, `cmp_`), 560 ps (`rr_`, `rd_`, `hw_`); B: `db_` in, `wqe_` out 625 ps; grade: 400 and 448 ps | met at every corner; least output setup at SS +243.4 ps (`rr_addr`) | met at every corner; least output setup at SS +251.7 ps (`rr_addr`) | met at every corner; least output setup at SS +151.4 ps (`rr_addr`) | met at every corner; least output setup at SS +316.6 ps (`hw_data`) | met at every corner; least output setup at SS +304.9 ps (`rr_addr`) | sign-off, run 042 |
| Disturbed instances, rev B | at most 3%; no clock cell or flop changed | - | 0.45%: 85 added, 234 resized, 0 moved of 70,599; 1,116 clock cells and 16,198 registers and gates unchanged | - | - | - | sign-off goal and own check, run 042 |
| Doorbells | 1 per cycle | 1.0; 0.9998 while picks clear ready bits (`clears`, least of six patterns); 0.826 in the ready tree alone when every doorbell and every clear needs a write of one leaf macro (pending row) | same RTL | 1.0; 1.0 (`clears`) | 1.0; 0.9998 (`clears`) | 1.0; 1.0 (`clears`) | bench, run 042; ready tree alone, run 041 |
| WQEs | 1 per 2 cycles | 0.4996 | same RTL | 0.4996 | 0.4996 | 0.4992 | bench `workload`, run 042 |
| CQEs | 1 per 2 cycles | 0.50 (`workload`, `event_storm`, `arm_macro`); 0.499 with paired CQ numbers; **0.40** with arms to a CQ macro that missing records keep busy | same RTL | 0.50; 0.499 paired; **0.40** | 0.50; 0.499 paired; **0.40** | 0.50 in `workload`, `event_storm`, `arm_macro`, `one_macro` and paired CQ numbers | bench, run 042 |
| Completion record to CQE | at most 5 cycles | 5 | same RTL | 5 | 5 | 5 | bench `latency`, run 042 |
| Bench | every run passes | 16 of 16 | 16 of 16 | 16 of 16 at 1.0 ns | 16 of 16 | 16 of 16 on its own RTL | sign-off, run 042 |
| Coverage | 90% of lines and of branches | 99.18% of lines, 99.06% of branches | same | same at 1.0 ns | same | 99.17% of lines, 99.05% of branches | sign-off, run 042 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 19 of 20; 28 of 30, 19 of 20 with `wb_order` (84b6db9) | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 at 1.0 ns with `wb_order` | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 with `wb_order` | sign-off, run 042 |
| Cells | about 50,000 | 55,496 from synthesis; 70,585 placed with clock tree, buffers and hold cells | 70,670 placed | 55,701 from synthesis; 72,068 placed | 55,496 from synthesis; 71,908 placed | 55,621 from synthesis; 72,953 placed with the 1,225 spare cells | sign-off, run 042 |
| SRAM macros | 14 | 14 | 14 | 14 | 14 | 16 (4 register files in place of 2 CQ-state macros) | design |
| SLVT share | at most 35% of cells; LVT unrestricted | 4.1% | 4.4% | 5.6% SLVT, 9.1% LVT | 3.0% | 2.5% (spares counted) | own script, run 042 |
| Starting utilization | A: 50%; compact: 65% (own check 64.5 to 65.5%) | 51.94% at the floorplan, 54.96% routed, in the fixed core | 54.98% routed | 52.02% at the floorplan, **55.44%** routed, over the own check's 55% | **66.78%** at the floorplan, outside 64.5 to 65.5%; **71.48%** routed, over the own check's 70% | 51.17% at the floorplan, 54.70% routed | own script, run 042 |
| `clk` skew, insertion delay | 80 ps, 350 ps | 44.2 / 272.5 ps (SS), 37.6 / 210.9 (TT), 37.1 / 176.4 (FF) | 44.2 / 272.5 ps (SS), 37.6 / 210.9 (TT), 37.1 / 176.4 (FF) | 43.5 / 271.1 ps (SS), 33.9 / 206.4 (TT), 31.9 / 170.3 (FF) | 56.2 / 294.7 ps (SS), 37.9 / 215.9 (TT), 29.7 / 172.6 (FF) | 44.4 / 278.6 ps (SS), 36.7 / 212.4 (TT), 33.7 / 176.9 (FF) | own script, run 042 |
| Signal layers | M1 to M7 | 0 router violations, 0 DRC markers in the windows judged, LVS clean | same | same | same | same | sign-off, run 042 |
| Power | estimate | 97.0 mW | 97.0 mW | 120.9 mW | 96.8 mW | 112.2 mW (estimate: assumed SRAM power) | sign-off, run 042 |
| Static IR drop | 3% per rail | 2.17% VDD, 1.60% VSS (estimate: typical-only SRAM power) | 2.17% VDD, 1.60% VSS | 2.68% VDD, 1.98% VSS (estimate) | 1.31% VDD, 1.31% VSS (estimate) | 2.20% VDD, 2.95% VSS (estimate) | sign-off, run 042 |
| Scan | full, chains of at most 600 flops | 30 chains, longest 556; shift simulated through every chain | same chains | 30 chains, longest 556, shift simulated | 30 chains, longest 556, shift simulated | 30 chains with the 98 spare flops, longest 560, shift simulated | own script, run 042 |
| Die | A and derivative: at most 43,600 um2; compact: at most 34,000 um2; 1.6:1, long side east-west | 262.710 x 165.780 um (43,552 um2), fixed | same outline | same outline | 231.120 x 146.070 um (33,760 um2) | same outline as revision A | sign-off, run 042 |

Every figure above is from run 042: one build of the five layouts at
commit 3f8e64f, then one whole sign-off of each with `--record` and the
project's own checks, the derivative's layout and sign-off again at
dd0d998 with its routed hold repair at 11 ps, and the grade's at 5f17686. `runs/` holds the record of each run: among them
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
derivative, `runs/039-ready-tree-clears.rst` and
`runs/041-ready-tree-held-sets.rst` the doorbell rate while picks clear
ready bits, and `runs/042-signoff-3f8e64f.rst` the present sign-off.
The pictures are `runs/route.png`, `runs/place.png`, `runs/route_revb.png`,
`runs/route_1g.png`, `runs/place_compact.png`, `runs/route_compact.png`,
`runs/route_cqrf.png` and `runs/spares_cqrf.png` of the present layouts,
and `runs/ir_compact_place.png`, `runs/ir_cqrf_place.png`,
`runs/ir_cqrf_final_vss.png` and `runs/eco_cqrf.png` of release 1.5's.

## Open

- **Doorbells where every write goes to a new row.** When each doorbell
  goes to another leaf row of one leaf macro than the one before it, and
  the picks clear bits in rows of that macro that keep another set bit (a
  QP with work beside the QPs rung), every doorbell and every clear needs
  that macro's one write port. The ready tree alone then takes 0.826
  doorbells a cycle in turn and 0.832 at random over 128 such rows
  (`make ready-tree-rates`, run 041), and the block at least 0.5, since
  each loop pass of the context cache brings at most one clear or refill
  set (pending row `doorbell_rate_kept_rows`). The interface note states
  the condition. The bench's `clears` run has no such rows.
- **Compact outline, utilization.** 66.78% of the core at the floorplan,
  outside the own check's band of 64.5% to 65.5%, and 71.48% routed, over
  its ceiling of 70% (pending row `compact_utilization`, run 042). The
  ready tree's clear queues, held sets and row checks added about 560 um2
  of cells since release 1.5, and the compact die, held at 33,760 um2
  with its pins and pin order, would need about 34,700 um2 for 65%, over
  its limit of 34,000 um2. The sign-off itself passes.
- **1 GHz grade, utilization.** 55.44% routed, over the own check's
  ceiling of 55% on revision A's outline (pending row `grade_utilization`,
  run 042). Its hold repair with revision A's margins and the two stronger
  delay cells that the grade keeps for their slew inserts 7,912 hold
  buffers against revision A's 7,289, and its cells take 197 um2 more than
  revision A's. Two layouts were made (55.70% with 2 to 3 ps more hold
  margin); the sign-off itself passes.
- **Metal-only change of the derivative (`qps_cqrf_eco`).** It was signed
  off on the derivative's layout of release 1.5 (run 038) and is built at
  commit 7634c57, where the project's own equivalence of its final netlist
  with its patched RTL ends undecided, because the taken spare flops keep
  their spare names (pending row `equivalence_final_eco`; the sign-off's
  equiv check passes). It is not built from the derivative's present
  layout.
- The own hold check reads +6.2 ps at FF in revisions A and B against the
  6 ps kept for the chip, on a shift link (run 042); the sign-off reads
  +7.7 and +8.1 ps.
- The derivative's VSS drop of 2.95% lies 0.05% under the 3% limit, at
  the odd pair's high file (run 042), on revision A's grid and the assumed
  register-file power.
- With an ideal edge at the pin, no input of revisions A and B needs
  delay outside the block, while `rd_data[173]` of the grade needs 3.0 ps
  (at FF), up to 4 `rd_data` inputs of the compact outline up to 12.2 ps
  (at SS) and 15 of the derivative up to 10.0 ps (at FF) (integration
  notes, run 042). With the sign-off's
  input driver every input meets hold.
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
- The mutant draw of run 042 left four survivors in every configuration,
  27 of 30 and 19 of 20 caught. The bench's `wb_order` run (84b6db9)
  catches the write-back completion compare among them, 28 of 30 in
  revision A. The other three, two of them those of run 032 and one an
  equivalent write enable, are explained in `doc/spec.rst`.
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
