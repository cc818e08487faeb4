Top A0, second route
====================

The fourth placement (runs/top_a0_place4.rst, global route without
overflow) was scan-stitched, given its clock tree and routed, on the netlist
of the third pass. Tree with 8 threads, routing with 12 and 13.

Clock tree
----------

The tree stage now reports the functional mode before it reads the shift
mode: read after it, the shift mode's input delay on ``rst_core_n`` stayed in
the functional mode and gave the -1,612 ps of the first route. Arrivals at
SS after the tree, on placement parasitics::

  SS free    1993 sinks, mean 1429.4 ps, min  955.0 ps, max 1481.9 ps
  SS gated   9494 sinks, mean 1432.7 ps, min 1347.7 ps, max 1489.1 ps
  SS bank       8 sinks, mean 1420.9 ps, min 1419.3 ps, max 1423.5 ps

7,632 hold buffers (6,624 functional, 1,008 shift). Setup at SS is
-627 ps, on a bank's scan input timed at the functional period, since the
flow left ``scan_en`` free for setup repair too; the cluster's worst is
-509 ps. Hold at FF is -15.9 ps at the ``scan_in[1]`` port.

Global route
------------

No overflow, after 41 minutes (12 of 50 rounds)::

  Total         70465423       8757258           12.43%             0 /  0 /  0
  global route: SS: setup -934.2 ps, tns -1442867.8 ps, hold -144.4 ps

