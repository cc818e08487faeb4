Top A0, seventh pass
====================

The seventh pass takes the same RTL as the sixth (commit b15de0b) and the
scripts of commit 8f173e2 from placement to a routed database. It is the
first pass placed with the margin round of the placement stage, and the
first whose clock balance after global route matches the regions to the
banks instead of the registers' mean and delays the lane registers that
come early. Placement and scan with 6 threads, tree stage with 6, route
stage with 12, all by make (``make top-scan``, ``top-cts``, ``top-route``).

What the sixth pass's extraction showed
---------------------------------------

Read on the sixth pass's routed database and SPEF at SS, functional mode
(own sessions in sta, not committed):

- The worst path, bank 0's ``lane4_data[12]`` through the west chain into
  lane 4's data register (-428.1 ps), launches at the bank pin at 1,433.8 ps
  (late) and captures at 1,265.8 ps (early). Nominal, the bank pin came
  107 ps after the point that the tree stage balances to (the registers'
  mean less the bank view's earliest register, 138 ps at SS), and the lane
  register 64 ps before the mean. The tree stage had matched the banks on
  placement estimates (bank reference 1,352.6 ps against a register mean of
  1,368 ps); the branches to the banks, about 500 um each from the root in
  steps of 75 um, read about 200 ps slower routed. The balance after global
  route then brought every region to the registers' own mean and left the
  banks out.
- The same lateness gave the hold misses at the banks' inputs: every
  failing hold endpoint at SS but the read cluster's was a bank input
  (stream 1's write bus into bank 4, -55.3 ps), while the banks' input setup
  kept +98 ps (``wr0_valid``), +179 ps (``wr1``) and +378 ps (read rows).
- The lane data registers of lanes 4 to 7 arrived 1,342 to 1,484 ps (late,
  SS), those of lane 0 1,439 to 1,557 ps, against a late mean of about
  1,466 ps.
- The three chain hops of the worst path took 120.5, 184.3 and 203.2 ps.
  Their nets run 142 um on M6 and 51 um on M5 (first hop), 98 um on M4,
  44 um on M6, 41 um on M5 and 25 um on M3 (second), and 100 um on M2,
  41 um on M4 and 14 um on M3 (third), by the routed wires' own segments.
  1,613 of the 5,546 slew violations are link inputs of the chains.
- The read cluster's inputs from the north readers (``rdlane3_credit`` to
  reader 3's credit count, -297.3 ps) cross the bank row through a channel:
  one 75.5 fF net of 201 um on M5 and 79 um on M4, 350 ps, behind a register
  clock 100 ps before the mean.

Placement, scan and tree
------------------------

Placement with the margin round (``reports/place_summary.txt``)::

  worst slack max 0.06
  tns max 0.00
  worst slack min 17.54

The flops stand where the sixth pass placed them, and the tree stage built
the same tree: its report (``reports/cts_clock.txt``) reads the sixth pass's
figures to the tenth of a picosecond (SS gated mean 1,373.7 ps, bank
reference 1,352.6 ps). After the stage's repair::

  SS: setup -73.9 ps, tns -35192.4 ps, hold -92.0 ps
  FF: setup 128.3 ps, tns 0.0 ps, hold -59.7 ps
  shift SS: hold 5.2 ps, shift FF: hold 5.0 ps

against the sixth pass's -83.9 ps setup at SS, with the same hold.

Global route and clock balance
------------------------------

No overflow, 19 min 19 s. Two rounds of the balance
(``TOP_BALANCE_ROUNDS=2``), then the lane registers
(``reports/route_clock_balance.txt``, trimmed)::

  round 0: mean of the registers SS 1406.9 ps, FF 826.1 ps; bank reference SS 1426.7 ps, FF 863.2 ps
    south_2  5189 registers, reference minus region SS +24.5 ps, FF +34.2 ps, 2 delay buffers, +1
    ...      (twelve regions +1 or +2, north_3 -1)
  round 1: mean of the registers SS 1431.5 ps, FF 838.9 ps; bank reference SS 1426.7 ps, FF 863.2 ps
    every region within -16 to +12 ps at SS, but west_south -50.2 ps (FF +62.3) and west_north -33.0 ps (FF +48.2)
    lane 0:  30 clones, mean plus lead minus clone SS   +5.9 to  +80.1 ps, 41 delay buffers
    ...
    lane 7:  26 clones, mean plus lead minus clone SS  +21.6 to  +90.4 ps, 42 delay buffers
  lanes: mean of the registers SS 1435.1 ps, FF 840.5 ps; bank reference SS 1426.7 ps, FF 863.2 ps
    lane 0 -13.0 to +56.6 ps ... lane 7 -3.1 to +27.2 ps (a second count, not applied)

On global-route parasitics the bank pins were only 20 ps late against the
registers at SS, much less than the 107 ps of the sixth pass's extraction,
so most of the banks' lateness appears after detailed routing; the ECO
stage repeats the region balance on the extraction. The west column's two
regions cannot be matched at both corners with delay buffers (their lines
are wire), as on the earlier passes. The lane step put 286 delay buffers
ahead of lane data gate clones; the second count shows that one step of
30 ps a buffer left the earliest clones 13 ps short and some 57 ps early
still.

Before repair::

  global route: SS: setup -354.0 ps, tns -298204.1 ps, hold -99.8 ps
                FF: setup 8.9 ps, tns 0.0 ps, hold -72.1 ps

against the sixth pass's -447.0 ps and -370.1 ns, on a placement that also
differs by the margin round. The worst paths are still bank 0's read data
through the west chains, now with the capture clock 27 ps before the bank
pin instead of 89 ps on the sixth pass's global route; the chain hops read 95, 246 and 250 ps on these
parasitics. Setup repair on the worst fifth (``TOP_REPAIR_TNS=20``):
1,307 cells resized (1,259 of them a faster Vt), 16 buffers, 190 pin
swaps; hold repair: 1,214 hold buffers; the shift mode needed none::

  repaired: SS: setup -212.7 ps, tns -268747.1 ps, hold 8.6 ps
            FF: setup 38.2 ps, tns 0.0 ps, hold -20.5 ps

The route stage up to detailed routing took about 1 h 20 min (the sixth
pass's 2 h 8 min, of which 1 h 15 min were hold repair).

Trials judged at global route
-----------------------------

Each from a copy of a tree database, stopped after global route
(``TOP_ROUTE_STOP=groute``), 3 or 4 threads beside the main run:

- Resistance-aware layer assignment (``TOP_GROUTE_RESISTANCE_AWARE=1``,
  ``global_route -resistance_aware``) on the sixth pass's tree: the router
  had not finished after 70 minutes, against 19 to 26 minutes without it,
  and was stopped.
- A further cut on M2 in the sparse tiles (``TOP_SPARSE_M2_ADJUSTMENT=0.7``,
  4,003 tiles) on the sixth pass's tree: the router reported M2's resources
  at 23.3 million instead of 12.1 million, so the region adjustments raised
  M2's capacity instead of cutting it; M2's demand fell to 1.09 million
  and M4's rose to 3.62 million, the clock arrived 180 to 300 ps later
  (bank reference 1,731.8 ps at SS) and setup read -441.0 ps, hold
  -149.3 ps. Not taken.
- The lane chain nets (21,556 nets: link outputs, banks 0 and 7's lane
  outputs and the buffers on them) marked as clock nets, so that the
  router's clock layers (M4 to M7) might apply, on this pass's tree: the
  router kept them on M2 (the worst path's hops have 139 to 145 um of M2
  guides each), and setup read -334.8 ps (tns -167.4 ns), hold -106.8 ps,
  against -354.0 ps here. Not taken: the router's clock layer range does
  not reach these nets in this version.

- The same 21,556 nets routed again incrementally after the global route,
  with the signal layers set to M4 to M7 for that incremental route only
  (a trial copy of the route stage), on this pass's tree: before the
  balance setup read -409.6 ps, and after the balance every figure equalled
  this pass's to the tenth of a picosecond (-354.0 ps, tns -298,204.1 ps),
  with the same hops (246.3 and 249.7 ps). The incremental route did not
  move the nets off M2 either: the guides that it saved equal this pass's.

On this pass's global route the 12,336 link output nets have 466 mm of guide
runs (over 5 um) on M2, 556 mm on M4, 446 mm on M6, 163 mm on M3, 133 mm on
M5 and 20 mm on M7, by their saved guides: about a third of the east-west
length is on M2, and the worst bits are those (bit 138 of lane 3 has 143 to
145 um of M2 on each of its three hops, bit 16 has its first two hops on M6).
The router's layer assignment weighs vias and capacity, not resistance, and
the strips have room on M4 and M6 for the chains (about 1,300 wires east to
west against roughly 1,300 M4 and 1,000 M6 tracks in the 64 um north strip),
so the next trial rewrites these nets' M2 guide runs to M4 and M6 ahead of
detailed routing. ``flow/top/chain_guides.tcl`` does so (no stage sources
it yet); on this pass's saved global route it moved 35,621 runs of 14,098
chain nets, 992 mm in all (M2 runs to M4 for even bits and M6 for odd
bits, M3 runs to M5), in 4 s, and lane 3's bit 138 then has its second hop
on M4 (142.5 um) and M5 (53.0 um). Its effect needs a detailed route; the
global-route estimates do not read the saved guides.

The hops remain the top's limit: on the routed sixth pass, a hop with
100 um of M2 took 203 ps and one mostly on M6 120 ps.

Detailed route
--------------

From the repaired global route, 12 threads, 1 h 27 min, peak 47.6 GB
(the machine's 47 GB and swap that was added by hand for the run)::

  iteration   0      1     2     3   4  5  6 to 24  25
  violations  35686  4579  2372  52  6  6  1        0

  Total wire length = 5303941 um, vias 1,501,097
  M2 1,289,239 um, M3 894,273, M4 1,520,678, M5 731,580, M6 813,303, M7 54,865
  antennas: 0 net and 0 pin violations

Routed database
---------------

Filled and extracted by ``make top-routed`` (``TOP_THREADS=8``), and streamed
to GDS with the GDS stage's command from ``routed.def`` (no warning beyond
the expected ones) (``reports/routed_summary.txt``)::

  func     setup at SS  -373.1 ps (tns -428036.0 ps), hold at SS  -71.7 ps, hold at FF  -88.4 ps
  electrical violations: slew 5281 capacitance 0 fanout 0
  cells 111516 without taps and fill, cell area 17593 um2
  clock tree cells 3033, hold buffers 7432, other buffers 28005

Against the sixth pass: setup -428.1 ps (tns -549.1 ns), hold -55.3 ps at
SS and -86.6 ps at FF, 5,546 slew violations, 111,194 cells.

Read on the extraction (own session in sta, functional mode, SS):

- Setup: 2,048 lane data registers fail (-373.1 ps worst), then the lane
  valid bits (-272.8 ps), the sequencers' credit counts (-200.1 ps, against
  -297.3 ps on the sixth pass), the write bus's second east stage
  (-147.3 ps) and the sequencers' entries (-135.6 ps against -166.5 ps).
- The worst path, bank 0's ``lane7_data[95]`` into lane 7, launches at the
  bank pin at 1,399.5 ps (late) and captures at 1,266.3 ps (early), with
  two of the lane step's delay buffers ahead of its gate clone: the bank
  branches came late again after detailed routing, as on the sixth pass,
  which the ECO stage's balance on the extraction is there to take up. Its
  hops took 100.0, 275.7 and 173.2 ps.
- Hold: bank inputs again (``wr1_valid`` -71.7 ps, the reset -67.1 ps,
  stream 1's write bus -47.5 ps), then the sequencers' counts (-39.4 ps).

Own checks on the routed database
---------------------------------

``make flat-timing`` with ``FLAT_TIMING_TOP_NETLIST`` and
``FLAT_TIMING_TOP_SPEF`` on ``routed.*`` (9 runs) fails::

  func SS:    setup -343.6 ps (tns -490796.9 ps), hold -91.7 ps
  func TT:    setup -111.0 ps, hold -98.7 ps
  func FF:    setup  -20.2 ps, hold -98.4 ps
  capture:    hold -91.7 ps SS, -98.7 ps TT, -98.4 ps FF
  shift:      hold -91.7 ps SS, -98.7 ps TT, -102.3 ps FF
  no unconstrained endpoint, no unannotated driver in any run
  across the bank boundary, hold: stream 1's third east stage (select_out[0]) into bank 4's write_valid[1]
  inside the banks: setup +227.6 ps at SS, hold +8.5 ps at FF

Against the sixth pass: setup -401 ps SS, -227 ps TT, -131 ps FF, hold
-59 ps SS, -82 ps TT, -89 ps FF, shift hold -118 ps FF.

The top clock report (``make top-clock-report`` with ``TOP_CLOCK_DB`` and
``TOP_CLOCK_SPEF`` on ``routed.*``, 9 runs) fails::

  func SS: 21436 tree pins, worst slew 183.3 ps at clkbuf_leaf_11_clock_south_4/A, 807 over the clock slew limit
    clk_core port registers: 5404, arrival 1289.2 to 1465.2 ps, skew 176.0 ps, mean of all registers
    1397.5 ps, furthest -108.3 ps at gen_lane[7].u_lane_combiner.lane_valid, 1941 beyond 30 ps
    bank clock pins: skew 20.4 ps, view insertion 138.3 to 248.7 ps
  func FF: 85 tree pins over; port registers 726.4 to 878.2 ps, mean 826.4 ps, furthest -100.0 ps,
    1757 beyond 30 ps

Against the sixth pass: 3,000 port registers beyond 30 ps at SS and 914 tree
pins over the limit. The lane step moves only the lane data registers,
behind their gate clones; the lane valid, id, last and error registers are
free flops and were left early (lane 7's valid bit is the furthest port
register, and the lane valid bits fail setup by 272.8 ps).

The scan shift simulation, the final layout check and the rest of
``signoff run`` were not run on this database.

ECO round, first attempt
------------------------

``make top-eco`` with ``TOP_ECO_SMALL=1`` (commit 96dfdf4's ``eco.tcl``:
sizing-only setup repair, no slew repair), 12 threads, on ``routed.odb`` and
its extraction. The region balance on the extraction found the banks late
again (``reports/eco_clock_balance.txt``)::

  extracted: mean of the registers SS 1397.5 ps, FF 826.4 ps; bank reference SS 1459.5 ps, FF 901.2 ps
  ten regions +1 to +5 delay buffers (south_4 +4 at +94.9 ps SS, west_north +5 at +100.7 ps SS)

================================= ============================= =========================
Step                              Changes                       Worst slack after
================================= ============================= =========================
balance on the extraction         ten regions, 1 to 5 buffers   setup -283.6 ps SS, +47.1 ps FF
setup repair, sizing only         3,009 resized (2,508 Vt),     setup -176.2 ps SS, +63.2 ps FF
                                  547 pin swaps
hold repair, functional mode      1,780 hold buffers            hold -29.6 ps SS, -36.1 ps FF
hold repair, shift mode           164 hold buffers              shift hold +5.6 ps SS, +5.0 ps FF
================================= ============================= =========================

The slacks after each step are read with the changed nets estimated from
placement and the others on the extraction. 4,699 cells were added or
resized and 10,558 nets lost their wires. The detailed router stopped three
minutes into its first pass with ``DRT-1231`` (no access point) at the scan
enable pin of ``u_read_cluster.g_reader[2].u_sequencer.g_decode[2].bank_q[1]``,
a flop that the round had not changed. The ECO stage now also takes the
wires off the nets of every cell within a micron of a new or resized cell
(commit fa454f3), and the round was started again.

The second round repeated the first to the same figures, took the wires
off 38,977 nets of the 30,172 cells within a micron of a changed cell, and
stopped at the same pin, three minutes into the router's first pass, with
the same ``DRT-1231``. A neighbour's wire is therefore not the cause. The
stage now runs ``pin_access`` before the router, so that every pin's access
points are computed afresh instead of read from the routed database; that
round (commit 65b8c6d) computed them for 5,951 pins and stopped at the same
pin again, so the pin has no valid access point in the round's placement
around it. A copy of the round stopped before detailed routing and saved
its database: the flop and every cell within 2 um of it stand exactly as
in ``routed.odb``, so no new or moved cell is in the way. The flop's scan
enable net lost its wires because a cell on it was resized, and the router
then had to reach all of its loads again between the unchanged nets'
wires. Of the 3,009 resized cells, 2,508 only changed their threshold
voltage, whose layouts the kit shares (the R and L LEF macros differ only
in the implant layer); the stage now keeps those cells locked and their
nets' wires (commit 89fbd8a). A fourth round with it changed 2,348 cells
(2,351 flavour swaps kept), sent 4,208 nets and 19,607 neighbouring nets
to the router, and stopped at the same pin three minutes into its first
pass, so the scan enable net is not sent back by a flavour swap alone; the
cause is still open. The next step is to take the wires off every net of
that flop and of the cells and wires around the pin, or to route the round
from the guides of every net.

ECO round, every net routed again
---------------------------------

The round is now two make stages (commit ce385af): ``make top-eco-global``
repairs and gives the changed nets new guides (``eco_global.odb``, 16 min at
4 threads, the same figures as above: setup -176.2 ps at SS before
detailed routing, shift hold +5.6 ps SS and +5.0 ps FF, 2,348 cells added
or resized, 4,208 nets with new guides), and ``make top-eco``
(``eco_route.tcl``) takes the wires off every signal net (118,649) and
routes the whole top again from its guides. The partial routes had run
the router's first pass over the whole die anyway: their track assignment
held 1.17 million wires against 1.16 million in the route stage.

A first try also moved the lane chains' long M2 and M3 guide runs to M4, M6
and M5 (``chain_guides.tcl``: 35,453 runs of 14,085 nets, 987 mm). Its
first pass stood at 24,849 violations at 10%, against 2,439 in the route
stage, and was stopped there; the stage now keeps the global router's
layers unless asked (``TOP_ECO_CHAIN_GUIDES=1``). Which rule the moved
guides broke was not read.

Without them, 8 threads beside the sign-off run (swap in use)::

  0th iteration  36,577 violations  1 h 08 min
  1st iteration   4,724 violations  1 h 04 min
  43rd iteration      0 violations  (one M2 short from the 5th to the 42nd)
  detailed route 2 h 39 min, peak 43.4 GB; antennas: 0 net, 0 pin violations

Filled and extracted by ``make top-final`` (8 threads), flow's report::

  func     setup at SS  -398.8 ps (tns -301351.7 ps), hold at SS   -4.2 ps, hold at FF  -18.3 ps
  electrical violations: slew 5182 capacitance 0 fanout 0
  cells 113487 without taps and fill, cell area 17728 um2
  clock tree cells 3060, hold buffers 9368, other buffers 28013

================== ============== ==============
                   routed         final (ECO)
================== ============== ==============
setup at SS        -373.1 ps      -398.8 ps
tns at SS          -428.0 ns      -301.4 ns
hold at SS         -71.7 ps       -4.2 ps
hold at FF         -88.4 ps       -18.3 ps
slew violations    5,281          5,182
cells              111,516        113,487
================== ============== ==============

Hold is nearly repaired. The worst setup paths are no longer the lane
chains but the south readers' request inputs (``rdreq5_slot[1]`` into
``newest_select``), which now pass up to ten hold cells (``HB1xp67``) that
the round added. Which of its two hold repairs added them was not traced:
the functional repair judged setup on placement estimates for the nets it
changed, and the shift mode's repair, which ran last, judges setup against
the 10 ns shift clock only. The capture registers of these
inputs get their clock 212 ps before the port reference at SS, so the
hold need and the setup budget meet on the same path.

Own checks on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` (both levels' final netlists and parasitics, 9 runs)::

  func SS: setup -441.4 ps (tns -330276.7 ps), hold 5.2 ps, 0 unconstrained endpoints
    across the bank boundary, setup: -186.6 ps, gen_bank[7].u_bank/lane0_data[177] to gen_lane[0].u_lane_combiner.lane_data[177]
  func TT: setup -105.7 ps, hold -5.3 ps
  func FF: setup 9.4 ps, hold -18.3 ps
  capture SS and shift SS: hold -98.2 ps (rst_core_n into u_reset_sync.first_stage)

The paths out of the banks through the lane chains now miss by 186.6 ps
flat at SS (343.6 ps on the routed database); the worst are the request
inputs with the round's hold cells. The test modes' worst hold is the core
reset's removal at the synchronizer, which the routed database missed by
53 ps.

``make top-clock-report`` on ``final.odb`` and ``final.spef``::

  func SS: 21490 tree pins, worst slew 177.8 ps at clkbuf_leaf_11_clock_south_4/A, 806 over the clock slew limit
    clk_core port registers: 5404, arrival 1396.3 to 1548.4 ps, skew 152.1 ps, mean 1477.8 ps,
    furthest -81.5 ps at u_read_cluster.g_reader[2].u_sequencer.newest_count[9], 1284 beyond 30 ps
  func TT: 93 tree pins over; port registers skew 109.1 ps, 882 beyond 30 ps
  func FF: 85 tree pins over; port registers skew 116.6 ps, 964 beyond 30 ps
  bank clock pins: skew 20.3 ps

Against the routed database: port skew 176.0 to 152.1 ps at SS and 1,941 to
1,284 registers beyond 30 ps; the tree's slew is unchanged.

``make check-final-top``::

  PASS SLVT share: 0 of 155975 cells (0.0%, at most 25%)
  PASS channels: 7 between the banks, 9.70 to 10.13 um (10 um, at most 12), the nearest 44.9 um from the keep-out
  PASS keep-out 491.4 to 521.4 um by 211.0 to 241.0 um: 0 cells in it
  PASS keep-out: 0 nets with metal below M5 over it
  PASS die: 1266.0 x 452.0 um, 572232 um2, 2.80:1, utilization 23.8%

Its planted bad input (a cell and a VSS wire moved into the keep-out) fails
as it should. ``make scan-shift-top`` on ``final.v`` passes (17 chains,
36,005 scan flops, 16 spare scan flops left off the chains) and its broken
netlist fails two chains, as it should.

Sign-off's slack and electrical checks on the final database
(``signoff run signoff/capbuf.toml -j 4 --only slack,electrical``, commit
1711304, 1,879 s, beside the routing check of the routed database's run)::

  fail setup/func/SS: -0.39885 ns, rdreq4_slot[2] to u_read_cluster.g_reader[4].u_sequencer.g_entry[2].slot_q[5]/D; 3637 of 36162 endpoints miss, by 301.3 ns in all
  fail setup/func/TT: -0.05943 ns, rdreq5_slot[1] to u_read_cluster.g_reader[5].u_sequencer.newest_select[8]/D; 60 endpoints
  fail output_setup/func/SS: -0.07009 ns, reader 3's queue_open to rdreq3_ready
  fail hold/func/SS: -0.00415 ns, obs1_fb[23] to gen_stream[1].u_ingress.beat_fb[23]/D; 2 endpoints
  fail hold/func/TT: -0.00528 ns; fail hold/func/FF: -0.018291 ns, gen_stream[0].u_west_stage3.ref_out[27] to u_west_stage2.ref_out[21]/SI; 26 endpoints
  fail removal/capture/SS and removal/shift/SS: -0.13134 ns, rst_core_n to u_reset_sync.first_stage/SETN (TT -0.038155 ns)
  fail slew/func/SS: 5158 pins over (TT 2296, FF 2143); fail capacitance/shift: 37 pins over (the bank scan gates)

================== ================= ==================
sign-off           routed            final (ECO)
================== ================= ==================
setup SS           -373.1 ps         -398.9 ps
setup TT           -107.5 ps         -59.4 ps
output setup SS    -160.5 ps         -70.1 ps
hold SS / TT / FF  -71.7 / -85.2 /   -4.2 / -5.3 /
                   -88.4 ps          -18.3 ps
hold endpoints FF  1,929             26
removal SS         -53.1 ps          -131.3 ps
slew pins SS       5,267             5,158
================== ================= ==================

The core reset's removal at its synchronizer got worse. That was not
traced; a later clock at its flops would do it, and the round's balance
made the tree later (the port registers' mean went from 1,397.5 to
1,477.8 ps at SS). The rest of
``signoff run`` was not run on the final database.

Sign-off checks on the routed database
--------------------------------------

``signoff run signoff/capbuf.toml -D stage=routed -j 3 --only
slack,electrical,clocks,parasitics,sdc,constrained,exceptions,structure,equiv,crossings``
on ``routed.odb``, ``routed.gds`` and ``synth.v`` of this pass, commit
08dee1c, alone on the machine but for the ECO round's repair. The first
sign-off timing of a routed top whose gate clones are all clocked (failures
trimmed; each also failed under its pending row, which it names)::

  PASS  equiv        6 of 6 items passed, 52 s
  PASS  structure    7 of 7 items passed, 57 s
  PASS  crossings    10 of 10 items passed, 212 s
  OPEN  electrical   7 of 19 items passed, 2025 s
          fail slew/func/SS: 5267 pins over; worst _093624_/A 2.261 ns (at most 0.32)
          fail slew/func/TT: 2419 pins over; fail slew/func/FF: 2230 pins over (the same in every mode)
          fail capacitance/shift/SS: 37 pins over; worst gen_bank[7].u_scan_gate.gen_bit[4].u_cell/Y 221.9 fF (at most 92.16)
  PASS  parasitics   3 of 3 items passed, 2027 s
  OPEN  slack        46 of 60 items passed, 2029 s
          fail output_setup/func/SS: -0.16045 ns, u_read_cluster.g_reader[3].u_sequencer.queue_open to rdreq3_ready
          fail setup/func/SS: -0.37307 ns, gen_bank[0].u_bank/lane7_data[95] to gen_lane[7].u_lane_combiner.lane_data[95]/D; 3066 of 36162 endpoints miss
          fail setup/func/TT: -0.10748 ns, gen_bank[0].u_bank/lane6_data[138] to gen_lane[6].u_lane_combiner.lane_data[138]/D; 151 endpoints
          fail hold/func/SS: -0.071671 ns, gen_stream[1].u_east_stage3.select_out[0] to gen_bank[4].u_bank/wr1_valid; 314 endpoints
          fail hold/func/TT: -0.085209 ns (same path), 936 endpoints; fail hold/func/FF: -0.088422 ns, 1929 endpoints
          (hold the same in the capture and shift modes)
          fail removal/capture/SS and removal/shift/SS: -0.053132 ns, rst_core_n to u_reset_sync.first_stage/SETN

The timing audits of the same run then finished (8,150 s in all)::

  PASS  exceptions   3 of 3 items passed, 8145 s
  OPEN  clocks       21 of 24 items passed, 8146 s
          fail port_skew/func/SS/clk_core: 0.10833 ns (at most 0.05555), gen_lane[7].u_lane_combiner.lane_valid/CLK at 1.289, mean 1.397; 125 of 5404 port registers over
          fail port_skew/func/TT/clk_core: 0.084039 ns, gen_stream[1].u_ingress.beat_ref[43]/CLK at 0.9564, mean 1.04; 512 of 5404 over
          fail port_skew/func/FF/clk_core: 0.099954 ns, gen_stream[1].u_ingress.beat_ref[43]/CLK at 0.7264, mean 0.8264; 514 of 5404 over
          (clock slew at TT 57.5 ps against 60 ps, clk_fabric port skew 45.8 ps against 166.7 ps and the
          test modes' port skew against 500 ps pass)
  PASS  constrained  26 of 26 items passed, 8146 s
  PASS  sdc          30 of 30 items passed, 8150 s
  figures: period_ns=1.111 setup_slack_ns=-0.37307 hold_slack_ns=-0.097501 timed_endpoints=1.1503e+05
           exceptions=19 excepted_endpoints=1302 max_delays_ns=2.672

The sign-off setup at SS equals the flow's report (-373.1 ps); FF setup
passes. Sign-off's port skew is the largest distance of a port register's
clock arrival from the mean of them all; the project's clock report reads
the same registers (1,289.2 ps is lane 7's valid register in both). The removal miss on the reset synchronizer in the test modes is
the one the fifth pass's sign-off showed (-11 ps then).

Whole sign-off run on the routed database
-----------------------------------------

``signoff run signoff/capbuf.toml -D stage=routed -j 4 --out
build/signoff_full7`` on ``routed.odb``, ``routed.gds`` and ``synth.v``,
commit 52e5041, 18,520 s (about 5 h 9 min, with the ECO round's repair and
detailed route beside it from its first half hour, and swap in use). Its
verdict and the lines that matter (pending notes trimmed)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 32 s
          fail cells: 72454 cells (at most 54000), buffers and ties aside; 36000 planned
  PASS  design, structure, equiv, bench, coverage, gatesim, rtl, mutants
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed, 1305 s
  PASS  crossings    10 of 10 items passed, 1669 s
  PASS  lvs          7 of 7 items passed, 2800 s
  PASS  power        4 of 4 items passed, 3612 s    (total 301 mW on the workload, TT)
  PASS  macros, placement, parasitics, corners
  OPEN  electrical   7 of 19 items passed, 6199 s   (the same as the run with --only)
  OPEN  slack        46 of 60 items passed, 6203 s  (the same as the run with --only)
  PASS  ir           2 of 2 items passed, 10797 s
          drop/VDD 1.9207 % (at most 2), 13.4 mV at gen_bank[4].u_bank
          drop/VSS 1.8526 % (at most 2), 13 mV at gen_bank[5].u_bank
  PASS  drc          3 of 3 items passed, 12838 s
          note: the deck ran on 1169 of the die's 5842 windows; --seed draws others
          note: 459059 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  exceptions   3 of 3 items passed, 14831 s
  OPEN  clocks       21 of 24 items passed, 14832 s (the same as the run with --only)
  PASS  constrained  26 of 26 items passed, 14832 s
  PASS  sdc          30 of 30 items passed, 14835 s
  FAIL  routing      5 of 6 items passed, 18520 s
          fail pending/*: nothing fails under the pending row capbuf:routing: remove the row
  OPEN  levels       0 of 1 items passed
          fail capbuf_bank: build/signoff/capbuf_bank/report.json says PASS, but changed since:
          rtl/capbuf_ingress.sv, rtl/capbuf_round_robin.sv, rtl/capbuf_scoreboard.sv, ... and 4 more
  PASS  goals        3 of 3 items passed
  PASS  faults       1 of 1 items passed
  OPEN  record       0 of 1 items passed
          error run: runs/signoff.csv has no row for capbuf: run once with --record, and commit it
  SIGNOFF FAIL capbuf (not signed off): 24 passed; failed: routing; open: size, slack, clocks,
  electrical, levels, record; not applicable: frozen, antenna, rebuilt

The routing check passed (no open, short or rule violation on 128,381
signal nets, nothing above M7), so its pending row was the only failure
and has been removed. This is the first whole sign-off run of a routed
top. The levels check wants the bank's own sign-off run again, since its
report is older than RTL files that it lists. ``scripts/ir_split.py --top
build/signoff_full7/report.json`` reads 0.330% for the bank and 1.921% for
the top, 2.250% in all against 3%, and passes.

Whole sign-off run on the final database
----------------------------------------

The bank's sign-off was run again on the current files (SIGNOFF PASS, 28
checks), and the levels and record rows were taken out of the pending list.
``signoff run signoff/capbuf.toml --record -j 7`` then ran on the final
database after the ECO round, at commit cf71a99, in 4 h 58 min::

  OPEN  size         1 of 2 items passed, 33 s
  PASS  design, bench, structure, equiv, coverage, placement, gatesim, mutants, rtl
  PASS  grid, lvs, macros, crossings, parasitics, corners, drc, power, exceptions
  OPEN  electrical   7 of 19 items passed, 4344 s
  OPEN  slack        44 of 60 items passed, 4345 s
  OPEN  clocks       21 of 24 items passed, 12546 s
          fail port_skew/func/SS/clk_core: 0.081472 ns (at most 0.05555), ... 228 of 5404 port registers over
          fail port_skew/func/TT/clk_core: 0.056269 ns (at most 0.05555), ... 1 of 5404 port registers over
          fail port_skew/func/FF/clk_core: 0.064042 ns (at most 0.05555), ... 107 of 5404 port registers over
  PASS  constrained, sdc, ir, routing, levels, goals, faults
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN capbuf (not signed off): 26 passed; open: size, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, record

Every failure stands on the pending list. Slack and electrical read as in
the run with ``--only`` above. The port skew fell from 108.3 ps to 81.5 ps
at SS with the round's clock balance. The drc check again covered 1,169 of
the die's 5,842 windows, and power read 301.4 mW. The recorded figures are
in runs/signoff.csv.
