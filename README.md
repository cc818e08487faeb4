# capbuf: dual-stream DPD capture buffer

`capbuf` stores the two observation streams of a wideband radio unit's DPD
path (one per ORx, one beat of four reference and four feedback samples per
900 MHz cycle) in SRAM rings, and serves time windows of them to eight
per-chain estimators over credited 256-bit lanes. Software arms captures over
a 32-bit AHB-Lite port. It is built in ASAP7 as one top level over eight
hardened `capbuf_bank` partitions, each with four 256 x 128 SRAMs (32 in all).
Revision A0 is the base, and revision B0 (early read) is a functional ECO on
it.

![Routed top, seventh pass](doc/images/top_routed.png)

The picture is the seventh pass's final A0 top after its ECO round, with the
banks in blue and the signal routing on M5 in violet, M6 in green and M7 in
red. On this pass `clk_core` still entered on the west edge and the grid
still had M8 straps.

## Status

The design is **not signed off**. Only the bank passes `signoff run`
(`signoff run signoff/capbuf_bank.toml`: SIGNOFF PASS, 28 checks,
runs/bank_a0_signoff4.rst). On the top, the bench, its coverage and mutants,
the grant traces of A0 on the final netlists and every sign-off check but
three are closed. The three open checks read as follows on the seventh pass's
final database after its ECO round (`signoff run --record`, commit cf71a99):

| Open check | Best figure (*seventh pass*) |
|---|---|
| slack | setup -398.8 ps at SS and -59.4 ps at TT, hold -18.3 ps at FF, removal -131.3 ps at the core reset's synchronizer in the test modes |
| clocks | port-register skew 81.5 ps at SS against 55.6 ps |
| electrical | 5,158 pins over the slew limit at SS |

The project's flat timing and top clock report fail on the same database.
Revision B0's patch adds 383 cells against its limit of 400 and passes
sign-off's equivalence check on the seventh pass's final database
(runs/b0_patch_third.rst). It is not routed or signed off yet. B0's
sign-off configuration shares A0's modes, port budgets, feed points and
crossings (`signoff/capbuf_common.toml`) and adds a `[frozen]` table on A0's
final database with the 400-cell goal. On the eighth pass's clock-tree
database the patch takes 380 cells and passes that table
(runs/b0_signoff_config.rst). Every open item stands in `signoff/pending`
with its figure and cause.

An eighth top pass on a new floorplan, with `clk_core` on the north edge
and the grid ending on M7 (doc/integration.rst), is placed and has its tree.
Its global route has not yet cleared its overflow, so it has not reached the
gate before detailed routing (runs/top_a0_pass8.rst). Figures marked
*seventh pass* come from the best routed database, which the eighth pass is
meant to replace. The passes so
far are told in runs/history.rst, and each run that decided something has a
record in runs/.

## Targets and results

Targets come from `signoff/capbuf.limits.toml`,
`signoff/capbuf_bank.limits.toml` and the specification. Each run is listed in
`runs/runs.csv` with its commit.