Hold on global-route parasitics is -144 ps at FF, at bank 3's write inputs
from the stream 1 write bus. The clock reaches the banks 300 ps later than
on placement parasitics (bank 3's pin at 975 ps against 672 ps at FF), while
the launching registers' leaves move by 160 ps. The trunk and the bank
branches ran 4 um below the banks, in the rows of the lane links, whose chain
segments run east to west along the same rows; their nets detoured on M5
(``clock_banks_551_0``: 42 um apart, 78 um of guides, 7.1 fF estimated at
placement and 14.2 fF after global route). Hold repair on these parasitics
moved the worst from -144 to -98 ps in 120 iterations and 20 minutes and was
stopped; the detailed route starts from the database saved after global
route, and hold is to be repaired on the routed database's extracted
parasitics (ECO stage).

For the next pass the trunk runs 30 um below the banks, below the link rows,
and setup repair keeps ``scan_en`` at 0 as the functional mode does.

Detailed route
--------------

A restart from the saved global route did not receive its start point (the
variable was set before ``cd`` in the make recipe) and began the global
route again; it was stopped after 12 minutes and the recipe fixed.

From the global route, 13 threads. The router converged in seven
iterations and 2 h 05 min, at 38.3 GB peak::

  iteration   0      1      2      3     4     5     6
  violations  31501  3704   1926   33    1     1     0

  Total wire length = 5002233 um.
  Total number of vias = 1369817.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

The first route's first iteration left 551,657. The stage wrote
``route.odb`` and then stopped on a line of its script that had been edited
while it ran (the script is read as it runs); nothing after ``write_db`` was
lost.

Final database
--------------

``flow/top/final.tcl`` (fill in the bins that hold cells, netlist,
extraction, timing by mode), 12 threads, 13 minutes, and the GDS in 2::

  func     setup at SS  -857.9 ps (tns -1522609.1 ps), hold at SS -158.0 ps, hold at FF -127.9 ps
  electrical violations: slew 13729 capacitance 0 fanout 0
  cells 99043 without taps and fill, cell area 13612 um2
  clock tree cells 2219, hold buffers 7753, other buffers 19514

The worst setup paths are the scan outputs, timed at the functional period
from the chains' last flops (``bank_rst_n[7]`` to ``scan_out[14]``, -858 ps),
and bank 0 to the lane registers through the OR chains (-824 ps), whose links
drive their 142 um segments at up to 650 ps of slew. Hold misses are at the
``scan_in`` and ``obs`` input ports and at the banks' write inputs. None of
these had repair after global route.

``make check-final-top`` passes on the final database::

  PASS SLVT share: 0 of 141531 cells (0.0%, at most 25%)
  PASS channels: 7 between the banks, 9.70 to 10.13 um (10 um, at most 12), the nearest 44.9 um from the keep-out
  PASS keep-out: 0 nets with metal below M5 over it
  PASS die: 1266.0 x 452.0 um, 572232 um2, 2.80:1 (about 3:1, 2.8 at least), utilization 23.1% (14851 um2 of cells and 116329 um2 of banks over a core of 568490 um2)

The first final database filled the 10 um bins around every cell: 8.5
million fillers, a 2.2 GB database, 922 MB of DEF and 853 MB of GDS, on which
the sign-off run below ran out of memory (its own process held 31.7 GB when
the kernel stopped it). The final stage now fills only the gaps of up to
2 um between cells of one row, and renames the 42 spare tie nets that shared
their cells' names. On the same routed database that gave 315,497 fillers,
376 MB of database and 213 MB of DEF, in 6 minutes; timing and electrical
figures are unchanged (13,761 slew violations).

Sign-off
--------

The first run (``signoff run signoff/capbuf.toml`` without drc, 8 cores, on
commit e0f6818 with patience 4) passed lock, design, bench, coverage,
mutants and placement, and the antenna check found no violation, before it
ran out of memory in the grid check. On it, gatesim, equiv, rtl, structure
and crossings could not read the final netlist::

  ERROR: Cannot add cell `\spare_tie_0' because a signal with the same name was already created

and the gate-level runs of the synthesized netlist stopped at the first edge
on a bank assertion that judged the bank's random start state before its
reset copy had acted; the bench now turns assertions on after the reset.

A second run on the refilled database (4 cores, commit e0f6818 with the
bench's assertion control and patience 4 as committed later; bench,
coverage, mutants and faults left out, since the first run had passed them
on the same RTL) gave, within the first 31 minutes:

============ ======================================================================
Check        Result
============ ======================================================================
gatesim      pass: 24 runs on the synthesized and the final netlist
placement    pass
grid         pass
macros       pass
antenna      pass (the kit has no antenna rules)
power        pass; each bank counts with the 32.16 mW of its own run
parasitics   pass
corners      pass
size         69,070 logic cells against 54,000
structure    8 unread AHB inputs not listed; scan_out[0] read as driven twice
equiv, rtl   u_reset_sync.first_stage and the 64 bank scan inputs differ
crossings    the request synchronizer's reset clear not listed under gated_by
electrical   13,723 slew violations at SS, worst 2.15 ns
slack        setup -824 ps SS (bank 0 to lane 4), output setup -857 ps
             (scan_out[14]), hold -158 ps SS, -128 ps FF, removal -252 ps
             in capture mode (rst_core_n to the reset synchronizer)
ir           VDD 2.69% (18.8 mV inside bank 4), VSS 2.64% (inside bank 3),
             against 2%, at 67 minutes
sdc          pass
constrained  pass
exceptions   pass
clocks       port skew 222 ps at SS against 55.6 ps (2,357 of 4,241 port
             registers over)
============ ======================================================================

lvs traced the metal to the database but found 11,914 n-wells that reach no
tap: with gaps over 2 um left open, an isolated cell's well is cut off from
the row's taps, so the fill must run from every cell to its taps. Routing,
levels and goals had not finished when this record was written.

Not run: the ECO round (its first run was stopped when memory ran out beside
the sign-off run), drc, flat timing, the top clock report, the top's scan
shift simulation and IR split.

Refill, netlist fixes and the own checks
----------------------------------------

The routed database of this pass was filled again by the final stage as it
now stands: every free site of every row takes a decap or a filler, the
decaps (up to 22 sites) taking most of it. That placed 1,475,268 cells in
6.5 minutes with a peak of 7.2 GB, against 8.5 million plain fillers for the
earlier bin fill. The same stage renamed one net: synthesis had named a
shared constant net ``scan_out[0]`` after the scan output that it tied, and
the stitch left that constant on the reset synchronizer's first stage and a
tie cell. The written netlist read the name as the port, so the port had two
drivers and ``u_reset_sync.first_stage`` took the chain's output as its data,
which is what structure and equivalence had reported.

Sign-off on the refilled database (``--only structure,lvs``, with the AHB
inputs that the interface ignores listed under ``[[allow]]``):

========= =================================================================
Check     Result
========= =================================================================
structure pass (8 unread inputs listed, no net with two drivers)
lvs       pass, 18 minutes; no n-well without a tap
========= =================================================================

The equivalence checks were not run again, because the 64 bank scan inputs
still differ on this netlist. The RTL now puts an AND with ``scan_en`` in
front of each of them, which the stitch feeds from the chain, so that they
hold 0 in the functional mode as in the RTL; that takes effect at the next
routed pass. This pass's synthesized netlist was overwritten by a later run,
so its equivalence can only be repeated after synthesizing its RTL again.

The project's own checks on this pass's final netlists and parasitics:

======================= ===========================================================
Check                   Result
======================= ===========================================================
flat timing (9 runs)    fail: functional setup -1,029 ps SS, -853 ps TT, -711 ps FF
                        (allocator to bank 7's read row); hold -126 to -170 ps in
                        every mode (bank reset and scan inputs); inside the banks
                        setup +227 ps and hold +33.6 ps at SS
top clock report        fail: clk_core port registers over 388 ps at SS (2,656 of
                        4,237 beyond 30 ps of the mean); bank clock pins within
                        65 ps; 518 tree pins over the 80 ps slew limit at SS
                        (worst 321 ps), 112 at FF
scan shift, top         pass: 17 chains, 32,676 scan flops; the 16 spare flops are
                        left off the chains and counted apart; the copy with two
                        scan inputs swapped fails 2 chains, as it must
======================= ===========================================================
