eco-04: the ECO stage's router on route-14 without repair
=========================================================

After run eco-03, the ECO stage ran without timing repair, so that its router would only finish
the route of run route-14 (72 violations after six iterations)::

   make eco THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=10 DRT_END_ITER=5 ECO_REPAIR=0

What the tools said
-------------------

::

   eco: routed: setup wns -98.4 ps, worst hold -1.8 ps
   eco: repair skipped (ECO_REPAIR=0)
   [ERROR DRT-1231] Pin u_scheduler.write_group_tags\[149\]_reg/SE does not have access point
   eco: u_scheduler.write_group_tags\[149\]_reg/SE had no access point, rerouting its net net14285 (attempt 1)
   [INFO DRT-0199]   Number of violations = 174.       (iteration 0 of the second attempt)
   [INFO DRT-0199]   Number of violations = 71.        (iterations 7 to 63)
   eco: detailed route took 2434 s
   eco: 71 routing violations
   Error: eco_route.tcl, 50 invalid command name "teeStringEnd]"
   flow: eco_route took 2446 s

Result
------

The pin that stopped the router in run eco-03 lost its access point here too, with no cell
changed, so the cause lies in routing a database that already holds wires, not in the repair.
With that pin's net unrouted the second attempt went through, and the router then went down from
174 to 71 violations in seven iterations and stayed at 71 for the 57 after. ``make
route-markers`` puts them in the same tiles and rules as the 72 after iteration 5 of run
route-14 (31 at x = 110, y = 190 um), so this router left them as they were. The frozen netlist's
route cleared its last markers only in the stubborn-tile passes of its own run (route-13).

The stage then ended with a Tcl error after its route, reported at line 50 of the 49-line
script, which was not traced. A short test of the same capture and retry loop ran clean. make
removed ``eco.odb`` since the stage failed, so no finished database or GDS of the repaired
netlist exists.

Next attempt: the route stage at its default 64 iterations, whose own stubborn-tile passes
cleared the frozen netlist's last markers, now that its first six iterations take 84 minutes.
