Capture buffer specification
============================

The capture buffer stores the two observation streams of the radio unit's DPD
path, one per ORx, and serves time windows of them to eight per-chain
estimators. Each stream delivers one beat per 900 MHz cycle (3.6 GS/s as four
samples a beat). A beat holds four reference and four feedback samples of
16-bit I and Q, a 64-bit timestamp and an 8-bit capture tag. Software arms
captures and reads their status over a 32-bit AHB-Lite port on the 300 MHz
fabric clock.

The design is one top level, ``capbuf``, over eight copies of one hardened
partition, ``capbuf_bank``. Each bank holds four 256 x 128 single-port SRAMs,
32 in all, built in ASAP7. The behaviour at the ports and registers is given
in *Capture buffer interface*; this note gives the structure, the sizes and
the margins behind it.

Data flow
---------

Beats of a stream go to the banks in turn: ring position p lies in bank
``p mod BANKS`` at row ``p div BANKS``. A bank holds, for each stream, a
reference macro and a feedback macro, so that a read of one position gives
256 bits from two macros at once. Each stream thus owns a ring of
``BANKS x 256`` beats (2,048 at eight banks).

Readers issue window requests (slot, offset, count, id). A reader sequencer
queues four windows, picks the oldest that can be served, and walks it one
beat a cycle. Each beat needs one of 16 targets (bank, stream), and each
target takes at most one access a cycle. The write of a stream always wins
its target. The read allocator shares the remaining targets among the readers
by round robin. Each bank sends the beats it reads to the lane of the reader
that asked, and the top combines the eight banks per lane by OR, because at
most one bank serves a lane in a cycle.

Units
-----

===================== ========= ===================================================================
Unit                  Level     Contents
===================== ========= ===================================================================
ingress (x2)          top       stream input registers, first write-bus stage
write stages (x4)     top       two further write-bus stages, one copy for banks 0 to 3 and one for 4 to 7, per stream
scoreboard            top       16 slots, tag and timestamp match, write positions, counts, status
sequencer (x8)        top       request queue, offset split, window decode, beat register, credits
allocator             top       16 round-robin arbiters with write blocking, grant registers
lane combiner (x8)    top       OR of the banks' lane outputs, side-band delay, lane output register
AHB slave             top       register file on ``clk_fabric``, wait states, core-in-reset handling
control               top       core side of the command and status crossing
reset synchronizer    top       asynchronous assertion, two-stage release, test-mode bypass
bank (x8)             partition write and read command registers, four SRAMs, crossbar slice, lane registers
===================== ========= ===================================================================

The SRAMs (``capbuf_sram``), clock gates (``capbuf_clock_gate``) and
synchronizers (``capbuf_sync``, ``capbuf_reset_sync``) sit behind wrappers.
The sequencers, the allocator and the scoreboard form the read cluster
(``capbuf_read_cluster``), which is placed as one group beside the keep-out.

Pipelines
---------

Write path
~~~~~~~~~~

===== ========================================= ================
Edge  Register                                  Place
===== ========================================= ================
t     stream input register                     west column
t+1   write decision and first bus stage        west column
t+2   second bus stage (two copies)             strip
t+3   third bus stage (two copies)              strip
t+4   bank write register (``wr0_``, ``wr1_``)  bank
t+5   SRAM write                                bank
===== ========================================= ================

Every bank sees the same number of stages, so a beat reaches its SRAM
exactly five edges after it was sampled at the pins. The scoreboard's write
decision at t + 1 also feeds the allocator's write schedule, which is
relayed once more so that at grant edge G the allocator blocks the target of
the beat sampled at G - 3, whose SRAM edge G + 2 is the read's.

Slot match
~~~~~~~~~~

The beat sampled at t is matched against the slots, written or dropped, and
counted in the one cycle before t + 1, because the write schedule and the
judgement count N(G) both rest on that edge. That cycle holds the 64-bit start
compare of every armed slot, the OR of the starts over the slots of a stream
and the count gate of every slot, so the scoreboard keeps all else out of it.

* The match registers of a stream (timestamp, tag and valid) are held four
  times in the read cluster, one copy beside each group of four slots, and
  each slot selects its stream's beat with four copies of its stream flag.
* The tag, state and stream terms of a start are formed beside the compare,
  which then passes one gate into the OR.
* The count decision is the enable of the slot's count gate, not a select in
  front of the count registers, and the counted values are formed before it
  arrives.
* Each slot counts its own bank, which equals the stream's write bank while
  the slot counts, and registers the bound of its judgement view with the
  count. The decode of queued windows thus starts from registers and never
  waits for the write position. The bound and the base bank are held once for
  readers 0 to 3 and once for readers 4 to 7.
