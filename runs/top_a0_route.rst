Top A0, clock tree and routing
==============================

The third pass's placement (runs/top_a0_place3.rst) was scan-stitched and
taken through the clock tree and global route with ``make top-scan``,
``make top-cts`` and ``make top-route``, 6 threads for the tree and 14 for
routing, on the bank's routed views.

Scan
----

17 chains: chains 0 to 15 on ``clk_core`` with 2,027 or 2,028 flops each
(717 to 719 of them in the top, the rest in four of the banks' 64 chains),
chain 16 on ``clk_fabric`` with 239. The stitch adds 349 buffers on hops over
40 um; the longest hop is a chain's run to the east banks (1,242 um, a buffer
every 100 um). The spare flops and the reset synchronizer's two flops, which
have no scan twin, join no chain.

Clock tree
----------

The top's registers are balanced to the banks' registers (bank pin arrival
plus the view's insertion delay)::

  SS free    1993 sinks, mean 1487.0 ps, min  962.1 ps, max 1533.8 ps
  SS gated   9494 sinks, mean 1472.3 ps, min 1391.3 ps, max 1515.6 ps
  SS bank       8 sinks, mean 1469.0 ps, min 1467.3 ps, max 1471.6 ps
  FF free    1993 sinks, mean  856.9 ps, min  592.3 ps, max  903.2 ps
  FF gated   9494 sinks, mean  855.2 ps, min  801.8 ps, max  908.5 ps
  FF bank       8 sinks, mean  855.2 ps, min  853.9 ps, max  857.1 ps

111 clock gates were cloned to 1,320 copies of at most 12 flops. Hold repair
added 4,732 buffers in the functional mode and 883 in the shift mode; hold
ends at +5.8 ps at SS and +3.8 ps at FF on placement parasitics. Setup repair
was bounded to 5% of the failing endpoints and 250 iterations a pass: left
unbounded, it ran for more than ten minutes on the first 4,357 endpoints with
the worst slack unchanged. Setup at SS after the tree is -1,612 ps, on the
``rst_core_n`` to ``rdreq7_ready`` feedthrough: its input budget counts from
the 1.38 ns mean clock arrival, while its ``set_max_delay`` ignores clock
latency, so the latency is charged against it once. Its wire across the die
takes 841 ps against 611 ps between the two port budgets, so it misses by
about 230 ps on its own too.

Global route
------------

- The global router drops the non-default rule of a congested clock net and
  then reruns all its rounds, six nets at a time; with the trunk's double
  spacing on 97 nets that cost 20 minutes a time. The rule is now taken off
  before global route, so the trunk is routed at single spacing.
- ``repair_design`` on global-route parasitics did not finish its first pass
  over 114,418 nets in 15 minutes and was stopped; it now runs only on
  request.
- Five rounds left 290,800 overflows (M4 and M2 most), in the same two bands
  as at placement. On global-route parasitics the worst setup at SS is
  -1,467 ps and the worst hold -289 ps, before repair.

Detailed route
--------------

- Hold repair on the global-route parasitics made no progress in 12 minutes
  (100 iterations over 2,726 endpoints, the worst -284 ps at bank 3's
  ``wr1_ref[16]``), so detailed routing starts straight from the database
  saved after global route (``make top-route-from-groute``), and hold stays
  as the tree stage left it on placement parasitics.
- With 14 threads the router's first iteration reached 20% after 11 minutes
  with 121,022 violations and 31 GB of memory, and was stopped: at that rate
  one iteration takes about 55 minutes, and eight would not fit the session.
  The run was restarted with two iterations (``TOP_DROUTE_ITERATIONS=1``)
  and 12 threads, to give a routed database however dirty. It took 1 h 37 min
  and 40 GB at its peak, and left 551,657 violations after the first
  iteration and 291,579 after the second::

    [INFO DRT-0199]   Number of violations = 291579.
    [INFO DRT-0267] cpu time = 19:41:12, elapsed time = 01:36:49, memory = 35685.19 (MB), peak = 40379.29 (MB)

- The violations follow the global route's overflow (290,800): the two
  bands where the chain wires run and the write-bus and chain nets that the
  global router laid across the banks. A clean route needs the overflow
  gone first: more rounds of global route, the strips' demand cut (a taller
  north strip, or the lane registers of readers 4 to 7 beside the band), and
  the bands under the chain links widened.

Not run in this session: the final stage, GDS and the top's sign-off, flat
timing, the top clock report, the final-layout checks and the scan shift
simulation of the top, all of which wait for a clean route.
