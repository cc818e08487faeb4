Clock plan for the port registers
=================================

Sign-off's clock check fails on the final database because the clk_core port registers spread over
152 ps at SS (81.5 ps from the mean at reader 2's ``newest_count``, 228 registers beyond the 55.6 ps
window). Within a leaf the spread is a few picoseconds, so the fix can be made leaf by leaf. We wrote a
planner that adds delay stages in front of early leaves and takes one stage of the lane or free-flop delay
chains away above late ones, and timed the plan on the final extraction before changing any database.

What ran
--------

``make top-clock-plan`` (output in ``build/top/clock_plan/``) on ``build/top/final.odb`` and ``final.spef`` (the ECO round's final database,
commit cf71a99 layout, scripts at this commit), functional mode:

* ``flow/top/clock_plan.tcl`` at SS, TT and FF measures every leaf above a port register (through its
  clock gate), its registers' offsets from the mean of all registers, its own delay, and the nearest
  delay-chain buffer above it that drives nothing else. One delay stage is the BUFx8 of the regions' delay
  chains, 29.7 ps at SS, 20.8 ps at TT and 15.6 ps at FF.
* ``flow/top/clock_plan.py`` chooses for each leaf between one taken-away stage and zero to four added
  stages, the choice with the smallest offset over all three corners, and repeats on the moved mean until
  nothing changes. A leaf within 25 ps is left alone.
* The plan is timed as absolute SDF delays on the changed cells (the SDF reader adds an increment to a
  delay that is not yet calculated, so increments read as absolute values). A second SDF also sets every
  one of the 8,998 hold buffers to zero delay, to see the paths without them.

The SDF timing changes cell delays only. The new buffers' wires, the slew they give and their placement
are not modelled, and hold was not repaired on the planned clocks.

Plan
----

From ``plan.log``::

  clock plan: 102 of 378 leaves changed, 103 stages added, 29 taken away; mean moves SS +5.4 ps, TT +3.8 ps, FF +2.9 ps

Stages go to 73 leaves: 60 in the south regions of the read cluster (40 of them in south_2, 10 in
south_1), 10 free-flop leaves, two leaves of the west column and one lane delay. The 29 taken-away stages
are 20 lane delays and 9 free-flop delays of south_3.

Results
-------

.. list-table:: Functional mode on the final extraction
   :header-rows: 1

   * - figure
     - final database
     - with the plan
     - plan, hold buffers at zero
   * - port registers from the mean, SS
     - -81.5 to +70.6 ps, 224 beyond 55.6 ps
     - -26.2 to +54.3 ps, 0 beyond
     - same
   * - port registers from the mean, TT
     - -52.9 to +56.3 ps, 1 beyond
     - -34.5 to +46.2 ps, 0 beyond
     -
   * - port registers from the mean, FF
     - -64.0 to +52.6 ps, 107 beyond
     - -55.6 to +44.6 ps, 2 beyond
     - same
   * - setup WNS / TNS, SS
     - -398.8 ps / -301.4 ns (3,638)
     - -409.3 ps / -314.1 ns (3,680)
     - -215.3 ps / -169.8 ns (2,721)
   * - setup WNS, TT and FF
     - -59.4 ps, +56.3 ps
     - -47.8 ps, +53.4 ps
     -
   * - hold WNS, SS / TT / FF
     - -4.2 / -5.3 / -18.3 ps
     - -38.0 / -28.0 / -27.3 ps
     - -232.3 ps SS, -132.9 ps FF

The baseline figures match the whole sign-off run on the same database (setup -398.8 ps, hold -18.3 ps at
FF). Our count of 224 registers beyond the window against sign-off's 228 comes from the port-register set
of the project's clock report, which differs slightly from the command's.

Diagnosis
---------

The plan fixes the port skew at SS and TT and leaves two registers at FF on the edge of the window, but it
does not help setup. Without any hold buffer the worst setup paths are the lane chains out of the banks
(-215.3 ps, 232 endpoints of lane 0) and the request inputs (-174.9 ps, ``rdreq3_slot`` into reader 3's
``newest_limit_select``), while hold on the inputs then misses by up to 232.3 ps (stream 1's ``obs1_ref``
into its ingress) and 213.1 ps (``rdreq6_offset``). An input path therefore needs about 230 ps of hold
delay and has 175 ps too little for setup before that delay is added.