* The allocator reads the write schedule from a write register of its own.

Read path
~~~~~~~~~

===== ================================================= ==================
Edge  Register                                          Place
===== ================================================= ==================
0     request queue entry, offset already split         read cluster
1     window decode into the beat register              read cluster
2     grant register (``rd0_``, ``rd1_`` drivers)        read cluster
3     bank read command register                        bank
4     SRAM address sampled                              bank
5     bank lane register (crossbar slice)               bank
6     lane output register                              top strips
7     estimator takes the first beat                    outside
===== ================================================= ==================

The request is accepted at edge 0 and its first beat is taken at edge 7, so
the read latency is 7 cycles. The eighth cycle that the requirements allow
is used by the one stall of a first beat that meets the write of its bank,
so no stage may be added to this path. The lane OR across the bank row must
close in one cycle. It is built as two chains of 2-input ORs, one from each
end of the row, that meet at the lane register, so that any east-west cut of
a strip carries one copy of a lane's 256 bits. Synthesis keeps each link;
left to itself it balanced the OR into trees that gathered four banks' bits
in one place and overflowed the strips (4 x 1,024 wires across the middle of
the north strip). The chains cost about 7,000 more cells than the trees.
Each link stands outside its bank's edge, above or below the pin it takes.
The 1,024 links of a bank edge are spread over the 96 rows nearest the edge
(26 um) in pin order, the same way at every bank, so each chain segment runs
along one row.

The offset is split into a bank offset and a row offset (``offset mod
BANKS`` and ``offset div BANKS``) between the pins and the queue. The decode
stage therefore adds two small fields with a carry and needs no divider at
six or seven banks.

Grant loop
~~~~~~~~~~

Each cycle a sequencer's beat register selects a target, the scoreboard and
credit checks decide whether it may ask, the target's arbiter picks one
reader, and the grant moves the beat register on. The next request depends
on this grant and grant order is fixed cycle for cycle, so the loop cannot be
pipelined. It is shortened by structure:

* The sequencer's registers hold the window as it stood before the last
  grant, beside a registered copy of that grant. The current beat is the held
  beat, or the one after it if the copy is set. The held beat and the two
  after it are kept as banks with a row carry each over one row offset, so
  that neither the entry into service nor a compare waits for an increment.
  The grant itself loads only the service state and its own copies.
* The scoreboard check and the credit check are computed a cycle early for
  both outcomes (granted and not granted), from the values that the count,
  the write schedule and the credit input will hold at the grant edge. The
  request for each outcome is registered one-hot over the 16 targets, and
  each credit check in a register beside it.
* The first beat of a window is checked in the decode stage against per-slot
  bounds. The row offset is compared with the bound's row for both values of
  the carry out of the base bank plus the bank offset, and the carry selects
  at the end. A window that has waited in the queue for a cycle is decoded a
  cycle ahead into registers of its own, from the view that the scoreboard
  forms for the coming edge. Only a window accepted at the last edge is
  decoded in the cycle, through lookups of its own from one-hot copies of
  its slot.
* The allocator keeps its own registered copy of each reader's grant beside
  the arbiters, held for each half of the targets in both polarities, and
  selects each reader's request with it. What remains in
  the loop is that 2:1 select, the 8-way round robin, whose order is formed
  from its pointer register alone, and the OR of the 16 grants of a reader.
  All of it lies inside the allocator, and the grant travels to the reader
  once.
* The base row of the window's slot is taken into a register as the window
  enters service, so the row that the allocator reads with the grant is one
  add from registers. A window asks only once its slot has started, and an
  arm makes the window lost first, so the base row cannot change under it.

The B0 change lands in the early check and in the decode stage's first-beat
check, not in the round robin. The loop-rework record in runs/ gives the
paths before and after.

Judgement timing
~~~~~~~~~~~~~~~~

A read granted at G samples its SRAM at G + 2. The writes that reach an SRAM
before that edge are those of beats sampled at the pins up to edge G - 4. A
slot's count as of those beats decides complete, committed and lost, as the
interface note gives. The write sampled at G - 3 reaches its SRAM at G + 2
itself, on one bank, and the allocator keeps reads off that target. No read
can therefore see a row that is being overwritten at its own edge, and a
capture's last beat is in its SRAM before any read that relies on it.

Sizing
------

``BANKS`` is an RTL parameter from 6 to 8, default 8, chosen at the first
synthesis as the count that comes nearest 170,000 placed cells. A count
other than eight needs its own floorplan. The aggregate throughput target
scales as ``6 x BANKS / 8`` beats per cycle.

