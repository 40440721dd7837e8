route-14: detailed routing of the repaired netlist, first six iterations
========================================================================

The global-route database of run grt-07 (repaired netlist, commit 27a3cd0, setup -0.9 ps after
the grt repair) went to detailed routing at ten threads, ended after its sixth iteration
(iteration 5), so that a routed database and its parasitics would be written within the day::

   make route THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=10 DRT_END_ITER=5

The ECO stage's detailed route starts from the wires that this stage leaves and repairs the
remaining violations (commit bb734be), so the route goes on there. Every later make command takes
DRT_END_ITER=5 as well, because it is part of the route stage's stamp. A first start at the
default 64 iterations and eight threads was stopped in its pin access.

What the tool said
------------------

::

   [INFO DRT-0199]   Number of violations = 109946.      (iteration 0, 22 min)
   [INFO DRT-0199]   Number of violations = 29780.       (iteration 1, 23 min)
   [INFO DRT-0199]   Number of violations = 25543.       (iteration 2, 20 min)
   [INFO DRT-0199]   Number of violations = 1555.        (iteration 3, 8 min)
   [INFO DRT-0199]   Number of violations = 235.         (iteration 4, 1.4 min)
   [INFO DRT-0199]   Number of violations = 72.          (iteration 5, 0.4 min)
   route: detailed route took 5055 s
   route: 72 routing violations
   Total wire length = 2277777 um.
   Total number of vias = 2827461.
   flow: route took 5165 s

The peak was 31.5 GB. ``make route-markers`` on the markers of iteration 5 puts 64 of the 72 in
the tag logic's tiles at x = 110 to 130 um, y = 170 to 240 um, the tiles that the guide fill of
run grt-07 named, with M3 the layer of 35 of them::

   x    110 y    190     31 markers, cells 51.8%, 1459 pins
   x    110 y    180     11 markers, cells 50.3%, 1510 pins
   x    120 y    230      8 markers, cells 50.0%, 1544 pins

===========================  ==========================  ==========================
Iteration                    route-13 (frozen netlist)   route-14 (repaired netlist)
===========================  ==========================  ==========================
0                            116,558, 66 min             109,946, 22 min
1                            52 min                      29,780, 23 min
2                            46 min                      25,543, 20 min
3                            5,678, 26 min               1,555, 8 min
5                            not recorded                72, 0.4 min
Threads                      8                           10
===========================  ==========================  ==========================

Result
------

The first six iterations took 84 minutes, where run route-13 needed three hours for its first
four, and they left 72 violations where route-13 left thousands. Ten threads against eight
account for a quarter at most. The rest comes with the placement of run grt-07, which is
routability-driven and keeps fanout to 32, but this run does not separate the two. Route-13 also
shared the machine with other runs for part of its time, which was not logged.
