B0 sign-off configuration and the verdict of make signoff
=========================================================

Revision B0's sign-off configuration had no ``[frozen]`` table, no crossing
entries, no allowance for the unread AHB inputs, no feed points and no port
budgets beyond the locked functional ones. Its frozen check therefore passed
as not applicable, its crossings and structure checks would have failed on
every crossing register and unread input, and its IR drop would have been
fed along every top strap. ``make signoff`` also judged each ``signoff run``
by its exit status, which is 0 on SIGNOFF OPEN.

What changed
------------

* The parts that A0 and B0 share (modes, port budgets, feed points, macros,
  crossings, scan insertion and the unread-input allowance) moved to
  ``signoff/capbuf_common.toml``, which both configurations include.
  ``make top-power-sources`` now writes the feed points there.
* ``signoff/capbuf_b0.toml`` has ``[frozen]`` with ``start`` at A0's final
  database (``$a0``, by default ``build/top/final.odb``, the patch's
  ``B0_BASE_DB``), ``keep`` on ports, clock_tree, placement, pins, pin_order
  and outline, and a goal ``b0_cells_added_or_moved = cells_added +
  cells_moved`` at most 400.
* The except list is generated. ``make b0-frozen`` writes the cells that the
  patch removed into ``build/b0/frozen.toml`` (``flow/b0/frozen_except.py``),
  the committed copy is ``signoff/capbuf_b0_frozen.toml``, and a
  ``[[rebuilt]]`` entry makes sign-off fail when the two differ. The file
  also carries the base database's hash, so a list from another A0 database
  fails even where the names agree.
* ``make signoff`` passes a level only when its ``report.json`` reads
  SIGNOFF PASS (``scripts/signoff_verdict.py``) and otherwise lists the
  checks that did not pass. CI holds the rule to a PASS report and an OPEN
  report in ``tests/cases/signoff_verdict/``.

Rewired spares are not in the except list. They keep their places and
change no kept item, and sign-off fails an except name that matches no
change::

  fail listed: 61 frozen.except names that match no change: spare_110, spare_113, spare_114, ...

What ran
--------

The current flow has no A0 final database (the eighth pass stops at global
route, runs/top_a0_pass8.rst), so the checks ran on the eighth pass's
scan-stitched database, rebuilt this session at commit 3b99099 with the
top's own abstract of the placed bank (``TOP_BANK_VIEWS=build/top/views``,
since the bank's routed views were not built yet). Its copy
``build/demo/scan.odb`` (sha256 ``ad0ff18e...``) was the patch's base.

* ``make b0-synth``, ``make b0-patch b0-frozen B0_BASE_DB=build/demo/scan.odb``::

    simulation against B0: 0 of 21756 shared endpoints differ
    edits: 380 cells added, 61 spare cells rewired, 46 removed, 46 nets destroyed, 0 nets left for routing
    cells added or moved: 380 against a limit of 400

* ``signoff run signoff/capbuf_b0.toml --only frozen,rebuilt -D
  a0=build/demo/scan.odb -D stage=patched``::

    PASS  rebuilt      1 of 1 items passed
    pass ports: 0 changes
    pass clock_tree: 0 changes
    pass placement: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: placement: frozen.except allows 46 changes
    figures: cells_added=380 cells_removed=46 cells_resized=0 cells_moved=0 nets_rerouted=0

  With ``--only frozen,goals`` the goal reads ``pass b0_cells_added_or_moved:
  380 (at most 400)``. The run's verdict is FAIL only because the pending
  row ``capbuf_b0:frozen`` stays while no final database exists.
* The same with an empty except list fails placement on the 46 removed
  cells (``fail placement: 46 changes: _084453_ (removed), ...``).
* On a copy of the patched database with one bank and the pin
  ``rdreq0_valid`` moved by 1 um (``stage=damaged``)::

    fail placement: 1 changes: gen_bank[0].u_bank (was 129.6 278.64 R0, is 130.6 278.64 R0)
    fail pins: 1 changes: rdreq0_valid (was M5 446.112 451.916 446.136 452.0, is M5 447.112 451.916 447.136 452.0)
    fail pin_order: 3 changes: rdlane1_credit (...), rdreq0_valid (...), rdreq1_count[0] (...)
    figures: cells_added=380 cells_removed=46 cells_resized=0 cells_moved=1 nets_rerouted=0

* Fill. The patch removes every filler and B0's final stage fills again. The
  base filled twice under different names (``filler_placement`` and
  ``filler_placement -prefix REFILL_``, 1,466,415 fill cells) gave 0 changes
  on every kept item and ``cells_added=0``, so fill cells do not count
  against the 400.
* Sign-off refuses a start that is the judged database itself (``error run:
  frozen.start is the final layout itself``, also for a byte copy), so the
  self-comparison that was first tried is replaced by the runs above.
* ``signoff run signoff/capbuf_b0.toml --only structure,crossings`` on the
  synthesized B0 netlist linked with its supplies (``make b0-synth-db``,
  ``-D stage=synth``): crossings pass all 12 items; structure fails only on
  the 17 ``scan_in`` ports (unread) and 17 ``scan_out`` ports (constant),
  which the scan stitch connects in layout. On the patched database
  (``-D stage=patched``, stitched) both pass, structure 7 of 7 and crossings
  10 of 10, so their pending rows are gone.

On the tree database
--------------------

The same ran again on the eighth pass's clock-tree database
(``build/top/cts.odb``), rebuilt this session at commit 3b99099 with the
bank's routed views, as the patch's base (``make b0-patch b0-frozen
B0_BASE_DB=build/top/cts.odb``). The committed except list is this run's.

::

  simulation against B0: 0 of 21756 shared endpoints differ
  edits: 380 cells added, 61 spare cells rewired, 46 removed, 46 nets destroyed, 0 nets left for routing
  cells added or moved: 380 against a limit of 400

``--only frozen,rebuilt -D a0=build/top/cts.odb -D stage=patched`` passes
rebuilt and every kept item, clock_tree included, with ``cells_added=380
cells_removed=46 cells_moved=0``. ``--only structure,crossings -D
stage=patched`` passes structure (7 of 7) and crossings (10 of 10). Both
runs end in FAIL only on the pending rows of frozen and rebuilt, which stay
while A0 has no final database.

Not run
-------

No whole B0 sign-off, no ECO route and no check on a B0 final database, which
needs an A0 final database first. ``capbuf_b0:frozen``, ``goals`` and
``rebuilt`` stay pending with the figures above. The IR check with the feed
points and the port budgets of the test modes have not run on B0.
