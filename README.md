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

Release 1.0 is commit 08c4e6d. Both revisions are **signed off**: one
`make signoff` from a clean checkout of it rebuilt revision A to GDS,
revision B from revision A's database through the ECO stage, and the
hand-off views of both, and printed `SIGNOFF PASS` for `signoff/qps.toml`
and `signoff/qps_revb.toml` with every check of the project's own passed
(run 016). `signoff run --release` then printed `SIGNOFF PASS` for both
configurations.

Revision A is the RTL of 22c20b6 on the fixed 262.710 x 165.780 um outline.
The RTL was frozen at 63b4931; the changes since, each with its reason in
the specification's Status, came from two reviews of the plan and from the
CQ macro bandwidth: events no longer back up into `cmp_`, the other host
writes take a beat after two CQEs, arms never stop `db_`, and CQ state lies
in the macro given by the parity of the CQ number behind a three-entry write
buffer. Revision B is a pin and budget ECO on revision A's final database:
the host write bus moves to the western third of the south edge, and the
`db_` input and `wqe_` output budgets rise to 625 ps. It awaits the
host-interface owner's approval of the revised floorplan. One requirement
stays unmet in one traffic pattern (CQEs at 0.40 a cycle with arms to a CQ
macro that missing records keep busy, below).

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Setup, `clk` 1.25 ns, SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | slack at least 0 | func +109.4 ps (SS), +279.9 (TT), +364.8 (FF), TNS 0; shift +898.3 (SS), +998.5 (TT), +1,045.7 (FF) | func +109.4 ps (SS), +279.3 (TT), +364.7 (FF), TNS 0; shift +897.8 (SS), +997.9 (TT), +1,045.6 (FF) | sign-off; A run 015 (22c20b6), B run 016 (08c4e6d) |
| Hold, 8 ps uncertainty | slack at least 0 at SS and FF; 6 ps kept at FF for the chip | +31.0 ps (SS), +18.8 (TT), +7.9 (FF), both modes | +31.0 ps (SS), +18.8 (TT), +7.9 (FF), both modes | sign-off; A run 015, B run 016 |
| Port budgets | rev A: 500 ps (`db_`, `wqe_`, `cmp_`), 560 ps (`rr_`, `rd_`, `hw_`); rev B: `db_` in and `wqe_` out 625 ps | met at every corner; SS slack `db_` in +403.4, `wqe_` out +377.6, `hw_` in +236.0, out +333.6 ps | met at every corner; SS slack `db_` in +276.5, `wqe_` out +254.6, `hw_` in +172.1, out +292.9 ps | sign-off's timing, port slacks timed on its parasitics; A run 015, B run 016 |
| Disturbed instances, rev B | at most 3%; no clock cell or flop changed | - | 0.85%: 245 added, 302 resized, 0 moved of 64,566; 1,175 clock cells and 15,784 registers and gates unchanged | sign-off goal and own check, run 016 |
| Doorbells | 1 per cycle | 1.0 | same RTL | bench `workload`, run 015 |
| WQEs | 1 per 2 cycles | 0.4996 | same RTL | bench `workload`, run 015 |
| CQEs | 1 per 2 cycles | 0.50 (`workload`, `event_storm`, `arm_macro`); 0.4995 with paired CQ numbers and re-arms; **0.40** with arms to a CQ macro that missing records keep busy | same RTL | bench `workload`, `event_storm`, `arm_macro`, `paired_cq`, `one_macro`, run 015 |
| Completion record to CQE | at most 5 cycles | 5 | same RTL | bench `latency`, run 015 |
| Cells | about 50,000 | 51,041 from synthesis (`NUM_LOCK_SLOTS` = 6); 64,552 placed with clock tree, buffers and hold cells | 64,797 placed | sign-off; A run 015, B run 016 |
| SRAM macros | 14 | 14 | 14 | design |
| SLVT share | at most 35% of cells | 4.3% | 4.5% | own script; A run 015, B run 016 |
| Starting utilization | 50% | 50.0% at the floorplan, 53.4% routed, in the fixed core | 53.5% routed | own script; A run 015, B run 016 |
| `clk` skew, insertion delay | 80 ps, 350 ps | 41.8 / 271.1 ps (SS), 29.0 / 204.8 (TT), 28.3 / 171.9 (FF) | 41.9 / 271.2 ps (SS), 29.0 / 204.8 (TT), 28.3 / 171.9 (FF) | own script; A run 015, B run 016 |
| Signal layers | M1 to M7 | 0 router violations, 0 DRC markers in the windows judged, LVS clean | 0 router violations, 0 DRC markers in the windows judged, LVS clean | sign-off; A run 015, B run 016 |
| Static IR drop | 3% per rail | 2.17% VDD, 1.60% VSS (estimate: typical-only SRAM power) | 2.17% VDD, 1.60% VSS (estimate) | sign-off; A run 015, B run 016 |
| Scan | full, chains of at most 600 flops | 30 chains, longest 556; shift simulated through every chain | same chains, shift simulated | own script; A run 015, B run 016 |
| Die | at most 43,600 um2, 1.6:1, long side east-west | 262.710 x 165.780 um (43,552 um2), fixed | same outline | sign-off; runs 015, 016 |

