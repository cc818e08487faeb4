make signoff from a fresh checkout
==================================

``make signoff`` rebuilds both levels to GDS, runs ``signoff run`` on the bank and on the top, and then
the project's own checks. We ran it from a fresh clone of commit b70bd14, with ``build`` linked to the
machine's build cache, eight threads (``SIGNOFF_THREADS``), from 15:04 to 20:05 (UTC). It ended with ``signoff: failed steps: flat_timing_bank flat_timing
top_clock_report``, each of them on the pending list.

Build reuse
-----------

A first clone of the commit before (fc1c92f) reran top synthesis and the floorplan, and we stopped it.
Two things made the stages depend on the checkout rather than on their inputs' content:

* The synthesis stamp hashed the sources by absolute path, and the netlist's src attributes carried the
  path of the checkout relative to the flow's folder. The stamp now hashes paths within the checkout and
  the netlist is written with its src attributes relative to it (commit b70bd14).
* The bank's extraction and Liberty views were redone when their scripts' dates changed, and the
  threshold-swap stage hashed the SPEF, whose header carries its date. A new checkout would therefore
  have rerun the bank from its threshold swap and, through the new Liberty views, the whole top. Both
  now have content stamps, and the threshold-swap stage hashes the extraction's inputs (commit fc1c92f).

The new stamps were seeded once. Their inputs had not changed since the outputs were built, and a second
extraction of the routed bank gave a SPEF that differed from the first only in its date line. In main,
synthesis and the floorplan reran once and the floorplan database came out the same, so no later stage
reran. In the clone every stage's stamp then matched, and the build steps took 4 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank_build, top_build
     - passed, nothing rebuilt
   * - ``signoff run signoff/capbuf_bank.toml``
     - SIGNOFF PASS, 28 passed (7 min)
   * - ``signoff run signoff/capbuf.toml``
     - SIGNOFF OPEN, 27 passed; open size, slack, clocks and electrical, all on the pending list (4 h 33 min)
   * - fourstate
     - FOURSTATE PASS
   * - scan_shift_bank
     - passed, and the broken netlist caught
   * - scan_shift_top
     - passed on all 17 chains, and the broken netlist caught
   * - flat_timing_bank
     - failed: hold -0.3 ps at FF in every mode (input ``wr1_fb[25]`` to ``write_fb[153]``), against
       +0.4 ps in the bank's own sign-off; SS and TT pass
   * - flat_timing
     - failed as before: setup -441.4 ps at SS and -105.7 ps at TT in the functional mode, hold -18.3 ps at
       FF and -98.2 ps at SS in the test modes
   * - top_clock_report
     - failed as before: clk_core port registers 1,396.3 to 1,548.4 ps at SS, 1,284 beyond 30 ps of the
       mean, 806 tree pins over the 80 ps slew limit
   * - ir_split
     - passed: bank 0.330%, top 1.921%, 2.251% over both levels
   * - final_layout_bank, final_layout_top
     - passed (top: SLVT 0 of 155,975 cells, channels 9.70 to 10.13 um, keep-out clear), and the planted
       faults caught

The top's figures are those of the whole sign-off run with ``--record`` on the same final database
(runs/top_a0_pass7.rst)::

  fail setup/func/SS: -0.39885 ns (at least 0), rdreq4_slot[2] to u_read_cluster.g_reader[4].u_sequencer.g_entry[2].slot_q[5]$_DFF_P_/D; 3637 of 36162 endpoints miss, by 301.3 ns in all
  fail port_skew/func/SS/clk_core: 0.081472 ns (at most 0.05555), u_read_cluster.g_reader[2].u_sequencer.newest_count[9]$_DFF_P_/CLK at 1.396, mean 1.478; 228 of 5404 port registers over
  fail slew/func/SS: 5158 pins over; worst _093624_/A 2.283 ns (at most 0.32), _093625_/B 2.246 ns (at most 0.32)
  SIGNOFF OPEN capbuf (not signed off): 27 passed; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

The earlier run counted 26 passed checks, because with ``--record`` its record check had nothing to
judge. Here that check compares the figures with runs/signoff.csv and passes. Revision B0 is not part of ``make signoff``, since no B0 database exists
(runs/b0_patch_third.rst).

Not run
-------

The run rebuilt no stage, so it shows that the stored databases match the checkout's sources and scripts
by content, not how long a rebuild from an empty build folder takes. No stage was built from an empty
folder in this session.