Throughput
~~~~~~~~~~

A lone reader gets one beat per cycle. Its beats step through the banks at
the same rate as the writer of its stream, so it can meet the write at most
once, on its first beat, and then stays one bank away. Readers of one stream
share the ``BANKS - 1`` targets that the write leaves free. Readers that
collide spread over the free bank phases after a few stalls, so eight readers
on one stream settle at seven beats per cycle and the aggregate with both
streams writing stays above six.

Credits
~~~~~~~

A beat granted at G is taken at G + 5; with the estimators' usual return of
four cycles, its credit is counted for grants from G + 10. Sixteen credits
therefore keep one beat per cycle with six to spare.

Clocks and resets
-----------------

``clk_core`` (900 MHz) enters on the north edge, on M7 at x = 692.8 um, in
the middle of the channel between banks 3 and 4. A trunk runs down that
channel to a root at its south mouth (692.8, 248.6 um), below the rows of
the lane links, and from the root a line of its own reaches every bank clock
pin and every register region. The trunk, the bank branches and the lines
run on M6 and M7 under a rule of double width and double spacing, so that
registers on port paths stay within 30 ps of the mean arrival at every
corner. Each bank builds its own tree from the centre of its south edge, and
the top tree is balanced to the banks' insertion delay.

As built, the trunk and lines carry a ``BUFx12`` every 120 um, and every line
starts with a buffer at the root, so that the root drives only buffer inputs
beside it. The clock wires are estimated at 13 ohm/um and 0.18 fF/um, the
rate that the trunk's trial route measured on its extraction (*Trial route
of the clk_core trunk*). The bank row is halved twice from the root, and each
bank takes its clock from the last branch point at its pin, so every bank
branch has the same length and buffers. The other registers fall into
regions: the west column in two halves, and the north strip and the south
region in eighths, one bank pitch each. Each region has a line from the root
(to the north strip through the channel nearest its middle), a head buffer
and a tree of its own. The west column and bank 7 lie about equally far from
the root. Clock gates are cloned so that each copy drives at most 12
flops. Delay buffers between the end of each region's line and its head
bring its registers to the banks' earliest registers (the bank pin's arrival
plus the view's shortest clock tree path, 138 ps at SS). The view's arcs
already count the bank's own tree from the pin, and its write inputs are
captured by its early registers, so a top matched to the bank's latest
register (249 ps) lost 110 ps on every path into a bank. After global routing, the route
stage measures each region's registers on the routed estimates and adds or
takes away delay buffers, so that each region comes to the same reference,
the banks' earliest registers, with the smaller of its offsets at SS and FF
(the ECO stage does the same once on the extraction). It then delays each
gate clone of the lane data registers that comes early, so that the lane
registers, which capture the lane chains out of the banks and drive the lane
pins, stand 25 ps after the mean of all the top's registers, the mean that
the port budgets count from, within the 5% of the period that the port
registers may stray from it.

``clk_fabric`` (300 MHz, asynchronous) clocks only the AHB slave and its
registers in the west column. Commands and status reads cross by a
four-phase request and acknowledge handshake with the data held, and each
crossing goes through a two-flop synchronizer. The fabric side also takes a
synchronized copy of the core's ready flag, which makes it answer at once
with ERROR while the core is in reset and withdraw any request that waits.

``rst_core_n`` asserts asynchronously and is released through a two-stage
synchronizer. Its output reaches about 12,000 flops across the die, which no
single cycle covers (the first fenced placement missed by 1,319 ps), so each
region (west column, north strip, south region, read cluster, bank row) takes
a registered copy and each unit registers that copy once more beside its own
flops. The units therefore act on the reset two edges after the synchronizer,
and lanes may still present beats at the first three edges after the pin
falls. The command registers take the synchronizer's output directly, so that
no command is taken once the pin is low. The banks take a two-stage copy with
one register beside each bank, and the core is ready once that copy is
released. Outside the synchronizers every flop has a synchronous reset,
because the kit's scan flops have none; the copies are plain registers of the reset itself.
``rst_fabric_n`` is released synchronously by the chip, as AHB-Lite
requires, and is used as delivered.

Scan and clock gating
---------------------

