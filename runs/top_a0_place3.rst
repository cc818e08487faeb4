Top A0, third pass through global route
=======================================

The second pass ended with the synchronous reset crossing the die in one cycle
(-1,319 ps) and 695,062 overflows at global route. This pass changes the RTL
where those reports pointed, grows the die to 2.8:1 and reworks placement. All
runs used 6 threads, SS only, ideal clocks, the bank's routed views.

Causes and fixes
----------------

- Reset. Each region and unit now registers its own copy of the core reset
  (doc/spec.rst, Clocks and resets). The reset paths left the worst list:
  the worst reset-related path is now ``rst_core_n`` to ``rdreq7_ready``
  (-61 ps, a port path).
- Lane ORs. Synthesis had balanced each lane's 8-way OR into trees at the
  centroid, so about 4 x 1,024 wires crossed the middle of each strip. The OR
  is now two chains of 2-input ORs along the bank row. Keep attributes on the
  links were not enough: ABC kept the nets but fed the next link from the
  bank pins directly (``OR3x1`` of the chain and two banks), which left 4,096
  links driving nothing. The links are now ``OR2x2`` kit cells in a wrapper
  (``capbuf_lane_link``), 12,288 of them.
- Link placement. Left to the placer, the links spread between the banks and
  the lane pins, and repair put 91,361 buffers on 15,209 long nets. Held
  ``FIRM`` at their pins in four overlapping rows, the placer's north region
  diverged (``GPL-0305``). Packed legally into the twelve rows outside each
  bank edge, they hold, and repair needs 15,424 buffers.
- ABC's buffer chains. ABC buffered high fanout as chains of ``BUFx2`` (a
  slot's stream flag passed eight in a row, 800 ps). They are removed before
  placement (5,894 to 6,019 buffers) and repair builds trees by location.
- The ingress valid fed both the cluster's slot match and the data gate in
  the west column through one shared inverter, placed in the west column, so
  the cluster's path went to x = 129 um and back (-743 ps). The data gate now
  has its own valid copy and the slot match its own gate.
- Outline. The die is 1,266 x 452 um (2.8:1), the bank row at y 278.6 to
  388.8, the cluster 136 um tall with a 35 um band above it.

Results
-------

============================== =============== =============== ===============
Figure                         Second pass     Third pass
============================== =============== =============== ===============
logic cells (sign-off count)   60,226          69,070
repair buffers at placement    40,258          15,424
placed HPWL                    5.37 m          4.24 m
worst setup slack, placed      -1,319 ps       -785 ps
total negative slack, placed   -2,413 ns       -377 ns
worst hold slack, placed       +56 ps          +47 ps
global-route overflow          695,062 (2 r.)  282,485 (5 r.)
worst setup slack, GR          -2,434 ps       -983 ps
============================== =============== =============== ===============

The logic count rose by the 12,288 chain links (a tree of 4-input gates needed
about a third of that) and is further over the 54,000 allowed.

Placed misses by unit pair (SS, placement parasitics)::

  start -> end                                       endpoints   worst ps     total ps
  u_read_cluster.u_scoreboard -> u_scoreboard              101     -784.9     -49077.8
  u_read_cluster.g_reader -> g_reader                      547     -486.2    -105593.1
  u_read_cluster.u_scoreboard -> g_reader                  139     -416.9     -28413.3
  u_control -> u_read_cluster.u_scoreboard                  32     -364.6      -6233.3
  gen_bank[k] -> gen_lane[k]                              1806     -214.6    -182784.9
  u_read_cluster.g_reader -> u_allocator                    30     -147.0      -2001.0
  gen_stream[k].u_east_stage3 -> gen_bank[k]                49     -110.3      -2345.2

- The cluster misses are logic depth: ``g_slot[7].stream_q`` to
  ``g_slot[9].u_count_gate`` spends 1,060 ps in 14 gates after 330 ps of
  repair buffers; it would miss by about 130 ps with no wire at all.
- Bank to lane: each ``OR2x2`` link drives a 142 um wire at 200 ps of slew
  (204 ps a link). Timing repair after the tree is expected to size or buffer
  them; repair has not run at this stage.
- The remaining overflow lies in two bands: the north strip at y 425 to 431
  and the band under the banks at y 239 to 246, where the chain wires climb
  away from the pin rows, and in the chain and write-bus nets that cross the
  banks over banks 1 to 4. Five rounds took 25 minutes; more rounds were not
  tried at this stage.

Not run: timing-driven placement, repair_timing, hold, the fast corner, the
scan modes.
