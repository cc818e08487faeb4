Top A0, placement within 5% of the period
==========================================

The fifth placement (the reworked read cluster) read -978 ps at SS. We took
the worst paths of each group of start and end points from the placed
database, fixed their causes one group at a time, and placed the top again
after each step. Every placement ran the same scripts (4 threads, SS, ideal
clocks, placement parasitics, scan flops, clock gates, 5% derates and 33 ps
uncertainty); only the steps named changed.

============================================================ ======= ==========
Step (commit)                                                WNS     TNS
============================================================ ======= ==========
fifth placement, reworked cluster (8df1447)                  -978 ps -404 ns
lane links OR2x6 (7bfcd87)                                   -959 ps -273 ns
bank scan gates, M8 grid (a645883)                           -860 ps -298 ns
scoreboard rework (0d6f1da)                                  -423 ps  -70 ns
a core reset copy per slot (7cc8e97)                         -375 ps  -34 ns
start term per select copy, reset copy per 64 lane bits      -308 ps  -28 ns
(850dcf1)
grant loop rework (baa2e7f)                                  -413 ps  -37 ns
lane valid bits on the lane chains, one repair round         -80 ps   -2.2 ns
(857138e)
second repair round                                          -46 ps   -0.47 ns
============================================================ ======= ==========

Causes and fixes
----------------

- Lane links: each OR2x2 link drove the 140 um wire to the next bank in
  200 ps with 200 ps of slew, and the 1,620 bank-to-lane endpoints missed by
  up to 196 ps. OR2x6 links left 10 endpoints within 15 ps.
- Scoreboard: the cluster's copy of the beat valid had been merged into the
  west column's data enable (360 ps of wire before the slot match), and the
  decode read the stream's write position through every slot's judgement
  view (about 1 ns of wire buffers). The slots now count their own bank and
  register their bound, and the match takes a copy of the beat for each
  group of four slots.
- Resets: one reset copy for the scoreboard reached its 16 slots through a
  buffer tree (-423 ps), and one for a lane's 256 data flops through a chain
  of 17 buffers (-128 ps). Each slot and each 64 lane bits now have a copy.
- Command select: one start term fanned out to the 80 flops of the five
  select copies across the cluster (-132 ps). Each copy forms its own.
- Grant loop: the grant loads six flops per reader, requests are one-hot per
  target for both outcomes, and the allocator keeps its own grant copies.
  At the top alone this read worse than before (-314 ps reader to reader
  against -233 ps), because the paths were dominated by unsized drivers: an
  SDFHx1 with 22 loads and an INVx1 with 16 took 380 ps before any logic.
- Lane valid: a lane's eight valid bits met in one OR gate far from most
  banks, and a repair buffer stretched that wire across the row (-791 ps in
  one trial). They now take the chain as bit 256.
- Repair: the placement stage ran repair_design only. Two short rounds of
  repair_timing on the legal placement (about 35 s and 20 s) now size those
  drivers and swap cells to LVT (786 in the first round of the trial).

What is left
------------

The worst paths are the slot match into the write decision (-46 ps) and
into the slot registers (-29 ps, 91 endpoints): the 64-bit start compare,
the OR over 16 slots and the count gate's setup. Then come the stream's
write bus into the banks (-5 ps) and a credit pin (-1 ps). The B0 reserve
is not shown: reader to reader paths, which hold the grant loop and the
paths into the beat and eligibility registers, have +4.5 ps at worst, the
slot view into the readers +11 ps and the allocator into the readers +9 ps,
against the 150 ps that the plan asks. The top has 72,740 logic cells in
its synthesized netlist against 54,000.

B0 beside A0
------------

The same scripts placed the RTL with the B0 patch applied (a scratch copy
of the sources, not committed):

============================================== ========= =========
Figure                                         A0        B0
============================================== ========= =========
worst setup slack                              -46 ps    -47 ps
total negative slack                           -0.47 ns  -0.36 ns
reader to reader (grant loop, beat, next beat, +4.5 ps   +1.7 ps
eligibility)
slot registers into the judgement bound        +19.5 ps  -15.9 ps
============================================== ========= =========

B0's committed bound lands in the scoreboard's judgement registers, which
lose 35 ps; the loop itself loses 3 ps. Neither revision has the 150 ps
reserve.

Not run on this placement: the tree, routing, the fast corner, the scan
modes. A global route of the placement of commit 593696a, with the tree
built on it, had no overflow after 12 rounds (25 minutes), and read
-1,235 ps setup and -212 ps hold before any repair; that netlist predates
the scoreboard rework.
