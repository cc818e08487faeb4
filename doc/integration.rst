Integration notes
=================

``capbuf`` is delivered as one hard block of 1,266 x 452 um (572,232 um2),
with eight ``capbuf_bank`` partitions in a row across its upper half. It
routes on M1 to M7 and brings its supply on M7, so M8 and above over the block
belong to the chip. The estimators sit above and below it, and the streams and
the AHB port connect on its west edge. The behaviour at the ports is in *Capture buffer
interface*, and the views are described in *Hand-off views*.

Pins
----

Every pin lies on the die edge. Within a group the pins are spread evenly
over the span given, in name order. Coordinates are in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 42 12 26 10

   * - Pins
     - Edge
     - Span
     - Layer
   * - ``obs1_ref``, ``obs1_fb``
     - west
     - y = 4 to 128
     - M4
   * - ``obs0_valid``, ``obs0_ts``, ``obs0_tag``, ``obs1_valid``,
       ``obs1_ts``, ``obs1_tag``
     - west
     - y = 130 to 200
     - M4
   * - ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y = 202 to 222
     - M4
   * - ``ahb_*``
     - west
     - y = 224 to 290
     - M4
   * - ``obs0_ref``, ``obs0_fb``
     - west
     - y = 292 to 448
     - M4
   * - ``clk_core``
     - north
     - x = 692.8
     - M7
   * - ``rdreq<r>_*`` and ``rdlane<r>_credit``, r = 0 to 3
     - north
     - x = 413.9 + 32.7r, 32.7 wide
     - M5
   * - ``rdreq<r>_*`` and ``rdlane<r>_credit``, r = 4 to 7
     - south
     - x = 413.9 + 32.7(r - 4), 32.7 wide
     - M5
   * - ``rdlane<r>_valid``, ``data``, ``id``, ``last``, ``error``, r = 0 to 3
     - north
     - x = 552.8 + 70r, 70 wide
     - M5
   * - ``rdlane<r>_valid``, ``data``, ``id``, ``last``, ``error``, r = 4 to 7
     - south
     - x = 552.8 + 70(r - 4), 70 wide
     - M5

Each reader's request and credit pins face the west part of the read
cluster, and its lane pins take the same 70 um on its own edge, so readers r
and r + 4 sit opposite each other. The lane pins of both edges are centred
on the middle of the row (553 to 833 um). The streams enter on the west edge
at the height of the logic that they feed: stream 0's samples near the top
for the north write bus, stream 1's near the bottom for the south write bus,
and the timestamps, tags and valids in between for the slot match.

Clocks
------

``clk_core`` (1.111 ns) enters on the north edge at x = 692.8 um on M7, at
the middle of the channel between banks 3 and 4. Note that this is between
the M5 pins of lanes 1 and 2. Inside, the trunk runs down that channel to a
root 30 um below the bank row, and from the root equal branches reach the
eight bank clock pins and one line each reaches the top's register regions.
The trunk, branches and lines use ``BUFx12_ASAP7_75t_R`` every 120 um on M6
and M7, with double width and double spacing. The chip should route its
``clk_core`` net to the pin from the north on M7. The top's registers are
balanced to the banks' earliest registers.

``clk_fabric`` (3.333 ns) enters on the west edge with the resets and scan
pins and clocks only the AHB slave and its registers in the west column. The
two clocks are asynchronous, and the block needs no phase relation between
them. In the capture and shift modes the tester drives both pins at 10 ns.

The constraints drive every input, the clock pins included, from a
``BUFx4f_ASAP7_75t_R``, and the clock paths are held to 80 ps of slew at SS.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, not
from the clock pin. An input budget is the time that the chip may take after
that edge, and an output budget the time that the chip needs before the next
one. Minimum delays are 0, so every input must hold against an edge at the
mean arrival, and the outputs are timed for a capturing register with no
hold requirement at that edge. Outputs are loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``obs0_*``, ``obs1_*``
     - ``clk_core``
     - 400 ps
     -
   * - ``rdreq<r>_*``
     - ``clk_core``
     - 450 ps
     - 450 ps (``ready``)
   * - ``rdlane<r>_*``
     - ``clk_core``
     - 500 ps (``credit``)
     - 500 ps
   * - ``ahb_*``, ``rst_fabric_n``
     - ``clk_fabric``
     - 1,800 ps
     - 1,800 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_fabric``
     - 500 ps
     - 500 ps

