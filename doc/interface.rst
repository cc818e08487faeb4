Capture buffer interface
========================

The capture buffer (``capbuf``) stores two observation streams of the DPD path
in rings of SRAM and serves windows of them to eight estimators. This note
gives what is seen at the ports and in the registers, cycle for cycle where a
port is synchronous to ``clk_core``. A testbench or a reference model can be
written from it alone. ``BANKS`` is 8 unless stated, and every figure that
depends on it is given as a formula.

Edges are rising edges of ``clk_core``, numbered as integers. "At edge t"
means that a register samples the value at that edge. A transfer on a
valid/ready interface happens at an edge where both are high.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ===============================================================
Port                       Dir   Description
========================== ===== ===============================================================
``clk_core``               in    900 MHz core clock (period 1.111 ns)
``clk_fabric``             in    300 MHz AHB clock (period 3.333 ns), asynchronous to ``clk_core``
``rst_core_n``             in    core reset, active low, asynchronous assertion
``rst_fabric_n``           in    AHB reset, active low, synchronous to ``clk_fabric``
``test_mode``              in    1 in the scan modes, 0 in functional mode
``scan_en``                in    scan shift enable (1 only while shifting)
``scan_in[16:0]``          in    scan chain inputs (chains 0 to 15 on ``clk_core``, 16 on ``clk_fabric``)
``scan_out[16:0]``         out   scan chain outputs
========================== ===== ===============================================================

