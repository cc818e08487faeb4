Integration notes
=================

These notes are for the chip team that places ``capbuf`` and connects the
estimators, the ORx front ends and the fabric. The port list and the
behaviour at the ports are in *Capture buffer interface*.

Clocks
------

* ``clk_core`` is 900 MHz and ``clk_fabric`` 300 MHz. They are asynchronous
  and the block needs no phase relation between them.
* Both clocks enter on the west edge. The block balances its own tree and
  the bank trees to a common insertion delay; port timing is counted from the
  mean arrival at the port registers.
* In the scan modes both clocks are driven by the tester at 10 ns.

Resets
------

* ``rst_core_n`` may be asserted at any time, asynchronously, and must stay
  low for at least 32 ``clk_core`` cycles. Its release is synchronized
  inside.
* The estimators' request and lane ends must be reset by ``rst_core_n``
  too. A core reset restores each lane's 16 credits, so an estimator that
  kept its credit count across the reset would return credits for beats that
  the block has already forgotten.
* ``rst_fabric_n`` must be released synchronously to ``clk_fabric``, as
  AHB-Lite requires, and held low for at least 4 ``clk_fabric`` cycles. The
  first transfer after its release is served.
* The two resets are independent. A core reset alone ends any AHB command or
  status access with ERROR; software should read STATUS and re-arm its slots
  once the core is ready.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Note
   * - streams
     - 400 ps input
     - valid-only, no back-pressure
   * - requests
     - 450 ps input, 450 ps for ``ready``
     - ``ready`` also falls combinationally with ``rst_core_n``
   * - lanes
     - 500 ps output, 500 ps for ``credit``
     - one credit per pulse, one pulse per edge at most
   * - AHB-Lite
     - 1,800 ps input and output
     - single transfers; bursts are served beat by beat

Budgets count from the mean clock arrival at the block's port registers.
Inputs are expected from a ``BUFx4f_ASAP7_75t_R`` or stronger, and outputs
see 10 fF.

Floorplan
---------

* The outline is 1,266 x 452 um (572,232 um2, 2.8:1), with the banks at
  52% partition utilization at the start of their flow. Estimators sit
  above and below it:
  readers 0 to 3 connect on the north edge and readers 4 to 7 on the south
  edge. Streams, AHB, clocks, resets and scan are on the west edge.
* A 30 x 30 um keep-out for the thermal and process monitor is centred at
  40% of the width and mid-height. The block leaves it free of cells and of
  routing below M5; the monitor's own wiring may use M1 to M4 there.
* The block routes on M1 to M7. The chip's grid lands on the block's M8
  straps.
