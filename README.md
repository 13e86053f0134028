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

Release 1.5 is commit bb6eb28. One `make signoff` with `--release` from a
clean checkout of it (run 037) rebuilt all five configurations with their
views, printed **`SIGNOFF PASS`** for revision A, revision B, the 1 GHz
grade, the compact outline and the register-file derivative, and passed
every check of the project's own for all five. The final DEFs of the four
configurations released before are byte for byte those of release 1.4
(revision A's and revision B's those of run 016, the grade's of run 019,
the compact outline's of runs 023 and 024), and the derivative's is that
of run 036. All five configurations are **signed off**.

Since release 1.4 the register-file derivative's base layers hold spare
cells for a later change in metal only, its hold ECO puts its delay cells
at the failing inputs, and its locked limits no longer name
`fakeram_256x64` (runs 035 and 036). The four configurations released
before, their sources and their final DEFs are those of release 1.4.

After release 1.5 the first metal-only change, `qps_cqrf_eco`, was made on
the derivative's signed-off base: STATUS [47:32] counts the completion
records consumed for a disabled CQ. It binds 188 spare gates, 11 of them
spare buffers against slew, and 18 spare flops in 13 clusters, and adds
wiring on M1 to M4 only. Its state is given in run 038 and the Open list;
release 1.6, with six configurations, is not made yet.

The register-file derivative (`qps_cqrf`) is revision A with the CQ state
in four two-port register files (`fakeregfile_128x64`) in place of the two
single-port `fakeram_256x64`, 16 macros, on revision A's outline, pins,
budgets and clocks, with its own completion engine and CQ-state wrapper
under `rtl/cqrf/` (runs 026 to 028). It keeps one CQE every two cycles in
every bench run, `one_macro` included (0.50 against 0.40). Its base holds
49 clusters of 25 spare cells on a grid of at most 25 um, 1,225 cells in
151.5 um2 (0.36% of the core): 196 each of `NAND2x1` and `NOR2x1`, 98 each
of `INVx1`, `BUFx2`, `AOI22x1`, `OAI22x1`, `XOR2x1` and `XNOR2x1`, 49
`HB1xp67`, 49 each of the two tie cells and 98 scan flops, 4 of them on
`tmr_clk` (run 035, `runs/spares_cqrf.png`). Its sign-off reads 111.5 mW
and a static drop of 2.20% of VDD and 2.94% of VSS (run 036). Its hold ECO
added 3 cells for the 3 inputs under its margin, where release 1.4's
repair at the shared drivers added 1,608 and delayed 1,470 inputs. No
released source changed.

The compact outline (`qps_compact`) is revision A's netlist, macros, clocks,
port budgets and pin order on a 231.120 x 146.070 um die (33,760 um2), 22.5%
less area than revision A's, at 64.91% starting utilization. The CQ pair
moves to the south-west, the M8 and M9 mesh has a 6 um pitch over the whole
core, and hold is repaired once more on the routed layout (runs 022 to
024).

The 1 GHz grade (`qps_1g`) is built from the same frozen RTL, with
revision A's pins, outline and macros and its own constraints and settings.
It closed at 1.0 ns without an RTL change (run 019), and the bench takes the
number of `clk` cycles in a `tmr_clk` cycle from the two clock periods
(run 021).

Revision A is the RTL of 22c20b6 on the fixed 262.710 x 165.780 um outline.
The RTL was frozen at 63b4931; the changes since, each with its reason in
the specification's Status, came from two reviews of the plan and from the
CQ macro bandwidth. Revision B is a pin and budget ECO on revision A's final
database: the host write bus moves to the western third of the south edge,
and the `db_` input and `wqe_` output budgets rise to 625 ps. It awaits the
host-interface owner's approval of the revised floorplan. The grade's
budgets are revision A's scaled by 1000/1250 (400 and 448 ps). In the four
released configurations one requirement stays unmet in one traffic pattern
(CQEs at 0.40 a cycle with arms to a CQ macro that missing records keep
busy, below); the register-file derivative meets it.

| Target | Specification | Revision A | Revision B | 1 GHz grade | Compact outline | Register-file derivative | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup, SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | slack at least 0 (`clk` 1.25 ns; grade 1.0 ns) | func +109.4 ps (SS), +279.9 (TT), +364.8 (FF), TNS 0; shift +898.3, +998.5, +1,045.7 | func +109.4 ps (SS), +279.3 (TT), +364.7 (FF), TNS 0; shift +897.8, +997.9, +1,045.6 | func +41.2 ps (SS), +206.6 (TT), +272.5 (FF), TNS 0; shift +908.4, +999.1, +1,045.5 | func +108.0 ps (SS), +278.3 (TT), +368.7 (FF), TNS 0; shift +866.2, +972.4, +1,027.9 | func +130.3 ps (SS), +314.9 (TT), +390.4 (FF), TNS 0; shift +860.1, +967.7, +1,024.9 | sign-off; A run 015 (22c20b6), B run 016 (08c4e6d), grade run 019 (da03fdb), compact run 024 (c1ffefc); derivative run 036 (de8bb52, flow of 911c914) |
| Hold, 8 ps uncertainty | slack at least 0; 6 ps kept at FF for the chip | +31.0 ps (SS), +18.8 (TT), +7.9 (FF), both modes | +31.0 (SS), +18.8 (TT), +7.9 (FF) | +20.3 (SS), +10.2 (TT), +6.9 (FF), both modes | +39.2 (SS), +25.7 (TT), +12.0 (FF), both modes | +32.3 (SS), +19.2 (TT), +7.8 (FF), both modes | sign-off; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| Port budgets | A and compact: 500 ps (`db_`, `wqe_`, `cmp_`), 560 ps (`rr_`, `rd_`, `hw_`); B: `db_` in, `wqe_` out 625 ps; grade: 400 and 448 ps | met at every corner; SS `db_` in +403.4, `wqe_` out +377.6, `hw_` in +236.0, out +333.6 ps | met at every corner; SS `db_` in +276.5, `wqe_` out +254.6, `hw_` in +172.1, out +292.9 ps | all twelve groups met at every corner; least at SS `rr_` in +75.2, `hw_` in +140.0, `rd_` in +147.2, `cmp_` in +165.1 ps | all twelve groups met at every corner; SS `db_` in +398.8, `wqe_` out +401.2, `hw_` in +283.0, out +310.0, least `rr_` in +107.4 ps | revision A's; all twelve groups met at every corner; SS `db_` in +441.6, `wqe_` out +366.5, `hw_` in +254.7, out +361.0, least `rr_` in +169.3 ps | port slacks timed on each run's parasitics; A run 015, B run 016, grade run 019; compact on its SPEF view, run 024; derivative on its SPEF view, run 036 |
| Disturbed instances, rev B | at most 3%; no clock cell or flop changed | - | 0.85%: 245 added, 302 resized, 0 moved of 64,566; 1,175 clock cells and 15,784 registers and gates unchanged | - | - | - | sign-off goal and own check, run 016 |
| Doorbells | 1 per cycle | 1.0 | same RTL | 1.0 | 1.0 | 1.0 | bench `workload`; run 015, grade run 019, compact run 024; derivative run 036 |
| WQEs | 1 per 2 cycles | 0.4996 | same RTL | 0.4996 | 0.4996 | 0.4992 | bench `workload`; run 015, grade run 019, compact run 024; derivative run 036 |
| CQEs | 1 per 2 cycles | 0.50 (`workload`, `event_storm`, `arm_macro`); 0.4995 with paired CQ numbers; **0.40** with arms to a CQ macro that missing records keep busy | same RTL | 0.50; 0.4993 paired; **0.40** | 0.50; 0.4995 paired; **0.40** | 0.50 in every run: `workload`, `event_storm`, `arm_macro`, `paired_cq` and `one_macro` | bench; run 015, grade run 019, compact run 024; derivative run 036 |
| Completion record to CQE | at most 5 cycles | 5 | same RTL | 5 | 5 | 5 | bench `latency`; run 015, grade run 019, compact run 024; derivative run 036 |
| Bench | every run passes | 16 of 16 | 16 of 16 | 16 of 16 at 1.0 ns | 16 of 16 | 16 of 16 on its own RTL | sign-off; runs 032 and 034 (bench of 4213a82) for all five, and run 036 for the derivative; before it runs 015, 021, 024 and 028 |
| Coverage | 90% of lines and of branches | 99.2% of lines (1,306 of 1,317), 99.0% of branches (618 of 624) | 99.2% of lines, 99.0% of branches | 99.2% of lines, 99.0% of branches at 1.0 ns | 99.2% of lines, 99.0% of branches | 99.15% of lines (1,284 of 1,295), 99.03% of branches (610 of 616) | sign-off; run 032, the same as runs 021 and 028; derivative run 036 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 at 1.0 ns | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off; runs 032 and 034 (bench of 4213a82), derivative run 036; 27 of 30 before it (runs 021 and 028) |
| Cells | about 50,000 | 51,041 from synthesis; 64,552 placed with clock tree, buffers and hold cells | 64,797 placed | 51,161 from synthesis; 66,293 placed | 51,041 from synthesis; 68,076 placed | 50,669 from synthesis; 64,478 placed and 1,225 spare cells | sign-off; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| SRAM macros | 14 | 14 | 14 | 14 | 14 | 16 (4 register files in place of 2 CQ-state macros) | design |
| SLVT share | at most 35% of cells; LVT unrestricted | 4.3% | 4.5% | 4.7% SLVT, 5.4% LVT | 4.0% SLVT, 2.7% LVT | 5.1% (spares counted) | own script; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| Starting utilization | A: 50%; compact: 65% (own check 64.5 to 65.5%) | 50.0% at the floorplan, 53.4% routed, in the fixed core | 53.5% routed | 53.7% routed | 64.91% at the floorplan, 69.87% routed | 49.2% at the floorplan, 52.8% routed | own script; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| `clk` skew, insertion delay | 80 ps, 350 ps | 41.8 / 271.1 ps (SS), 29.0 / 204.8 (TT), 28.3 / 171.9 (FF) | 41.9 / 271.2 (SS), 29.0 / 204.8 (TT), 28.3 / 171.9 (FF) | 54.9 / 284.1 (SS), 48.2 / 222.2 (TT), 46.0 / 189.8 (FF) | 60.6 / 290.9 (SS), 51.7 / 223.3 (TT), 47.3 / 187.0 (FF) | 43.3 / 281.0 (SS), 31.8 / 211.6 (TT), 26.1 / 173.1 (FF) | own script; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| Signal layers | M1 to M7 | 0 router violations, 0 DRC markers in the windows judged, LVS clean | same | same | same | same | sign-off; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| Power | estimate | 96.4 mW | 96.4 mW | 120.1 mW | 96.3 mW | 111.5 mW (estimate: assumed SRAM power) | sign-off; run 016, grade run 019, compact run 024; derivative run 036 |
| Static IR drop | 3% per rail | 2.17% VDD, 1.60% VSS (estimate: typical-only SRAM power) | 2.17% VDD, 1.60% VSS | 2.69% VDD, 1.98% VSS (estimate) | 1.31% VDD, 1.30% VSS (estimate) | 2.20% VDD, 2.94% VSS (estimate) | sign-off; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| Scan | full, chains of at most 600 flops | 30 chains, longest 556; shift simulated through every chain | same chains | 30 chains, longest 556, shift simulated | 30 chains, longest 556, shift simulated | 30 chains with the 98 spare flops, longest 560, shift simulated | own script; A run 015, B run 016, grade run 019, compact run 024; derivative run 036 |
| Die | A and derivative: at most 43,600 um2; compact: at most 34,000 um2; 1.6:1, long side east-west | 262.710 x 165.780 um (43,552 um2), fixed | same outline | same outline | 231.120 x 146.070 um (33,760 um2) | same outline as revision A | sign-off; runs 015, 016, 019, 024; derivative run 036 |

Revision A's figures from run 015 (commit 22c20b6) equal those of runs
016, 020, 021, 025, 029 and 034, whose layouts of revision A are byte for
byte the same, as are revision B's of runs 016, 020, 021, 025, 029 and
034. The
grade's figures from run 019 (layout of da03fdb) hold for releases 1.1 to
1.4 and run 034, whose grade DEFs are byte for byte the same. The compact outline's
figures from run 024 hold for releases 1.3 and 1.4 and run 034, whose
compact DEFs are the same. The
register-file derivative's figures are from run 036, on its layout with
spare cells (RTL of de8bb52, flow of 911c914, final DEF sha256
411eb0ff...); release 1.4's layout of the derivative is that of runs 027
to 034. `runs/` holds
the record of each run named here: `runs/015-cq-macro-select.rst` the ten
worst setup and hold paths of revision A, `runs/016-release-1.0.rst`
revision A against revision B, `runs/017-grade-first-layout.rst` the
grade's first placement, `runs/021-release-1.2.rst` the release run with
the bench's change, `runs/022-compact-first-placement.rst` to
`runs/024-compact-signoff.rst` the compact outline from its floorplan to
its sign-off with a table against revision A, `runs/025-release-1.3.rst`
the release runs, `runs/026-cqrf-first-placement.rst` to
`runs/028-cqrf-signoff.rst` the register-file derivative from its first
synthesis to its sign-off with tables against revision A,
`runs/029-release-1.4.rst` the release run, `runs/030-power-estimate.rst`
the derivative's own power and drop estimates with revision A's for
comparison, `runs/031-hold-eco-ends.rst` the slack before the hold ECO of
the ends its cells delay, `runs/032-staging-sweep.rst` the bench's staging
sweep and the bench-based checks on it, `runs/033-shift-links.rst` the
shift links near hold on four routed layouts, `runs/034-main-signoff.rst`
the whole sign-off of main after the bench change,
`runs/035-cqrf-spares-placement.rst` and `runs/036-cqrf-spares-signoff.rst`
the derivative's spare cells from placement to sign-off with tables against
release 1.4 and revision A, and
`runs/route_1g.png`, `runs/place_compact.png`, `runs/route_compact.png`,
`runs/ir_compact_place.png`, `runs/route_cqrf.png`, `runs/spares_cqrf.png`,
`runs/ir_cqrf_place.png` and `runs/ir_cqrf_final_vss.png` the pictures.

## Open

- **Metal-only change of the derivative (`qps_cqrf_eco`), not released.**
  Its layout prints `SIGNOFF PASS` with every frozen item held (run 038),
  but the project's own equivalence of its final netlist with the patched
  RTL ends undecided, because the taken spare flops keep their spare names
  (pending row `equivalence_final_eco`; the sign-off's equiv check passes).
  Its setup at SS keeps +60.6 ps, on the base's read mux into the new
  payload join. Release 1.6 with six configurations is not made.
- The derivative's VSS drop of 2.94% lies 0.06% under the 3% limit, at the
  even pair's high file (run 036), on revision A's grid and the assumed
  register-file power.
- The derivative's FF hold keeps +7.8 ps against the 6 ps kept for the
  chip (run 036). Its hold ECO now delays only the inputs under its 8 ps
  margin and no longer pads the rest. The derivative has as many scan
  inputs near hold as revision A on the same outline, 276 and 169 links
  under 15 ps at FF on release 1.4's layouts against 67 in the compact
  outline and 40 in the grade, between neighbouring registers without
  skew, with a launch-to-input delay 1.2 to 1.8 ps shorter on revision
  A's outline for a reason not traced (`make hold-ends`, run 033). With
  an ideal edge at the pin, 18 bits of `cmp_data` need up to 6.7 ps of
  delay outside the block at FF (integration notes, run 036), where
  release 1.4's padded inputs needed none.

- In revisions A and B, the 1 GHz grade and the compact outline, with arms
  to uncached CQs of a CQ macro that records keep busy (records rotating
  over more than four CQs of one macro, which under the parity select takes
  CQs of one parity or an odd stride), CQEs fall to 0.40 a cycle at one arm
  in ten cycles, below one every two cycles (design review S-6, row
  `cqe_rate_busy_cq_macro` of `signoff/pending`). Doorbells keep their
  rate. Paired CQ numbers (2k, 2k + 1) keep 0.4995. The register-file
  derivative, with the CQ state in two-port files, gives 0.50 in that
  pattern and is not covered by the row.
- **1 GHz grade, hold margin.** FF hold keeps +6.9 ps against the 6 ps kept
  for the chip, on the `cmp_data` inputs. With an ideal edge at the pin, 16
  to 31 bits of `cmp_data` need up to 10.6 ps of delay outside the block;
  the integration notes list them.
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
- Two mutants survive the bench in every configuration (run 032);
  `doc/spec.rst` gives the reason for each.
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
- With an ideal edge at the pin, `rd_tag[5]` needs 5.5 ps of outside delay
  at FF in revision A and 6.3 ps in revision B (integration notes, run 025).
- The compact outline's routed utilization is 69.87% against the own
  check's 70% ceiling (start plus 5 points), after the hold ECO added 814
  cells. A later ECO on it has little room in that check.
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
`make check-index-bounds`, `make model`. Build products go to `build/`,
which is never committed.
