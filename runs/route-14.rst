route-14: detailed routing of the repaired netlist
==================================================

The global-route database of run grt-07 (repaired netlist, commit 27a3cd0, setup -0.9 ps after
the grt repair) went to detailed routing at the flow's defaults, at eight threads::

   make route THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=8

The run started at 12:12 UTC on 2026-12-26.
