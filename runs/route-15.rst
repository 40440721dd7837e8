route-15: detailed routing of the repaired netlist to zero violations
=====================================================================

The global-route database of run grt-07 (repaired netlist, commit 27a3cd0, setup -0.9 ps after
the global-route repair) went to detailed routing at the router's default of 64 iterations, at ten
threads, from commit ba2591b (the route stage is that of run route-14)::

   make route ROUTE_THREADS=10        (started 16:33 UTC)

What the tool said
------------------

::

   iteration 0                   109,946 violations    19.9 min
   iteration 1                    29,780               18.0 min
   iteration 2                    25,543               15.5 min
   iteration 3                     1,555                6.9 min
   iteration 4                       235                1.3 min
   iteration 5                        72                0.4 min
   iteration 6                        43                0.6 min
   iteration 7 (guide tiles)          43                0.4 min
   iteration 8 (stubborn tiles)        0                2.3 min
   route: detailed route took 4390 s
   route: 0 routing violations
   Total wire length = 2277784 um.
   Total number of vias = 2827447.
   flow: route took 4533 s

The first six iterations repeat run route-14 exactly, since the thread count is the same. The peak
was 31.5 GB. The router's ninth pass, its first on stubborn tiles, cleared the 43 markers that the
two before it had left. The ECO stage's router, going on from the wires of iteration 5, had kept
71 of them for 57 iterations (run eco-04); a route that runs its own schedule through did not need
that.

Other runs shared the machine: run rc-01 and the trial global route of run grt-10 (four threads)
ran beside iterations 0 to 8.

Result
------

The repaired netlist is routed with 0 violations in 76 minutes, against six and a half hours for
the frozen netlist (run route-13). The ECO stage follows on this database (run eco-05).