| Target | Measured | State | Run (commit) |
|---|---|---|---|
| `clk_core` 1.111 ns, setup at SS with 5% OCV and 33 ps uncertainty | bank +11.1 ps, top -398.8 ps at SS and -59.4 ps at TT (*seventh pass*), top flat -441.4 ps at SS | open | runs/bank_a0_signoff4.rst (9330bca), runs/top_a0_pass7.rst (cf71a99) |
| hold at SS and FF, 8 ps uncertainty | bank +26.2 ps SS and +7.0 ps FF, top -4.2 ps SS and -18.3 ps FF, top removal -131.3 ps SS in the test modes (*seventh pass*) | open | runs/bank_a0_signoff4.rst (9330bca), runs/top_a0_pass7.rst (cf71a99) |
| port registers within 55.6 ps (5% of the period) of their mean clock arrival | `clk_core` 81.5 ps SS, 56.3 ps TT, 64.0 ps FF (*seventh pass*), `clk_fabric` within | open | runs/top_a0_pass7.rst (cf71a99) |
| slew at most 320 ps, capacitance and fanout within their limits | 5,158 pins over the slew limit at SS (*seventh pass*) | open | runs/top_a0_pass7.rst (cf71a99) |
| clock slew at most 80 ps at SS | 806 clock tree pins over (*seventh pass*), by the top clock report | open | runs/top_a0_pass7.rst (1711304) |
| `clk_core` insertion at most 0.8 ns at SS, the gate before detailed routing | port registers 1.40 to 1.55 ns after the pin (*seventh pass*, west entry), latest register about 0.72 ns by a trial route of the north entry's trunk | estimate | runs/top_a0_pass7.rst (1711304), runs/top_a0_clock_trial.rst (ef8c955) |
| aggregate throughput at least 6 beats per cycle | 7.969 | met | bench `workload`, runs/signoff.csv (cf71a99) |
| one reader at least 0.99 beats per cycle | 1.000 | met | bench `workload`, runs/signoff.csv (cf71a99) |
| read latency at most 8 cycles | 8 (7 when the first beat meets no write) | met | bench `workload`, runs/signoff.csv (cf71a99) |
| grant traces equal to the reference model | A0 15 of 15 cases on the final netlists, B0 15 of 15 on the patched netlist before routing | A0 met, B0 before routing | runs/gate_traces.rst (f46b744, 829101b) |
| 8 banks, 32 SRAM macros | 8 banks, 32 `fakeram_256x128` | met | runs/first_synthesis.rst (316b7c8) |
| bank utilization 52% at start | within 1 point of 52% at start (`make bank-check`, in CI), 54.0% routed | met | runs/bank_a0_signoff4.rst (9330bca) |
| die area at most 572,232 um2 | 1,266 x 452 um, 572,232 um2, 2.80:1 | met | runs/top_a0_pass7.rst (cf71a99) |
| channels at most 12 um, away from the keep-out | 9.70 to 10.13 um, the nearest 44.9 um from the keep-out | met | `make check-final-top`, runs/top_a0_pass7.rst (1711304) |
| keep-out 30 x 30 um without cells or routing below M5 | 0 cells and 0 nets below M5 in it | met | `make check-final-top`, runs/top_a0_pass7.rst (1711304) |
| bank on M1 to M6, top on M1 to M7 | both routing checks pass (the *seventh pass*'s grid still had M8 straps, which the eighth pass removes) | met for signals | runs/bank_a0_signoff4.rst (9330bca), runs/top_a0_pass7.rst (cf71a99) |
| SLVT at most 25% of cells | bank 0%, top 0 of 155,975 cells (*seventh pass*) | met | runs/bank_a0_signoff4.rst (9330bca), runs/top_a0_pass7.rst (1711304) |
| static IR drop at most 3% per rail (bank 1%, top 2%) | bank 0.33%, top 1.92% VDD and 1.85% VSS on its M8 grid (*seventh pass*), 2.25% over both levels | met | runs/bank_a0_signoff4.rst (9330bca), runs/top_a0_pass7.rst (52e5041) |
| planned cells 7,500 per bank and 73,000 at the top | bank 7,382 logic cells (9,268 synthesized), top 72,656 logic cells (77,839 synthesized) | met | sign-off size check at the lock (9324957) |
| about 170,000 placed cells | 210,007 without taps and fill (8 x 12,065 in the banks, 113,487 in the *seventh pass* top) | over the estimate | runs/bank_a0_signoff4.rst (9330bca), runs/top_a0_pass7.rst (a68e0bf) |
| B0 reserve of 150 ps setup at SS on the grant loop and into the readers, A0 and B0 | +159.9 ps at worst at placement (seventh pass), +160.4 ps on the eighth pass's placement | met at placement | runs/top_a0_reserve.rst (b15de0b), runs/top_a0_pass8.rst |
| B0 patch at most 400 added or moved top cells | 383 added, 0 moved, 58 spares rewired, equivalent to B0 (`make b0-patch-cells`) | met before routing | runs/b0_patch_third.rst (f22c13d) |

The SRAM has a typical-only Liberty at 0.7 V, so every figure that rests on
it is an estimate.

## Test

`make ci` is the test command (about 20 minutes). It runs `signoff lock`, the
model tests, the bench with coverage and mutants, the B0 bench, the
make rule's reading of sign-off verdicts, the four-state reset check, the bank through global placement with its floorplan
check, the top's synthesis with `signoff run --early` on both levels, and the
top's floorplan and grid check.

## Tools

The build uses the tools installed on the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, and the machine's `signoff`
command, which is the project's sign-off. Only `signoff run` reporting
SIGNOFF PASS at every level counts as signed off. `make model` also needs
Debian's `rumur` and a C compiler, and `python3 -m pytest` runs the model
tests.

## Commands

| Command | What it does |
|---|---|
| `make ci` | everything CI checks |
| `make signoff` | both levels and B0 to GDS, `signoff run` on each, and the project's own checks, outside CI and in hours; it fails unless every level reads SIGNOFF PASS and every own check passes (runs/top_a0_make_signoff.rst) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the bank, A0 and B0 (`handoff-bank`, `handoff-a0` and `handoff-b0`, doc/handoff.rst) |
| `make bank-place`, `bank-final`, `bank-gds`, `bank-views` | the bank through placement, to its routed database, its GDS and its views |
| `make top-place`, `top-scan`, `top-cts`, `top-route-global`, `top-gate`, `top-route`, `top-routed`, `top-eco-global`, `top-eco`, `top-final`, `top-gds` | the top's stages in order, each from the one before, with detailed routing only after the gate passes |
| `make b0-rtl`, `b0-synth`, `b0-changes`, `b0-patch`, `b0-patch-cells`, `b0-frozen` | the B0 sources, their synthesis, the changed endpoints, the patch on A0's final database (`B0_BASE_DB`), its cell count against the limit, and the cells it removes or rewires for the `[frozen]` table (`signoff/capbuf_b0_frozen.toml`) |
| `make b0-route-global`, `b0-route`, `b0-final`, `b0-gds` | B0's ECO route on the patched database and its final database and GDS, as the top's stages |
| `make flat-timing`, `top-clock-report`, `ir-split`, `scan-shift-top`, `gate-traces-a0`, `check-final-top` | the project's own checks on the top (the bank's are `flat-timing-bank`, `scan-shift-bank` and `check-final-bank`) |
| `make model`, `make cases` | the Murphi models, and the trace cases from the reference model |

`build/` is a link to a folder under `/var/cache` or a plain folder, and every
stage is redone when the content of its inputs changes.

## Layout

| Path | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference and Murphi models, test cases |
| `constraints/` | SDC per level and mode (`func`, `capture`, `shift`) |
| `flow/`, `mk/`, `scripts/` | the Tcl stages, make rules and the project's checks |
| `eco/` | the B0 RTL change as a patch |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, hand-off views, review |
| `runs/` | the run table, the run records and their history |

## Release

No release has been made yet.
