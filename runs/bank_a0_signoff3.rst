Bank A0, third sign-off
=======================

The full sign-off of ``capbuf_bank`` passed on the routed database of the
second sign-off (commit cdb74ba's flow, unchanged since), after the bench
began holding the core in reset through its random inputs. The run was
``signoff run signoff/capbuf_bank.toml -j 6 --record``, 7 minutes::

  PASS  equiv        6 of 6 items passed, 28 s
  PASS  lvs          7 of 7 items passed, 42 s
  PASS  slack        54 of 54 items passed, 68 s
  PASS  electrical   19 of 19 items passed, 68 s
  PASS  clocks       15 of 15 items passed, 281 s
  PASS  drc          3 of 3 items passed, 306 s
  PASS  ir           2 of 2 items passed, 348 s
  PASS  gatesim      24 of 24 items passed, 363 s
  PASS  mutants      2 of 2 items passed, 426 s
  SIGNOFF PASS capbuf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================ ==============
Figure                           Value
================================ ==============
worst setup slack (SS)           +10.8 ps
worst hold slack (FF)            +0.4 ps
timed endpoints                  24,297
cells in the synthesized netlist 9,268
cell area                        1,718 um2
die area                         14,541 um2
wire length                      163,943 um
power (TT, bench activity)       32.2 mW
================================ ==============

Not applicable: antenna (the kit has no antenna rules), levels (the bank
holds no hardened block), frozen, rebuilt, goals and faults (none listed for
the bank).

Hold at FF stands at +0.4 ps inside the bank. Flat timing at the top can read
hold inside a block a few picoseconds worse than the block alone, so the
bank's hold margin is to be checked again in the top's flat run.