The scan modes keep these budgets against the 10 ns tester clocks.

* ``rst_core_n`` is asynchronous in the functional mode. It has no hold
  check, and its paths are bounded to 1,111 ps from the pin. That bound
  includes the combinational path that forces every ``rdreq<r>_ready`` low,
  so the chip sees ``ready`` fall within one core period of the reset pin.
  In the capture and shift modes the tester drives ``rst_core_n`` on
  ``clk_core`` with a 500 ps input budget.
* ``test_mode`` and ``scan_en`` are constant in each mode and are not
  timed. The chip must set them before a mode starts and hold them through
  it.
* The two clock domains meet only inside the block, through its
  synchronizers. No port path crosses between them.

The hand-off SDC names, for each clock, the port register nearest the mean
arrival at SS, TT and FF as the reference of every budget. The Liberty views
give the same paths as arcs from the clock pin, with the block's clock tree
included.

Clock insertion and skew
------------------------

On the seventh pass ``clk_core`` still entered on the west edge, and its
trunk crossed 700 um before the root. Its figures, on the final database
after the ECO round (runs/top_a0_pass7.rst), are the only routed ones so far:

* The port registers saw ``clk_core`` 1,396.3 to 1,548.4 ps after the pin at
  SS, with a mean of 1,477.8 ps.
* Sign-off reads the port-register skew as the largest distance from that
  mean: 81.5 ps at SS, 56.3 ps at TT and 64.0 ps at FF, against 55.6 ps
  (5% of the period). This is open.
* The bank clock pins lay within 20.3 ps of each other, and one ``clk_fabric``
  port register lay 45.8 ps early, within its 166.7 ps.

The north entry is built to bring every register within 0.8 ns of the pin at
SS, and detailed routing starts only once global route meets that and holds
the port registers within 55.6 ps of their mean at SS, TT and FF. A trial
route of the trunk alone put the bank clock pins 402 to 413 ps after the pin
at SS and the latest register at about 0.72 ns, an estimate
(runs/top_a0_clock_trial.rst).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 46 20

   * - Reset
     - Assertion and release
     - Minimum length
   * - ``rst_core_n``
     - Asserted at any time, asynchronously. Released through a two-stage
       synchronizer inside. ``rdreq<r>_ready`` is high again at the latest
       in the cycle before the eighth ``clk_core`` edge after the pin rises,
       so a request can be accepted at that edge.
     - 32 ``clk_core`` cycles
   * - ``rst_fabric_n``
     - Must be released synchronously to ``clk_fabric``, as AHB-Lite
       requires, and is used as delivered. The first transfer after its
       release is served.
     - 4 ``clk_fabric`` cycles

* The estimators' request and lane ends must be reset by ``rst_core_n``
  too. A core reset restores each lane's 16 credits, so an estimator that
  kept its credit count across the reset would return credits for beats
  that the block has already forgotten. The estimators take no beat while
  ``rst_core_n`` is low, although a lane can still present one at the first
  three edges that sample it low.
* ``rdreq<r>_ready`` is low from the assertion of ``rst_core_n`` until the
  core is ready again.
* The two resets are independent. While the core is in reset, AHB command
  and status accesses end with ERROR, and software should read STATUS and
  re-arm its slots once the core is ready.
* With ``test_mode`` at 1 the synchronizer is bypassed, and ``rst_core_n``
  drives the core's reset directly. Otherwise the block behaves in the
  capture mode as in the functional mode.

Scan and test modes
-------------------

=========  =============  ===========  ==========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==========================================
func       0              0            ``clk_core`` 1.111 ns, ``clk_fabric`` 3.333 ns
capture    1              0            both 10 ns from the tester (stuck-at)
shift      1              1            both 10 ns from the tester
=========  =============  ===========  ==========================================

The block has 17 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
15 are on ``clk_core``, and each passes through four of the banks' 64
chains. Chain 16 is on ``clk_fabric``. Each top chain has an AND with
``scan_en`` at its scan input and its scan output pin, so ``scan_out`` is 0
outside shift. Every clock gate takes ``scan_en`` on its test enable. No
chain ends on a synchronizer's first stage. The two flops of the core reset
synchronizer and the spare flops for the ECO are on no chain. The stitch
writes the length of every chain to ``build/top/reports/scan_chains.txt``.

