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

The figures below are from commit 92c36eb (RTL of 7562e5b). Each of the
five configurations was laid out from it and passed its whole sign-off,
run one configuration at a time with `--record` (run 040): **`SIGNOFF
PASS`** for revision A, revision B, the 1 GHz grade, the compact outline
and the register-file derivative. Every check of the project's own passed
as well, except the compact outline's utilization: 65.99% at the
floorplan against the band of 64.5% to 65.5% around its 65%, and 70.31%
routed against the ceiling of 70% (pending row `compact_utilization`).
The bad case of that band, drawn for the smaller netlist, failed in the
same run and is drawn again since; it now fails as it must. All five
configurations are signed off by the sign-off command, and the compact
outline misses that own target.
Release 1.6, one `make signoff` with `--release` from a clean checkout,
is not made on this commit. The last release is 1.5 (bb6eb28, run 037),
whose ready tree had one clear queue.

Since release 1.5 the ready tree has a clear queue for each leaf macro,
and the clears of the row being written go with it, so that doorbells
keep one a cycle while the picks clear ready bits, at zero credit or on
QPs that are not enabled (bench `clears`, run 039). The tree grew from
1,165 to 1,478 um2 of cells, and revision A's netlist from 51,041 to
53,936 cells. Every configuration now also repairs hold on its routed
layout at the inputs under 8 ps, and every switching input has a port
buffer.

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
(runs 035 and 040, `runs/spares_cqrf.png`).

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
| Setup, SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | slack at least 0 (`clk` 1.25 ns; grade 1.0 ns) | func +52.0 ps (SS), +295.6 (TT), +377.2 (FF), TNS 0; shift +877.8, +981.6, +1,034.2 | func +52.2 ps (SS), +293.5 (TT), +377.5 (FF), TNS 0; shift +877.8, +981.0, +1,034.6 | func +111.8 ps (SS), +230.7 (TT), +293.7 (FF), TNS 0; shift +895.7, +993.1, +1,041.6 | func +79.6 ps (SS), +273.8 (TT), +367.8 (FF), TNS 0; shift +884.3, +983.9, +1,036.6 | func +129.2 ps (SS), +318.9 (TT), +391.8 (FF), TNS 0; shift +854.6, +965.9, +1,024.5 | sign-off, run 040 |
| Hold, 8 ps uncertainty | slack at least 0; 6 ps kept at FF for the chip | +31.3 ps (SS), +18.9 (TT), +6.1 (FF), both modes | +31.3 (SS), +18.4 (TT), +6.5 (FF) | +40.3 (SS), +22.3 (TT), +10.1 (FF), both modes | +31.1 (SS), +19.2 (TT), +8.9 (FF), both modes | +21.4 (SS), +18.9 (TT), +7.8 (FF), both modes | sign-off, run 040 |
| Port budgets | A, compact, derivative: 500 ps (`db_`, `wqe_`, `cmp_`), 560 ps (`rr_`, `rd_`, `hw_`); B: `db_` in, `wqe_` out 625 ps; grade: 400 and 448 ps | met at every corner; least output setup at SS +310.8 ps (`rr_tag`) | met at every corner; least output setup at SS +289.3 ps (`wqe_psn`) | met at every corner; least output setup at SS +185.2 ps (`rr_addr`) | met at every corner; least output setup at SS +302.4 ps (`rr_addr`) | met at every corner; least output setup at SS +317.0 ps (`db_ready`) | sign-off, run 040 |
| Disturbed instances, rev B | at most 3%; no clock cell or flop changed | - | 0.37%: 32 added, 215 resized, 0 moved of 67,525; 1,151 clock cells and 16,050 registers and gates unchanged | - | - | - | sign-off goal and own check, run 040 |
| Doorbells | 1 per cycle | 1.0; 1.0 while picks clear ready bits (`clears`) | same RTL | 1.0; 1.0 (`clears`) | 1.0; 1.0 (`clears`) | 1.0; 1.0 (`clears`) | bench, run 040 |
| WQEs | 1 per 2 cycles | 0.4996 | same RTL | 0.4996 | 0.4996 | 0.4992 | bench `workload`, run 040 |
| CQEs | 1 per 2 cycles | 0.50 (`workload`, `event_storm`, `arm_macro`); 0.4995 with paired CQ numbers; **0.40** with arms to a CQ macro that missing records keep busy | same RTL | 0.50; 0.4993 paired; **0.40** | 0.50; 0.4995 paired; **0.40** | 0.50 in every run: `workload`, `event_storm`, `arm_macro`, `paired_cq` and `one_macro` | bench, run 040 |
| Completion record to CQE | at most 5 cycles | 5 | same RTL | 5 | 5 | 5 | bench `latency`, run 040 |
| Bench | every run passes | 16 of 16 | 16 of 16 | 16 of 16 at 1.0 ns | 16 of 16 | 16 of 16 on its own RTL | sign-off, run 040 |
| Coverage | 90% of lines and of branches | 99.17% of lines, 99.04% of branches | same | same at 1.0 ns | same | 99.15% of lines, 99.03% of branches | sign-off, run 040 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 at 1.0 ns | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off, run 040 |
| Cells | about 50,000 | 53,936 from synthesis; 67,511 placed with clock tree, buffers and hold cells | 67,543 placed | 55,257 from synthesis; 71,085 placed | 53,936 from synthesis; 68,826 placed | 52,800 from synthesis; 67,094 placed with the 1,225 spare cells | sign-off, run 040 |
| SRAM macros | 14 | 14 | 14 | 14 | 14 | 16 (4 register files in place of 2 CQ-state macros) | design |
| SLVT share | at most 35% of cells; LVT unrestricted | 3.3% | 3.6% | 9.6% SLVT, 8.0% LVT | 3.2% | 4.4% (spares counted) | own script, run 040 |
| Starting utilization | A: 50%; compact: 65% (own check 64.5 to 65.5%) | 50.85% at the floorplan, 54.01% routed, in the fixed core | 54.02% routed | 50.98% at the floorplan, 54.83% routed | **65.99%** at the floorplan, outside 64.5 to 65.5%; **70.31%** routed, over the own check's 70% | 49.90% at the floorplan, 53.44% routed | own script, run 040 |
| `clk` skew, insertion delay | 80 ps, 350 ps | 54.1 / 278.6 ps (SS), 42.1 / 213.0 (TT), 37.8 / 178.7 (FF) | 55.1 / 279.6 (SS), 42.1 / 213.0 (TT), 37.8 / 178.7 (FF) | 48.1 / 287.1 (SS), 32.7 / 213.0 (TT), 28.1 / 175.1 (FF) | 63.2 / 297.0 (SS), 45.8 / 221.5 (TT), 36.3 / 179.2 (FF) | 46.4 / 279.1 (SS), 38.6 / 213.3 (TT), 35.2 / 176.0 (FF) | own script, run 040 |
| Signal layers | M1 to M7 | 0 router violations, 0 DRC markers in the windows judged, LVS clean | same | same | same | same | sign-off, run 040 |
| Power | estimate | 96.6 mW | 96.6 mW | 120.9 mW | 96.6 mW | 111.9 mW (estimate: assumed SRAM power) | sign-off, run 040 |
| Static IR drop | 3% per rail | 2.17% VDD, 1.60% VSS (estimate: typical-only SRAM power) | 2.17% VDD, 1.60% VSS | 2.68% VDD, 1.98% VSS (estimate) | 1.31% VDD, 1.31% VSS (estimate) | 2.20% VDD, 2.93% VSS (estimate) | sign-off, run 040 |
| Scan | full, chains of at most 600 flops | 30 chains, longest 556; shift simulated through every chain | same chains | 30 chains, longest 556, shift simulated | 30 chains, longest 556, shift simulated | 30 chains with the 98 spare flops, longest 560, shift simulated | own script, run 040 |
| Die | A and derivative: at most 43,600 um2; compact: at most 34,000 um2; 1.6:1, long side east-west | 262.710 x 165.780 um (43,552 um2), fixed | same outline | same outline | 231.120 x 146.070 um (33,760 um2) | same outline as revision A | sign-off, run 040 |

