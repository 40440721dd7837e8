eco-03: the ECO stage on the repaired netlist's routed database
===============================================================

The ECO stage read the routed database of run route-14 (72 violations after six router
iterations) with its extracted parasitics at SS and FF::

   make eco THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=10 DRT_END_ITER=5

What the tools said
-------------------

The first attempt (commit bb734be) stopped in the resizer's rebuffering::

   eco: routed: setup wns -98.4 ps, worst hold -1.8 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_scheduler.grant_select_copy\[25\]_reg/QN' and net '_014857_' at grid (114855, 256215): found route to 1 pins, expected 2

With setup repair by sizing, pin swaps and SLVT alone (commit 32c90a8)::

   [INFO RSZ-0094] Found 1191 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -98.360 |    -8959.7 |   -25075.7 |   1191 | u_scheduler.u_update.base\[5\]_reg/D
    final |       0 |    1204 |        0 |      0 |   266 |    +0.0% |  -29.022 |     -499.1 |     -166.4 |     23 | u_issue.u_output.out_data\[227\]_reg/D
   [INFO RSZ-0051] Resized 1204 instances: 320 up, 0 up match, 0 down, 884 VT
   [INFO RSZ-0032] Inserted 150 hold buffers.
   eco: 1199 cells added or resized
   eco: rerouting 3148 nets

Its detailed route then stopped in iteration 0, after 16 minutes, on a pin that the repair had
not touched::

   [ERROR DRT-1231] Pin u_scheduler.write_group_tags\[149\]_reg/SE does not have access point

Commit e7ddaed drops the wires of every pin within 1 um of a changed cell in its row as well
(11,730 nets in all), and reroutes the net of any pin that the router still finds without an
access point. The router stopped on the same pin 21 minutes into its routing::

   [ERROR DRT-1231] Pin u_scheduler.write_group_tags\[149\]_reg/SE does not have access point
   eco: u_scheduler.write_group_tags\[149\]_reg/SE had no access point, rerouting its net net14285 (attempt 1)

The flop sits at (103.5, 278.1) um in the tag logic's crowded tiles, between abutting cells, so
the pin lacks an access point in its new neighbourhood whatever its own net's wires, and the
second attempt was stopped. What changed beside it was not traced. The stage then ran with
``ECO_REPAIR=0`` (commit 1b0cdaf), so that its router only finishes the route of run route-14
without repair.

Result so far
-------------

Extracted, the repaired netlist's routed database misses setup by 98.4 ps at SS, against 154.9 ps
for the frozen netlist's (run eco-02), with the same kind of worst path, from the dequeue's
descriptor channel into the tag update's base. The ECO's sizing and SLVT swaps take it to
-29.0 ps over 23 endpoints, the worst now into the NPU output register.
