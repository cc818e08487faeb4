B0 patch, third attempt
=======================

The second attempt wrote the change at the RTL's own signals, but every
redriven net cost a term and its readers, and 68 endpoints still differed
from B0. In this attempt we write the sequencers' change in one form for all
of its terms. Each use in A0 reads a lookup's complete flag c together with
its beyond flag b: servable reads c, doomed and lost read c and b, and
grantable reads c and not b. B0 reads c or b, c and b, and c xor b. B0 is
therefore A0 with c replaced by c | b and b by c & b, and the patch only has
to apply that substitution at the loads of the pair's nets
(``flow/b0/pairs.py``). The scoreboard's bounds are handled the same way at one
net per slot where one can be found. The method is ``terms.py --pairs``
(``make b0-pairs``, opt-in), and ``make b0-patch`` still runs the first
method, because the patched netlist does not yet simulate as B0.

What ran
--------

* The second method's inputs: the A0 final database's dump, the A0 sources
  elaborated with their names, the B0 netlist, and the same simulation check
  (20,480 vectors for signatures, 10,240 new ones for the check).
* A run of ``terms.py --pairs`` takes 49 s and 3.2 GB.
* The patch was not applied to a database (see Not run).

Fixes to the simulation check
-----------------------------

Two of the second attempt's failures were the check's, not the patch's.

* The four ``beat_valid`` copies of an ingress share their data input with
  ``data_enable``. Synthesis kept copy 0, and the reference bound copy 1 to
  ``data_enable``, so the slots of one group read a register that neither
  netlist reads there. A dropped register now takes a copy of its own bus.
  With that alone the scoreboard endpoints that differ fall from 34 to 2.
  This is the ``complete_after`` case that the second attempt could not
  find: the term was right.
