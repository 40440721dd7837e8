eco-05: the ECO stage on the route of run route-15 (stopped)
============================================================

The ECO stage read the routed database of run route-15 (0 violations) with its extracted
parasitics, from commit ba2591b::

   make eco BACKEND_THREADS=12 ROUTE_THREADS=10        (started 17:53 UTC)

What the tools said
-------------------

The repair repeats run eco-03 on this database::

   eco: routed: setup wns -98.4 ps, worst hold -1.8 ps
   [INFO RSZ-0094] Found 1191 endpoints with setup violations.
       final |       0 |    1215 |        0 |      0 |   266 |    +0.0% |  -29.022 |     -499.0 |     -166.4 |     23 | u_issue.u_output.out_data\[227\]_reg/D
   [INFO RSZ-0051] Resized 1215 instances: 320 up, 0 up match, 0 down, 895 VT
   [INFO RSZ-0032] Inserted 150 hold buffers.
   eco: 1210 cells added or resized
   eco: rerouting 11818 nets, those of the route's markers included
   flow: eco took 657 s

The route's marker report was empty, so the 11,818 nets are those of the changed cells and of
every pin within 1 um of one in its row. The ECO's router then::

   [ERROR DRT-1231] Pin u_scheduler.write_group_tags\[149\]_reg/SE does not have access point     (iteration 0, 8 min in)
   eco: u_scheduler.write_group_tags\[149\]_reg/SE had no access point, rerouting its net net14285 (attempt 1)
   [INFO DRT-0199]   Number of violations = 101969.      (iteration 0, 10.5 min)
   [INFO DRT-0199]   Number of violations = 51382.       (iteration 1, 8.7 min)
   [ERROR DRT-1231] Pin u_scheduler.g_group\[15\].best_key_q\[14\]_reg/SE does not have access point   (iteration 2, 2 min in)
   eco: u_scheduler.g_group\[15\].best_key_q\[14\]_reg/SE had no access point, rerouting its net net51236 (attempt 2)

The run was stopped at 19:00, in its third attempt, so that the unrepaired route of run route-15
could reach GDS and sign-off within the day (``ECO=0``, run signoff-04).

What it shows
-------------

- **The retry works, and is not enough.** Rerouting the net of the first pin got the router past
  it, as in run eco-04, and the messages read back from a file named both pins. The stage never
  reached the write that ended run eco-04 with a Tcl error, so that repair is untried. A second
  scan-enable pin
  lost its access point two iterations later, and each attempt starts the router again from the
  stage's database, so the attempts cost 20 minutes each.
- **The ECO reroutes too much.** Dropping the wires of the neighbours' pins, added for run eco-03,
  makes 11,818 nets of 1,210 changed cells, and the router's first iteration then had as many
  violations as a whole route's (101,969 against 109,946 in run route-15).
- **What to try next.** Reroute only the changed cells' nets (3,148 in run eco-03). When a pin
  loses its access point, drop the wires of every net on its cell and on the cells that abut it.
  If that does not hold, drop every signal wire and route again from the guides, which took 76
  minutes for this netlist (run route-15).
