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

``flow/top/closure.tcl`` (``make top-closure-global``) starts from the first
round's database, filled and extracted (``eco_final``):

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
