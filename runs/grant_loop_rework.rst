Grant loop rework
=================

The grant loop runs from a sequencer's beat register through bank decode,
the scoreboard check and the round robin of the target's arbiter, back to
the beat register, in one cycle. The RTL was written reworked from the
start, as *Capture buffer specification*, section Grant loop, describes; this
record gives its structure, the paths we measured and the size of the B0
patch. The 150 ps reserve that the plan asks for is not shown yet, and the
item stands in signoff/pending.

Structure
---------

- Slots are held one-hot, so every slot lookup is one AND-OR level.
- Each edge the scoreboard registers, per slot, a complete flag and a bound
  (row, bank) taken from the slot after edge G - 3, which is exactly the count
  N(G) of the interface. A command acting at that edge clears them at once.
- Each sequencer computes, in the cycle before G - 1, its eligibility for G
  in three cases: not granted at G - 1 (current beat), granted (next beat), and
  a window entering service. Each case holds the lost and grantable check,
  K > 0 or K > 1 with the credit pin, and the write block.
- The first beat of a window is judged per queue entry in the decode stage,
  beside the base plus offset addition, which uses carry select (row and
  row + 1).
- What is left on the loop: an AND per target request, the 8-way round robin
  (about 5 levels, masked and unmasked priority), the OR of 16 grants (2
  levels), a fan-out tree (about 2 levels) and the final 2:1 select, about 11
  levels with buffering.

Paths
-----

Timing at SS with 5% derates and 33 ps uncertainty. "Unplaced" figures come
from OpenSTA on the Yosys netlist without wires and are good only for
comparison between the two versions; "placed" comes from the top's first
timing-driven placement (runs/runs.csv, top pass 1, original cluster).

=============================================== ========== ========== ==========
Path                                            Unplaced,  Unplaced,  Placed,
                                                original   reworked   original
=============================================== ========== ========== ==========
grant loop into the beat registers              +20 ps     not split  -34 ps
into the beat and next-beat registers           -239 ps    -332 ps    -34 ps
into the eligibility registers                  -283 ps    -336 ps    not split
request pins to any register                    +198 ps    +382 ps    -232 ps
ingress timestamp to the write decision         -66 ps     +19 ps     -117 ps
=============================================== ========== ========== ==========

The rework for cell count moved the request-pin window check into the decode
stage, which fixed the pin path, but stored the slot in binary, so every
per-entry lookup now starts with a 4-to-16 decode (about 120 ps). That made
the paths into the beat and eligibility registers 50 to 90 ps worse in the
unplaced comparison. Decoding to one-hot at the pins moves that cost back onto
the pin path (about +20 ps left there by estimate); that trade is the next
change to try, measured at placement.

B0 patch
--------