The worst request path shows why::

  450.0 2030.1 v input external delay          (reference register's late clock, 1,580.1 ps)
  240.7 2373.8 v wire16628/Y (BUFx16f_ASAP7_75t_L)
   0.2 2490.0 ^ ...newest_limit_select[11]$_DFF_P_/CLK   (capture, early clock, 1,379.0 ps after the edge)
   0.0 2457.0   clock reconvergence pessimism

The input delay counts from the register nearest the mean, at its late arrival, and the capture register
is timed at its early arrival. The 5% derates over a clock insertion of about 1.45 ns open about 145 ps
between them. No reconvergence credit is given for the shared trunk, which reaches 0.71 ns. In the same
session (final extraction, SS, no SDF) the timer credits 80.1 ps of reconvergence pessimism on the lane
chains' register-to-register paths and 0.0 ps on every input path timed from the reference register, so
the port budgets carry the derates on the whole of both clock paths. We take that as the sign-off's
method and design to it. One
repeater on the pin's wire into the cluster takes 240.7 ps. Balancing the leaves cannot recover either
term. What can is a shorter insertion delay at the top, shorter wires from the request pins into the
cluster (a higher layer or more repeaters), and hold delay placed once per input ahead of its fanout
rather than per branch.

Delay at the input pins
-----------------------

The hold-free sessions also time each input alone (``clock_plan_hold_free_SS_inputs.tsv`` and the FF
one), to judge one delay placed at the pin ahead of all its fanout. A stage at the pin is 29.7 ps at SS and
15.6 ps at FF, so the FF hold need counts 1.9 times at SS. Of 966 timed inputs, 918 have room for such a
delay (setup slack at SS at least the hold need). The 48 that have none fall in two kinds:

.. list-table:: Inputs with no room for a delay at the pin (plan, hold buffers at zero, ps)
   :header-rows: 1

   * - inputs
     - count
     - setup at SS
     - hold at SS
     - hold at FF
   * - slot, id, offset and valid inputs of readers 0 to 3
     - 21
     - -174.9 to -12.8
     - met
     - met
   * - ``rdlane0``, ``rdlane2`` and ``rdlane3_credit``
     - 3
     - -171.3 to -55.5
     - met
     - met
   * - ``rdreq4`` to ``rdreq7_slot``
     - 16
     - +34.3 to +82.3
     - -163.3 to -104.9
     - -102.6 to -76.4
   * - both streams' valid, ``rdlane5`` to ``rdlane7_credit``, ``rdreq4`` to ``rdreq6_valid``
     - 8
     - -19.3 to +75.7
     - -73.9 to -16.0
     - -63.9 to +39.4

A third timing replaces the 4,453 hold buffers that lie in the inputs' fanout (up to the first register)
by whole stages at each input's first cell, as many as hold at SS and FF needs plus 5 ps and never more
than the input's setup slack at SS (``make top-clock-plan``, ``plan_inputs.log``)::

  input delays: 649 inputs get 4335 stages, 25 of them less than hold needs; 4453 hold buffers in the inputs' fanout at zero

.. list-table:: Plan with delays at the input pins
   :header-rows: 1

   * - corner
     - setup WNS / TNS
     - hold WNS / TNS
   * - SS
     - -215.3 ps / -169.8 ns (2,726)
     - -106.8 ps / -5.9 ns (396, ``rdreq4_slot``)
   * - TT
     - -27.6 ps / -0.2 ns (21)
     - -83.2 ps / -7.4 ns (416)
   * - FF
     - +53.4 ps
     - -73.0 ps / -12.0 ns (690, ``rdreq5_slot``)

Every hold miss left is on an input without room (the south readers' slot inputs, both streams' valid,
the credits of lanes 5 and 6), and the worst setup paths are the lane chains out of the banks and the
north readers' request inputs, as without any hold buffer. The stages are counted as BUFx8 delays; a
real round would use fewer, slower delay cells.

The north readers' request inputs miss setup with no hold delay at all, so their wires into the cluster
must get shorter. The south readers' slot inputs need about 150 ps of hold delay at SS against 34 to 82 ps
of setup slack, so their capture registers' clocks or the reference must move.

Not run
-------

No database was changed. The plan has no ECO stage yet that inserts and removes the buffers, so it has
not been routed or extracted, and sign-off's clock check was not run on it. The capture and shift modes
were not timed with the plan.
