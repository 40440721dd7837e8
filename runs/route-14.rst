route-14: detailed routing of the repaired netlist, first six iterations
========================================================================

The global-route database of run grt-07 (repaired netlist, commit 27a3cd0, setup -0.9 ps after
the grt repair) went to detailed routing at ten threads, ended after its sixth iteration
(iteration 5), so that the routed database and its parasitics are written within the day::

   make route THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=10 DRT_END_ITER=5

The ECO stage's detailed route starts from the wires that this stage leaves and repairs the
remaining violations, so the route continues there. Every later make command takes
DRT_END_ITER=5 as well, because it is part of the route stage's stamp.

The run started at 12:20 UTC on 2026-12-26, after a run at the default 64 iterations and eight
threads, started at 12:12, was stopped in its pin access.
