Top A0, placement of the reworked read cluster
==============================================

The read cluster's RTL was reworked after the third pass's worst path (a
slot's stream flag driving 197 loads through seven repair buffers and two
BUFx24 into a count gate's enable): register copies of the stream flag, the
queued windows decoded a cycle ahead, the loop registers' next states formed
before the grant, the arm and clear decode and the status read registered.
Bench, coverage, mutants, B0 bench and the four-state check pass on it.

We synthesized the top from that RTL and placed it with the fourth pass's
scripts (2 threads, SS, ideal clocks), beside the route of the fourth pass.

============================== =============== ===============
Figure                         Fourth pass     Reworked RTL
============================== =============== ===============
synthesized cells              75,091          74,476
worst setup slack, placed      -864 ps         -978 ps
total negative slack, placed   -321 ns         -404 ns
repair buffers at placement    15,659          12,581
global-route overflow, 5 r.    18,239          17,268
worst setup slack, GR          -861 ps         -1,040 ps
============================== =============== ===============

The old worst path is gone, but the top did not get faster. The worst path
now starts at the scoreboard's ``write_bank`` register and crosses the
cluster twice through chains of wire buffers (about 900 ps of the 2,027 ps)
before the decode stage's ``beyond_q`` registers of every reader. Placed on
its own in the cluster's fence, the reworked cluster read -282 ps on the
scoreboard paths (from -453 ps), so the loss is in where the top places the
sequencers against the scoreboard's view registers, which each feed all
eight readers. That placement is the next thing to change (the view
registers copied per pair of readers, or a placement of the readers around
the scoreboard); timing repair has not run on it.

Not run: clock tree and routing of this netlist, the fast corner, the scan
modes.
