grt-06: a local reserve of tracks where the global route fills M4 to M7
=======================================================================

The grt stage was given a second global route, as a trial of the second attempt of run route-13.
After the first route, the guides of every net were counted per 5.7 um tile (ten gcells), and
each tile whose guides filled one of M4 to M7 beyond 80% of its tracks was given a region
adjustment of 0.25 on that layer. The route was then run again. It ran on the clock-stage
database of run route-13 in a separate clone at three threads::

   make grt THREADS=3 BACKEND_THREADS=3        (branch hotspot, commit c6bcf29)

What the tools said
-------------------

::

   route: global route took 537 s
   route: global route overflow 0
   route: 161 tiles and layers filled beyond 80%, each keeps a quarter of its tracks
   route: second global route took 1380 s
   route: second global route overflow 0
   route: global route: setup wns -373.5 ps, tns -270555.6 ps, worst hold -143.0 ps

==========================  ======================  ======================
Figure                      grt-04                  grt-06
==========================  ======================  ======================
Extra rounds of the router  7                       19 in the second route
Setup at global route       -129.9 ps               -373.5 ps
Hold at global route        -4.9 ps                 -143.0 ps
==========================  ======================  ======================

Result
------

The reserve cost the router 19 extra rounds to clear the overflow that it made, and the timing
fell back to that of the old layer adjustments in run grt-03 (-374.9 ps and -154.1 ps), where
detours on the clock branch nets were the cause. The clock nets cross the same crowded tiles,
so a reserve there stretches them again. The run was stopped before its repair, and the
database was not kept. A reserve that leaves the clock nets out, or one that acts on the
placement instead (partial blockages), would be the next form of this attempt.
