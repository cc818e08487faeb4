Top A0, closure round on the seventh pass
=========================================

The seventh pass's ECO round left setup at -398.8 ps at SS, and sign-off's
slack check read the same figure. The worst paths start at the south readers'
request inputs (``rdreq4_slot[2]`` and its neighbours) and run through up to
ten HB1xp67 cells that the round had added, into reader 4's queue registers.
Those registers get their clock up to 190 ps before the port reference. The
same inputs also reach the readers' ``newest_*`` registers, whose clock comes
up to 142 ps after it, so they need hold delay at FF.

Cause
-----

The ECO round repaired hold twice: in the functional mode, with setup judged
on the 1,111 ps clock, and then in the shift mode. The second pass sees only
the 10 ns scan clock, so it placed its cells ahead of the fanout that feeds
both kinds of register. A session with SS and FF loaded gave the same input
reference and the same figures as SS alone, so the delay cells did not come
from mixed corners.

The core reset's removal at ``u_reset_sync`` in the capture and shift modes
(-131 ps at SS) has another cause. The tester drives ``rst_core_n`` on the
core clock, and the synchronizer's leaf comes about 210 ps after the mean
arrival that the input budget counts from.

Fix
---

``flow/top/closure.tcl`` (``make top-closure-global``) starts from the final
database of the ECO round, filled and extracted (the run below read a copy of
it named ``eco_final``):

* every hold cell through which a functional setup path fails at SS is
  removed (776 cells);
* setup is repaired by sizing only, and hold again in the functional mode
  with ``scan_en`` free and setup judged on the functional clock, so shift
  paths are covered and nothing lands on a failing setup path;
* HB1xp67 cells go in at the two set pins of the reset synchronizer, one at a
  time, until removal in the shift mode has 10 ps at SS;
* the changed nets get new guides, and ``make top-closure`` routes every
  signal net again (``flow/top/eco_route.tcl``).

Three tool faults shaped the script. With the incremental global route
running, ``remove_buffers`` stopped with GRT-0703 and setup repair with
RSZ-0074 on nets whose guides reached only some of their pins. Without it,
setup repair crashed in ``SwapPinsMove`` (segmentation fault in
``GlobalRouter::addDirtyNet``). The cells are therefore removed first, the
nets that they joined get guides in a global round of their own, and the
repairs run inside a second incremental round. ``insert_buffer`` appends a
number to the name that it is given, so each new delay cell is found as the
driver of the set pins.

A second sizing pass after hold repair was tried once. It brought setup from
-218.8 ps back to -191.0 ps but took hold to -56.2 ps at SS and FF, so it is
not in the script.

From ``build/top/closure.log``::

  start, functional mode: setup SS -398.8 ps, FF 56.7 ps, hold SS -4.2 ps, FF -18.3 ps
  closure: 776 hold cells on failing setup paths
  after removal, functional mode: setup SS -215.3 ps, FF 56.7 ps, hold SS -233.7 ps, FF -146.2 ps
  after setup repair, functional mode: setup SS -191.0 ps, FF 57.6 ps
  after hold repair, functional mode: setup SS -218.8 ps, FF 57.6 ps, hold SS -23.5 ps, FF -43.0 ps
  closure: 6 delay cells at the reset synchronizer, removal 25.361935 ps
  closure: 1421 cells added or resized, 1307 that changed only their flavour, 776 removed
  closure: 2040 nets with new guides

Hold repair stops short (RSZ-0064) at reader 6. Its request inputs feed queue
registers that need hold delay at FF (-43 ps at ``g_entry[2].slot_q[2]``) and
``newest_select`` registers that miss setup at SS (-218.8 ps). A look at the
stage's database on placement estimates (``report_checks`` to both registers)
shows the logic on that path as an inverter, an AND2 and an AND3, and the rest
as fifteen HB1xp67 cells on nets that both registers share, six of them ahead
of the input's first fanout. The queue register's clock arrives about 270 ps
after the port reference there and the ``newest_select`` register's on it, so
hold at one and setup at the other cannot both be met with delay cells. The
port registers' clock arrivals must be brought together, which sign-off's port
skew check asks for in any case.

Routed result
-------------

``make top-closure`` routed every signal net again at 8 threads, beside a
whole sign-off run, in 2 h 7 min (39.4 GB peak). The router was clean after
nine iterations (37,077 and 4,846 violations after the first two), with no
antenna violation. Filled and extracted by ``flow/top/final.tcl`` into
``closure_final``, the flow's own report reads::

  func     setup at SS  -510.9 ps (tns -344520.7 ps), hold at SS   -2.5 ps, hold at FF  -14.3 ps
  electrical violations: slew 5259 capacitance 1 fanout 0
  cells 113871 without taps and fill, cell area 17761 um2

.. list-table::
   :header-rows: 1

   * - figure (flow's report, functional mode)
     - ECO round (final)
     - closure round, global route
     - closure round, routed
   * - setup at SS
     - -398.8 ps
     - -218.8 ps
     - -510.9 ps
   * - setup TNS at SS
     - -301.4 ns
     - not read
     - -344.5 ns
   * - hold at SS / FF
     - -4.2 / -18.3 ps
     - -23.5 / -43.0 ps
     - -2.5 / -14.3 ps
   * - slew violations
     - 5,182
     - not read
     - 5,259
   * - cells
     - 113,487
     - not read
     - 113,871

The worst setup path after routing is again ``rdreq6_slot[3]`` into reader
6's ``newest_select``, through the delay cells that hold repair put ahead of
the input's fanout. The placement estimates that judged setup during the
repair read those short new nets far lower than their extraction, so the
round did not hold its gain. Sign-off's checks were not run on
``closure_final``, and its removal at the reset synchronizer was read only
in the stage (+25 ps at SS).

Outcome
-------

The round makes setup worse, so it stays an opt-in stage (``make
top-closure-global``, ``top-closure``, ``top-closure-final``) and the final
database remains the ECO round's. The next attempt moves the port registers'
clock arrivals together first (the early queue and late newest registers of
the south readers), so that request inputs need no delay cells on shared
nets, and then takes the reset synchronizer's delay cells over from this
script.