Observation streams (s = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One beat per edge at most, valid-only (no back-pressure).

========================== ===== ===============================================================
Port                       Dir   Description
========================== ===== ===============================================================
``obs<s>_valid``           in    a beat is present
``obs<s>_ref[127:0]``      in    four reference samples, 16-bit I and Q each
``obs<s>_fb[127:0]``       in    four feedback samples, 16-bit I and Q each
``obs<s>_ts[63:0]``        in    timestamp of the beat
``obs<s>_tag[7:0]``        in    capture tag of the beat
========================== ===== ===============================================================

Window requests (r = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ===============================================================
Port                       Dir   Description
========================== ===== ===============================================================
``rdreq<r>_valid``         in    request present; must be held with its fields until taken
``rdreq<r>_ready``         out   the request queue accepts a request at this edge
``rdreq<r>_slot[3:0]``     in    capture slot
``rdreq<r>_offset[10:0]``  in    first beat, as an offset from the start of the capture
``rdreq<r>_count[10:0]``   in    number of beats minus one
``rdreq<r>_id[3:0]``       in    request id, returned with every beat of the window
========================== ===== ===============================================================

Read lanes (r = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~

Lane r answers the requests of reader r. A beat is present for exactly one
edge; the estimator cannot stall the lane and controls it with credits.

========================== ===== ===============================================================
Port                       Dir   Description
========================== ===== ===============================================================
``rdlane<r>_valid``        out   a beat is present at this edge
``rdlane<r>_data[255:0]``  out   ``{fb, ref}`` of the beat (bits 127:0 reference); 0 for an error beat
``rdlane<r>_id[3:0]``      out   id of the window the beat belongs to
``rdlane<r>_last``         out   last beat of the window
``rdlane<r>_error``        out   error beat (the window was refused or lost); ``last`` is then set too
``rdlane<r>_credit``       in    one pulse returns one credit (one edge high per credit)
========================== ===== ===============================================================

When ``rdlane<r>_valid`` is low, ``data``, ``id``, ``last`` and ``error`` are
0.

AHB-Lite slave
~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` are inputs; ``ahb_hreadyout``,
``ahb_hrdata[31:0]`` and ``ahb_hresp`` are outputs, all on ``clk_fabric``.
``hburst`` and ``hprot`` are accepted and ignored. Every burst is served
beat by beat as single transfers.

The ring
--------

Each stream has a ring of ``RING = BANKS x 256`` beats (2,048). Ring position
p (0 to RING - 1) lies in bank ``p mod BANKS``, row ``p div BANKS``. Each
stream has a write position ``P``, 0 after a core reset.

Captures and slots
------------------

There are 16 capture slots. A slot is armed over AHB with a stream, a tag, a
start timestamp ``T`` and a length ``L`` in beats (1 to RING). Its states are
IDLE, ARMED, CAPTURING and COMPLETE.

Write rule
~~~~~~~~~~

Let a beat of stream s be sampled at ``obs<s>_*`` at edge t (the ingress edge).

1. Every ARMED slot of stream s whose tag equals the beat's tag and whose
   ``T`` is at most the beat's timestamp (unsigned) starts at this beat. It
   records the beat's timestamp as its first timestamp and ``P`` as its base
   position ``B``, and becomes CAPTURING.
2. The beat is written if some slot of stream s is CAPTURING, including one
   that starts at this beat. It is written to position ``P``, and ``P``
   advances by one (mod RING). A beat that is not written is dropped.
3. Every slot of stream s that is CAPTURING or COMPLETE counts the written
   beat. The count ``N`` of a slot is the number of beats of its stream
   written from its first beat on, that beat included. It is 0 while the
   slot is ARMED and saturates at ``2 x RING``.
4. A CAPTURING slot whose count reaches ``L`` becomes COMPLETE.

Several slots of one stream can capture at once and then share positions.
The beat written at ingress edge t reaches its SRAM at edge ``t + 5``; this
is the write's SRAM edge. Beats are ignored while the core is in reset and
while no slot of the stream is CAPTURING or starting.

Judgement of a beat
~~~~~~~~~~~~~~~~~~~

Offset n of a slot means ring position ``(B + n) mod RING``. Every judgement
of an offset for a grant at edge G uses ``N(G)``, the slot's count taken over
the beats whose ingress edge is at most ``G - 4`` (their SRAM edge is before
the read's SRAM edge ``G + 2``). With ``b`` the bank of the offset's
position:

* complete: ``N(G) >= L``
* committed (B0 only): ``N(G) >= n + BANKS - b``, which means that the writer
  has passed every position of the offset's row that follows it in this
  capture
* lost: ``N(G) > n + RING``, or the slot has been armed again or cleared
  since the window was accepted (see Slot commands)

An offset is grantable at G if it is not lost and

* A0: complete;
* B0: complete or committed.

Otherwise, if not lost, it waits. Note that the committed rule counts beats
of this capture, so the part of a row written by an earlier capture is never
taken for committed.

Window requests
---------------

Acceptance
~~~~~~~~~~

Each reader has a queue of four windows. ``rdreq<r>_ready`` is high in the
cycle before edge t exactly when the queue holds fewer than four windows
after edge t - 1 and the core is out of reset. The request is accepted at
an edge where ``valid`` and ``ready`` are both high.

A window asks for the beats at offsets ``offset`` to ``offset + count`` of
the slot.

Selection
~~~~~~~~~

A reader serves one window at a time. A window enters service at edge D if,
after edge D - 1, the reader has no window in service and the window is in
the queue. Among the queued windows it takes the oldest that is servable,
judged for a grant at edge ``D + 1``. A window is servable when

* the slot is IDLE, the slot has been armed again or cleared since the
  window was accepted, or ``offset + count >= L`` (an error window), or
* its first beat is lost (an error window), or
* its first beat is grantable.

The selection at D does not yet see an arm or clear that acts at D, so a
window waiting on that slot enters service at D + 1 and issues its error
beat at D + 2.

A window that is accepted at edge t can enter service at edge t + 1 at the
earliest. There is no time-out: a window waits for as long as its slot stays
ARMED or CAPTURING without reaching the beat, and only completion, loss, or
an arm or clear of the slot ends the wait. A window whose first beat waits stays queued, and younger servable
windows pass it. The window leaves the queue as it enters service. Note that
an ARMED or CAPTURING slot's window waits unless it is an error window.

Service and grants
~~~~~~~~~~~~~~~~~~

At each edge G after a window has entered service, its current beat n (the
first at entry) is judged for a grant at G:

* grantable: the reader asks the target (bank of the position, stream of the
  slot) for a grant, if it holds a credit at G;
* lost: an error beat is issued at G if the reader holds a credit at G, and
  the window ends;
* waits: nothing is issued.

An error window issues its error beat at the first edge ``G >= D + 1`` at
which the reader holds a credit, and ends.

Each target (bank b, stream s) grants at most one reader at each edge:

1. If a beat of stream s with ingress edge ``G - 3`` is written to bank b,
   the target grants nothing at G (the write occupies the SRAM at ``G + 2``).
2. Otherwise, among the readers that ask it, it grants the first at or after
   its pointer in the order 0, 1, ..., 7, 0, ... and sets its pointer to the
   granted reader plus one (mod 8). The pointers are 0 after a core reset.

A granted beat is issued at G; the window moves to offset ``n + 1``, and ends
if n was its last offset. A reader whose window ends at G has no window in
service after G, so the next window enters service at G + 1 at the earliest.

Lane output
~~~~~~~~~~~

A beat issued at edge G is presented on the lane in the cycle after edge
``G + 4`` and taken by the estimator at edge ``G + 5``. A data beat carries
the SRAM contents of its position read at edge ``G + 2`` with
``error = 0``; ``last`` is set on the window's last offset. An error beat
carries ``error = 1``, ``last = 1`` and zero data. Beats of one window come
in offset order, and a window's beats all follow the beats of the windows
served before it.

Without contention a window accepted at edge 0 enters service at 1, is
granted at 2, and its first beat is taken at edge 7 (7 cycles). When its
first beat meets a write of its bank, it is granted at 3 and taken at 8.

Credits
~~~~~~~

Each lane has 16 credits after a core reset. The reader holds a credit at
edge G when

``K(G) = 16 - (beats issued at edges before G) + (credit pulses sampled at edges before G)``

is above 0. Every issued beat, an error beat too, takes one credit. A pulse
sampled while K is already 16 is ignored, and pulses are ignored while the
core is in reset. With a round trip of about 10 cycles, 16 credits sustain
one beat per cycle.

Slot commands and status (AHB)
------------------------------

Register map
~~~~~~~~~~~~

Only word transfers (``hsize = 2``) at word addresses are served. Any other
transfer, any unmapped address and any write of a read-only register gets an
ERROR response, without wait states beyond the two cycles that AHB-Lite
gives an ERROR.

=========== ====== ============ =============================================================
Address     Access Name         Fields
=========== ====== ============ =============================================================
0x000       RO     ID           [31:16] 0x4342, [15:8] revision (0 for A0, 1 for B0), [7:0] BANKS
0x004       RO     STATUS       [0] core in reset
0x010       RW     ARM_TS_LO    [31:0] start timestamp, low word
0x014       RW     ARM_TS_HI    [31:0] start timestamp, high word
0x018       RW     ARM_LENGTH   [11:0] capture length in beats
0x01C       RW     ARM_TAG      [7:0] tag, [8] stream
0x020       WO     COMMAND      [3:0] slot, [9:8] operation: 1 arm, 2 clear
0x100+16k   RO     SLOT_STATE   [1:0] state (0 IDLE, 1 ARMED, 2 CAPTURING, 3 COMPLETE), [4] stream, [26:16] base position
0x104+16k   RO     SLOT_TS_LO   first timestamp, low word
0x108+16k   RO     SLOT_TS_HI   first timestamp, high word
0x10C+16k   RO     SLOT_COUNT   [12:0] count N at ingress
0x200+4s    RO     WRITE_POS    [10:0] write position P of stream s
=========== ====== ============ =============================================================

Bits outside the listed fields are ignored on a write and read 0. k is the
slot (0 to 15). The ARM registers are 0 after a fabric reset. A
read of COMMAND returns 0 with OKAY, also while the core is in reset.

Commands
~~~~~~~~

A write of COMMAND is carried to the core domain with its fields held, and
the transfer is extended with wait states until the core has acted on it.
It then ends with OKAY, or with ERROR if it was refused. An arm is refused
when ARM_LENGTH[11:0] is 0 or above RING; an operation code other than 1 or
2 is refused without reaching the core. A refused command changes nothing in
the core.

* Arm: the slot takes the stream, tag, start timestamp and length, its count
  is cleared, and it becomes ARMED.
* Clear: the slot becomes IDLE.

Both end every window of that slot that is queued or in service: each is
lost and ends with one error beat, and the beats it already issued stand.
A request accepted after the command refers to the new state of the slot.
Inside the core a command acts at one edge c. Windows accepted at or before
c are lost, windows accepted after c see the new slot, and a beat with
ingress edge c is still matched and counted against the old slot. A grant at
or before c still reads the old capture, and from edge c + 1 every window
accepted at or before c is lost. The edge c is not specified relative to
AHB, so a request that meets a command on the same slot may be judged
against either state. The window is then served from the new capture,
served from the old one if every beat was granted at or before c, or ends
in error.

Status reads
~~~~~~~~~~~~

A read of SLOT_* or WRITE_POS is carried to the core domain in the same way,
and the core samples the value in one cycle; the values are those at the
ingress stage (the state rules above), not the judgement view. An arm leaves
the base position and first timestamp of the previous capture readable until
the slot starts, and a clear changes only the state, so the count, base and
timestamps of the last capture stay readable. After a core reset every SLOT_* register and both
WRITE_POS registers read 0. ID, STATUS,
the ARM registers and a read of COMMAND are answered without wait states.

The fabric side answers at once with ERROR a command or status access made
while STATUS[0] is set. An access that is waiting for the core when STATUS[0]
rises ends with ERROR, and its request is withdrawn, so that the command is
never carried out after the core reset.

Resets
------

=================== ======================================================================================== =======================
Reset               What it does alone                                                                       Minimum length
=================== ======================================================================================== =======================
``rst_core_n``      Slots IDLE, write positions 0, queues and windows emptied, lanes silent, credits 16,     32 ``clk_core`` cycles
                    round-robin pointers 0. Stream beats and credit pulses are ignored. ``rdreq<r>_ready``
                    is low from the assertion of ``rst_core_n``. It is high again at the latest in the cycle
                    before the eighth ``clk_core`` edge after ``rst_core_n`` rises, so a request can be
                    accepted at that edge. AHB command and status accesses end with ERROR.
``rst_fabric_n``    ARM registers 0, no transfer in progress, any crossing request withdrawn. A command        4 ``clk_fabric`` cycles
                    that the core has already taken completes exactly once. The core and its captures are
                    not disturbed. The first transfer after the reset is served.
=================== ======================================================================================== =======================

The core's units act on ``rst_core_n`` from the third ``clk_core`` edge after
it falls, through a registered copy of the synchronized reset for each region
and one more in each unit (Clocks, resets and crossings in the plan). Until
then a lane can still present the beats already in its pipeline: beats may
appear at the first three edges that sample ``rst_core_n`` low, and the lanes
are silent from the fourth. The command registers act at once, so no command
is taken after the pin falls. On release the units leave reset two edges after
the synchronizer, before the banks.

The estimators' request and lane ends must be reset by ``rst_core_n`` too,
because their credit counts restart at 16, and they take no beat while it is
low. From the first ``clk_fabric``
edge that samples ``rst_fabric_n`` low, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY (both are registers, so they do not follow the pin
combinationally).

A fabric reset that meets a command in flight either withdraws it before the
core has taken it, so that it never acts, or leaves it to act exactly once.
Which of the two happens depends on the phase of the two clocks, and software
tells them apart by reading SLOT_STATE. STATUS[0] reads 0 for up to two
``clk_fabric`` cycles after a fabric reset even if the core is in reset; an
access in that time goes to the core side and then ends with ERROR once the
flag arrives.

The minimum core reset covers the two-stage release synchronizer, the pipelined copy that the banks
take, and the time for STATUS[0] to reach the fabric side and withdraw a
waiting request (three ``clk_fabric`` cycles and one more to act). The
minimum fabric reset covers the withdrawal of a request and the fall of the
core's acknowledge.

Ordering where requests meet
----------------------------

============================================= ======================================================
Case                                          Outcome
============================================= ======================================================
Two readers ask one target at one edge        round robin as above
A write and a read on one target              the write; the read waits (one cycle)
Readers on different targets                  all granted
One reader, two queued windows servable       the older first
Window on a slot being armed or cleared       lost and ended with one error beat
Request and command on one slot at once       either order (see Commands)
Two AHB masters                               not applicable (one AHB-Lite master)
Credit pulse and grant at one edge            the pulse counts only from the next edge
Two slots capturing the same beats            both own it; each judges with its own count
============================================= ======================================================