* Registers of one clock and one data input are copies, and the two
  syntheses read different copies in places (the newest entry's row offset
  against the upper bits of its offset, the slots' stream flags). In the
  check every copy now takes the value of the first one, in the reference
  and in both netlists (1,885 registers).

A third fault was in the cut. ``saturated_next | count_row_next[8]`` had been
matched by signature to the net of ``count_row_next[8]`` alone, because the
count never saturated where the row bit was low. A composite that the
vectors cannot tell from one of its parts is now built from its parts, and
the last two bound rows that differed (slots 7 and 11, row 8) are right.

Pairs and the nets found for them
---------------------------------

.. list-table::
   :header-rows: 1

   * - pair, per reader
     - what the A0 database carries
     - edit
   * - ``complete_q``, ``beyond_q`` of each queued entry
     - both registers
     - one OR per entry at the servable gate (32 in all)
   * - ``window_complete`` with ``beyond_now`` and with ``beyond_next``
     - all three nets, except in the contexts of the next row
     - one XOR or XNOR at the ask gates (21 cells), two gates copied for the
       second context in reader 6
   * - the same, reader 1 (both contexts), reader 3 (now), reader 7 (next)
     - c only inside a net that carries other flags too (1 and 3), no exact
       ``beyond_next`` (7)
     - the second method's redriven terms for those contexts (72 cells)
   * - ``newest_complete`` with ``newest_beyond``
     - ``newest_complete``; b only where c is set
     - ``newest_beyond`` formed anew, about 37 cells per reader (295 in all)

Synthesis left the newest entry's beyond flag exact only where the complete
flag is set, because A0 reads it only together with c. Where c enters a gate
beside one net that stands for b (readers 0 and 6), the substitution is
exact and those readers simulate as B0. In readers 1 to 5 and 7 the compare
is spread over several partial nets that meet c in different gates, and no
net stands for b, so the substitution at c's pins leaves the doomed path
wrong. Gating the newest bound with c would give c & b exactly, since no beat
is below a zero bound, but the bound's bits have no nets of their own there
(between 2 and 6 of the 12 bits are folded into the compare in each reader).

Bounds by substitution
----------------------

For each slot we look, inside the logic that feeds only its bound rows (or
banks), for one net whose replacement by ``net | !complete_after`` (or
``net & complete_after``) gives the B0 rows on every vector. A group that no
net explains is tried bit by bit. Moving only the loads of
``count_row_next[8]`` reproduced B0 in no slot: synthesis masks the rows with
a net formed from the count register and the carry, not with the register's
input. The search finds all 16 bank groups and 74 of the 128 lower row bits;
the other rows and row 8 stay as redriven terms. ``complete_after`` itself
costs about 8 cells per slot, mostly the 13-bit ``reach_length`` compare,
which A0 has only inside the state logic.

From the run's log::

  registers bound as copies: 1885
  windows kept as redriven terms: [(1, 'advance'), (1, 'window'), (3, 'window'), (7, 'advance')]
  bounds by substitution: 90 groups, 122 pins
  pairs: 48; pins moved by them: 88; gates: 80; gates copied for a second context: 2
  cut inputs: 1054; new cells: 727; pins moved: 403; dead cells removed: 98
  new cells of a spare's type with an unused spare within 60 um: 75 of 320 spares; cells then added: 652
  simulation against B0: 47 of 21756 shared endpoints differ
    differs:   31  u_read_cluster.g_reader[].u_sequencer.ask_hold[]/D
    differs:    6  u_read_cluster.g_reader[].u_sequencer.error_issue/D
    differs:    3  u_read_cluster.g_reader[].u_sequencer.g_entry_state[].valid_q/D
    differs:    1  u_read_cluster.g_reader[].u_sequencer.in_service/D
    differs:    6  u_read_cluster.g_reader[].u_sequencer.window_doomed/D

Every endpoint that differs lies behind the newest entry of readers 1 to 5
and 7. With the revision term left out (``--leave-out ahb_hrdata``) the same
check reports 48 endpoints, the extra one being ``port ahb_hrdata[8]``, so it
sees a single missing term.

The cells of the plan by part, each mapped alone:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - scoreboard bounds and ``complete_after``
     - 330
   * - newest entry's compare and its substitution
     - 295
   * - redriven window terms (readers 1, 3, 7)
     - 72
   * - queued entries
     - 32
   * - window pairs
     - 21
   * - revision
     - 2

Spare cells
-----------

A new cell of a spare's type takes the nearest unused spare within 60 um of
the place planned for it (the mean of its loads), closest pairs first. The
spares stand in rows by type, so a cell finds one of its type only near
those rows. 75 spares are matched (26 INVx1, 12 AND2x2, 12 NOR2x1, 11 OR2x2,
10 NAND2x1, 3 OAI22x1, 1 AOI22x1). Mapping an earlier plan of 743 cells
onto the spare types alone gave 1,245 cells, of which at most 278 could be
spares, so it added more than the full library does. The match is a figure of the plan only:
``edits.txt`` still adds every cell, and ``spares.txt`` lists the pairs,
because ``flow/b0/patch.tcl`` does not yet release a dont_touch spare and
its tie net for rewiring.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - second attempt
     - third attempt
   * - base database
     - seventh pass, routed
     - A0 final
     - A0 final
   * - cells added
     - 5,118
     - 1,405 planned
     - 727 planned, 652 with spares
   * - spares rewired
     - none
     - none
     - 75 planned
   * - pins moved to new nets
     - 216 endpoints
     - 756
     - 403
   * - simulation against B0
     - 0 of 21,756 differ
     - 68 of 21,756 differ
     - 47 of 21,756 differ
   * - sign-off equiv, patch and wrong patch
     - pass and fail
     - not run
     - not run

Not run
-------

The patch does not simulate as B0 and adds 652 cells against the
specification's limit of 400, so it was not applied with
``flow/b0/patch.tcl``, and neither it nor a wrong patch went through
sign-off's equivalence check. No cell was placed or legalized, so there is
no check_placement report. Routing, timing and the rest of the B0 sign-off
were not run either.

Next steps
----------

* Newest entry, readers 1 to 5 and 7: form the compare's c & b exactly by
  gating the bound lookup's partial nets with c, or give the newest entry's
  readers their own terms at the register inputs that they reach.
* ``complete_after``: find ``reach_length`` in the A0 state logic by
  substitution, as for the bounds, rather than building the compare again.
* Spares: map with a cost that favours the spare types near their rows, and
  let ``patch.tcl`` rewire a matched spare.
* The newest compare and the scoreboard are more than four fifths of the
  plan. Below 400 cells both have to come mostly from A0 nets.
