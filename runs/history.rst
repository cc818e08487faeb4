History of the passes
=====================

The bank was hardened first and signed off, and the top then went through
seven passes from placement to routing, with ECO rounds on the last ones. An
eighth pass on a new floorplan is running. Each paragraph below names the
record of its runs in runs/, and runs/runs.csv holds their figures with the
commits that made them.

First synthesis and the bank
----------------------------

Both levels were synthesized at full size with ``BANKS = 8``, which gave
140,229 synthesized cells in all, the count nearest 170,000
(runs/first_synthesis.rst).

The bank's first pass from placement to routing stopped with ``Rect Only``
markers on the nets of the double-width trunk rule
(runs/bank_a0_first_pass.rst). With the rule at double spacing only, the
router came out clean, and the first sign-off failed on the scan enable slew
of the clock-gate copies, on the deck's ``V1.S.3`` and on gate-level
simulation (runs/bank_a0_route.rst). The second sign-off fixed the first two
(runs/bank_a0_signoff2.rst), and the third passed (SIGNOFF PASS, 27 checks,
setup +10.8 ps at SS, hold +0.4 ps at FF, runs/bank_a0_signoff3.rst). Flat
timing of the bank alone then read -0.3 ps of hold at FF, so the bank was
rebuilt with 10 ps of hold margin on its input paths and signed off again
(SIGNOFF PASS, 28 checks, runs/bank_a0_signoff4.rst).

The grant loop was written reworked from the start. Its structure, measured
paths and the size of the B0 change are in runs/grant_loop_rework.rst.

Top passes one to four
----------------------

* First pass. Placed without fences, the top read -232 ps at placement and
  525,930 overflows at global route (runs/runs.csv).
* Second pass. Fences drawn from the data flow, pins moved to the logic that
  they feed. The synchronous reset crossed the die in one cycle (-1,319 ps),
  and global route left 695,062 overflows (runs/top_a0_place.rst).
* Third pass. Reset copies per region and unit, the lane OR as two chains of
  ``OR2`` links, and the die grown to 1,266 x 452 um. Overflow fell to
  282,485 (runs/top_a0_place3.rst). Its tree and route ended with 291,579
  router violations after two iterations, which followed the overflow
  (runs/top_a0_route.rst).
* Fourth pass. The links dealt to 96 rows per bank edge, a 55 um band under
  the banks and M2 and M3 held back in the strips cleared the overflow
  (runs/top_a0_place4.rst). It was the first top routed with no router or
  antenna violation, at -858 ps of setup, and was streamed to GDS
  (runs/top_a0_route2.rst). The reworked read cluster, placed with the same
  scripts, read -978 ps (runs/top_a0_place5.rst).

Fifth pass and the RTL freeze
-----------------------------

The placement was brought within 5% of the period by reworking the scoreboard,
the reset copies, the lane links and the grant loop, one cause at a time
(-46 ps, runs/top_a0_place6.rst). The A0 RTL was frozen at commit 857138e.
The fifth pass routed that RTL with no router or antenna violation at
-552 ps (runs/top_a0_route3.rst). Its ECO round changed too much to route,
and the sign-off of its routed database is in runs/top_a0_signoff.rst.

B0 reserve and sixth pass
-------------------------

After the freeze, the read cluster was reworked for the B0 timing reserve,
with no change at any port or in any cycle, and the placement ends with a
repair round that holds the grant loop's and the judgement bound's endpoints
to the period less 160 ps (runs/top_a0_reserve.rst). At placement the top
reads +0.1 ps at SS in A0 and in B0, and the 150 ps reserve holds on all four
groups in both (worst +159.9 ps, the scoreboard's view in B0, by
``make grant-reserve``). The reserve is measured at placement only, and the
tree and route stages do not hold it.

The sixth pass took that RTL to a routed database at -428 ps, with repair on
global-route parasitics for the first time. Partial sign-off runs passed the
grid, power and ir checks (static drop 1.92% on VDD and 1.85% on VSS), and the
routing check ran out of memory (runs/top_a0_pass6.rst).

Seventh pass
------------

