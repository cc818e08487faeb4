# capbuf: dual-stream DPD capture buffer

`capbuf` stores the two observation streams of a wideband radio unit's DPD
path (one per ORx, one beat of four reference and four feedback samples per
900 MHz cycle) in SRAM rings, and serves time windows of them to eight
per-chain estimators over credited 256-bit lanes. Software arms captures over
a 32-bit AHB-Lite port. It is built in ASAP7 as one top level over eight
hardened `capbuf_bank` partitions, each with four 256 x 128 SRAMs (32 in all).
Revision A0 is the base; revision B0 (early read) is a functional ECO on it.

![Routed bank partition](doc/images/bank_routed.png)

![Routed top, seventh pass after its ECO round](doc/images/top_routed.png)

The seventh pass's final top, after its ECO round, shows the banks in blue and the signal
routing on M5 in violet, M6 in green and M7 in red. A placement, with the
fences, is in `doc/images/top_placed.png`.

The design is **not signed off**. The bank partition passed its full
sign-off (`signoff run signoff/capbuf_bank.toml`: SIGNOFF PASS, 27 checks,
runs/bank_a0_signoff3.rst). The top level's A0 RTL is frozen at commit
857138e (doc/spec.rst, section RTL freeze). Those sources were routed in the
fifth pass with no router or antenna violation (runs/top_a0_route3.rst),
streamed to GDS and run through sign-off on the routed database, ahead of
any ECO round (runs/top_a0_signoff.rst). By the time of that record the
run had passed lock, design, bench, coverage, mutants, placement, grid,
macros, parasitics and corners, and routing, lvs, the constraint checks and
clocks had not yet reported. A later drc run on the same GDS passed, with no
marker outside the rules that stock blocks break (1,169 of 5,842 windows
drawn). Setup
misses by 552 ps at SS (the allocator's read rows into bank 7, unbuffered
after routing) and hold by 82 ps at FF (stream 0's write bus into bank 3),
with 7,241 slew violations. The tree builder left two gate clones without a
clock, so four flops of the read cluster have none. That fails structure,
equivalence, the gate-level runs at lane 4, and the workload that power and
IR need. The tree and ECO stages now connect such clones, which takes effect
at the next routed pass. The misses stand in `signoff/pending` with their
figures.

An ECO round on that routed database was tried and stopped in detailed
routing (12,950 cells and 23,406 nets changed, 45.5 GB), so the buffering was
moved to the route stage, after global routing.

The sixth pass routed the reworked read cluster (commit b15de0b) with no
router or antenna violation (runs/top_a0_pass6.rst). No gate clone lost its
clock, long wires were split in the tree stage, and the route stage repaired
setup and hold on global-route parasitics for the first time. On its routed
database `signoff run` passed structure, crossings, equiv, rtl, gatesim,
mutants, placement, grid, macros, corners, power and ir (static drop 1.92%
on VDD and 1.85% on VSS against the top's 2%), in runs of a few checks each;
its routing check took the run's main process to 37.7 GB and the kernel
stopped it, so routing, slack, electrical, clocks, lvs, drc, the constraint
checks and the project checks did not report on it.

The seventh pass (runs/top_a0_pass7.rst) is the first placed with the margin
round, and its clock balance after global route now matches the regions to
the banks' own earliest registers, as the tree stage does, and delays the
lane registers that come early. On its filled and extracted routed database
the flow's report reads setup -373 ps at SS (sixth pass -428 ps), hold
-72 ps at SS and -88 ps at FF, and 5,281 slew violations; flat timing over
both levels reads -344 ps at SS, -111 ps at TT and -20 ps at FF, and hold
-92 to -102 ps. The worst setup paths are still bank 0's read data through
the lane chains, whose hops between banks take 100 to 276 ps; about a
third of the chains' length is on M2, and four ways tried at global route
to move it to M4 and above did not (see the record). The worst hold paths are the banks' write inputs: the bank
branches of the tree come 60 to 100 ps late after detailed routing, which
the ECO stage's balance on the extraction takes up. A first ECO round
(that balance, sizing-only setup repair and 1,944 hold buffers) read -176 ps
of setup at SS before its detailed routing, which stopped on a pin without
access point (DRT-1231) at a flop that nothing had moved around; three more
rounds, which also freed the wires of the cells next to changed ones,
computed every access point afresh and kept the threshold-voltage swaps in
place, stopped at the same pin. Of `signoff run`, equiv, structure, crossings and parasitics
pass on this database, and slack and electrical read setup -373 ps at SS
and -107 ps at TT, hold -72 ps at SS to -88 ps at FF, removal -53 ps on
the reset synchronizer in the test modes, and 5,267 pins over the slew
limit at SS (runs/top_a0_pass7.rst); no whole sign-off run and no ECO round
have been completed on it.

After the freeze, the read cluster was reworked for the B0 timing reserve,
with no change at any port or in any cycle, and the placement ends with a
repair round that holds the grant loop's and the judgement bound's endpoints
to the period less 160 ps (runs/top_a0_reserve.rst). At placement the top
reads +0.1 ps at SS in A0 and in B0, and the 150 ps reserve holds on all
four groups in both (worst +159.9 ps, the scoreboard's view in B0;
`make grant-reserve`). The reserve is measured at placement only; the tree
and route stages do not hold it.

Where `signoff` does not measure something, the project's own checks stand
beside it: `scripts/fourstate.sh` (four-state reset), `make scan-shift-bank`
and `make scan-shift-top` (scan shift through every chain),
`make flat-timing` (both levels flat), `make top-clock-report`,
`make check-final-bank` and `make check-final-top` (SLVT share, utilization,
channels and keep-out on the final layout), `make ir-split` (each level's
drop against its share). Each is seen to fail on a planted bad input
(tests/cases/README.rst).

## Targets and results

Figures come from the runs named in the last column, each listed in
`runs/runs.csv` with its commit; "bank sign-off" is the full `signoff run` of
the bank (runs/bank_a0_signoff3.rst), "bench" the top's bench under
`signoff run --only bench` on the same sources, "top pass 4" the top's fourth
pass (runs/top_a0_route2.rst), "top placement 6" the placement of the frozen
RTL (runs/top_a0_place6.rst), "top pass 5 sign-off" the sign-off run of the
fifth pass's routed database, before any ECO round, at commit 44c02b8
(runs/top_a0_route3.rst, runs/top_a0_signoff.rst), "reserve rework" the
placement of the reworked read cluster (runs/top_a0_reserve.rst), "top
pass 6" the sixth pass's routed database by the flow's own report and by
the sign-off checks that reported on it at commit d4f02dc
(runs/top_a0_pass6.rst), and "top pass 7" the seventh pass's routed
database made with the scripts of commit 8f173e2, by the flow's report, the project's flat
timing and the sign-off checks that reported on it at commit 08dee1c (runs/top_a0_pass7.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | bank: +10.8 ps after routing; top: -46 ps placed (frozen RTL, within 5% of the period), +0.1 ps placed after the reserve rework and margin round; -552 ps routed at SS, -432 ps TT, -369 ps FF (allocator to bank 7's read rows, unbuffered after routing); sixth pass routed -428 ps at SS by the flow's report (bank 0 through the lane chains); seventh pass routed -373 ps at SS and -107 ps at TT by sign-off's slack check, flat -344 ps SS, -111 ps TT, -20 ps FF (same paths); not met | bank sign-off; top placement 6; reserve rework; top pass 5 sign-off; top pass 6; top pass 7 |
| hold at SS and FF, 8 ps uncertainty | bank: +3.8 ps SS, +0.4 ps FF; top routed: -74 ps SS (a request pin), -82 ps FF (stream 0's write bus into bank 3); sixth pass -55 ps SS, -87 ps FF (inputs of bank 4) by the flow's report; seventh pass -72 ps SS, -85 ps TT, -88 ps FF by sign-off's slack check, flat -92 ps SS to -102 ps FF (the banks' write inputs); not met | bank sign-off; top pass 5 sign-off; top pass 6; top pass 7 |
| `clk_fabric` 300 MHz, 100 ps setup uncertainty | AHB paths met at placement | top pass 3 |
| aggregate throughput, at least 6 beats per cycle | 7.969 | bench `workload` |
| one reader, at least 0.99 beats per cycle | 1.000 | bench `workload` |
| read latency at most 8 cycles | 7, and 8 when the first beat meets a write | bench `workload` |
| 8 banks, 32 SRAM macros | 8 banks, 32 `fakeram_256x128` | RTL |
| partition utilization 52% at start | 51.7% at start, 53.9% routed | bank sign-off, `make check-final-bank` |
| channels at most 12 um, away from the keep-out | 9.7 to 10.1 um; nearest channel 25 um from the keep-out | `scripts/check_top_floorplan.tcl` |
| keep-out 30 x 30 um, no cells, no routing below M5 | placement blockage and M1 to M4 obstructions | `scripts/check_top_floorplan.tcl` |
| partitions on M1 to M6, top on M1 to M7 | bank routed on M2 to M6; top routed on M2 to M7 with no router or antenna violation | bank sign-off; top pass 5 sign-off |
| SLVT at most 25% of cells | bank 0% (RVT and LVT only); top 0 of 143,328 cells | `make check-final-bank`; `check_final_layout.tcl` on top pass 5 |
| static IR drop at most 3% per rail (bank 1%, top 2%) | bank 0.33% at 5 mW per SRAM; top 1.92% on VDD and 1.85% on VSS on the sixth pass (ir check passed; its run wrote no final report, so `make ir-split` has not run); 2.69% on pass 4 | bank sign-off; top pass 6; top pass 4 |
| planned cells: 38,000 per bank, 36,000 at top (at most 1.5 times) | bank 7,382 logic cells; top 72,656 in the frozen RTL's netlist, 72,462 after the reserve rework (over 54,000) | bank sign-off; top pass 5 sign-off; reserve rework |
| about 170,000 placed cells | 205,516: 8 x 11,750 in the routed banks and 111,516 in the seventh pass's routed top (without taps and fill); 205,194 on the sixth pass | bank sign-off; top pass 7; top pass 6 |
| B0 reserve: 150 ps of setup at SS at placement on the grant loop and into the readers, A0 and B0 | A0: +160.4 ps reader to reader, +160.6 ps from the scoreboard's view, +191.9 ps from the allocator, +186.3 ps into the judgement bound; B0: +160.5, +159.9, +210.6, +190.6 ps | reserve rework (margin round) |
| B0 patch at most 400 top cells | no measurable growth when synthesized (72,465 against 72,462 logic cells); not yet applied as an ECO | reserve rework |

## Mutants

The bench catches every mutant of the default draw but one, in the control
group (30 of 30 over all modules). The survivor holds
`u_control.command_valid` at one while a command is held. That signal only
enables the clock gate of the scoreboard's held command fields, which the
fabric side keeps stable, so the mutant reloads equal values: a slot reads
those fields only at an arm edge, which loads the same command in both
designs, and an idle slot's fields reach no output. The sign-off tool's own
proof gave up within its time limit, so the survivor stays counted.

A draw on the reworked scoreboard also left `rst || arm[k]` stuck at 0 in a
slot's saturation flag alive. It cannot be seen in A0: it acts only on an
arm that meets a count of exactly 4,095, the new capture's first beat
clears it, and A0 reads a slot's bound only once the slot is complete. The
B0 bench catches it in the `rearm_count_limit` cases, which re-arm every
slot at that count.

Hand mutants of the sequencer's newest-entry path (a window that enters
service the edge after its acceptance) were run against the bench with and
without the `immediate_entry` case. Its first-beat lost term and error term
stuck at 0 and each first-beat bank bit inverted fail both ways, while its
bank carry stuck at 0 and a complete lookup that ignores one slot fail only
with the case. The command lost term (`newest_lost`) stuck at 0 survives
both. It acts only when a slot command lands on the edge at which a window is
accepted, which a trace case cannot place because an arm over AHB completes
somewhere in a span of about 100 edges.

The `errors` run therefore ends with a directed sweep. A slot of stream 0 is
armed or cleared while the stream carries a beat at every edge, and the edge
c at which the command acts is read back from the slot afterwards. The new
capture's first timestamp is that of the beat of edge c + 1, and a cleared
slot's count stops at the beat of edge c. One-beat windows on the slot's
complete capture are taken from three edges before c to three edges after
it, on every reader and in each queue entry, and some of them wait behind a
16-beat window. A window taken after c must wait for the new capture and
return its data. One taken at or before c must end in an error beat unless
it was granted by edge c, and the grant edge is checked too. With
`newest_lost` stuck at 0 the windows taken at edge c return the old
capture's data, and the run fails in A0 and B0.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | model unit tests, generated trace cases, floorplan check inputs |
| `constraints/` | SDC per level and mode (`func`, `capture`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `eco/` | the B0 RTL change as a patch |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review, model check |
| `runs/` | the run table and the records of runs that decided something |

## Tools

The build uses the tools installed on the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, and the machine's `signoff`
command, which is the project's sign-off. Only `signoff run` reporting
SIGNOFF PASS at every level counts as signed off. `make model` also needs
Debian's `rumur` and a C compiler; `python3 -m pytest` runs the model tests.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI checks (about 20 minutes) |
| `make model` | the Murphi models, outside CI (about 7 minutes) |
| `make cases` | regenerates the trace cases from the reference model |
| `make bank-place`, `make bank-final` | the bank through global placement, or to the routed database |
| `make top-place`, `make top-scan`, `make top-cts`, `make top-route`, `make top-final`, `make top-gds` | the top's stages, each from the previous stage's database |
| `make flat-timing`, `make top-clock-report`, `make check-final-top` | the top's own checks on its final database |
| `make ir-split` | each level's IR drop from its sign-off report against its share |
| `make grant-reserve` | the B0 reserve's four path groups on a placed top (`CHECK_DB`, default `build/top/place.odb`) |
| `make top-image-routed` | the routed top's picture from the final DEF |
| `make scan-shift-bank`, `make scan-shift-top` | scan shift simulation of a level's final netlist |
| `make b0-rtl` | applies the B0 patch to a copy of the RTL under `build/b0/` |

`build/` is a link to a folder under `/var/cache` or a plain folder; every
stage is redone when the content of its inputs changes.
