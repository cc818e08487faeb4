B0 patch, second attempt
========================

The first attempt copied whole B0 cones onto the A0 top and added 5,118
cells. In this attempt we write the change at the RTL's own signals. The A0
sources are elaborated with their names and no optimization
(``flow/b0/reference.tcl``), and each RTL signal that a B0 term reads or
replaces is found as a net of the A0 final database (``build/top/final.odb``),
by simulation signature or, for a register input, at the register's D pin.
Each term is then written as logic between those nets, mapped onto kit cells
by ABC, and the loads of the A0 net that it replaces move to the new net
(``flow/b0/terms.py``, ``make b0-terms``). The attempt did not reach a patch
that simulates as B0, so ``make b0-patch`` still runs the first method.

What ran
--------

* Reference: 15,227 registers, of which 174 have no database register of
  their name. Merged copies and constant registers account for all but 16.
* Signatures: 20,480 vectors, half of them with a bias of its own per leaf
  between 1/32 and 31/32, so that rare control conditions are reached.
* Run time: 25 s and 2.0 GB for the reference, 58 s and 3.3 GB for
  ``terms.py``.
* The simulation check, run on the first attempt's patched netlist, finds
  0 of 21,756 shared endpoints that differ from B0. It is the same check that
  judges the terms below.

Terms and the nets found for them
---------------------------------

.. list-table::
   :header-rows: 1

   * - B0 term
     - what the A0 database carries
   * - ``beyond_q`` into ``servable``
     - ``servable`` of every entry (inverted), ``entry_valid``, ``newest_pass``, ``beyond_q``
   * - ``newest_beyond`` into ``newest_servable``
     - ``newest_servable``, ``newest_lost``, ``newest_complete``; no ``newest_beyond``, ``newest_carry``
       or some bits of ``newest_bound``
   * - ``window_complete`` exclusive OR the beyond terms
     - ``window_complete``, ``beyond_now``, ``beyond_next``; no ``grantable_now`` or ``grantable_next``
   * - ``complete_after`` into the bound
     - the bound and count register inputs, ``last_offset_q == 0``, the per-bit compares of the count with
       the last offset; no ``reach_length``
   * - REVISION
     - ``ahb_hrdata[8]`` before its output buffer, ``phase_read``, ``phase_index``

Synthesis folded ``grantable_now`` and ``grantable_next`` into the logic that
reads them. The kept wires ``window_ask`` and ``advance_ask`` do not help,
because in several readers they drive nothing and the asks are formed again
from their terms. The script therefore falls back to the per-
stream asks and then to the inputs of the ``ask_hold`` and ``ask_advance``
registers, 16 of each per reader. ``newest_beyond`` is formed only together
with ``newest_complete``, so B0 needs its own compare, roughly 80 cells per
reader in the mapping. ``reach_length`` needs a 13-input reduction per slot.

From ``build/b0/terms/terms.log``::

  terms: 399; root nets: 399; nets downstream of them: 3461
  reference nets opened into gates: 1912
  cut inputs: 1576; new cells: 1405; pins moved: 756; dead cells removed: 188
  simulation against B0: 68 of 21756 shared endpoints differ
    differs:   21  u_read_cluster.g_reader[].u_sequencer.ask_hold[]/D
    differs:    2  u_read_cluster.g_reader[].u_sequencer.error_issue/D
    differs:    3  u_read_cluster.g_reader[].u_sequencer.g_entry_state[].valid_q/D
    differs:    8  u_read_cluster.g_reader[].u_sequencer.in_service/D
    differs:    7  u_read_cluster.u_scoreboard.g_judge[].bank_next[]/D
    differs:   10  u_read_cluster.u_scoreboard.g_judge[].row_next[]/D
    differs:    7  u_read_cluster.u_scoreboard.g_slot[].g_bound_copy[].bank_q[]/D
    differs:   10  u_read_cluster.u_scoreboard.g_slot[].g_bound_copy[].row_q[]/D

The sequencer endpoints that differ are those behind ``newest_servable``,
whose readers (``newest_enters``, ``select``, ``newest_stream_ask``) take
``newest_lost`` and ``newest_complete`` directly in A0, so redriving the
``newest_servable`` net alone leaves them as they were. The scoreboard
endpoints that differ are the second bound copy of some slots and bits and
the register that holds the first copy (named ``g_judge[].bank_next`` and
``row_next`` in the database). Both read the redriven net, so the new term
itself is wrong in some case, most likely through ``complete_after``. We
have not found the case.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - second attempt
   * - base database
     - seventh pass, routed
     - A0 final
   * - cells added
     - 5,118
     - 1,405 planned, not applied
   * - cells removed
     - 1,203
     - 188 planned
   * - pins moved to new nets
     - 216 endpoints
     - 756
   * - simulation against B0
     - 0 of 21,756 endpoints differ
     - 68 of 21,756 differ
   * - sign-off equiv, patch and wrong patch
     - pass and fail
     - not run

Not run
-------

The edits were not applied to a database, so neither patch nor wrong patch
went through ``flow/b0/patch.tcl`` or sign-off's equivalence check, and the
B0 configuration has no [frozen] table yet. Routing, timing and the rest of
the B0 sign-off were not run. The 400-cell limit of the specification's B0
change is missed by 1,005 cells even before the missing terms are added.

Next steps
----------

* Give ``newest_servable``'s readers terms of their own, in the form
  ``A0 net or new case`` that the ``hold_next`` fallback already uses.
* Find where the second bound copy takes its input, then move the loads of
  the ``count_row_next[8]`` inputs of the bound rows rather than redriving
  every bit, which would save about 10 cells per slot.
* Look for the ``newest_beyond`` compare at a lower cut (the row and bank
  compares against ``newest_bound``), and consider the 320 spare gates of the
  cluster for part of the patch, which add no cells.