The seventh pass took the RTL of commit b15de0b, placed with the margin
round, its tree balanced to the banks after global route, and routed it on M2
to M7 with no router or antenna violation (runs/top_a0_pass7.rst). An ECO
round followed (``make top-eco-global``, then ``make top-eco``). It balances
the clock regions again on the extraction, repairs setup by sizing only, adds
1,944 hold buffers and routes every signal net again from its guides. The
first four ECO rounds, which routed only the changed nets, stopped at the
same pin and are recorded there too.

The whole ``signoff run --record`` on that final database, at commit cf71a99
(about 5 hours), gives SIGNOFF OPEN: 26 checks pass and every failure is on
the pending list. Lock, design, bench, structure, equiv, coverage, gatesim,
rtl, mutants, placement, grid, lvs, macros, crossings, parasitics, corners,
drc, power (301 mW), exceptions, constrained, sdc, ir, routing, levels,
goals and faults pass. Open are slack (setup -399 ps at SS and -59 ps at
TT, hold -4.2 ps at SS to -18.3 ps at FF, removal -131 ps at the reset
synchronizer in the test modes), clocks (port skew 81.5 ps at SS against
55.6 ps), electrical (5,158 pins over the slew limit at SS) and size
(72,454 logic cells against 54,000, which the locked limits of commit 9324957
raised to 1.5 times 73,000). The worst setup paths are the south readers'
request inputs through the round's hold cells, and the lane chains out of
the banks miss by 187 ps in flat timing. The scan shift simulation and the
final layout check pass on this database.

``make signoff``, run from a fresh checkout of commit b70bd14 with the build
cache (runs/top_a0_make_signoff.rst), found every stage of both levels
current by the content of its inputs, so it rebuilt nothing, and then ran
both sign-offs and the project's checks in 5 hours. The bank gives SIGNOFF
PASS and the top SIGNOFF OPEN with the same figures. Scan shift, four-state,
IR split and both final layout checks pass. Flat timing of the top and the
top clock report fail as above, and flat timing of the bank alone misses
hold at FF by 0.3 ps, where the bank's own sign-off reads +0.4 ps.

A closure round on it (``make top-closure-global``, ``top-closure``,
``top-closure-final``, runs/top_a0_closure.rst) took 776 hold cells off
failing setup paths and repaired hold again with setup judged in the
functional mode. It read -218.8 ps at global route but -510.9 ps once
routed, because hold repair put new delay cells ahead of a request input's
fanout where early queue registers and late newest registers meet. It is
opt-in and not part of the final database. The port registers' clock
arrivals have to be brought together first.

A clock plan for the port registers (``make top-clock-plan``,
runs/top_a0_clock_plan.rst) adds delay stages in front of 73 early leaves
and takes 29 lane and free-flop delays away. Timed as SDF on the final
extraction it brings the port registers within -26.2 to +54.3 ps of the mean
at SS and TT, but two registers at FF stay on the window's edge and setup
does not improve (-409 ps at SS). With every hold buffer at zero delay setup
reads -215 ps (the lane chains) while the inputs then miss hold by up to
232 ps, because the input delay counts from the reference register's late
clock and the 5% derates over a 1.45 ns insertion open about 145 ps. With
the hold buffers in the inputs' fanout replaced by delay at each input pin,
the plan reads -215 ps setup at SS and -28 ps at TT, with hold short by up
to 107 ps on the south readers' slot inputs. The plan was not applied to a
database.

The grant traces were run on the final netlists, the seventh pass's top with
every bank as the fourth bank sign-off's netlist, and all 15 cases match the
model's A0 trace (runs/gate_traces.rst).

Eighth pass
-----------

The seven passes moved the top's figures little, because their causes are
structural: a clock that crossed 700 um from the west pin before its root,
lane chains partly on M2, and input hold repaired with buffers on paths that
fail setup. The eighth pass starts again from the floorplan.

* ``clk_core`` enters on the north edge at x = 692.8 um on M7, in the
  channel between banks 3 and 4, and the lanes of both edges are centred on
  the row's middle. The top's grid ends on M7, and the chip's M8 straps land
  on it (commit 9330bca). The feed points were written again for that grid
  (commit 0e4ac04).
* A trial route of the trunk alone measured 43 ps per 100 um at SS on M6 and
  M7 under the double-width, double-spacing rule, with the latest register
  estimated at about 0.72 ns after the pin (runs/top_a0_clock_trial.rst).
  The tree stage takes that rule (commit f664cdc), and its lines are
  buffered every 120 um (commit e465f18).