Revision A's figures from run 015 (commit 22c20b6) equal run 016's, whose
layout of revision A is byte for byte the same. `runs/` holds the record
of each run named here, `runs/015-cq-macro-select.rst` the ten worst setup
and hold paths, and `runs/016-release-1.0.rst` revision A against revision B.

## Open

- With arms to uncached CQs of a CQ macro that records keep busy (records
  rotating over more than four CQs of one macro, which under the parity
  select takes CQs of one parity or an odd stride), CQEs fall to 0.40 a
  cycle at one arm in ten cycles, below one every two cycles (design review
  S-6, row `cqe_rate_busy_cq_macro` of `signoff/pending`). Doorbells keep
  their rate. Holding every CQ's arm in flops would fix it at about a fifth
  of the cell budget. Paired CQ numbers (2k, 2k + 1) keep 0.4995.
- The register file's abstract is derived at build time from the kit's,
  with its 88 M4 supply straps 96 nm in from the pin edge instead of 48 nm,
  because the kit's copy leaves no legal way onto those pins (run 007). The
  Makefile checks that nothing else differs. This is an assumption about the
  memory's layout until its own abstract is confirmed; the integration notes
  give the details.
- Revision B's floorplan awaits the host-interface owner's approval.
- The CQE rate also needs EQEs, write-backs and replies to take at most one
  `hw_` beat in two; with an EQE after every CQE a reply or write-back takes
  its beat from a CQE (design review R-5).
- With six lock slots the miss-heavy issue rate is about 0.28 WQE a cycle,
  below the plan's estimate of one third (run 010).
- Three mutants survive the bench; `doc/spec.rst` gives the reason for each.
- Hold at FF keeps 7.9 ps in revision A, the least margin of the timing
  figures.
- The three SPEF views are one extraction, because the kit has one set of RC
  rules; the timing views carry the cell corners only.
- The 16-cycle spacing of one EQ's EQEs in the plan is removed (design
  review S-4), so the plan and the specification differ there.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), unit interfaces, integration notes, design review, protocol models, flow |
| `rtl/` | RTL, one module per file; `macros/` holds the SRAM models |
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

It runs the sign-off's lock, design, bench, coverage and mutant checks, the
flow through placement, the early sign-off on the placed DEF, equivalence of
the placed netlist with the RTL, the floorplan check, the bad cases of the
abstract, revision B and view checks, the lock and design checks of the
revision B configuration and the project's own checks, and ends with a line
of passed and failed steps.

The sign-off of both revisions, about two hours on eight cores:

    make signoff

Views: `make views` builds the GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF, stand-alone SDC and pin order of both revisions into
`build/qps/views` and `build/qps_revb/views` from their final layouts
(`make gds` and `make revb` build those), and reads them back. The
integration notes describe each view.

Other targets: `make synth`, `make floorplan`, `make place`, `make early`,
`make equivalence`, `make equivalence-final-a`, `make equivalence-final-b`,
`make check-revb`, `make own-checks`, `make model`. Build products go to
`build/`, which is never committed.