Every figure above is from run 040: one build of the five layouts at
commit 92c36eb, then one whole sign-off of each with `--record` and the
project's own checks. `runs/` holds the record of each run: among them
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
derivative, `runs/039-ready-tree-clears.rst` the doorbell rate while picks
clear ready bits and `runs/040-signoff-92c36eb.rst` the present sign-off.
The pictures are `runs/route.png`, `runs/place.png`, `runs/route_revb.png`,
`runs/route_1g.png`, `runs/place_compact.png`, `runs/route_compact.png`,
`runs/route_cqrf.png` and `runs/spares_cqrf.png` of the present layouts,
and `runs/ir_compact_place.png`, `runs/ir_cqrf_place.png`,
`runs/ir_cqrf_final_vss.png` and `runs/eco_cqrf.png` of release 1.5's.

## Open

- **Compact outline, utilization.** 65.99% of the core at the floorplan,
  outside the own check's band of 64.5% to 65.5%, and 70.31% routed, over
  its ceiling of 70% (pending row `compact_utilization`, run 040). The ready tree's per-macro clear queues
  added about 313 um2 of cells, and the compact die, held at 33,760 um2
  with its pins and pin order, would need about 34,250 um2 for 65%, over
  its limit of 34,000 um2. A smaller merge of the clears is the open
  work; the sign-off itself passes.
- **Doorbells that follow the pick.** Doorbells spread over the QPs are
  taken at one a cycle while picks clear ready bits. Rung in QPN order,
  which makes them follow the pick from row to row, they are taken at
  0.935 to 0.980 a cycle, and at 0.990 at random over QPs of one leaf
  macro's rows (the ready tree alone, `make ready-tree-rates`, run 039).
  The interface note states the condition.
- **Metal-only change of the derivative (`qps_cqrf_eco`).** It was signed
  off on the derivative's layout of release 1.5 (run 038) and is built at
  commit 7634c57, where the project's own equivalence of its final netlist
  with its patched RTL ends undecided, because the taken spare flops keep
  their spare names (pending row `equivalence_final_eco`; the sign-off's
  equiv check passes). It is not built from the derivative's present
  layout.
- Revision A's FF hold is +6.1 ps and revision B's +6.5 ps against the
  6 ps kept for the chip, both on the shift link from `scan_in[14]`
  (run 040).
- The derivative's VSS drop of 2.93% lies 0.07% under the 3% limit, at
  the odd pair's high file (run 040), on revision A's grid and the assumed
  register-file power.
- With an ideal edge at the pin, `rd_data[40]` needs 0.9 ps of delay
  outside the block at FF in revisions A and B, `rd_data[239]` 5.9 ps in
  the grade, and 19 `rd_data` inputs of the derivative up to 6.7 ps
  (integration notes, run 040).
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
- Two mutants survive the bench in every configuration (run 040, as in run
  032); `doc/spec.rst` gives the reason for each.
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