* Input hold is repaired by delay cells behind each input buffer instead of
  hold buffers in the inputs' fanout. The trial on the old tree brought the
  shift mode's input hold from -156.4 ps to +87.9 ps
  (runs/top_a0_input_delay_trial.rst).
* Global route stops at a gate (``make top-gate``) that detailed routing
  requires: no overflow, setup at SS within -25 ps, hold met, no slew or
  capacitance violation, every lane chain hop under 100 ps, insertion within
  0.8 ns at SS and the port registers within 55.6 ps of their mean.

No run record of the eighth pass exists yet.

Revision B0
-----------

Revision B0's patch stage (runs/b0_patch_first.rst) copies the changed
endpoints' cones into an A0 database. Sign-off's equiv proves the patch
equal to the B0 netlist, but it adds 5,118 cells against the 400 allowed,
because ABC restructured the logic around the change. A second method
(``make b0-terms``, runs/b0_patch_second.rst) forms the B0 terms from A0
nets found by simulation signature. It plans 1,405 cells and still differs
from B0 at 68 endpoints, so it was not applied. A third method
(``make b0-pairs``, runs/b0_patch_third.rst) applies the change as a
substitution of each complete and beyond flag pair at the loads of their
nets, and of one net per slot for the bounds. It plans 727 cells, 652 once
75 spare cells are matched, and differs from B0 at 47 endpoints behind the
newest entry of six readers. Its second round redrives the newest entry's
servable flag and proves each net that it reads, and adds 383 cells with no
endpoint differing; sign-off's equiv passes on it. B0 is not routed.

B0's sign-off configuration first lacked the frozen table, the crossings,
the feed points and the test-mode port budgets of A0, and ``make signoff``
took SIGNOFF OPEN as a pass. Both configurations now include the shared
part, B0 judges the frozen items and the 400-cell goal on A0's final
database with a generated except list, and ``make signoff`` passes a level
only on SIGNOFF PASS (runs/b0_signoff_config.rst).

Bench mutants
-------------

The bench catches every mutant of the default draw but one, in the control
group (30 of 30 over all modules). The survivor holds
``u_control.command_valid`` at one while a command is held. That signal only
enables the clock gate of the scoreboard's held command fields, which the
fabric side keeps stable, so the mutant reloads equal values. A slot reads
those fields only at an arm edge, which loads the same command in both
designs, and an idle slot's fields reach no output. The sign-off tool's own
proof gave up within its time limit, so the survivor stays counted.

A draw on the reworked scoreboard also left ``rst || arm[k]`` stuck at 0 in a
slot's saturation flag alive. It cannot be seen in A0. It acts only on an
arm that meets a count of exactly 4,095, the new capture's first beat
clears it, and A0 reads a slot's bound only once the slot is complete. The
B0 bench catches it in the ``rearm_count_limit`` cases, which re-arm every
slot at that count.

Hand mutants of the sequencer's newest-entry path (a window that enters
service the edge after its acceptance) were run against the bench with and
without the ``immediate_entry`` case. Its first-beat lost term and error term
stuck at 0 and each first-beat bank bit inverted fail both ways, while its
bank carry stuck at 0 and a complete lookup that ignores one slot fail only
with the case. The command lost term (``newest_lost``) stuck at 0 survives
both. It acts only when a slot command lands on the edge at which a window is
accepted, which a trace case cannot place because an arm over AHB completes
somewhere in a span of about 100 edges.

The ``errors`` run therefore ends with a directed sweep. A slot of stream 0 is
armed or cleared while the stream carries a beat at every edge, and the edge
c at which the command acts is read back from the slot afterwards. The new
capture's first timestamp is that of the beat of edge c + 1, and a cleared
slot's count stops at the beat of edge c. One-beat windows on the slot's
complete capture are taken from three edges before c to three edges after
it, on every reader and in each queue entry, and some of them wait behind a
16-beat window. A window taken after c must wait for the new capture and
return its data. One taken at or before c must end in an error beat unless
it was granted by edge c, and the grant edge is checked too. With
``newest_lost`` stuck at 0 the windows taken at edge c return the old
capture's data, and the run fails in A0 and B0.