``eco/b0_early_read.patch`` changes the early check (committed rule, per
slot and per reader) and the decode stage's first-beat check, and the ID
revision. By hand it is about 210 gates and no flop; resynthesized, the
cluster grows by 179 cells flat (352 summed over the eight sequencers plus 46
in the scoreboard, within ABC's run-to-run noise). Both are under the 400-cell
limit of the ECO. It has not yet been timed at placement beside A0.

Not done
--------

- Placed timing of the reworked cluster (the fenced top placement).
- Placed timing with the B0 patch applied.
- The spare cells for B0 in the cluster (at least 300 gates and 16 flops),
  which come after a placement that meets timing.

Rework at the top's placement
-----------------------------

The fifth top placement (*Top A0, placement of the reworked read cluster*)
left the grant loop at -349 ps between readers. Its worst path starts at a
reader's ``ask_stream`` register (fanout 18, 209 ps), runs through eight
levels of target match and round robin, an OR of the grants, 220 ps of wire
buffers to the reader and an AND with fanout 12, and ends four levels later
in ``remain``. The row into the allocator's ``read_row`` missed by 256 ps
(slot lookup, then an 8-bit ripple add with fanout 16), the credit pins by
152 ps and the request valid pins by up to 93 ps.

We found two causes. The grant loaded about 55 registers in every reader,
across the cluster. And synthesis, which sees no wires, folds arbiters,
compares and wide ORs into chains, and takes every input pin as arriving at
the clock edge, so the credit and request pins ended up deep in their cones.
The rework keeps every cycle of the interface.

- The sequencer holds the window as it stood before the last grant, beside a
  registered copy of that grant. The held beat and the two after it are kept
  as banks with row carries, and the count and credits are held before the
  last issue. The grant loads only the service state.
- The requests are registered one-hot per target for both outcomes of the
  grant, with the two credit checks beside them. The allocator keeps its own
  copy of each reader's grant and selects the request with it, so the loop
  lies inside the allocator and the grant travels to the reader once.
- The round robin forms its order from the pointer register alone, and the
  OR of the grants and the pointer update are held as two-level trees.
- The base row is registered as the window enters service, so the row into
  ``read_row`` is one add from registers.
- The credit pin feeds only the two credit checks, ``error_issue`` and the
  count. A push needs the valid pin and registered terms only, and ready
  comes from a register of its own.
- The window check, the row compares and the command hits are built over
  kept groups of three or four bits.

Timing of the cluster alone in its fence (318 x 140 um), SS, 5% derates,
33 ps uncertainty, placement parasitics, ideal clocks, repair_design only.
Each figure is the median of placements at densities 0.43, 0.45 and 0.47.
Between the three placements of one netlist, and between two syntheses of the
same logic, single groups moved by up to 150 ps.

============================================== ========= ========= =========
Worst slack (ps)                               Before    A0 after  B0 after
============================================== ========= ========= =========
reader to reader, every path                   -368      -198      -194
grant loop (requests, grant copy to loop regs) -41       +75       +64
grant to the readers' registers                -32       +78       +64
reader to ``read_row``                         -96       +21       +91
into beat and next-beat registers              -65       -38       +133
into eligibility registers, from a reader      -368      -198      -194
credit pins to the readers                     +89       +175      +180
request valid pins to the readers              +131      +271      +229
reader to the ready pins (density 0.45)        +235      +284      +313
cells of the cluster netlist                   47,643    48,674    49,939
flops of the cluster netlist                   6,670     6,958     6,958
============================================== ========= ========= =========

The fifth top placement put the credit pins about 240 ps and the request
pins about 225 ps further from the cluster than the fence does, which gives
about -65 ps for the credit pins and +45 ps for the request valid pins at the
top. The reader-to-ready path keeps an AND with ``request_enable`` and the
top's AND with ``rst_core_n``, and comes to about 0 ps there. The path from
``rst_core_n`` to ``rdreq7_ready`` (-55 ps) is wire from pin to pin.

The rework adds 288 flops (a second request register per target, the third
held beat, the base row, the credit checks, the grant copies and the
registered ready) and about 1,000 cells in all. Two syntheses of the same
logic differed by about 640 cells.

The worst reader paths now run through the newest entry's window check and
first-beat decode, the selection of the entering window into
``window_base_row``, the command hit on the entering window and the view
lookup into the requests (-190 to -250 ps). The scoreboard's paths into the
readers' decode registers (-340 ps) are outside this rework. The B0 reserve
is not met: the eligibility registers have no margin, and neither does the
loop (+75 ps against 150 ps).

The B0 patch was regenerated against the new sources and keeps its meaning
exactly. Its changed lines are the same as before. B0 was timed at placement
beside A0 for the first time (last column).

Checked: bench, coverage and mutants of the top (one survivor, in the
control unit), the B0 bench, the four-state check, and a co-simulation of the
old and the new sequencer with random inputs (3.2 million cycles each for A0
and B0, no mismatch). Not run: the top's placement with these sources,
gate-level simulation, equivalence, the scan modes.