All flops are swapped to ``SDFHx1`` and stitched by location. Each chain
stays in one clock domain and never ends on a synchronizer's first stage. The
bank has eight chains on its own scan ports. The top has 17 chains: 16 on
``clk_core``, which pass through the banks' chains, and one on
``clk_fabric``. Shift and capture run at 100 MHz on the functional clock
pins, so capture is a stuck-at capture. Each bank scan input is driven by an
AND with ``scan_en`` (``capbuf_scan_gate``), which the stitch feeds from its
chain, so that in the functional mode the banks' scan inputs stay at 0, as
the RTL has them, and the scan wires between banks do not toggle. The stitch
gives each top chain an AND with ``scan_en`` at its scan input pin and at its
scan output pin as well. A chain's first and last flops lie up to a
millimetre from its pins (on the fourth pass the scan outputs missed setup in
the functional mode by 857 ps), and with the gates no path joins a scan pin
to a chain outside shift. The RTL ties the scan outputs low, which the gated
outputs equal with ``scan_en`` at 0.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``capbuf_clock_gate``, with
``scan_en`` on the test enable. We gate the data of the lane registers per
lane, the write data per stream, the slot registers and the sequencer
queues. A slot's count registers are gated by the count decision itself.
Valid and state flops are never gated. Every gate's enable includes
the synchronous reset, and a lane register's gate opens in the cycle it loads
a beat and in the cycle after, so that the register returns to zero before
the OR.

Floorplan
---------

Bank
~~~~

The four macros of a bank stand in one row across its middle, in two facing
pairs, and are never rotated:

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Contents
     - Orientation
   * - 1
     - stream 0 reference macro
     - MY, pins east
   * - channel A
     - reference half of the crossbar and lane registers
     -
   * - 2
     - stream 1 reference macro
     - R0, pins west
   * - 3
     - stream 0 feedback macro
     - MY, pins east
   * - channel B
     - feedback half of the crossbar and lane registers
     -
   * - 4
     - stream 1 feedback macro
     - R0, pins west

Lane bits 0 to 127 come only from the reference pair and bits 128 to 255
only from the feedback pair, so each half of the crossbar stays in its
channel.

.. list-table::
   :header-rows: 1

   * - Bank port
     - Signals
     - Edge
   * - ``lane0_`` to ``lane3_``
     - valid, data[255:0]
     - north
   * - ``lane4_`` to ``lane7_``
     - valid, data[255:0]
     - south
   * - ``wr0_``
     - valid, row[7:0], ref, fb
     - north
   * - ``wr1_``
     - valid, row[7:0], ref, fb
     - south
   * - ``rd0_``, ``rd1_``
     - valid, row[7:0], lane[2:0]
     - south
   * - clock, reset, scan, test mode
     -
     - south, centre

Signal pins are on M5 at a pitch of two tracks at least, and the bank's M5
straps stop short of the pin edges. Supply pins are the M6 straps. The bank
routes on M1 to M6, and its outline is sized to 52% utilization (cells and
macros over the core) after the first synthesis.

Top
~~~

The top is 1,266 x 452 um (2.8:1). The eight banks stand in one row with
10 um channels. The row lies north of the keep-out, so that no channel runs
near it. The plan's 3:1 outline (422 um) overflowed the north strip and the
band under the banks at global route, so the die grew in height by 30 um, as
the floorplan rule below allows, and the south region took the 30 um.

============ ============ ============ ==========================================================
Region       x (um)       y (um)       Contents
============ ============ ============ ==========================================================
west column  0 to 130     0 to 452     ingress, first write stage, AHB slave, crossings
bank k       130 + 142k   279 to 389   bank k (132 um wide)
north strip  130 to 1266  389 to 452   lane combiners 0 to 3, stream 0 write bus
south region 130 to 1266  0 to 279     keep-out, read cluster, control, lane combiners 4 to 7, stream 1 write bus
keep-out     491 to 521   211 to 241   no cells, no routing below M5
============ ============ ============ ==========================================================

The streams' timestamp, tag and valid input registers feed only the slot
match, so they stand with the read cluster rather than in the west column,
and their pins sit low on the west edge at the cluster's height.

The keep-out is centred at 40% of the width (506 um) and mid-height
(226 um). The nearest channel (546 to 556 um) is 25 um east of it and the
bank row 38 um north. The read cluster sits south of banks 2 and 3
(394 to 708 um, 88 to 224 um), so the read command pins are on the banks'
south edges; its north edge crosses the keep-out. A 55 um band between the
cluster and the banks carries the chains of lanes 4 to 7 (1,024 wires), both
halves of the stream 1 write bus (530) and the read commands (about 190). At
35 um the band overflowed at global route. The wires of lanes 4 and 5 from
the band down to their pins cross the cluster. A cluster moved west of the
lane pins (300 to 545 um) put the read commands to bank 7 at -294 ps at
placement. The core side of the command crossing stands with
the cluster, which its command fields feed.

