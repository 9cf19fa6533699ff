Route ECO: incremental global route in a session of its own
============================================================

The first run of ``flow/scripts/route_eco.tcl`` on the routed top spent
79 minutes in ``global_route -end_incremental`` on one thread and ended
congested (runs/top_eco_1.rst). Three short probes were run on the routed
tile of commit e24f498, rebuilt on a new machine, each a run script
through the flow's ``run`` target on ``5_2_route.odb``, four threads. The
rebuild repeats the recorded stage table to the tenth of a picosecond
(spread 390.8 ps), and its whole sign-off run gives SIGNOFF PASS with 28
checks under the present limits: setup +28.9 ps, hold +3.0 ps at FF, drop
0.50%, die 7,429 um2.

Probe 1 loaded the database, sourced the global-route hook and started the
incremental mode. The router reported no nets at all::

   [INFO GRT-0001] Minimum degree: 2147483647
   [INFO GRT-0002] Maximum degree: 1
   start_incremental 3349 ms

so a new session holds no global routes for the routed nets, although the
database keeps their guides (8 on the net read).

Probe 2 ran ``repair_timing -setup`` at a 120 ps margin inside the
incremental mode on placement parasitics. It stopped on its first
rebuffering::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_over\[1\].u_over/place1843/Y' ... found route to 1 pins, expected 14

The resizer builds its buffer trees from the global routes, which the
session does not have. The top's run had read sign-off's parasitics and
got past its repair, but the same hazard stands for any move that
rebuffers.

Probe 3 inserted 300 buffers at flop data pins, legalized them with every
other cell locked, destroyed the wires of their 298 nets and ended the
incremental mode::

   Layer         Resource        Demand        Usage (%)
   M2               84184           416            0.49%
   M3              141542           739            0.52%
   Total           689157          1409            0.20%
   [INFO GRT-0014] Routed nets: 570
   end_incremental 49 ms

Only the changed nets were routed, in 49 ms, so the top's 79 minutes were
not a global route of every net. The usage shows the other hazard: the
detailed routes already in the database are not counted, so the new guides
are laid as if the die were empty, and the detailed router must find room
for them. Why the top's run overflowed and routed for so long was not
found here; it needs the routed top, which this machine does not have.
Candidates are nets forced across the tile column and the SRAM columns,
where the hook's layer limits leave little capacity, and the repair's
new high-fanout nets on the window trunk.

Not done: the route ECO as a make stage, and a rerun on the top.
