grt-05: routability-driven global placement, to global route
============================================================

The placement stage was given ``-routability_driven`` in its global placement, as a trial of the
congestion found at the register-file column (run route-13), and the flow was run from
placement to global route in a separate clone at four threads::

   make grt THREADS=4 BACKEND_THREADS=4        (branch routability, commit accd4b9)

Every stage but placement is that of commit 85fa12e, and the netlist is the frozen one.

What the tools said
-------------------

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   cts_repair: built trees: setup wns -70.9 ps, tns -50890.3 ps, worst hold -43.3 ps
   cts_repair: after repair: setup wns 0.5 ps, tns 0.0 ps, worst hold 9.6 ps
   route: global route overflow 0
   route: global route: setup wns -96.3 ps, tns -3588.1 ps, worst hold -9.1 ps
   route: after repair: setup wns -1.0 ps, tns -2.0 ps, worst hold 11.6 ps

==================================  ======================  ======================
Figure                              grt-04 (timing-driven)  grt-05 (routability)
==================================  ======================  ======================
Setup after the clock stage         -43.1 ps                +0.5 ps
Setup at global route, before       -129.9 ps               -96.3 ps
Setup after the grt repair          -21.3 ps (TNS -236.8)   -1.0 ps (TNS -2.0)
Hold after the grt repair           +12.9 ps                +11.6 ps
Global route overflow               0                       0
Guides at the column's NW end       M4 87%, M5 88%          M4 82%, M5 84%
Tiles with M4 beyond 80%            47                      45
==================================  ======================  ======================

The guide figures are the share of each layer's tracks that the global-route guides fill, read
from the database by a probe that was not committed.

Result
------

The placer inflated at most 0.1% of the cell area over 18 rounds, because its congestion
estimate (about 1.09 at the worst) sees little crowding at this density, so the cells moved
only a little. The timing gain is large all the same: the clock stage's repair reached +0.5 ps
where run cts-03 stopped at -43.1 ps, and global route ends 1.0 ps short of setup, well inside
the 30 ps at which detailed routing starts. The spot at the north-west end of the register-file
column is filled almost as before, so this placement is not expected to route much faster there.
No detailed route of it was run. Placement took 1,433 s, the clock stages 1,180 and 4,459 s and
the grt stage 2,361 s at four threads.