Streams, AHB, ``clk_fabric``, resets and scan are on the west edge, readers 0
to 3 on the north edge and readers 4 to 7 on the south edge, west to east.
``clk_core`` enters on the north edge at the middle of the channel between
banks 3 and 4 (693 um, on M7). A reader's request and credit pins sit above
or below the cluster's west part (414 to 545 um). The lane pins of both
edges take the same 280 um around the row's middle (553 to 833 um), so that
no lane's OR point is more than about 600 um from a bank. About
1,300 wires run east to west in the north strip and 1,400 in the south
region. In the strips global routing keeps only a small share of M2 and M3
for them, so that the lane chains take M4 and M6. The north strip is the
tightest place; if it overflows at global route, the bank row moves south by
up to 25 um, which keeps every channel at least 20 um from the keep-out. The
outline does not grow. The top routes on M1 to M7.

Power grid and IR drop
----------------------

The bank's grid has M1 rails, M5 straps across the macros' M4 supply
stripes and M6 straps that carry its supply pins. The top adds M1 rails in
its own rows, M5 and M6 straps in the strips and M7 straps over everything,
which carry its supply pins. The top has no metal above M7, because M8 and
up belong to the chip. The keep-out has no supply metal below M5.

The requirements allow 3% of static drop per rail in all. Since the drops of
the two levels add, we give the bank 1% and the top 2%, at 5 mW per SRAM.

The requirements give no feed pitch, so we state one: the chip's grid lands
on the top as horizontal M8 straps, one of each rail every 40 um (VDD at
20 um from the south edge, VSS at 40 um, and so on), on the top's vertical
M7 straps (0.544 um wide, 10.8 um apart for the pair). Each crossing of a
chip strap with a top strap of its rail is a feed point, and
``scripts/power_sources.tcl`` writes them into the sign-off configuration.

Timing
------

Setup is checked at SS (0.63 V, 100 C), hold at SS and FF, power and IR at
TT. Cells and nets carry a 5% OCV derate and the SRAMs 10%, because their
Liberty is typical-only at 0.7 V; every figure that rests on the SRAM model
is an estimate. Setup uncertainty is 33 ps on ``clk_core`` and 100 ps on
``clk_fabric``, hold uncertainty 8 ps. No more than 25% of the cells are
SLVT, and flops and clock buffers are RVT.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Counted from
   * - ``obs<s>_*``
     - 400 ps input
     - mean ``clk_core`` arrival at the port registers
   * - ``rdreq<r>_*``
     - 450 ps input and output
     - mean ``clk_core`` arrival
   * - ``rdlane<r>_*``
     - 500 ps input and output
     - mean ``clk_core`` arrival
   * - ``ahb_*``
     - 1,800 ps input and output
     - mean ``clk_fabric`` arrival

Where the requirements give one figure for an interface, it applies to both
directions. Minimum delays are 0, so every input holds against an edge at the
mean arrival. Ports are driven by ``BUFx4f_ASAP7_75t_R`` and loaded with
10 fF. In the scan modes both clocks run at 10 ns.

The B0 change lengthens the early check and the decode stage's first-beat
check. A0 must therefore close every path into a beat register, a next-beat
register or an eligibility flop, and the loop itself, with at least 150 ps of
setup slack at SS. The B0 patch is timed at placement beside A0, and A0
carries spare cells in the cluster for it (at least 300 gates and 16 flops,
inputs tied). The placement's setup repair stops at zero slack, so it ends
with a round that holds these endpoints and the judgement bound's to the
period less 160 ps (the reserve and 10 ps for legalization). The exception
is removed before the database is written.

Revision B0
-----------

B0 lets a reader take a beat whose row the stream has committed, before its
capture is complete. It is delivered as an ECO on the routed A0 database.
The RTL change is a patch in eco/, which the build applies to a copy of the
sources. The partitions and the clock tree stay frozen, at most 400 top cells
are added or moved, and new flops join existing clock leaves and scan chains.
The ECO is proved equivalent to the patched RTL.

RTL freeze
----------

The A0 RTL is frozen at commit 857138e. Those sources were placed within 5%
of the period and routed in the fifth top pass, whose routed database was
streamed to GDS and run through sign-off. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, and each
one is listed here with that reason.

============================================ ==============================================================
Change                                       Reason
============================================ ==============================================================
read cluster and allocator timing rework,    placement report of the frozen RTL: 4.5 to 37 ps on the paths
no change at any port or in any cycle        that must keep the 150 ps B0 reserve (*Top A0, placement
                                             within 5% of the period*; *Top A0, the B0 timing reserve in
                                             the read cluster*)
============================================ ==============================================================


The top outline that this floorplan gives, with each bank at 52% utilization
at the start of its flow, is 1,266 x 452 um, or 572,232 um2.