Power
-----

The block has one supply, VDD and VSS. Its grid has M1 and M2 rails, M5 and
M6 straps, and vertical M7 straps over the whole die, 0.544 um wide, one of
each rail every 10.8 um, which carry the supply pins. The block has no metal
above M7.

The chip's grid must land on the block as horizontal M8 straps, one of each
rail every 40 um, VDD at y = 20 um and VSS at y = 40 um from the south edge
and then every 40 um, with a via at every crossing of an M8 strap with an M7
strap of its rail. The IR check of the block takes each such crossing as a
feed point: 1,290 for VDD and 1,287 for VSS, written by
``scripts/power_sources.tcl`` (``make top-power-sources``). A chip grid with
another pitch or offset needs the feed points written again and the drop
measured again.

The static drop may take 3% per rail over both levels, at TT with 5 mW per
SRAM. The bank has 1% of it and the top 2%, since their drops add. The bank
reads 0.33% (runs/bank_a0_signoff4.rst). The top's figure on the new M7 grid
is not measured yet (see Figures). On the seventh pass, which still fed the
top through M8 straps of its own every 10.8 um, the top read 1.92% on VDD and
1.85% on VSS, and the block drew 301 mW on the bench's workload at TT
(runs/top_a0_pass7.rst).

Keep-out
--------

The thermal and process monitor's keep-out is 30 x 30 um, from x = 491.4 to
521.4 um and y = 211 to 241 um, centred at 40% of the width and mid-height.
The block places no cell in it, its rows are cut at its edges so that no
rail or tap crosses it, and it routes nothing below M5 there, supply
included. The monitor's own wiring may use M1 to M4 inside it. The block's
wires and straps on M5 to M7 may cross it, and it reserves no tracks for the
monitor's connections outside the keep-out.

Revision B0
-----------

B0 is an ECO on the routed A0 database, so the outline, the pins, the
partitions, the clock tree and the power grid are those of A0. At most 400
top cells are added or moved, and any new flop joins an existing clock leaf
and scan chain. The B0 RTL change as synthesized adds no flop
(runs/b0_patch_first.rst), so the chains keep their number and are expected
to keep their lengths.

At the ports, B0 differs only in when beats are granted. A reader may take a
beat whose row the stream has committed, before its capture is complete
(*Capture buffer interface*, section Judgement of a beat), and the ID
register reads revision 1. Budgets, resets and test modes are those of A0.
B0's timing views come from its own final database. No B0 database within
its cell limit exists yet, so no B0 view has been built.

Figures
-------

The figures in the second column come from the seventh pass's final database
after its ECO round. The third column takes the eighth pass's figures once
its run record exists.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Seventh pass, west entry (record, commit)
     - Eighth pass, north entry
   * - ``clk_core`` insertion to the port registers at SS
     - 1,396.3 to 1,548.4 ps, mean 1,477.8 ps (runs/top_a0_pass7.rst, 1711304)
     - not yet measured
   * - port-register skew from the mean at SS, TT and FF
     - 81.5, 56.3 and 64.0 ps (runs/top_a0_pass7.rst, cf71a99)
     - not yet measured
   * - bank clock pins, spread at SS
     - 20.3 ps (runs/top_a0_pass7.rst, 1711304)
     - not yet measured
   * - reference registers of the functional SDC
     - ``u_read_cluster.g_reader[2].u_sequencer.g_entry[0].count_q[0]``
       and ``u_ahb_slave.arm_ts_lo[6]`` (*Hand-off views*, d78be77)
     - not yet measured
   * - scan flops on the 17 chains
     - 36,005 (runs/top_a0_pass7.rst, 1711304)
     - not yet measured
   * - static IR drop of the top, VDD and VSS
     - 1.92% and 1.85% on the top's own M8 straps (runs/top_a0_pass7.rst,
       52e5041)
     - not yet measured
   * - power on the bench's workload at TT
     - 301 mW (runs/top_a0_pass7.rst, cf71a99)
     - not yet measured
