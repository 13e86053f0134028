# Lechwe-QPS

Lechwe-QPS (`qps`) is the send-queue scheduler and completion engine of one
port of a dual-port 200G RoCE SmartNIC. It merges doorbells and configuration
packets, keeps a ready bit for each of 16,384 send queues, picks queue pairs
round robin, caches 256 QP contexts, fetches and stages WQEs and issues them to
the transmit engine, and turns completion records into CQEs and events in host
memory. The chip carries two instances. The block is one flat level in ASAP7
at 800 MHz, with 14 SRAM macros and full scan.

![Routed layout](runs/route.png)

## Status

Revision A is **signed off** on the RTL of 1ca498b: `make signoff` from a
clean checkout of dbd7be0 printed `SIGNOFF PASS`, and every check of the
project's own passed (run 014). The RTL was frozen at 63b4931 and signed off
in run 012; a second review of the plan then changed the completion side,
with the reasons listed in the specification's Status: events no longer back
up into `cmp_`, the other host writes take a beat after two CQEs, and arms
never stop `db_`. One requirement stays unmet in one traffic pattern (CQEs
at 0.4 a cycle with arms on a busy CQ macro, below). Revision B (the pin and
budget ECO), the hand-off views and the release run are not started.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk` 1.25 ns, SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | slack at least 0 | func +53.9 ps (SS), +240.8 (TT), +342.6 (FF), TNS 0; shift +914.0 ps | run 013 |
| Hold, 8 ps uncertainty | slack at least 0 at SS and FF | +38.4 ps (SS), +23.5 (TT), +11.4 (FF) | run 013 |
| Port budgets, rev A | 500 ps (`db_`, `wqe_`, `cmp_`), 560 ps (`rr_`, `rd_`, `hw_`) | met in the sign-off's timing at every corner | run 013 |
| Rev B margin on `db_` in, `wqe_` out | at least 150 ps of slack | 395.2 and 355.6 ps at placement | run 013 |
| Doorbells | 1 per cycle | 1.0 | bench `workload`, run 013 |
| WQEs | 1 per 2 cycles | 0.498 | bench `workload`, run 013 |
| CQEs | 1 per 2 cycles | 0.4984; 0.50 with 100 armed CQs on one EQ; **0.40** with arms to a CQ macro that missing records keep busy | bench `workload`, `event_storm`, `arm_macro`, run 013 |
| Completion record to CQE | at most 5 cycles | 5 | bench `latency`, run 013 |
| Cells | about 50,000 | 52,751 from synthesis (`NUM_LOCK_SLOTS` = 6); 66,583 placed with clock tree, buffers and hold cells | run 013 |
| SRAM macros | 14 | 14 | design |
| SLVT share | at most 35% of cells | 3.4% | run 013, own script |
| Starting utilization | 50% | 50% at the floorplan, 53.3% routed | run 013 |
| `clk` skew, insertion delay | 80 ps, 350 ps | 50.9 / 274.9 ps (SS), 33.7 / 205.6 (TT), 26.3 / 167.4 (FF) | run 013, own script |
| Signal layers | M1 to M7 | M1 to M7, 0 router violations, 0 DRC markers in the windows judged | run 013 |
| Static IR drop | 3% per rail | 2.17% VDD, 1.60% VSS (estimate: typical-only SRAM power) | run 013 |
| Scan | full, chains of at most 600 flops | 30 chains, longest 556; shift simulated through every chain | run 013, own script |
| Die | 1.6:1, long side east-west | 262.7 x 165.8 um (43,552 um2) | run 013 |

The figures come from run 013 on commit 1307e7c's sources (RTL of 1ca498b)
and equal run 014's, made from dbd7be0; `runs/` holds the records of every
run named here.

## Open

- With arms to uncached CQs of a CQ macro that records keep busy (records
  rotating over more than four CQs of one macro), CQEs fall to 0.4 a cycle
  at one arm in ten cycles, below one every two cycles (design review S-6,
  row `cqe_rate_busy_cq_macro` of `signoff/pending`). Doorbells keep their
  rate. Holding every CQ's arm in flops would fix it at about a fifth of the
  cell budget.
- The CQE rate also needs EQEs, write-backs and replies to take at most one
  `hw_` beat in two; with an EQE after every CQE a reply or write-back takes
  its beat from a CQE (design review R-5).
- Synthesis gives 52,751 cells, 5.5% above the planned 50,000, after the
  deeper event queues of the second review.
- With six lock slots the miss-heavy issue rate is about 0.28 WQE a cycle,
  below the plan's estimate of one third (run 010).
- The register file's abstract is used in a copy whose M4 supply straps start
  96 nm in from the pin edge instead of 48 nm, because the kit's copy leaves
  no legal way onto a third of the pins (run 007). The sign-off reads the
  same copy. This abstract change needs confirming against the macro's real
  layout before tape-out.
- Three mutants survive the bench; `doc/spec.rst` gives the reason for each.
- Hold at FF keeps 11.4 ps, the least margin of the timing figures.
- The 16-cycle spacing of one EQ's EQEs in the plan is removed (design
  review S-4), so the plan and the specification differ there.
- Revision B, the hand-off views (LEF, Liberty) and the release run.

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
the placed netlist with the RTL, the floorplan check and the project's own
checks, and ends with a line of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place`, `make early`,
`make equivalence`, `make own-checks`, `make model`. Build products go to
`build/`, which is never committed.
